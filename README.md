# Zapala-PSF payload pattern-search filter

Zapala-PSF is the payload pattern-search filter of a serial protocol
analyzer, built as one flat sky130hd block (`psf`). It takes one direction of
a SAS, SATA or PCIe link as 32-bit words with K flags on the word clock, drops
fill, and searches every payload byte position of each packet at four
positions per core cycle against a hashed table of 512 16-byte patterns, held
twice in ten 512x32 SRAM macros, and an array of eight bit-masked 12-byte
trigger patterns in flops. Hits set a 64-bit group vector per packet, and
eight rules combine it with the upstream classifier's header-match vector into
keep and trigger on the packet's last egress word, exactly 12 core cycles
after the word leaves the elastic buffer. Configuration packets arrive in-band
and are answered in place.

![Placed layout](runs/psf_placed.png)

## Targets and results

Figures below come from commit 027a752 and the runs named in the last column. Runs R001 to R007 are recorded in `runs/`, and the function figures come from
`signoff run signoff/psf.toml --only design,bench,mutants,coverage` on the RTL
of that commit. The picture shows the R007 placement (macro outlines and cell
density, drawn by `scripts/layout_picture.tcl` and `scripts/layout_picture.py`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 bytes per core cycle | 4.0 (`bench_bytes_per_cycle`) | signoff `--only design,bench` |
| Latency, buffer to egress | fixed, at most 13 cycles | 12 on every word of every run | signoff `--only design,bench` |
| Core clock, base | 72 MHz (13.888 ns) at ss, 1.60 V, 100 C | not routed yet | |
| Core clock, ECO | 75 MHz (13.333 ns) | not started | |
| Placed cells | about 34,000 | 67,445 with taps (45,658 synthesized) | R007 |
| Utilization | 45% | 45.3% after global placement | R007 |
| Outline | about 1.7:1, long side east-west | 2,640.86 x 1,498.72 um, 1.76:1 | R007 |
| Setup at global placement, ss | WNS no worse than about -0.7 ns | -0.407 ns, TNS -0.664 ns | R007 |
| Global route | no overflow | 188% usage, 732,921 overflow (on the R003 placement) | R004 |
| Static IR drop | 3% per rail | not run | |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff `--only mutants` |
| Coverage | 90% lines and branches | 100% and 100% | signoff `--only coverage` |

## State

Closed: the specification, the reference model, the full RTL of every unit at
full size, the self-checking testbench (12 runs, every egress word checked),
mutants and coverage above their bars, constraints for the three modes, and
the flow through global placement on the designed floorplan, which passes
`signoff run --early`.

Open: the placed design does not route. Global placement spreads every unit
along the channels, so the center channel carries 337 to 570 nets against
134 tracks (R004). Units must be held in their regions, and the crossing
buses cut to the plan's count, before routing is tried again. Setup at global
placement is -0.407 ns (R007), short of the 0.55 ns margin that the 75 MHz
ECO needs. Clock trees and stitching have been tried on
a copy (R004), but no routed database, GDS or full sign-off run exists, and
the 75 MHz ECO has not started. The design is not signed off, and RTL freeze
has not been declared. `signoff/pending` lists every miss with its figure.

## Using the repository

The project needs these tools on the path: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, and the machine's sign-off command
`signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from it is
signed off. The kit is sky130A in `$PDK_ROOT` with its SRAM macros, and the
flow reads the sky130hd platform files of `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants`, the four-state reset simulation, the flow through global placement with its checks, the floorplan and scan check, the SRAM driver check, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, grid, scan flops, global and detailed placement |
| `make signoff` | The whole flow to GDS, the full sign-off run and the project's own checks (it stops at global route today, see State) |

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
