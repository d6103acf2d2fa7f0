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

Base figures come from run R040 (record `runs/R040_south_row.rst`): `make
signoff` of commit 48e9a8e, whose flow HEAD keeps with the route repair's
antenna round off (that round ran in R040 and was not kept, so HEAD's flow
gives R040's final database). R040 adds, over the release run R035, the
psf_queue RTL and the clock gate hub (commits 9be2461, 6f2ad0c), the pin
access retry of the route repair (commit 41a1a85), a buffer in front of
every SRAM input and the pattern fanout buffers held in their regions
(commits 0bc4ef9, d8f48b8, record `runs/R039_sram_input_buffers.rst`), and
the south SRAM row 14.28 um lower, so that its top edge no longer blocks a
row of routing cells (commit 48e9a8e). R040's ECO chain was stopped, so the
75 MHz figures are still R035's, on R035's base (record
`runs/R035_eco_rounds.rst`, commit 8942431). `runs/signoff.csv` holds
R040's base figures. The picture is R040's final database after routing and
fill, with the supply straps hidden. Every figure through a macro rests on
the SRAM's typical-only timing view and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 bytes per core cycle | 4.0 (`bench_bytes_per_cycle`) | CI, R026 |
| Latency, buffer to egress | fixed, at most 13 cycles | 12 on every word of every run (`bench_latency_cycles`) on RTL; the bench's 12 runs, each checking every word's latency, pass on the base netlist and on the ECO round 3 netlist from four initial states (gatesim 24 of 24 in each sign-off run) | R035 |
| Core clock, base | 72 MHz (13.888 ns) at ss, 1.60 V, 100 C | met: setup +0.301 ns at ss in func with extracted parasitics, +1.749 ns at tt, +2.167 ns at ff; shift and capture +3.968 ns at ss; recovery met everywhere (R035: +0.375 ns) | R040 |
| Hold | no violation at ss and ff | met in every mode at ss, tt and ff, worst +0.055 ns at ff, +0.141 ns at tt, +0.322 ns at ss (ECO database of R035: +0.049 ns at ff) | R040, R035 |
| Core clock, ECO | 75 MHz (13.333 ns) | met on R035's base: round 1 resized 5 cells and rounds 2 and 3 found nothing to repair (5 of 55,677 logic cells, 0.01%, change count PASS), each round proved equivalent, frozen set PASS; setup +0.101 ns at ss in func, +1.570 ns at tt, +2.041 ns at ff, shift and capture +2.229 ns; not run on R040's base, where 3 of 17,671 endpoints are negative at 13.333 ns (WNS -0.237 ns) | R035, R040 |
| Setup margin for the ECO | about 0.55 ns | +0.743 ns after the clock tree, +0.219 ns after the repair on the global route, -0.190 ns on the extracted detailed route and +0.276 ns projected after its repair, +0.301 ns at sign-off; at 13.333 ns 3 of 17,671 endpoints negative, WNS -0.237 ns, TNS -0.555 ns (`scripts/eco_endpoints.tcl` on the sign-off parasitics) | R040 |
| Placed cells | about 34,000 estimated; 50,671 planned (first synthesis at 6 patterns, R008) | 56,163 placed without taps on the final database, with 570 SRAM input buffers (46,944 synthesized with the macros; R035: 53,125 after detailed placement) | R040 |
| Utilization | 45% | 26.3% after detailed placement, 28.5% on the final database; at 45% the nets asked for 92.6% of the routing resources and overflowed by 168,360 (R018) | R018, R040 |
| Outline | about 1.7:1, long side east-west | core 2,781.16 x 1,724.48 um, 1.613:1; die 4,821,149 um² against the goal of 3,950,000 um²; south gap 11.71 um, center channel 322.62 um | R040 |
| Pins | streams west and east, clocks, reset and scan south | on their sides, streams facing the center channel; `core_clk` 0.059 of the width from the middle of the south edge | R026 |
| Scan | 8 chains, 25 MHz shift | 627, 627 and 1,117 or 1,118 flops in nearest-flop order; the shift simulation passes all eight chains on the final netlist | R026, R035 |
| Clock tree | placed trunk; clock pins at most 150 ps at tt | sign-off's clock slew at tt fails: 194.79 ps at column 3's `capture[121]`, 13 of 7,959 pins over 150 ps (R035: 130.95 ps, pass), cause not traced; port skew at most 0.212 ns; the clock report meets its insertion target (3.707 to 4.051 ns against 4.20; R035: 4.530) but not the skew (0.344 ns against 0.30), and two SRAM clk0 pins are 1 and 5 ps after their windows | R040 |
| Global route | no overflow | 234 in the route stage (39.0% usage; R035: 456), 65 in the macro edges' cells of no capacity (25 at the north row's top edge), most of the rest horizontal in the center channel at column 2 | R040 |
| Detailed route | no marker | 1,148 router markers after the route stage's six rounds, 811 of them in the center channel at column 2 (x 1,300 to 1,500 um); 114 after the route repair stage (R035: 196); 940 antenna nets; sign-off's routing check counts 20 shorts (R035: 42) | R040 |
| Sign-off netlist checks | pass | lock, design, size, structure, equiv, crossings, gatesim (24 of 24), rtl, corners, parasitics, constrained, exceptions, sdc, power, macros, grid, placement, slack, bench, coverage and mutants pass on the base; clocks fails on the clock slew at tt | R040 |
| Static IR drop | 3% per rail, 2.0% of it in the block | 0.88% (typical corner, workload activity, 5 mW per SRAM), 149.2 mW; 0.90% and 152.8 mW on R035's ECO database | R040, R035 |
| Slew, capacitance | kit limits | 5 slew pins over at ss in each mode (R035: 32), 4 of them inputs of the SRAM data buffers, worst 2.064 ns against 1.5 ns; capacitance over at 7 SRAM dout pins, worst 30.52 fF against 27.56 fF | R040 |
| DRC, LVS | clean on the kit's decks | 3 DRC rule items fail, 47 markers (m1.2 45, ct.2 1, m2.2 1; R035: 77), 16 LVS shorts (R035: 18) | R040 |
| Hand-off views | GDS, LEF, Liberty, SPEF, netlists, SDC | written for R040's base and for R035's ECO round 3 database by `make views`, each corner in a run of its own (fast view's clock-to-output 1.87 ns against 5.25 ns at ss on R035), and read back (`VIEWS PASS`) | R040, R035 |
| Mutants | 85% of all, 70% in control | 29 of 30 caught with 4 equivalent, 20 of 20 in control (one set aside, one equivalent); the survivor at `psf_repack.v:168` is proved equivalent by `make proofs` (R020), as is the evaluation queue's mutant when drawn (R030) | R035, R020, R030 |
| Coverage | 90% lines and branches | 499 of 499 lines, 244 of 244 branches | R035 |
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
abstract that follows the macro's layout, the placed clock trunk with its
gate hub, the power grid derived from the IR budget, buffered SRAM inputs,
the south macro row placed on its routing cells, and the three ECO rounds
with their change count and equivalence. On R040 setup, hold and recovery
pass in every mode and corner at 72 MHz (+0.301 ns), as do IR drop,
gate-level simulation with the 12-cycle latency, equivalence, scan shift,
the four-state reset simulation, the floorplan check and the base views; on
R035 the ECO database met 75 MHz (+0.101 ns, five resized cells).

Open: the design is not signed off at either level. R040's verdict is
SIGNOFF FAIL psf (22 passed; clocks failed on 13 clock pins over 150 ps at
tt; routing, antenna, drc, lvs, electrical and goals open on their pending
rows); the clock slew now stands in the pending row `psf:clocks`, under
which `--only clocks` gives OPEN on R040's build. What is left: router markers in the center channel at column 2,
where half the nets crossing the column are its own, from its window copy
east of it to trigger pattern 2 across pattern 5 (114 after the route
repair, 20 shorts, 47 DRC markers, 16 LVS shorts); 940 antenna nets, now
mostly at the inputs of the SRAM input buffers and of scan flops, which
neither the antenna round after the detailed route (2,268 markers, not
kept) nor repair on the overflowing global route (GRT-0232, trial R040b)
fixed; 5 slew and 7 capacitance pins; the clock slew at tt and the clock
report's skew (0.344 ns); the utilization and die area goals (0.285,
4,821,149 um²); and the ECO rounds on the new base, which were not run.
`signoff/pending` lists every miss with its figure and cause. Run R041
(buf_8 SRAM input buffers, pattern buffers free) was stopped in its route
repair stage at 1,668 markers, and its flow changes are reverted.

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
