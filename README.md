# Casper-JPU

Casper-JPU is the join-index star-probe engine of a columnar analytics
accelerator, implemented in ASAP7 at 1.0 GHz. A fact row arrives as four
16-bit row IDs, one for each dimension table. The engine looks each ID up in
its table, tests the record against that dimension's range predicates, and
passes the row on, with two projected codes, only when all four dimensions
pass. The top level `casper_jpu` places one hardened partition, `bank_slice`,
eight times, for 64 `fakeram_256x64` macros in all.

<img src="runs/bank_slice/final.png" width="420" alt="routed bank_slice">

The picture shows the routed partition (159.62 x 111.24 um): two rows of
banks, each bank's two macros facing its logic, with the bus stages,
registers and BIST in the middle band. The top (162.24 x 973.44 um) stacks
four slices north and four mirrored slices south of its center band
(`runs/casper_jpu/placed.png`).

## Status

The design is **not signed off**. The partition is routed to GDS and its
whole `signoff` run passes 25 checks. It fails on one clock leaf net (90.6 ps
of clock slew against 60 ps, and one port register 50.1 ps from the mean
arrival against 50 ps) and on scan-enable slew at 34 pins (0.34 ns against
0.32 ns), in `runs/bank_slice/signoff_2.rst`. The top is placed at full
size on the designed floorplan; its clock tree, routing, GDS and whole
sign-off run are open, and so are flat timing across both levels, IR drop
at the top and in `mbist` mode, and the gate-level BIST run of the whole
top. `signoff/pending` lists every open item.

Figures come from the runs in `runs/README.rst` (slice sign-off on commit
`d2a0ef2`, top placement on `19c2737`, bench and mutants on `a4688bb`). Placed figures
use ideal clocks and placement parasitics, and every figure through the
macros, and power and IR drop, rest on the typical-only SRAM view, so they
are estimates.

| target | limit | measured | from |
|---|---|---|---|
| spread IDs | 2.0 rows/cycle | 2.000 | bench `workload`, RTL |
| one hot bank | 1.0 rows/cycle | 1.000 | bench `hot_bank`, RTL |
| far-row latency | 18 cycles | 15 | bench `latency`, RTL |
| MBIST, all 64 macros | 3,000 cycles | 2,594 | bench `mbist`, RTL; gate-level run of the slice in its sign-off `gatesim` |
| slice setup, SS, extracted | 1.0 ns clock, slack >= 0 | +0.8 ps | `runs/bank_slice/signoff_2.rst` |
| slice hold, FF, extracted | slack >= 0 | +3.5 ps | `runs/bank_slice/signoff_2.rst` |
| top setup, SS, placed | slack >= 0 | +68.4 ps (estimate) | `runs/casper_jpu/placement.rst` |
| flat timing, both levels | met in every mode | open | |
| slice utilization | 53% | 53.0% routed | `runs/bank_slice/signoff_2.rst` |
| aspect ratio | 6:1 | 162.24 x 973.44 um (6.00) | `make top-check` |
| channels between slices | at most 12 um | 5 um | `make top-check` |
| SLVT share | at most 25% of cells | 10.4% (placed slice) | `runs/bank_slice/place_1.rst` |
| scan chains | 24, none over 2,000 flops | 24; slice chains 1,734, top at most 613 | `make dft-scan-top` |
| slice IR drop, func | 1.0% | 0.44% (estimate) | `runs/bank_slice/signoff_2.rst` |
| top IR drop | 2.0% | open | |
| slice cells | 22,000 planned | 22,782 placed, taps aside | `runs/bank_slice/place_1.rst` |
| top cells | 17,000 planned | 21,058 placed, taps aside | `runs/casper_jpu/placement.rst` |
| coverage | 90% lines and branches | 100% / 99.7% top, 100% slice | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 top; 27 of 30, 20 of 20 slice | `signoff --only mutants` |

## Tools

The project needs the installed tools and nothing else: OpenROAD-flow-scripts
(`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout,
Python 3, rumur for `make model`, and the `signoff` command, which is the
project's sign-off. Only a `signoff` run that ends in SIGNOFF PASS counts as
signed off.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog of both levels, one module per file, with the SRAM, clock-gate and reset-synchronizer wrappers |
| tb/ | the top-level testbench and simulation models of the macro and the clock gate |
| model/ | the reference model, the case generator and the Murphi protocol models |
| tests/cases/ | generated stimulus and expected results (`make cases`) |
| designs/ | design descriptions of both levels for `signoff` |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| flow/ | constraints by mode, ORFS settings and Tcl hooks of each level |
| doc/ | specification, interface, integration notes and design review |
| runs/ | run records, report excerpts and layout pictures |

## Building

| command | what it does |
|---|---|
| `make sim` | all bench runs in Verilator, with the figures |
| `make bench` | `signoff --only lock,design,bench` at both levels |
| `make model` | the Murphi models of the bus protocol (not in CI) |
| `make slice-place`, `make slice-check` | the partition through placement, and its floorplan check |
| `make slice-cts slice-route slice-final` | the partition's clock tree, routing and GDS |
| `make dft` | scan shift through every chain, collar capture and the four-state check |
| `make top-abstract top-place top-check` | the slice views, the top through placement, and its floorplan check |
| `make ci` | what `.ci/run` runs on every landing |

The test command is `.ci/run`. It runs the bench and mutants at both levels
through `signoff`, places the partition and the top, holds both to their
floorplan and scan targets, and runs `signoff --early` on both placed
databases.
