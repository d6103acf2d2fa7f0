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

Figures below come from run R019: the committed flow of commit 2818bf1 (RTL
of commit fd15004) from synthesis through stitching, the clock trees, the
global and detailed route, fill and GDS, and a sign-off run of that database
with the configuration of commit e719377, recorded in
`runs/signoff.csv`. The function figures come from `make ci` on a clean
clone of commit b4fed13 (the same RTL), which passed again on commit
b8b2b89. The picture shows the R019 database
after detailed routing and fill, drawn by the finish stage, with the supply
straps hidden. Every figure through a macro rests on the SRAM's typical-only
timing view and is an estimate. Synthesis sorts the design since commit
07d9a56 (run R016k), because it had given a different netlist on every run,
so a rebuild of the present commit gives a repeatable netlist that differs
from R019's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 bytes per core cycle | 4.0 (`bench_bytes_per_cycle`) | signoff `--only bench` |
| Latency, buffer to egress | fixed, at most 13 cycles | 12 on every word of every run (`bench_latency_cycles`), on RTL, on R019's routed netlist and on the ECO round's netlist (gatesim 24 of 24, 48 runs each) | R019, R021 |
| Core clock, base | 72 MHz (13.888 ns) at ss, 1.60 V, 100 C | setup -1.675 ns at ss in func with extracted parasitics (83 of 16,656 endpoints, `u_table.table_group_2[2]` to `u_egress.port_trigger`); recovery -1.261 ns at ss in shift and capture (38 endpoints, `core_rst_n` to `u_evq.bus_evaluate`); met at tt and ff | R019 |
| Hold | no violation at ss and ff | met in every mode at ss, tt and ff | R019 |
| Core clock, ECO | 75 MHz (13.333 ns) | round 1 on R019 (which is not closed): 120 cells resized (0.22% of 55,639), setup at 13.333 ns -0.454 ns at ss in func with extracted parasitics on its routed database (44 endpoints, `u_table.u_column_0` pattern 0 hit to `u_egress.port_keep`; R019 at 13.333 ns: -2.230 ns, 124 endpoints), recovery -0.298 ns in shift and capture, hold met; flops, macros, pins, clock tree and outline frozen (frozen 4 of 4), equiv and rtl pass, latency 12 on the ECO netlist (gatesim 24 of 24); rounds 2 and 3 not run | R021 |
| Setup margin for the ECO | about 0.55 ns | +0.638 ns after detailed placement, +0.571 ns after the clock tree | R019 |
| Placed cells | about 34,000 estimated; 50,671 planned (first synthesis at 6 patterns, R008) | 53,386 without taps after detailed placement (75,626 with 22,240 taps; 46,979 synthesized with the macros) | R019 |
| Utilization | 45% | 29.3% after detailed placement; at 45% the nets asked for 92.6% of the routing resources and overflowed by 168,360 (R018) | R018, R019 |
| Outline | about 1.7:1, long side east-west | core 2,790.14 x 1,642.88 um, 1.698:1 | R019 |
| Pins | streams west and east, clocks, reset and scan south | on their sides; `core_clk` 0.116 of the width from the middle of the south edge | R019 |
| Scan | 8 chains, 25 MHz shift | 627, 627 and 1,131 or 1,132 flops; the shift simulation passes all eight chains on the final netlist | R019 |
| Clock tree | placed trunk; clock pins at most 150 ps at tt | core_clk 3.807 to 4.273 ns at the flops (skew 0.466 ns), every SRAM clock pin inside its window, placement parasitics; 1 of 8,044 clock pins over 150 ps at tt on the routed database (349.66 ps) | R019 |
| Global route | no overflow | 16,042 in the trial route (48.7% usage), 25,810 in the route stage (53.0%) | R019 |
| Detailed route | no marker | 98,541 router violations after two rounds on the overflowing route, 930 antenna nets | R019 |
| Sign-off netlist checks | pass | size, structure, equiv, crossings, gatesim (24 of 24), rtl, corners, parasitics pass on the routed database | R019 |
| Static IR drop | 3% per rail, 2.0% of it in the block | 0.95% on VPWR, 0.94% on VGND (typical corner, workload activity, 5 mW per SRAM), 151 mW | R019 |
| Slew, capacitance | kit limits | 909 slew and 201 capacitance pins over at ss in func | R019 |
| DRC, LVS | clean on the kit's decks | DRC: 20 of 23 rule items fail (m1.2 spacing 16,768); LVS: 1,452 shorts and 14,893 wires on a macro's inner met1; routing check 19,776 shorts | R019 |
| Mutants | 85% of all, 70% in control | 29 of 30, 20 of 20; the survivor at `psf_repack.v:168` is proved equivalent | CI, R020 |
| Coverage | 90% lines and branches | 512 of 512 lines, 245 of 245 branches | CI |
| Formal proofs | | evaluation queue, result queue and the repack mutant proved without a bound | R020 |

