# Zapala-PSF payload pattern-search filter

Zapala-PSF is the payload pattern-search filter of a serial protocol
analyzer, built as one flat sky130hd block (`psf`). It takes one direction of
a SAS, SATA or PCIe link as 32-bit words with K flags on the word clock, drops
fill, and searches every payload byte position of each packet at four
positions per core cycle against a hashed table of 512 16-byte patterns, held
twice in ten 512x32 SRAM macros, and six bit-masked 12-byte trigger patterns
in flops beside the table columns. Hits set a 64-bit group vector per packet,
and eight rules combine it with the upstream classifier's header-match vector
into keep and trigger on the packet's last egress word, exactly 12 core
cycles after the word leaves the elastic buffer. Configuration packets arrive
in-band and are answered in place.

![Routed layout](runs/psf_routed.png)

## Targets and results

Figures of the base design come from run R031 (record
`runs/R031_route_rounds.rst`): R029's placement, clock trees and route
stage (commit 0073dab, record `runs/R029_route_patterns.rst`), then the
route repair stage of commit d7c39d5, which routes only the changed nets
and their neighbours again, run on its own on R029's route stage database,
then `make finish gds`, `signoff run signoff/psf.toml -j 8 --record` and
the project's own scripts on commit d7c39d5. HEAD's `make` redoes the route
stages from the global route, since their flow files changed after
R029; its route stage's first six rounds repeated R029's to the marker in
trial R031d. Figures of the 75 MHz ECO still come from run R026 (record
`runs/R026_release.rst`) on R026's base database, since the ECO rounds ran
on none of R028's, R029's, R031's or R032's. Run R032 (record
`runs/R032_east_end.rst`, commit 2178023) ran the route repair stage again
on R029's route stage database with slew and capacitance margins and an
incremental antenna round; it is better on setup and slew and worse on
routing, so the table keeps R031 as the base's reference and gives R032's
figure beside it where it differs. `runs/signoff.csv` holds the figures of
the last sign-off run, R032's. The function figures come from `make ci` on a clean
clone of commit b62de62 and from the sign-off runs' bench and gate-level
bench. The picture shows the R031 base database after routing and fill,
with the supply straps hidden. Every figure through a macro rests on the
SRAM's typical-only timing view and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 bytes per core cycle | 4.0 (`bench_bytes_per_cycle`) | CI, R026 |
| Latency, buffer to egress | fixed, at most 13 cycles | 12 on every word of every run (`bench_latency_cycles`) on RTL; the bench's 12 runs, each checking every word's latency, pass on the base netlist from four initial states (gatesim 24 of 24, R031) and on the ECO round 3 netlist of R026 (24 of 24) | R031, R026 |
| Core clock, base | 72 MHz (13.888 ns) at ss, 1.60 V, 100 C | met with nothing to spare: setup +0.000 ns (+0.000149) at ss in func with extracted parasitics, on the hit path from column 1's trigger pattern to `u_egress.port_trigger` (R029: +0.197 ns; R032: +0.133 ns); +1.737 ns at tt, +2.162 ns at ff; shift and capture +1.830 ns at ss; recovery met everywhere | R031 |
| Hold | no violation at ss and ff | met in every mode at ss, tt and ff, worst +0.044 ns at ff, +0.101 ns at tt, +0.345 ns at ss | R031 |
| Core clock, ECO | 75 MHz (13.333 ns) | three rounds resized 13, 8 and 2 cells (0.04% of 54,824, change count PASS), each proved equivalent, frozen set PASS; on the round 3 database setup -0.765 ns at ss in func (40 endpoints) and output setup -0.134 ns at `scan_out[2]`, hold +0.064 ns | R026 |
| Setup margin for the ECO | about 0.55 ns | +0.546 ns after the clock tree, +0.042 ns after the repair on the global route, -0.114 ns projected by the repair on the extracted route (one reset path under its 10 ns max_delay), +0.000 ns at sign-off; at 13.333 ns 26 of 17,668 endpoints negative, WNS -0.538 ns, TNS -2.921 ns (`scripts/eco_endpoints.tcl` on the sign-off parasitics; R029: 5, -0.341 ns; R032: 10, -0.405 ns) | R031, R032 |
| Placed cells | about 34,000 estimated; 50,671 planned (first synthesis at 6 patterns, R008) | 52,690 without taps after detailed placement (77,295 with 24,605 taps; 46,295 synthesized with the macros) | R024, R026 |
| Utilization | 45% | 26.3% after detailed placement, 28.3% on the final database; at 45% the nets asked for 92.6% of the routing resources and overflowed by 168,360 (R018) | R018, R031 |
| Outline | about 1.7:1, long side east-west | core 2,772.66 x 1,721.76 um, 1.610:1 | R026 |
| Pins | streams west and east, clocks, reset and scan south | on their sides, streams facing the center channel; `core_clk` 0.059 of the width from the middle of the south edge | R026 |
| Scan | 8 chains, 25 MHz shift | 627, 627 and 1,117 or 1,118 flops in nearest-flop order (core chains 12.9 to 15.6 mm, R024: up to 30.0); the shift simulation passes all eight chains on the final netlist | R026, R031 |
| Clock tree | placed trunk; clock pins at most 150 ps at tt | core_clk 3.455 to 3.776 ns at the flops (skew 0.321 ns against 0.30; 0.275 ns on the clock tree database), one SRAM clk0 pin 2 ps before its window; sign-off's clock slew at tt fails at 14 pins, 366.85 ps, all behind one east-end leaf whose 15 flops span 389 um and whose wire the route stage detoured to 1,214 um (R032: the same 14 pins, 361.77 ps) | R031, R032 |
| Global route | no overflow | 1,439 in the route stage (43.8% usage; R028: 2,079), whose guides the route repair stage keeps; 717 of it vertical in the east end, in the merge unit's own nets | R029 |
| Detailed route | no marker | 1,751 router markers after the route stage's six rounds (R029); 431 after the route repair stage, which routes only its 2,239 changed and neighbouring nets again in ten rounds (R029, which routed all 54,015 again: 2,314), 283 of them in the east end; 993 antenna nets, with the antenna round off; sign-off's routing check counts 96 shorts (R029: 3,602, R028: 576); R032's route repair with slew margins routed 7,553 nets again and left 1,431 markers, 938 antenna nets and 372 shorts, and its antenna round (4,727 diodes, 87,222 violations in the router's first round) was stopped | R031, R032 |
| Sign-off netlist checks | pass | lock, size, structure, equiv, crossings, gatesim (24 of 24), rtl, corners, parasitics, constrained, exceptions, sdc, power, macros, grid, placement and slack pass | R031 |
| Static IR drop | 3% per rail, 2.0% of it in the block | 0.88% on VPWR, 0.87% on VGND (typical corner, workload activity, 5 mW per SRAM), 148.03 mW | R031 |
| Slew, capacitance | kit limits | 294 slew and 31 capacitance pins over at ss in func (R029: 599, 62; R028: 320, 28), worst 8.609 ns at `u_egress.stage_valid[2]` behind the wire buffer `wire11192`, which drives 468.7 fF; R032: 276 and 52, worst 5.631 ns behind `wire11286` | R031, R032 |
| DRC, LVS | clean on the kit's decks | DRC: 7 rule items fail, 111 markers (m1.2 83; R029: 11 items, 1,911; R028: 9 items, 656); LVS: 42 shorts and 1 wire on a macro's inner met2 (R029: 240, 2; R028: 171, 9); R032: 10 items, 297 markers, 109 shorts | R031, R032 |
| Hand-off views | GDS, LEF, Liberty, SPEF, netlists, SDC | written for the R031 base by `make views`, each corner in a run of its own, and read back (`VIEWS PASS` with and without supply pins); the ECO round 3 views were written and read back in R026 | R031, R026 |
| Mutants | 85% of all, 70% in control | 28 of 30 caught with 3 equivalent, 20 of 20 in control (one set aside, one equivalent); survivors at `psf_repack.v:168` and `psf_evq.v:172`, each proved equivalent by `make proofs` (R020, R030) | R031, R030 |
| Coverage | 90% lines and branches | 508 of 508 lines, 246 of 246 branches | CI, R026 |
| Formal proofs | | evaluation queue, result queue and both surviving mutants proved without a bound | R020, R030 |

