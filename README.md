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

![Placed logic of run R042](runs/psf_routed.png)

## Targets and results

Figures come from run R042 (record `runs/R042_store_decisions.rst`):
`make signoff` of commit be5f578, with both sign-off runs repeated on
commit a530bf5, whose reference model follows the mended word reset and
whose bench places a core reset's packet at the end of the reset; commits
after be5f578 change no input of the flow. R042 is the first layout of the RTL
whose store decisions take synchronous reset copies, with `scan_en` timed
in capture (commit 5e1f1dd), and its ECO chain ran the three 75 MHz rounds
on it. `runs/signoff.csv` holds both levels' figures. The picture shows
the logic cells (fill, decap and taps left out) and the macro outlines of
R042's final database, drawn by `scripts/layout_picture.tcl` and
`scripts/layout_picture.py`. Every figure through a macro rests on the
SRAM's typical-only timing view and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 bytes per core cycle | 4.0 (`bench_bytes_per_cycle`) | R042 |
| Latency, buffer to egress | fixed, at most 13 cycles | 12 on every word of every run (`bench_latency_cycles`) on RTL at 72 and 75 MHz; the bench's 12 runs pass on the base netlist and on the ECO round 3 netlist from four initial states (gatesim 24 of 24 at each level) | R042 |
| Core clock, base | 72 MHz (13.888 ns) at ss, 1.60 V, 100 C | met: setup +0.283 ns at ss in func with extracted parasitics, +1.716 ns at tt, +2.149 ns at ff; shift and capture +4.055 ns at ss; recovery met everywhere (R040: +0.301 ns) | R042 |
| Hold | no violation at ss and ff | met in every mode at ss, tt and ff, worst +0.069 ns at ff, +0.155 ns at tt, +0.375 ns at ss, on the base and on the ECO database | R042 |
| Core clock, ECO | 75 MHz (13.333 ns) | met: round 1 resized 5 cells and rounds 2 and 3 found nothing to repair (5 of 55,888 placed cells, 0.01%, change count PASS), each round proved equivalent, frozen set PASS; setup +0.130 ns at ss in func, +1.640 ns at tt, +2.103 ns at ff, shift and capture +4.055 ns | R042 |
| Setup margin for the ECO | about 0.55 ns | +0.610 ns after the clock tree, +0.105 ns after the repair on the global route, -0.188 ns on the extracted detailed route and +0.335 ns projected after its repair, +0.283 ns at sign-off; at 13.333 ns 11 of 17,593 endpoints negative, WNS -0.255 ns, TNS -0.857 ns (`scripts/eco_endpoints.tcl` on the sign-off parasitics) | R042 |
| `scan_en` budget | 10 ns outside, both clocks, 25 MHz | timed in capture into all 8,054 SCE pins and clock gates on each pin's own clock, worst setup in capture +4.055 ns and hold met at ss and ff (sign-off), scan enable check PASS; the pairs across the clocks are false and stand as a `tool:` row | R042 |
| Placed cells | about 34,000 estimated; 50,671 planned (first synthesis at 6 patterns, R008) | 55,888 placed without taps on the final database, with 570 SRAM input buffers (46,667 synthesized with the macros) | R042 |
| Utilization | 45% | 26.3% after detailed placement, 28.6% on the final database; at 45% the nets asked for 92.6% of the routing resources and overflowed by 168,360 (R018) | R018, R042 |
| Outline | about 1.7:1, long side east-west | core 2,781.86 x 1,721.76 um, 1.616:1; die 4,814,363 um² against the goal of 3,950,000 um² | R042 |
| Pins | streams west and east, clocks, reset and scan south | on their sides, streams facing the center channel; `core_clk` 0.059 of the width from the middle of the south edge | R026 |
| Scan | 8 chains, 25 MHz shift | 628, 627 and 1,117 or 1,118 flops in nearest-flop order; the shift simulation passes all eight chains on the final netlist | R042 |
| Clock tree | placed trunk; clock pins at most 150 ps at tt | clock slew at tt 133.99 ps (pass; R040: 194.79 ps); port skew at most 0.257 ns; the clock report meets its insertion target (3.550 to 3.878 ns against 4.20) but not the skew (0.328 ns against 0.30), and four SRAM clock pins stand 12 to 71 ps outside their windows | R042 |
| Global route | no overflow | 119 in 78 routing cells in the route stage (39.3% usage; R040: 234) | R042 |
| Detailed route | no marker | 756 router markers after the route stage's six rounds (R040: 1,148), 47 after the route repair stage (R040: 114); 1,031 antenna nets; sign-off's routing check counts 8 shorts (R040: 20), 7 on the ECO database | R042 |
| Sign-off netlist checks | pass | lock, design, size, structure, equiv, crossings, gatesim (24 of 24), rtl, corners, parasitics, exceptions, sdc, power, ir, macros, grid, placement, slack, clocks, bench, coverage and mutants pass at both levels, frozen on the ECO | R042 |
| Store decisions | no asynchronous clear between edges behind a store (interface specification, section 8) | `scripts/check_store_decisions.tcl` PASS for `word_rst_n` (93 registers) and `core_rst_n` (3,121 registers) in CI; 12 and 13 registers failed before the mend | CI, R042 |
| Static IR drop | 3% per rail, 2.0% of it in the block | 0.88% (typical corner, workload activity, 5 mW per SRAM), 148.4 mW; 0.90% and 152.1 mW on the ECO database | R042 |
| Slew, capacitance | kit limits | 22 slew pins over at ss in each mode (R040: 5): inputs of the SRAM data buffers, worst 2.422 ns against 1.5 ns, and the scan enable of two west-end flops at 4.271 ns on a net that global placement's fanout buffering left 2.3 mm long; capacitance over at 7 SRAM dout pins, worst 32.31 fF against 27.56 fF | R042 |
| DRC, LVS | clean on the kit's decks | 2 DRC rule items fail, 19 markers (m1.2 18, m2.2 1; R040: 47), 16 on the ECO database; 8 LVS shorts (R040: 16), 7 on the ECO database | R042 |
| Hand-off views | GDS, LEF, Liberty, SPEF, netlists, SDC | written for R042's base and ECO round 3 databases by `make views`, each corner in a run of its own, and read back (`VIEWS PASS` for both) | R042 |
| Mutants | 85% of all, 70% in control | 29 of 30 caught with 2 equivalent, 20 of 20 in control (one set aside, one equivalent), at both levels; the survivor at `psf_repack.v:168` is proved equivalent by `make proofs` (R020) | R042, R020 |
| Coverage | 90% lines and branches | 484 of 484 lines, 236 of 236 branches, at both levels | R042 |
| Formal proofs | | evaluation queue, result queue and both surviving mutants proved without a bound; every task of `make proofs` passes on commit ce80f2a | R020, R030, R042 |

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
that keeps the route guides, an SRAM abstract that follows the macro's
layout, the placed clock trunk with its gate hub, the power grid derived
from the IR budget, buffered SRAM inputs, the south macro row placed on its
routing cells, store decisions that a reset can only complete or cancel,
and the three ECO rounds with their change count and equivalence. On R042
setup, hold and recovery pass in every mode and corner at 72 MHz
(+0.283 ns) and at 75 MHz on the ECO database (+0.130 ns, five resized
cells), as do clocks, IR drop, gate-level simulation with the 12-cycle
latency, equivalence, scan shift, the four-state reset simulation, the
floorplan check and the views of both databases.

