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

Figures of the base design come from run R034 (record
`runs/R034_ends_030.rst`): `make finish gds` of commit 2888611 from the
floorplan on (synthesis of the same RTL ran in run R033), then
`signoff run signoff/psf.toml -j 8 --record` and the project's own scripts,
as `make signoff` runs them after the GDS; the ECO rounds that `make
signoff` also starts did not run. The merge unit is held in eight group
slices (commit 148ccf2, record `runs/R033_merge_slices.rst`) and both ends
are sized at a density of 0.30. Figures of the 75 MHz ECO still come from
run R026 (record `runs/R026_release.rst`) on R026's base database, since
the ECO rounds ran on none of the later bases. `runs/signoff.csv` holds
R034's sign-off figures. The function figures come from `make ci` on a
clean clone of commit a84d46b and from R034's sign-off bench and gate-level
bench. The picture shows the R034 base database after routing and fill,
with the supply straps hidden. Every figure through a macro rests on the
SRAM's typical-only timing view and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 bytes per core cycle | 4.0 (`bench_bytes_per_cycle`) | CI, R026 |
| Latency, buffer to egress | fixed, at most 13 cycles | 12 on every word of every run (`bench_latency_cycles`) on RTL; the bench's 12 runs, each checking every word's latency, pass on the base netlist from four initial states (gatesim 24 of 24, R034) and on the ECO round 3 netlist of R026 (24 of 24) | R034, R026 |
| Core clock, base | 72 MHz (13.888 ns) at ss, 1.60 V, 100 C | met: setup +0.375 ns at ss in func with extracted parasitics, on the hit path from column 2's trigger pattern 2 to `u_egress.port_trigger` (R031: +0.000 ns); +2.125 ns at tt, +2.541 ns at ff; shift and capture +5.899 ns at ss; recovery met everywhere | R034 |
| Hold | no violation at ss and ff | met in every mode at ss, tt and ff, worst +0.049 ns at ff, +0.110 ns at tt, +0.288 ns at ss | R034 |
| Core clock, ECO | 75 MHz (13.333 ns) | three rounds resized 13, 8 and 2 cells (0.04% of 54,824, change count PASS), each proved equivalent, frozen set PASS; on the round 3 database setup -0.765 ns at ss in func (40 endpoints) and output setup -0.134 ns at `scan_out[2]`, hold +0.064 ns | R026 |
| Setup margin for the ECO | about 0.55 ns | +0.718 ns after the clock tree, +0.311 ns after the repair on the global route, +0.214 ns on the extracted detailed route and +0.348 ns after its repair, +0.375 ns at sign-off; at 13.333 ns 3 of 17,657 endpoints negative, WNS -0.163 ns, TNS -0.397 ns (`scripts/eco_endpoints.tcl` on the sign-off parasitics; R031: 26, -0.538 ns) | R034 |
| Placed cells | about 34,000 estimated; 50,671 planned (first synthesis at 6 patterns, R008) | 53,125 without taps after detailed placement (78,150 with 25,025 taps; 46,962 synthesized with the macros; R024: 52,690) | R034 |
| Utilization | 45% | 26.1% after detailed placement, 28.4% on the final database; at 45% the nets asked for 92.6% of the routing resources and overflowed by 168,360 (R018) | R018, R034 |
| Outline | about 1.7:1, long side east-west | core 2,781.86 x 1,724.48 um, 1.613:1; die 4,821,944 um² against the goal of 3,950,000 um² | R034 |
| Pins | streams west and east, clocks, reset and scan south | on their sides, streams facing the center channel; `core_clk` 0.059 of the width from the middle of the south edge | R026 |
| Scan | 8 chains, 25 MHz shift | 627, 627 and 1,117 or 1,118 flops in nearest-flop order; the shift simulation passes all eight chains on the final netlist | R026, R034 |
| Clock tree | placed trunk; clock pins at most 150 ps at tt | sign-off's clock checks pass: clock slew at tt 130.95 ps, port skew at most 0.212 ns (R031's failing east-end leaf is gone); the clock report misses its targets: core_clk 4.192 to 4.530 ns at the flops against 4.20 (R031: 3.455 to 3.776), skew 0.338 ns against 0.30, one SRAM clk0 pin 51 ps after its window; the rise in insertion is not traced | R034 |
| Global route | no overflow | 456 in the route stage (40.0% usage; R029: 1,439), none in the east end and 22 in the west end; most of the rest in the macro edges' routing cells of no capacity and 151 horizontal in the center channel at columns 1 and 2 | R034 |
| Detailed route | no marker | 1,065 router markers after the route stage's six rounds (R029: 1,751); 196 after the route repair stage (R031: 431), which routed 85 nets again, 150 of them in the center channel at column 2, where trigger pattern 5 is held, 155 on met1; 859 antenna nets, with the antenna round off; sign-off's routing check counts 42 shorts (R031: 96) | R034 |
| Sign-off netlist checks | pass | lock, design, size, structure, equiv, crossings, gatesim (24 of 24), rtl, corners, parasitics, constrained, exceptions, sdc, power, macros, grid, placement, slack, bench, coverage and mutants pass; clocks fails only because its pending row found nothing to hold, and passes with the row removed (`--only clocks`, see the record) | R034 |
| Static IR drop | 3% per rail, 2.0% of it in the block | 0.88% on VPWR, 0.87% on VGND (typical corner, workload activity, 5 mW per SRAM), 149.1 mW | R034 |
| Slew, capacitance | kit limits | 32 slew and 3 capacitance pins over at ss in each mode (R031: 294, 31), 11 slew pins at tt, 2 at ff; worst 3.356 ns at `u_table.u_column_4.u_copy_b`'s din0[30] (not traced), capacitance 29.6 fF at an SRAM dout1 against 27.56 fF | R034 |
| DRC, LVS | clean on the kit's decks | DRC: 5 rule items fail, 77 markers (m1.2 59, m2.2 12, m1.1 3, m3.2 2, m1.7 1; R031: 7 items, 111), npc.2 gone; LVS: 18 shorts (R031: 42 and 1 wire on a macro's inner met2) | R034 |
| Hand-off views | GDS, LEF, Liberty, SPEF, netlists, SDC | written for the R034 base by `make views`, each corner in a run of its own, and read back (`VIEWS PASS` with and without supply pins); the ECO round 3 views were written and read back in R026 | R034, R026 |
| Mutants | 85% of all, 70% in control | 29 of 30 caught with 4 equivalent, 20 of 20 in control (one set aside, one equivalent); the survivor at `psf_repack.v:168` is proved equivalent by `make proofs` (R020), as is the queue mutant `psf_evq.v:172` when drawn (R030) | R034, R020, R030 |
| Coverage | 90% lines and branches | 499 of 499 lines, 244 of 244 branches | R034 |
| Formal proofs | | evaluation queue, result queue and both surviving mutants proved without a bound; every task passes on commit 148ccf2 | R020, R030, R033 |

