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
registers and BIST in the middle band. The top (161.62 x 969.72 um) stacks
four slices north and four mirrored slices south of its center band
(`runs/casper_jpu/placed.png`).

## Status

Both levels are signed off. The partition `bank_slice` ends its ECO run in
SIGNOFF PASS (`runs/bank_slice/eco_1.rst`), and the top `casper_jpu`, routed
on the abstract of that slice, ends its whole sign-off run in SIGNOFF PASS
after a scripted ECO on its second route (`runs/casper_jpu/route_2.rst`,
`runs/casper_jpu/eco_1.rst`): setup +30.4 ps at SS and hold +6.4 ps at FF in
every mode, 0 router markers, DRC and LVS clean, IR drop 1.62% (VDD) and
1.83% (VSS). Both runs are recorded in `runs/signoff.csv`. Flat timing of
both levels passes in every mode (+10.2 ps setup, +2.6 ps hold).

Still open, each in `signoff/pending` with its figure and cause: the balance
of the top's clock at the tap drivers (slice pins within 27.3 ps), and the
AXI4-Lite readies during the first cycles of a core reset.

`make signoff` rebuilt both levels from an empty build on commit `f1f9cd2`
and ended in SIGNOFF RUN PASS, all 21 steps in four and a half hours
(`runs/signoff_all_1.rst`): both whole `signoff` runs pass and every
figure compared there (slack, clock balance, IR, power, flat timing) came
out the same as in the runs it was first taken from.

The RTL is frozen at commit `8011d59`. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message.

Figures come from the runs in `runs/README.rst`: slice sign-off on commit
`04d23de` (ECO) over the route of `d2a0ef2`, the top's second route on the
flow of `7f9e90c` with its ECO and whole sign-off run on `fc96fbd`, the whole rebuild by `make signoff` on `f1f9cd2`, bench, coverage and mutants on `a4688bb`. Figures before
detailed routing use placement or global-route parasitics, and every figure
through the macros, and power and IR drop, rest on the typical-only SRAM
view, so they are estimates.

| target | limit | measured | from |
|---|---|---|---|
| spread IDs | 2.0 rows/cycle | 2.000 | bench `workload`, RTL and the slice's gate-level run |
| one hot bank | 1.0 rows/cycle | 1.000 | bench `hot_bank` |
| far-row latency | 18 cycles | 15 | bench `latency` |
| MBIST, all 64 macros | 3,000 cycles | 2,594 | bench `mbist`, RTL; gate-level run of the slice in its sign-off `gatesim` |
| slice setup, SS, extracted | 1.0 ns clock, slack >= 0 | +13.0 ps | `runs/bank_slice/eco_1.rst` |
| slice hold, FF, extracted | slack >= 0 | +3.5 ps | `runs/bank_slice/eco_1.rst` |
| slice clock slew, port skew | 60 ps, 50 ps | 59.2 ps, 42.6 ps | `runs/bank_slice/eco_1.rst` |
| top setup, SS, extracted | slack >= 0 | +30.4 ps (ECO; -34.2 ps on the route) | whole top sign-off, `runs/casper_jpu/eco_1.rst` |
| top hold, FF, extracted | slack >= 0 | +6.4 ps (ECO) | `runs/casper_jpu/eco_1.rst`, whole top sign-off |
| flat timing, both levels | met in every mode | +10.2 ps setup, +2.6 ps hold | `make flat-timing` on the ECO top |
| slice utilization | 53% | 53.0% routed | `make slice-check-final` |
| aspect ratio | 6:1 | 161.62 x 969.72 um (6.00) | `make top-check` |
| channels between slices | at most 12 um | 5 um | `make top-check` |
| SLVT share | at most 25% of cells | 6.1% (routed slice), 0.16% (top, 43 of 27,001) | `make slice-check-final`, `runs/casper_jpu/eco_1.rst` |
| scan chains | 24, none over 2,000 flops | 24; slice chains 1,734, top at most 614 | `make dft-scan-top` and `make top-check-final` on the signed-off top, `make slice-check-final` |
| top clock | slices balanced, ctl_clk matched | slice pins within 27.3 ps, ctl_clk 43.0 ps before clk (means, SS); port skew 28.3 ps | `make top-clocks`, `runs/casper_jpu/route_2.rst` |
| slice IR drop, func and mbist | 1.0% | 0.436% and 0.458% (estimate) | slice sign-off, `make ir-mbist-slice` |
| top IR drop and the 3% split | 2.0%, 3% per rail | 1.62% VDD, 1.83% VSS in func, 1.67% and 1.88% in mbist; with the slice at most 2.28% (estimate) | top sign-off, `make ir-mbist-top ir-split` |
| slice cells | 22,000 planned | 22,782 placed, taps aside | `runs/bank_slice/place_1.rst` |
| top cells | 17,000 planned | 20,410 synthesized, 27,001 after repair and the ECO | top sign-off, `runs/casper_jpu/eco_1.rst` |
| coverage | 90% lines and branches | 100% / 99.7% top, 100% slice | `signoff --only coverage`, in CI |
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
| `make slice-eco` | the scripted ECO on the routed partition (variant `eco`) |
| `make slice-check-final`, `make top-check-final` | the floorplan, utilization, SLVT and scan targets on a routed database |
| `make top-abstract top-place top-check` | the slice views, the top through placement, and its floorplan check |
| `make top-cts top-route top-final`, `make top-clocks` | the top's clock trees, routing and GDS, and its clock arrival report |
| `make top-eco` | the scripted ECO on the routed top (variant `eco`), Vt swaps only unless `TOP_ECO_REROUTE=1` |
| `make flat-timing` | own flat timing of both levels from their sign-off netlists and SPEF |
| `make ir-mbist-slice ir-mbist-top ir-split` | IR drop with the MBIST run as workload, and the 3% split of both levels |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, the slice's port budgets and a MANIFEST |
| `make signoff` | rebuilds both levels to GDS, runs both sign-off runs, the MBIST IR runs and the own checks, then `make views`, and writes `build/signoff_summary.txt` (about four and a half hours on 15 cores, not in CI) |
| `make ci` | what `.ci/run` runs on every landing |

The test command is `.ci/run`. It runs the bench, coverage and mutants at
both levels through `signoff`, places the partition and the top, holds both to their
floorplan and scan targets, and runs `signoff --early` on both placed
databases.