Open: the design is not signed off at either level. R042's verdicts are SIGNOFF OPEN psf (22 passed) and SIGNOFF OPEN psf_eco (23 passed), open at both levels on routing, antenna, drc, lvs, electrical, constrained and goals. The
misses, each with its figure and cause in `signoff/pending`: router
markers left in the center channel among the cells of trigger patterns 1
to 3 and at x 2,396 um (8 shorts, DRC and LVS as above), 1,031 antenna
nets, which neither the antenna round after the detailed route (R040:
2,268 markers, not kept) nor repair on the overflowing global route
(GRT-0232, trial R040b) fixed, 22 slew and 7 capacitance pins, the clock
report's skew and four SRAM clock pins, and the utilization and die area
goals. The capture mode's pairs of `scan_en` across the clocks stand in
`tool:` rows: they are false, since a bound within the 10 ns limit on
`set_max_delay` cannot hold a path that starts 10 ns after the edge, and
the `constrained` check asks every crossing for one;
`scripts/check_scan_enable.tcl` stands in and shows every SCE pin timed
from `scan_en` on its own clock. The ECO rounds are scripts of generic
repair commands that name no cell of an earlier layout, so every one of
them runs on this base and none was set aside.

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
`scripts/check_store_decisions.tcl` shows (record R042).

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
| `make signoff` | The whole flow to GDS, the full sign-off run and the project's own checks: scan shift, four-state reset simulation, floorplan and scan check, clock report and the 75 MHz endpoint count, then the ECO rounds with their sign-off and the hand-off views |
| `make eco` | The three 75 MHz timing ECO rounds on the routed base database, each proved equivalent, and the change count against the 3% limit |
| `make eco-signoff` | `make eco`, then the full sign-off run of the last round with `signoff/psf_eco.toml` |
| `make views` | Hand-off views of the final database (and of the last ECO round, once built) in `build/views/`: GDS, LEF, Liberty and SPEF at ss, tt and ff, netlists with and without supply pins, and the SDC of each mode, each read back by `flow/check_views.tcl` |
| `make -j3 pin-access` | The SRAM pin access test of record R027: one macro with a buffer on each signal pin, routed alone at column 0's position and 0.14 um west of it, with the router's markers counted by macro edge in `build/pin_access/`; about 5 minutes, outside CI (R028: no marker in any case, R027: 50 to 116) |
| `make proofs` | The formal proofs of `formal/` with SymbiYosys: the evaluation queue's and the result queue's assertions and the equivalence of the two surviving mutants (repack and queue), each without a bound (runs R020, R030); about 7 minutes (R042), outside CI |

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