## State

Closed: the specification with its floorplan, region and crossing budgets,
the reference model, the full RTL of every unit at full size with six
trigger patterns beside the table columns and the merge unit in eight group
slices, the self-checking testbench (12 runs, every egress word checked),
mutants and coverage above their bars and both in CI, the formal proofs,
constraints for the three modes, the sign-off configurations of the base
and of the 75 MHz ECO, the flow from synthesis to GDS with its settings
split by stage, scan chains in nearest-flop order, a repair stage on the
extraction of the detailed route that keeps the route guides, an SRAM
abstract that follows the macro's layout, the placed clock trunk, the power
grid derived from the IR budget, and the three ECO rounds with their change
count and equivalence. On R034 setup (+0.375 ns), hold and recovery at
72 MHz in every mode and corner, sign-off's clock checks (clock slew and
port skew), IR drop, gate-level simulation, equivalence, scan shift, the
four-state reset simulation, the floorplan check and the hand-off views
pass.

Open: the design is not signed off at either level. R034's sign-off verdict
is SIGNOFF FAIL psf, 22 passed: clocks failed only on its pending row,
which found nothing left to hold and is removed, and routing, antenna, drc,
lvs, electrical and goals are open on their pending rows. The merge unit's
group slices took the east end's overflow and markers away (R031: 283 of
431 markers there; R034: none), and both ends at 0.30 took the west end's
(R033: 425 overflow; R034: 22). What is left: 196 router markers after the
route repair stage, most of them met1 shorts and spacing among the trigger
patterns' densely packed cells (pattern 5 on column 2's east edge), so 42
shorts at sign-off, 77 DRC markers and 18 LVS shorts; 859 antenna nets,
since antenna repair on a global route that overflows in the macro edges'
cells did not finish (trial R033d) and the round after the detailed route
is off; 32 slew pins at ss at SRAM data inputs; the clock report's
insertion (4.53 ns against 4.20) and skew (0.338 ns against 0.30); and the
utilization and die area goals (0.284, 4,821,944 um²). The ECO rounds did
not run on R034's base, where 3 endpoints miss at 13.333 ns (WNS -0.163
ns), and the 75 MHz figures are R026's. `signoff/pending` lists every miss
with its figure and cause.

## Release 1.0

Runs R028 to R034 are not release runs, and release 1.0 stays as declared below.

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
changes need a reason from a report, a review finding or a failing test:
commit 148ccf2 holds the merge unit in eight group slices, for the east
end's overflow in the merge unit's own nets in runs R029 and R032.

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
| `rtl/` | Verilog, one unit per file (`psf_merge.v` also holds its slice, `psf_merge_slice`) |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC by mode, and the 75 MHz func and flow SDC in `constraints/eco/` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `eco/` | Timing ECO rounds to 75 MHz and their make targets |
| `scripts/` | Floorplan and scan check, scan shift and four-state simulations, ECO change count |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface specification, integration notes, review record |
| `runs/` | Table of runs, run records, layout picture and report excerpts |
| `tests/` | Test inputs written by the project (`cases/`) and taken from elsewhere (`fixtures/`) |