## State

Closed: the specification with its floorplan, region and crossing budgets,
the reference model, the full RTL of every unit at full size with six
trigger patterns beside the table columns, the self-checking testbench (12
runs, every egress word checked), mutants and coverage above their bars and
both in CI, the formal proofs of the evaluation queue and of the surviving
mutant, constraints for the three modes, the sign-off configurations of the
base and of the 75 MHz ECO, the flow from synthesis to GDS with its
settings split by stage, the placed clock trunk, the power grid derived
from the IR budget, the ECO round scripts with their change count, and the
hand-off views (every view of R019's database and of the ECO round's was
written and read back).

Open: the design does not route clean and is not signed off. The trigger
patterns moved from the west end to the table columns, and at the
specification's 45% utilization the nets then asked for 92.6% of the routing
resources of the whole core (run R018), so the outline is sized at 30%
(run R019). There the trial global route overflows by 16,042 and the route
stage by 25,810 (R016: 34,426 and 44,662), mostly where the columns' own
logic fills the center channel under their macros and the router takes
nets across the macro rows. Two rounds of detailed routing left 98,541
router violations and 930 antenna nets. The sign-off run of that database
(SIGNOFF OPEN, configuration of commit e719377) fails setup by 1.675 ns at ss in func on the
merge unit's group decode and rules (83 endpoints), the core reset's
recovery by 1.261 ns in shift and capture (38 endpoints), slew,
capacitance, one clock pin's slew at tt, antenna, routing (1,452 shorts in
LVS), DRC and LVS. Hold passes in every mode and corner, IR drop is 0.95%,
and 21 checks pass. The clock report misses its insertion and skew
targets (4.287 ns, 0.467 ns). The 75 MHz ECO's first round on R019
(run R021) resized 120 cells (0.22%) and, on its own routed database, left
setup at 13.333 ns at −0.454 ns (44 endpoints, R019: −2.230 ns and 124)
with flops, macros, pins, clock tree and outline frozen and the netlist
proved equivalent. Its sign-off run (`signoff/psf_eco.toml`) gave SIGNOFF
FAIL, with no `psf_eco` row yet in `signoff/pending`, on the base's
routing, antenna, DRC and LVS misses, slack, slew, one clock pin, the die
area goal and the missing record; those misses are now listed. No ECO
database is signed off, and rounds 2 and 3 have not run. The result queue's assertions are proved only
for 24 cycles from reset (run R020). Release 1.0 has not been made: no
`make signoff` has run from a clean checkout. `signoff/pending` lists every
miss with its figure.

## RTL freeze

The RTL is frozen at commit c27341d. Its changes over the earlier freeze
(commit a1f274a) move the trigger patterns into the table columns, for the
reasons of run R016's reports and the third review round
(`doc/design_review.rst`), and give the merge unit its command from column
4's own decode, which takes 18 signals off every column boundary. Later RTL
changes need a reason from a report, a review finding or a failing test.

## Using the repository

The project needs these tools on the path: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, and the machine's sign-off command
`signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from it is
signed off. The kit is sky130A in `$PDK_ROOT` with its SRAM macros, and the
flow reads the sky130hd platform files of `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants` and `--only coverage`, the four-state reset simulation, the flow through global placement with its checks, the floorplan and scan check, the SRAM driver check, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, grid, scan flops, global and detailed placement |
| `make signoff` | The whole flow to GDS, the full sign-off run and the project's own checks: scan shift, four-state reset simulation, floorplan and scan check, clock report and the 75 MHz endpoint count, then the ECO rounds with their sign-off and the hand-off views |
| `make eco` | The three 75 MHz timing ECO rounds on the routed base database, each proved equivalent, and the change count against the 3% limit |
| `make eco-signoff` | `make eco`, then the full sign-off run of the last round with `signoff/psf_eco.toml` |
| `make views` | Hand-off views of the final database (and of the last ECO round, once built) in `build/views/`: GDS, LEF, Liberty and SPEF at ss, tt and ff, netlists with and without supply pins, and the SDC of each mode, each read back by `flow/check_views.tcl` |
| `make proofs` | The formal proofs of `formal/` with SymbiYosys: the evaluation queue's and the result queue's assertions and the surviving repack mutant's equivalence, each without a bound (run R020); about 5 minutes, outside CI |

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
