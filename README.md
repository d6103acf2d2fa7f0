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

Figures of both databases come from run R035 (record
`runs/R035_eco_rounds.rst`), the release run: one `make signoff` of commit
8942431 from an empty build folder, which built the base to GDS, ran its
sign-off and the project's own scripts, the three 75 MHz ECO rounds with
their sign-off, and the hand-off views. Its base repeats run R034's (record
`runs/R034_ends_030.rst`) at every stage and figure. The merge unit is held
in eight group slices (commit 148ccf2) and both ends are sized at a density
of 0.30. `runs/signoff.csv` holds R035's sign-off figures. The picture shows
R034's base database, which R035 repeats, after routing and fill, with the
supply straps hidden. Every figure through a macro rests on the SRAM's
typical-only timing view and is an estimate. Commits after 8942431 change
the RTL's form (psf_queue, commit 9be2461), the clock trunk (gate hub,
commit 6f2ad0c), the router's thread count and the route repair stage's
pin access retry (commit 41a1a85, run R038). Run R037 (record
`runs/R037_gate_hub.rst`) routed them and signed off worse than R035
(SIGNOFF FAIL psf on one clock pin's slew at tt, 84 shorts, 2,530 router
markers after a full reroute), so R035 stays the reference; only the
clock tree row quotes R037.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 bytes per core cycle | 4.0 (`bench_bytes_per_cycle`) | CI, R026 |
| Latency, buffer to egress | fixed, at most 13 cycles | 12 on every word of every run (`bench_latency_cycles`) on RTL; the bench's 12 runs, each checking every word's latency, pass on the base netlist and on the ECO round 3 netlist from four initial states (gatesim 24 of 24 in each sign-off run) | R035 |
| Core clock, base | 72 MHz (13.888 ns) at ss, 1.60 V, 100 C | met: setup +0.375 ns at ss in func with extracted parasitics, on the hit path from column 2's trigger pattern 2 to `u_egress.port_trigger`; +2.121 ns at tt, +2.420 ns at ff; shift and capture +2.227 ns at ss; recovery met everywhere | R035 |
| Hold | no violation at ss and ff | met in every mode at ss, tt and ff on both databases, worst +0.049 ns at ff, +0.110 ns at tt, +0.288 ns at ss | R035 |
| Core clock, ECO | 75 MHz (13.333 ns) | met: round 1 resized 5 cells and rounds 2 and 3 found nothing to repair (5 of 55,677 logic cells, 0.01%, change count PASS), each round proved equivalent, frozen set PASS; setup +0.101 ns at ss in func on the hit path from column 0's pattern 0 to `u_egress.port_keep`, +1.570 ns at tt, +2.041 ns at ff, shift and capture +2.229 ns; sign-off's slack check passes once its stale pending row is removed (see the record) | R035 |
| Setup margin for the ECO | about 0.55 ns | +0.718 ns after the clock tree, +0.311 ns after the repair on the global route, +0.214 ns on the extracted detailed route and +0.348 ns after its repair, +0.375 ns at sign-off; at 13.333 ns 3 of 17,657 endpoints negative, WNS -0.163 ns, TNS -0.397 ns (`scripts/eco_endpoints.tcl` on the sign-off parasitics), which one ECO round of five resized cells closed | R035 |
| Placed cells | about 34,000 estimated; 50,671 planned (first synthesis at 6 patterns, R008) | 53,125 without taps after detailed placement (78,150 with 25,025 taps; 46,962 synthesized with the macros; R024: 52,690) | R035 |
| Utilization | 45% | 26.1% after detailed placement, 28.4% on the final database; at 45% the nets asked for 92.6% of the routing resources and overflowed by 168,360 (R018) | R018, R035 |
| Outline | about 1.7:1, long side east-west | core 2,781.86 x 1,724.48 um, 1.613:1; die 4,821,944 um² against the goal of 3,950,000 um² | R035 |
| Pins | streams west and east, clocks, reset and scan south | on their sides, streams facing the center channel; `core_clk` 0.059 of the width from the middle of the south edge | R026 |
| Scan | 8 chains, 25 MHz shift | 627, 627 and 1,117 or 1,118 flops in nearest-flop order; the shift simulation passes all eight chains on the final netlist | R026, R035 |
| Clock tree | placed trunk; clock pins at most 150 ps at tt | sign-off's clock checks pass on both databases: clock slew at tt 130.95 ps, port skew at most 0.212 ns; the clock report misses its targets: core_clk 4.192 to 4.530 ns at the flops against 4.20, skew 0.338 ns against 0.30, one SRAM clk0 pin 51 ps after its window, because the east spine driver carries the merge unit's 64 slice gates (866.8 fF); the gate hub of commit 6f2ad0c gave 3.673 to 3.964 ns and 0.292 ns at the clock tree stage (trial R035b), and 3.559 to 3.953 ns with a skew of 0.395 ns on R037's final database | R035, R037 |
| Global route | no overflow | 456 in the route stage (40.0% usage; R029: 1,439), none in the east end and 22 in the west end; most of the rest in the macro edges' routing cells of no capacity and 151 horizontal in the center channel at columns 1 and 2 | R035 |
| Detailed route | no marker | 1,065 router markers after the route stage's six rounds (R029: 1,751); 196 after the route repair stage, 103 of them at trigger pattern 5's north-east corner among the fanout buffers of column 2's window copy, 155 on met1; 132 after ECO round 1; 859 antenna nets, with the antenna round off; sign-off's routing check counts 42 shorts on the base and 30 on the ECO database | R035 |
| Sign-off netlist checks | pass | lock, design, size, structure, equiv, crossings, gatesim (24 of 24), rtl, corners, parasitics, constrained, exceptions, sdc, power, macros, grid, placement, slack, clocks, bench, coverage and mutants pass on the base; on the ECO database the same and frozen pass, and slack fails only because its pending row found nothing to hold | R035 |
| Static IR drop | 3% per rail, 2.0% of it in the block | 0.88% on VPWR, 0.87% on VGND (typical corner, workload activity, 5 mW per SRAM), 149.1 mW; 0.90% and 152.8 mW on the ECO database | R035 |
| Slew, capacitance | kit limits | 32 slew and 3 capacitance pins over at ss in each mode on both databases, 11 slew pins at tt, 2 at ff; worst 3.356 ns at `u_table.u_column_4.u_copy_b`'s din0[30], one buf_16 on the core's south edge driving copy B's din0[30] in columns 2 to 4; capacitance 29.6 fF at an SRAM dout1 against 27.56 fF | R035 |
| DRC, LVS | clean on the kit's decks | base: 5 DRC rule items fail, 77 markers (m1.2 59, m2.2 12, m1.1 3, m3.2 2, m1.7 1), 18 LVS shorts; ECO database: 3 items, 52 markers, 13 LVS shorts | R035 |
| Hand-off views | GDS, LEF, Liberty, SPEF, netlists, SDC | written for the base and for the ECO round 3 database by `make views`, each corner in a run of its own, and read back (`VIEWS PASS`) | R035 |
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
abstract that follows the macro's layout, the placed clock trunk, the power
grid derived from the IR budget, and the three ECO rounds with their change
count and equivalence. On R035 setup, hold and recovery pass in every mode
and corner at 72 MHz on the base (+0.375 ns) and at 75 MHz on the ECO
database (+0.101 ns, five resized cells), as do sign-off's clock checks, IR
drop, gate-level simulation with the 12-cycle latency on both netlists,
equivalence, the frozen set, scan shift, the four-state reset simulation,
the floorplan check and the hand-off views.

