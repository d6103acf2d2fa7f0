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

![Placed logic of run R044](runs/psf_routed.png)

## Targets and results

Figures come from run R044 (record `runs/R044_route_clean.rst`):
`make signoff` of commit b3000e2 on the build folder of run R043, starting
at the new route clean stage, with the three 75 MHz ECO rounds and their
sign-off and the hand-off views. R043 (record
`runs/R043_mask_write_reset.rst`) is the flow of commit f8df830 from
synthesis, the first layout of the RTL whose header mask write is
qualified with `core_sync_reset_n`, and its figures up to the route repair
stage are R044's; commits after f8df830 change no input of those stages.
`runs/signoff.csv` holds both levels' figures. The picture shows the logic
cells (fill, decap and taps left out) and the macro outlines of R044's
final database, drawn by `scripts/layout_picture.tcl` and
`scripts/layout_picture.py`. Every
figure through a macro rests on the SRAM's typical-only timing view and is
an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 bytes per core cycle | 4.0 (`bench_bytes_per_cycle`) | R044 |
| Latency, buffer to egress | fixed, at most 13 cycles | 12 on every word of every run (`bench_latency_cycles`) on RTL at 72 and 75 MHz; the bench's 12 runs pass on the base netlist and on the ECO round 3 netlist from four initial states (gatesim 24 of 24 at each level) | R044 |
| Core clock, base | 72 MHz (13.888 ns) at ss, 1.60 V, 100 C | met: setup +0.342 ns at ss in func with extracted parasitics, +1.755 ns at tt, +2.171 ns at ff; shift and capture +3.912 ns at ss; recovery met everywhere (R042: +0.283 ns) | R044 |
| Hold | no violation at ss and ff | met in every mode at ss, tt and ff, worst +0.062 ns at ff, +0.146 ns at tt, +0.396 ns at ss, on the base and on the ECO database | R044 |
| Core clock, ECO | 75 MHz (13.333 ns) | met: round 1 resized 3 cells and round 2 one, and round 3 found nothing to repair (4 of 55,821 placed cells, 0.01%, change count PASS), each round proved equivalent, frozen set PASS; setup +0.125 ns at ss in func, +1.619 ns at tt, +2.090 ns at ff, shift and capture +3.913 ns | R044 |
| Setup margin for the ECO | about 0.55 ns | +0.520 ns after the clock tree, +0.034 ns after the repair on the global route, +0.050 ns on the extracted detailed route and +0.339 ns projected after its repair, +0.342 ns at sign-off; at 13.333 ns 2 of 17,601 endpoints negative, WNS -0.196 ns, TNS -0.372 ns (`scripts/eco_endpoints.tcl` on the sign-off parasitics) | R043, R044 |
| `scan_en` budget | 10 ns outside, both clocks, 25 MHz | timed in capture into all 8,054 SCE pins and clock gates on each pin's own clock, worst setup in capture +3.912 ns and hold met at ss and ff (sign-off), scan enable check PASS; the pairs across the clocks are false and stand as a `tool:` row | R044 |
| Placed cells | about 34,000 estimated; 50,671 planned (first synthesis at 6 patterns, R008) | 55,821 placed without taps on the final database, with 570 SRAM input buffers (46,540 synthesized with the macros) | R044 |
| Utilization | 45% | 26.3% after detailed placement, 28.6% on the final database; at 45% the nets asked for 92.6% of the routing resources and overflowed by 168,360 (R018) | R018, R043 |
| Outline | about 1.7:1, long side east-west | core 2,781.16 x 1,721.76 um, 1.615:1; die 4,813,568 um² against the goal of 3,950,000 um² | R044 |
| Pins | streams west and east, clocks, reset and scan south | on their sides, streams facing the center channel; `core_clk` 0.059 of the width from the middle of the south edge | R026 |
| Scan | 8 chains, 25 MHz shift | 628, 627 and 1,117 or 1,118 flops in nearest-flop order; the shift simulation passes all eight chains on the final netlist | R044 |
| Clock tree | placed trunk; clock pins at most 150 ps at tt | clock slew at tt 132.86 ps (pass); port skew at most 0.289 ns; the clock report meets its insertion target (3.628 to 3.952 ns against 4.20) but not the skew (0.324 ns against 0.30), and three SRAM clock pins stand up to 9 ps outside their windows | R044 |
| Global route | no overflow | 236 in 258 routing cells in the route stage (39.4% usage; R042: 119) | R043 |
| Detailed route | no marker | 952 router markers after the route stage's six rounds (R042: 756), 71 after the route repair stage (R042: 47), none after the route clean stage; sign-off's routing check passes at both levels (no violation, no short) | R043, R044 |
| Antenna | no net over the kit's ratios | 1,018 nets over on the base, 1,017 on the ECO database | R044 |
| Sign-off netlist checks | pass | lock, design, size, structure, equiv, crossings, gatesim (24 of 24), rtl, corners, parasitics, exceptions, sdc, power, ir, macros, grid, placement, slack, clocks, bench, coverage, mutants, routing, drc and lvs pass at both levels, frozen on the ECO | R044 |
| Store decisions | no asynchronous clear between edges behind a store (interface specification, section 8) | `scripts/check_store_decisions.tcl` PASS for `word_rst_n` (93 registers) and `core_rst_n` (3,121 registers) in CI; the header mask write is also qualified with `core_sync_reset_n`, and the bench's `core_reset` run cuts a mask write between its command and data words for each rule (fails on commit 73dd51c, passes on f8df830) | CI, R043 |
| Static IR drop | 3% per rail, 2.0% of it in the block | 0.88% (typical corner, workload activity, 5 mW per SRAM), 148.5 mW; 0.90% and 152.2 mW on the ECO database | R044 |
| Slew, capacitance | kit limits | 36 slew pins over at ss in each mode (R042: 22): 17 inputs of the SRAM data buffers, worst 2.264 ns against 1.5 ns, and 19 scan enable pins of the merge unit at up to 1.595 ns on a 1.3 mm net of a repair buffer; capacitance over at 3 SRAM dout pins, worst 35.17 fF against 27.56 fF | R044 |
| DRC, LVS | clean on the kit's decks | clean at both levels: the kit's 236 KLayout rules with no marker, LVS with no short and no open (R043 before the route clean stage: 37 DRC markers, 8 LVS shorts) | R044 |
| Hand-off views | GDS, LEF, Liberty, SPEF, netlists, SDC | written for R044's base and ECO round 3 databases by `make views`, each corner in a run of its own, and read back (`VIEWS PASS` for both) | R044 |
| Mutants | 85% of all, 70% in control | 28 of 30 caught with 1 proved equivalent by the tool, 20 of 20 in control (one set aside, one equivalent), at both levels; the survivors at `psf_repack.v:168` and `psf_evq.v:159` are the two mutants that `make proofs` proves equivalent (R020, R030) | R044, R020, R030 |
| Coverage | 90% lines and branches | 484 of 484 lines, 236 of 236 branches, at both levels | R044 |
| Formal proofs | | evaluation queue, result queue and both surviving mutants proved without a bound; every task of `make proofs` passes on commit c99f366 | R020, R030, R043 |