## State

Closed: the specification with its floorplan, region and crossing budgets,
the reference model, the full RTL of every unit at full size with six
trigger patterns beside the table columns, the self-checking testbench (12
runs, every egress word checked), mutants and coverage above their bars and
both in CI, the formal proofs, constraints for the three modes, the sign-off
configurations of the base and of the 75 MHz ECO, the flow from synthesis to
GDS with its settings split by stage, scan chains in nearest-flop order, a
repair stage on the extraction of the detailed route that keeps the route
guides, an SRAM abstract that follows the macro's layout, the placed clock
trunk, the power grid derived from the IR budget, and the three ECO rounds
with their change count and equivalence. On R031 setup (with nothing to
spare), hold and recovery at 72 MHz in every mode and corner, IR drop, the
port budgets, gate-level simulation, equivalence, scan shift, the
four-state reset simulation and the floorplan check pass. Both mutants that
survive the bench are proved equivalent.

Open: the design is not signed off at either level. R031's sign-off verdict
is SIGNOFF FAIL: the clock slew at tt fails at 14 pins behind one east-end
clock leaf that the route stage detoured, which had no pending row then and
has one now (`psf:clocks`), and routing, antenna, DRC, LVS,
electrical and the goals are open. The route stage's global route
overflows by 1,439, most of it in the merge unit's own nets in the east
end; the route repair stage, which now routes only the changed nets and
their neighbours, left 431 router markers (R029: 2,314), 283 of them in
the east end, so routing (96 shorts), DRC (111 markers) and LVS (42 shorts)
are far below R029 and R028 but not clean. More router rounds do not close
them in reasonable time: with 30 rounds the route stage reached 307 markers
after round 10, and its late rounds took 10 to 12 minutes each on a few
clips (trial R031d, stopped). 993 nets break an antenna rule: the antenna
round after the detailed route is off (on R029 it left 13,467 markers),
and repair on the global route, which left 17 of 1,128 nets in 215 s,
nearly doubled the router's violations in its first two rounds (trial
R031c, stopped). Setup at sign-off is +0.000 ns,
and at 13.333 ns 26 endpoints miss (WNS -0.538 ns), which the ECO rounds
would have to mend; they did not run on R028's, R029's or R031's base, and
the 75 MHz figures are R026's, where setup missed by 0.765 ns. The clock report
misses its skew target by 21 ps with one SRAM clock pin 2 ps early, and
the utilization and die area goals stay missed (0.263, 4,798,473 um²).
Run R032's sign-off verdict is SIGNOFF OPEN psf, 22 passed, with routing,
antenna, drc, lvs, clocks, electrical and goals open on their pending rows.
Its trials showed that the east end's overflow is the merge unit's own
crossbar of eight rules by 64 groups: a wider east end or a lower region
density did not take it down, and blockage stripes over the region break
the global placer's area count of the other regions. The route repair
stage now keeps no slew margin (it spent R032's routing), the repair on
the global route keeps 30% and 20%, and and2_0 is padded against npc.2;
these three changes have not run through a route stage yet.
`signoff/pending` lists every miss with its figure and cause.

## Release 1.0

Runs R028, R029, R031 and R032 are not release runs, and release 1.0 stays as declared below.

Release 1.0 is declared on commit 3e26a3a, the commit on which run R026
finished, and the tag `v1.0` moves there from commit f271fcf (run R024).
R026 is not one uninterrupted `make signoff`: a clean clone of commit
8294221 ran `make route-global` and `make signoff`, which stopped in the
route repair stage and went on at commit 0162ffb, and the ECO chain, which
stopped in round 1, went on at commit 3e26a3a with `make eco-signoff` at 14
threads (the committed default is 6, beside the base sign-off). Verdicts of
the run:

- `psf`: SIGNOFF FAIL, 20 passed; clocks failed on clock slew at tt (8 pins,
  152.98 ps), which had no pending row then and has one now; routing,
  antenna, drc, lvs, slack, electrical and goals open. The lock check was not
  applicable in the clone and passed when run on its own with the locked
  limits beside it.
- `psf_eco`: SIGNOFF FAIL, 22 passed; clocks and record failed only on the
  stale pending rows `psf_eco:clocks` and `psf_eco:record`, since removed;
  routing, antenna, drc, lvs, slack, electrical and goals open; frozen,
  equiv, rtl and gatesim pass.
- Own scripts on the base: scan shift PASS, four-state reset simulation
  PASS, floorplan check 0 of 86 failed with the utilization open, clock
  report FAIL (skew 0.314 ns, one SRAM clock pin 6 ps early), 87 of 17,670
  endpoints negative at 13.333 ns (WNS -1.370 ns); ECO change count PASS
  (23 cells, 0.04%).
- Hand-off views: `make views` wrote the base and the ECO round 3 views and read each back (`VIEWS PASS` for both, the ECO views timed with the base constraints, as `flow/views.mk` does by default).

Pending rows left: `psf:routing`, `psf:slack`, `psf:antenna`,
`psf:electrical`, `psf:lvs`, `psf:drc`, `psf:clocks`,
`psf:goals:die_area_um2`, `floorplan/cells_centred_on_a_macro`,
`floorplan/utilization_within_045__003`, `clock_report`, `eco_rounds`,
`psf_eco:slack`, `psf_eco:routing`, `psf_eco:antenna`, `psf_eco:electrical`,
`psf_eco:lvs`, `psf_eco:drc` and `psf_eco:goals:die_area_um2`.

## RTL freeze

The RTL is frozen at commit c27341d. Its changes over the earlier freeze
(commit a1f274a) move the trigger patterns into the table columns, for the
reasons of run R016's reports and the third review round
(`doc/design_review.rst`), and give the merge unit its command from column
4's own decode, which takes 18 signals off every column boundary. Later RTL
changes need a reason from a report, a review finding or a failing test.

## Using the repository

The project needs these tools on the path: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with KLayout's `klayout` module, and the machine's sign-off command
`signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from it is
signed off. The kit is sky130A in `$PDK_ROOT` with its SRAM macros, and the
flow reads the sky130hd platform files of `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants` and `--only coverage`, the four-state reset simulation, the flow through global placement with its checks, the floorplan and scan check, the SRAM driver check, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, grid, scan flops, global and detailed placement |
| `make route-repair` | Through the clock trees, the global and detailed route, the extraction of the detailed route at ss and ff, and the repair on it with the changed nets routed again (`build/flow/9_repair.odb`) |
| `make signoff` | The whole flow to GDS, the full sign-off run and the project's own checks: scan shift, four-state reset simulation, floorplan and scan check, clock report and the 75 MHz endpoint count, then the ECO rounds with their sign-off and the hand-off views |
| `make eco` | The three 75 MHz timing ECO rounds on the routed base database, each proved equivalent, and the change count against the 3% limit |
| `make eco-signoff` | `make eco`, then the full sign-off run of the last round with `signoff/psf_eco.toml` |
| `make views` | Hand-off views of the final database (and of the last ECO round, once built) in `build/views/`: GDS, LEF, Liberty and SPEF at ss, tt and ff, netlists with and without supply pins, and the SDC of each mode, each read back by `flow/check_views.tcl` |
| `make -j3 pin-access` | The SRAM pin access test of record R027: one macro with a buffer on each signal pin, routed alone at column 0's position and 0.14 um west of it, with the router's markers counted by macro edge in `build/pin_access/`; about 5 minutes, outside CI (R028: no marker in any case, R027: 50 to 116) |
| `make proofs` | The formal proofs of `formal/` with SymbiYosys: the evaluation queue's and the result queue's assertions and the equivalence of the two surviving mutants (repack and queue), each without a bound (runs R020, R030); about 12 minutes, outside CI |

`build/` holds every result and is not committed. A stage is rebuilt when the
content of one of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC by mode, and the 75 MHz func and flow SDC in `constraints/eco/` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `eco/` | Timing ECO rounds to 75 MHz and their make targets |
| `scripts/` | Floorplan and scan check, scan shift and four-state simulations, ECO change count |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface specification, integration notes, review record |
| `runs/` | Table of runs, run records, layout picture and report excerpts |
| `tests/` | Test inputs written by the project (`cases/`) and taken from elsewhere (`fixtures/`) |
