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

Figures below come from run R024, `make signoff` on a clean clone, started
at commit 6d72406 and taken on from the route stage at commits a76c030,
48e1fd8 and f271fcf (run record R024), with every earlier stage's database
kept since its inputs had not changed. The sign-off figures come from that
run's sign-off of the routed database (`signoff run signoff/psf.toml
--record`, recorded in `runs/signoff.csv`) and the project's own checks on
it. The function figures come from `make ci` on a clean clone of commit
48e1fd8, whose RTL is that of the freeze. The picture shows the R024
database after detailed routing and fill, drawn by the finish stage, with
the supply straps hidden. Every figure through a macro rests on the SRAM's
typical-only timing view and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 bytes per core cycle | 4.0 (`bench_bytes_per_cycle`) | CI |
| Latency, buffer to egress | fixed, at most 13 cycles | 12 on every word of every run (`bench_latency_cycles`) on RTL; the bench's 12 runs, each checking the latency of every word, pass on R024's routed netlist from four initial states (gatesim 24 of 24) | CI, R024 |
| Core clock, base | 72 MHz (13.888 ns) at ss, 1.60 V, 100 C | setup -1.611 ns at ss in func with extracted parasitics (88 of 16,486 endpoints, `u_table.u_column_0` pattern 0 hit to `u_egress.port_trigger`); +1.820 ns at tt and +2.208 ns at ff; shift and capture +1.455 ns at ss; recovery met everywhere (R019: -1.675 ns, recovery -1.261 ns) | R024 |
| Hold | no violation at ss and ff | met in every mode at ss, tt and ff, worst +0.051 ns at ff | R024 |
| Core clock, ECO | 75 MHz (13.333 ns) | round 1 on R024 resized 79 cells (0.14% of 54,861; change count PASS) and, on its routed database with extracted parasitics, left setup at 13.333 ns at -0.209 ns at ss in func on 1 of 16,486 endpoints (column 0's slice compare to `u_table.table_match[1]`; the base at 13.333 ns: -2.149 ns, 91 endpoints), +1.540 ns at tt, hold +0.051 ns; equiv and rtl pass; 4,254 router markers; rounds 2 and 3 and the full ECO sign-off did not run in the session | R024 |
| Setup margin for the ECO | about 0.55 ns | +0.583 ns after detailed placement, +0.612 ns after the clock tree, −0.238 ns after the repair on the global route | R024 |
| Placed cells | about 34,000 estimated; 50,671 planned (first synthesis at 6 patterns, R008) | 52,690 without taps after detailed placement (77,295 with 24,605 taps; 46,295 synthesized with the macros) | R024 |
| Utilization | 45% | 26.3% after detailed placement; at 45% the nets asked for 92.6% of the routing resources and overflowed by 168,360 (R018) | R018, R024 |
| Outline | about 1.7:1, long side east-west | core 2,772.66 x 1,721.76 um, 1.610:1 | R024 |
| Pins | streams west and east, clocks, reset and scan south | on their sides, streams facing the center channel; `core_clk` 0.059 of the width from the middle of the south edge | R024 |
| Scan | 8 chains, 25 MHz shift | 627, 627 and 1,117 or 1,118 flops; the shift simulation passes all eight chains on the final netlist | R024 |
| Clock tree | placed trunk; clock pins at most 150 ps at tt | core_clk 3.105 to 3.758 ns over all sinks after the clock tree stage (placement parasitics); on the final database core_clk 3.454 to 3.769 ns at the flops (skew 0.314 ns against 0.30), every SRAM clock pin inside its window; clock slew 144.5 ps at tt, within 150 ps | R024 |
| Global route | no overflow | 967 in the trial route of the same floorplan (R022, trial k), 3,266 in 2,791 grid cells in the route stage (45.3% usage; R019: 25,810) | R022, R024 |
| Detailed route | no marker | 5,803 router violations after six rounds on the overflowing route (R019: 98,541 after two), 913 antenna nets; sign-off's routing check counts 822 shorts | R024 |
| Sign-off netlist checks | pass | size, structure, equiv, crossings, gatesim (24 of 24), rtl, corners, parasitics, constrained, exceptions, sdc and power pass on the routed database | R024 |
| Static IR drop | 3% per rail, 2.0% of it in the block | 0.873% on VPWR, 0.866% on VGND (typical corner, workload activity, 5 mW per SRAM), 149.29 mW | R024 |
| Slew, capacitance | kit limits | 850 slew and 212 capacitance pins over at ss in func, worst on the scan enable tree in the merge region (3.871 ns) | R024 |
| DRC, LVS | clean on the kit's decks | DRC: 10 of 13 rule items fail, 1,403 markers (m1.2 651, m4.1 556; R019: 16,768 on m1.2 alone); LVS: 153 shorts and 72 wires on a macro's inner met1 (R019: 1,452 and 14,893) | R024 |
| Mutants | 85% of all, 70% in control | 29 of 30, 20 of 20; the survivor at `psf_repack.v:168` is proved equivalent | CI, R020 |
| Coverage | 90% lines and branches | 508 of 508 lines, 246 of 246 branches | CI |
| Formal proofs | | evaluation queue, result queue and the repack mutant proved without a bound | R020 |

## State

Closed: the specification with its floorplan, region and crossing budgets,
the reference model, the full RTL of every unit at full size with six
trigger patterns beside the table columns, the self-checking testbench (12
runs, every egress word checked), mutants and coverage above their bars and
both in CI, the formal proofs of the evaluation queue, the result queue and
the surviving mutant without a bound, constraints for the three modes, the
sign-off configurations of the base and of the 75 MHz ECO, the flow from
synthesis to GDS with its settings split by stage, the placed clock trunk
with a spine driver for each branch, the power grid derived from the IR
budget, and the ECO round scripts with their change count. On R024 hold,
recovery, IR drop, clock slew, the port budgets, gate-level simulation,
equivalence and the floorplan check (with `core_clk` now inside the middle
fifth of the south edge) pass.

Open: the design is not signed off. On the outline sized at 0.27 and 1.61,
with the merge unit in a wider east end (run R022), the route stage's global
route still overflows by 3,266 (R019: 25,810), where column 2's nets turn
into channel 3 and about the merge region, and six rounds of detailed
routing leave 5,803 router violations, 913 antenna nets, 153 LVS shorts and
1,403 DRC markers. Setup misses by 1.611 ns at ss in func on the pattern hit
path from column 0 across the die into the merge unit's rules (88
endpoints, review finding T10), and slew and capacitance miss at 850 and
212 pins. The clock report misses its skew target by 14 ps (0.314 ns), and
the utilization and die area goals stay missed (0.263, 4,798,473 um²). The
75 MHz ECO has not run to its end on R024: round 1 resized 79 cells, is
proved equivalent, and on its routed database misses setup at 13.333 ns by
0.209 ns on one endpoint, but rounds 2 and 3, the ECO sign-off and the
hand-off views of R024 did not run in the session. `signoff/pending` lists every
miss with its figure and cause.

## Release 1.0

Release 1.0 is declared on commit f271fcf, the commit on which run R024's
`make signoff` finished its base level. The run started on a clean clone of
commit 6d72406 and was taken on from the route stage at commits a76c030,
48e1fd8 and f271fcf, which change only the route stage's settings and
scripts (run record R024), so it is not a single uninterrupted run from a
clean checkout. Its verdict at `psf` is SIGNOFF FAIL: 21 checks pass, routing,
antenna, drc, lvs, slack, electrical and goals are open, and clocks failed
only on the `psf:clocks` pending row, which no longer had a miss under it and
has since been removed. The project's own scripts on its final database:
scan shift PASS, four-state reset simulation PASS, floorplan check 0 of 86
failed with the utilization open, clock report FAIL (skew 0.314 ns), 91 of
17,670 endpoints negative at 13.333 ns (WNS −2.149 ns). The ECO level was not
reached: round 1 finished (79 cells resized, equivalent, setup −0.209 ns at
13.333 ns on one endpoint) and round 2 was running when the session ended,
so the run has no `psf_eco` verdict and `make views` did not run. The pending rows
left are `psf:routing`, `psf:slack`, `psf:antenna`, `psf:electrical`,
`psf:lvs`, `psf:drc`, `psf:goals:die_area_um2`,
`floorplan/cells_centred_on_a_macro`, `floorplan/utilization_within_045__003`,
`clock_report` and `eco_rounds`, and the `psf_eco` rows of the last ECO
sign-off (run R021, on R019). The tag `v1.0` marks commit f271fcf.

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