## State

Closed: the specification with its floorplan, region and crossing budgets,
the reference model, the full RTL of every unit at full size with six
trigger patterns beside the table columns and the merge unit in eight group
slices, the self-checking testbench (12 runs, every egress word checked),
mutants and coverage above their bars and both in CI, the formal proofs,
constraints for the three modes with `scan_en` timed in capture, the
sign-off configurations of the base and of the 75 MHz ECO, the flow from
synthesis to GDS with its settings split by stage, scan chains in
nearest-flop order, a repair stage on the extraction of the detailed route
that keeps the route guides, a route clean stage on its kept wires, an
SRAM abstract that follows the macro's layout, the placed clock trunk with
its gate hub, the power grid derived from the IR budget, buffered SRAM
inputs, the south macro row placed on its routing cells, store decisions
that a reset can only complete or cancel, and the three ECO rounds with
their change count and equivalence. On R044 setup, hold and recovery pass
in every mode and corner at 72 MHz (+0.342 ns) and at 75 MHz on the ECO
database (+0.125 ns, four resized cells), as do routing, DRC and LVS at both levels, clocks,
IR drop, gate-level simulation with the 12-cycle latency, equivalence,
scan shift, the four-state reset simulation, the floorplan check and the
views of both databases.

Open: the design is not signed off at either level. R044's verdicts are
SIGNOFF OPEN psf (25 passed) and SIGNOFF OPEN psf_eco (26 passed), open at both levels on
antenna, electrical, constrained and goals. The misses, each with its
figure and cause in `signoff/pending`: 1,018 antenna nets, which neither
the antenna round after the detailed route (R040: 2,268 markers, not kept)
nor repair on the overflowing global route (GRT-0232, trial R040b) fixed,
36 slew and 3 capacitance pins, the clock report's skew and three SRAM
clock pins, the global route's overflow, and the utilization and die area
goals. The capture mode's pairs of `scan_en` across the clocks stand in
`tool:` rows: they are false, since a bound within the 10 ns limit on
`set_max_delay` cannot hold a path that starts 10 ns after the edge, and
the `constrained` check asks every crossing for one; signoff 1.6d fails
the item in the same way, and `scripts/check_scan_enable.tcl` stands in
and shows every SCE pin timed from `scan_en` on its own clock. The ECO
rounds are scripts of generic repair commands that name no cell of an
earlier layout, so every one of them runs on this base and none was set
aside.

## Release 1.0

Release 1.0 is declared on commit 8942431, the commit of run R035, one
uninterrupted `make signoff` from a new checkout with an empty build
folder (record `runs/R035_eco_rounds.rst`). The tag `v1.0` moves there
from commit 3e26a3a (run R026, whose chain had stopped and was resumed).
Verdicts of the run:

