# Zapala-PSF payload pattern-search filter

Zapala-PSF is the payload pattern-search filter of a serial protocol
analyzer, built as one flat sky130hd block (`psf`). It takes one direction of
a SAS, SATA or PCIe link as 32-bit words with K flags on the word clock, drops
fill, and searches every payload byte position of each packet at four
positions per core cycle against a hashed table of 512 16-byte patterns, held
twice in ten 512x32 SRAM macros, and an array of six bit-masked 12-byte
trigger patterns in flops. Hits set a 64-bit group vector per packet, and
eight rules combine it with the upstream classifier's header-match vector into
keep and trigger on the packet's last egress word, exactly 12 core cycles
after the word leaves the elastic buffer. Configuration packets arrive in-band
and are answered in place.

![Routed layout](runs/psf_routed.png)

## Targets and results

Figures below come from run R016, the committed flow of commit a1f274a
taken from synthesis through stitching, clock trees, the global and
detailed route, fill and GDS, and a sign-off run of that database with the
configuration of commit 0ed543e, recorded in `runs/signoff.csv`. R016 and
the runs before it are recorded in `runs/`.
The function figures come from `signoff run signoff/psf.toml --only
design,bench`, `--only mutants` and `--only coverage` on the RTL of commit
3bc608f, which `make ci` repeats. The picture shows the R016 database after
detailed routing and fill, drawn by the finish stage (`flow/finish.tcl`),
with the supply straps hidden. Every figure through a macro rests on the
SRAM's typical-only timing view and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 bytes per core cycle | 4.0 (`bench_bytes_per_cycle`) | signoff `--only bench` |
| Latency, buffer to egress | fixed, at most 13 cycles | 12 on every word of every run | signoff `--only bench` |
| Core clock, base | 72 MHz (13.888 ns) at ss, 1.60 V, 100 C | -2.272 ns at ss in func with extracted parasitics on the overflowing route (89 of 16,004 endpoints, `u_trigger.pattern_group[11]` to `u_egress.port_keep`); met at tt and ff and in shift and capture | R016 |
| Core clock, ECO | 75 MHz (13.333 ns) | not started; at 13.333 ns 92 of 17,123 endpoints miss on the routed base (WNS -2.810 ns, `scripts/eco_endpoints.tcl`) | R016 |
| Setup margin for the ECO | about 0.55 ns | +0.716 ns after detailed placement, +0.501 ns after the clock tree | R016 |
| Hold | no violation at ss and ff | met at ss and ff in every mode; -0.009 ns at tt on 1 endpoint (a scan path inside the comparator array) | R016 |
| Placed cells | about 34,000 | 73,008 with taps (43,779 synthesized, 23,395 taps, 6 trigger patterns) | R016 |
| Utilization | 45% | 26.7% after detailed placement | R016 |
| Outline | about 1.7:1, long side east-west | core 2,903.76 x 1,607.52 um, 1.81:1 | R016 |
| Scan | 8 chains, 25 MHz shift | 627, 627 and 1,077 to 1,078 flops; the shift simulation passes on the final netlist | R016 |
| Clock tree | balanced; clock pins at most 150 ps at tt | core_clk 4.173 to 4.912 ns at the flops (0.738 ns), port registers within 0.084 ns, both with placement parasitics; 7 of 7,721 clock pins over 150 ps at tt on the routed database (worst 403 ps) | R016 |
| Global route | no overflow | 34,426 overflow in the trial route (55% usage), 44,662 in the route stage (58%) | R016 |
| Detailed route | no marker | 245,247 router violations after two rounds on the overflowing global route (mostly shorts), 1,008 antenna nets; routed database and GDS written | R016 |
| Sign-off netlist checks | pass | size, structure, equiv, crossings, gatesim (24 of 24), rtl pass on the routed database | R016 |
| Static IR drop | 3% per rail | 0.86% on VPWR, 0.74% on VGND (typical corner, workload activity, 5 mW per SRAM) | R016 |
| Mutants | 85% of all, 70% in control | 28 of 30, 20 of 20 | signoff `--only mutants` |
| Coverage | 90% lines and branches | 508 of 508 lines, 246 of 246 branches | signoff `--only coverage` |

## State

Closed: the specification, the reference model, the full RTL of every unit at
full size with six trigger patterns, the self-checking testbench (12 runs,
every egress word checked), mutants and coverage above their bars and both in
CI, constraints for the three modes, the sign-off configuration, and the
flow from synthesis to GDS. RTL freeze is declared below.

Open: the design does not route clean. Fanout buffers now stay in the
placement regions of the units that they serve, and the ends are sized at
lower densities, so the trial global route overflow fell from 102,258
(R015) to 34,426, and the route stage's from 113,796 to 44,662 (R016). What
is left lies mostly in the comparator array's region, three quarters of
it vertical, and over the macros beside the ends. Repair on the global route
and two rounds of detailed routing then left 245,247 router violations,
most of them shorts, and 1,008 antenna nets, since antenna repair waits for
a route without overflow. The sign-off run of that database (R016) fails
setup by 2.272 ns at ss (89 endpoints, a path from the comparator array's
pattern groups to the egress keep bit across the die) and hold by 9 ps at
tt on one scan path. Slew, capacitance, clock slew, antenna, routing, DRC
(19 rule items, m1.2 spacing 22,669) and LVS (1,221 shorts, 27,017 wires
on a macro's inner met1 where the router followed guides across the
macros) are open too, and the verdict is SIGNOFF OPEN with 22 checks
passing. Utilization is 26.7% against 45% and the aspect ratio
1.81 against about 1.7, because the ends and the center channel were widened
to give the routing room. The 75 MHz ECO has not started, and at 13.333 ns
92 endpoints miss. The design is not signed off. `signoff/pending` lists
every miss with its figure.

## RTL freeze

The RTL is frozen at commit a1f274a, whose RTL files are those of commit
90a4298. Later RTL changes need a reason from a report, a review finding or
a failing test. Detailed placement of run R016 gives 486,579 um² of
standard cells with taps. At the specification's 45% utilization that is a
free area of 1,081,287 um², so with the ten macros' 2,845,385 um² the core is
3,926,671 um², about 2,584 by 1,520 um at 1.7:1, and the die about 2,589 by
1,525 um with the flow's margins. The implemented core is larger, 2,903.76
by 1,607.52 um (die 2,909.28 by 1,612.96 um), since the ends and the center
channel are sized for the routing. That miss is listed in `signoff/pending`.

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
| `make signoff` | The whole flow to GDS, the full sign-off run and the project's own checks: scan shift, four-state reset simulation, floorplan and scan check, clock report and the 75 MHz endpoint count |

`build/` holds every result and is not committed. A stage is rebuilt when the
content of one of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Floorplan and scan check, scan shift and four-state simulations |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface specification, integration notes, review record |
| `runs/` | Table of runs, run records, layout picture and report excerpts |
| `tests/` | Test inputs written by the project (`cases/`) and taken from elsewhere (`fixtures/`) |
