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

Figures below come from run R015, the committed flow of commit 94ca9a6
taken through stitching, clock trees, the route stage and a sign-off run
with the configuration of commit 7ee342e, recorded with the
other runs in `runs/`, where R013 and R014 are the placement experiments
that led to it. The function figures come from `signoff run
signoff/psf.toml --only lock,design,bench,mutants` and `--only coverage` on
the RTL of commit 90a4298, which `make ci` repeats. The picture shows the
R015 database after the first round of detailed routing and fill, drawn by
the finish stage (`flow/finish.tcl`), with the supply straps hidden. Every
figure through a macro rests on the SRAM's typical-only timing view and is
an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 bytes per core cycle | 4.0 (`bench_bytes_per_cycle`) | signoff `--only bench` |
| Latency, buffer to egress | fixed, at most 13 cycles | 12 on every word of every run | signoff `--only bench` |
| Core clock, base | 72 MHz (13.888 ns) at ss, 1.60 V, 100 C | -5.447 ns at ss in func on the congested route with extracted parasitics (225 endpoints); +0.565 ns after the clock tree with placement parasitics | R015 |
| Core clock, ECO | 75 MHz (13.333 ns) | not started | |
| Setup margin for the ECO | about 0.55 ns | +0.600 ns after detailed placement, +0.565 ns after the clock tree | R015 |
| Hold | no violation at ss and ff | -0.228 ns at ss, -0.123 ns at ff, 8 to 15 endpoints, on the congested route | R015 |
| Placed cells | about 34,000 | 71,129 with taps (43,779 synthesized, 21,305 taps, 6 trigger patterns) | R015 |
| Utilization | 45% | 29.1% after detailed placement | R015 |
| Outline | about 1.7:1, long side east-west | core 2,809.92 x 1,607.52 um, 1.75:1 | R015 |
| Scan | 8 chains, 25 MHz shift | 627, 627 and 1,077 to 1,078 flops; shift simulation passes after the clock tree | R015 |
| Clock skew, core_clk | balanced | 0.573 ns at the flops, 0.015 ns at the egress registers | R015 |
| Global route | no overflow | 102,258 overflow in the trial route (70% usage), 113,796 in the route stage (74%) | R015 |
| Detailed route | no marker | 817,220 markers after the first round on the congested global route (mostly shorts), 1,193 antenna nets; routed database and GDS written | R015 |
| Sign-off netlist checks | pass | size, structure, equiv, crossings, gatesim, rtl pass on the routed database | R015 |
| Static IR drop | 3% per rail | 0.84% on VPWR, 0.72% on VGND (typical corner, workload activity, 5 mW per SRAM) | R015 |
| Mutants | 85% of all, 70% in control | 29 of 30, 20 of 20 | signoff `--only mutants` |
| Coverage | 90% lines and branches | 542 of 542 lines, 255 of 255 branches | signoff `--only coverage` |

## State

Closed: the specification, the reference model, the full RTL of every unit at
full size with six trigger patterns, the self-checking testbench (12 runs,
every egress word checked), mutants and coverage above their bars and both in
CI, constraints for the three modes, the sign-off configuration for the full
run, and the flow through scan stitching and clock trees. Detailed placement
reaches the 0.55 ns setup margin, the scan shift simulation passes, and the
sign-off command's netlist checks pass on the database after the clock trees.

Open: the placed design does not route. Placement regions now hold every
large unit where the data flow puts it, the comparator array is mapped for
area, and the trial global route overflow fell from 171,008 (R009) to
102,258 (R015). What is left lies mostly over the macros and in the
comparator array's region. The global router reroutes a congested two-pin
segment only near its ends, so a segment between pins at the height of a
macro row in different channels stays across the macro between them. The
table's write data reach each macro's data edge at mid-height, and the nets
between the comparator array and the merge unit run at the north row's
height, so both make such segments (R014). One round of detailed routing on the
congested global route left 817,220 markers, most of them shorts in the
channels, and the database went on to fill and GDS. The full sign-off run on that database
marks antenna, electrical, clocks, sdc, drc, lvs and record as failed and slack and routing
as open, each listed in `signoff/pending` (R015). DRC fails 24 of its 27 rules, LVS fails with
869 shorts and 96,082 faults at the macros' edges, and the record check
fails for want of a recorded run: the verdict is SIGNOFF FAIL. Utilization is 29.1%
against 45%, since the ends and the center channel were widened to give the
routing room. The 75 MHz ECO has not started. The design is not signed off,
and RTL freeze has not been declared, since routing may still call for RTL
changes: write data registered in each column beside its macros, and the
comparator array's results brought to the center channel. `signoff/pending`
lists every miss with its figure.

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