- `psf`: SIGNOFF OPEN, 23 passed; routing, antenna, drc, lvs, electrical
  and goals open on their pending rows.
- `psf_eco`: SIGNOFF FAIL, 23 passed; slack failed only on the stale
  pending row `psf_eco:slack`, since removed, and passes without it (66 of
  67 items passed in the run, the 67th being that row); routing, antenna,
  drc, lvs, electrical and goals open; frozen, equiv, rtl and gatesim pass.
- Own scripts on the base: four-state reset simulation PASS, scan shift
  PASS (8 chains), floorplan check 0 of 86 failed with the utilization
  open, clock report FAIL (insertion 4.530 ns, skew 0.338 ns, one SRAM
  clock pin 51 ps late), 3 of 17,657 endpoints negative at 13.333 ns (WNS
  -0.163 ns); ECO change count PASS (5 cells, 0.01%).
- Hand-off views: `make views` wrote the base and the ECO round 3 views and
  read each back.

Pending rows left: `psf:routing`, `psf:antenna`, `psf:electrical`,
`psf:lvs`, `psf:drc`, `psf:goals:die_area_um2`,
`floorplan/cells_centred_on_a_macro`,
`floorplan/utilization_within_045__003`, `clock_report`,
`psf_eco:routing`, `psf_eco:antenna`, `psf_eco:electrical`,
`psf_eco:lvs`, `psf_eco:drc` and `psf_eco:goals:die_area_um2`.

## RTL freeze

The RTL is frozen at commit c27341d. Its changes over the earlier freeze
(commit a1f274a) move the trigger patterns into the table columns, for the
reasons of run R016's reports and the third review round
(`doc/design_review.rst`), and give the merge unit its command from column
4's own decode, which takes 18 signals off every column boundary. Later RTL
changes need a reason from a report, a review finding or a failing test:
commit 148ccf2 holds the merge unit in eight group slices, for the east
end's overflow in the merge unit's own nets in runs R029 and R032, and
commit 5e1f1dd puts every store decision on synchronous reset copies, for a
word reset that meets a storing edge, which the structural check
`scripts/check_store_decisions.tcl` shows (record R042), and commit f8df830
qualifies the header mask write with `core_sync_reset_n`, for a core reset
that falls between the loads of a mask write's command and data words,
which the bench's `core_reset` run shows (record R043).

## Using the repository

The project needs these tools on the path: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with KLayout's `klayout` module, and the machine's sign-off command
`signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from it is
signed off. The kit is sky130A in `$PDK_ROOT` with its SRAM macros, and the
flow reads the sky130hd platform files of `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants` and `--only coverage`, the four-state reset simulation, the flow through global placement with its checks, the floorplan and scan check, the SRAM driver check, the store decision check for each reset pin, the scan enable check in capture, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, grid, scan flops, global and detailed placement |
| `make route-repair` | Through the clock trees, the global and detailed route, the extraction of the detailed route at ss and ff, and the repair on it with the changed nets routed again (`build/flow/9_repair.odb`) |
| `make route-clean` | `make route-repair`, then one more detailed route on its kept wires where its router left markers (`build/flow/9_clean.odb`) |
| `make signoff` | The whole flow to GDS, the full sign-off run and the project's own checks: scan shift, four-state reset simulation, floorplan and scan check, clock report and the 75 MHz endpoint count, then the ECO rounds with their sign-off and the hand-off views |
| `make eco` | The three 75 MHz timing ECO rounds on the routed base database, each proved equivalent, and the change count against the 3% limit |
| `make eco-signoff` | `make eco`, then the full sign-off run of the last round with `signoff/psf_eco.toml` |
| `make views` | Hand-off views of the final database (and of the last ECO round, once built) in `build/views/`: GDS, LEF, Liberty and SPEF at ss, tt and ff, netlists with and without supply pins, and the SDC of each mode, each read back by `flow/check_views.tcl` |
| `make -j3 pin-access` | The SRAM pin access test of record R027: one macro with a buffer on each signal pin, routed alone at column 0's position and 0.14 um west of it, with the router's markers counted by macro edge in `build/pin_access/`; about 5 minutes, outside CI (R028: no marker in any case, R027: 50 to 116) |
| `make proofs` | The formal proofs of `formal/` with SymbiYosys: the evaluation queue's and the result queue's assertions and the equivalence of the two surviving mutants (repack and queue), each without a bound (runs R020, R030); about 6 minutes (R043), outside CI |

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
| `scripts/` | Floorplan and scan check, SRAM driver, store decision and scan enable checks, scan shift and four-state simulations, ECO change count |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface specification, integration notes, review record |
| `runs/` | Table of runs, run records, layout picture and report excerpts |
| `tests/` | Test inputs written by the project (`cases/`) and taken from elsewhere (`fixtures/`) |