Open: the design is not signed off at either level. R035's verdicts are
SIGNOFF OPEN psf (23 passed; routing, antenna, drc, lvs, electrical and
goals open on their pending rows) and SIGNOFF FAIL psf_eco (23 passed;
slack failed only because its pending row found nothing left to hold, and
the row is removed; routing, antenna, drc, lvs, electrical and goals open).
What is left on both: router markers among trigger pattern 5's cells on
column 2's east edge, where the fanout buffers of column 2's window copy
crowd in (196 on the base, 132 after the ECO round), and with them 42 and
30 shorts at sign-off, 77 and 52 DRC markers and 18 and 13 LVS shorts; 859
antenna nets, since antenna repair on a global route that overflows in the
macro edges' cells did not finish (trial R033d) and the round after the
detailed route is off; 32 slew pins at ss at SRAM data inputs; the clock
report's insertion (4.53 ns against 4.20) and skew (0.338 ns against
0.30), whose cause is traced; the gate hub met the insertion in run R037
(3.953 ns) but not the skew (0.395 ns); and the utilization and die area
goals (0.284, 4,821,944 um²). Run R037, the first of the present HEAD's
flow, routed worse than R035: pattern 5's hot spot grew with the new
placement, and the route repair stage routed every wire again after the
router stopped on a pin without access point. That stage now retries such
a pin by taking up only the wires round it (commit 41a1a85); on R037's
route it finished incrementally in 32 minutes with 2,432 markers (run
R038).
`signoff/pending` lists every miss with its figure and cause.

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
