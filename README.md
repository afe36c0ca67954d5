# Casper-JPU

Casper-JPU is the join-index star-probe engine of a columnar analytics
accelerator, implemented in ASAP7 at 1.0 GHz. A fact row arrives as four
16-bit row IDs, one for each dimension table. The engine looks each ID up in
its table, tests the record against that dimension's range predicates, and
passes the row on, with two projected codes, only when all four dimensions
pass. The top level `casper_jpu` places one hardened partition, `bank_slice`,
eight times, for 64 `fakeram_256x64` macros in all.

<img src="runs/casper_jpu/final.png" width="120" alt="routed casper_jpu without its power grid">

The picture shows the routed top of release 1.0 (161.62 x 969.72 um) with
its power grid hidden: four slices north and four mirrored slices south of
the center band, the 5 um channels between them, the clock nets in red and
the pins by edge (ingress west, egress east, control and test south).
Release 1.1 has the same route with three hold buffers more.
`runs/casper_jpu/final_center.png` shows the center band and
`runs/bank_slice/final.png` the slice (159.62 x 111.24 um).

## Status

Release 1.1 is commit `6eac8ca`. `make signoff` rebuilt both levels from an
empty build folder and an empty home folder, and `signoff run --release` ran
at both levels (`runs/release_1_1.rst`, which also states how the clone was
moved forward during the run and how the steps from the top's ECO on were
run by hand after a fix to the ECO script):

- `bank_slice` ends its release run in SIGNOFF PASS.
- `casper_jpu` ends its release run in SIGNOFF PASS. The scan input that
  missed hold in release 1.0 (`scan_in[18]` to `slice_reset_n[6]`, -11.6 ps
  in `shift` and `capture` at FF) now has three hold buffers from the top's
  ECO, which times every sign-off mode at both corners
  (`runs/casper_jpu/eco_2.rst`). Hold at FF is +4.63 ps in every mode and
  setup at SS +30.48 ps.
- Flat timing of both levels passes in every mode (+6.6 ps setup, +2.2 ps
  hold), the IR split holds (at most 2.28% of 3%), the scan shift passes
  through all 24 chains against the chain map, and the own target checks
  pass.
- Open: the slice clock pins spread 30.2 ps at SS and 43.2 ps at FF against
  the 20 ps bound of doc/plan.rst (Budgets), listed in `signoff/pending`.
  Two south spine nets run beside one signal each on the next M7 track
  (13.5 and 13.7 fF of coupling), and the inner slices are padded with cell
  delay, which scales differently from SS to FF than the outer slices'
  wire. The fourth attempt, a mirrored trunk selected by `TOP_TRUNK=mirror`
  (`runs/casper_jpu/trunk_1.rst`), spreads 12.5 ps at SS and 13.6 ps at FF
  at global route, but it has not been routed in detail, extracted or
  signed off, so the release builds the spine trunk.

Work after release 1.1, not yet released (commits from `dc8dd5e` on):

- The mirrored slice clock trunk is now the default (`TOP_TRUNK=spine`
  selects the release trunk). Built from an empty build folder, routed,
  mended by the top's ECO and signed off (`runs/casper_jpu/trunk_2.rst`),
  it meets every bound of `make top-clocks` on the extracted ECO database:
  the slice pins spread 3.6 ps at SS and 6.5 ps at FF, ctl_clk stands
  1.2 and 7.8 ps from clk, and the port registers lie within 40.7 and
  26.8 ps. `signoff run` on that top ended in SIGNOFF PASS. The top was
  placed and routed on the slice views written from the slice's route and
  signed off on those from the slice's ECO.
- `make flat-timing` failed on that build (`runs/casper_jpu/eco_3.rst`):
  hold -18.1 ps at SS and -5.2 ps at FF, setup -14.4 ps at `ld_tready`.
  Read flat, the top's registers stand 56 ps after the slices' at SS. The
  slice views carry one arc for each output, which hides the slices' early
  return registers from hold at the top, and read flat the port budgets
  refer to the mean of every register, the slices' included. `make top-eco`
  now times both levels flat on the base and after each hold round and
  mends what only the flat netlist shows, and its hold stage runs in rounds
  until no endpoint stands under the 3 ps floor. On that build's base it
  gave 414 endpoints 530 hold buffers and `ld_tready` two Vt swaps, a
  second round gave 20 more, and its table passed in every mode of the top
  and flat: setup +28.99 ps and hold +3.35 ps at SS and +3.44 ps at FF at
  the top alone, setup +28.94 ps and hold +3.02 ps at SS and +3.25 ps at FF
  flat (ORFS extraction). On that ECO database sign-off's timing group
  passed every item and `make flat-timing` passed in every mode (+28.9 ps
  setup, +3.0 ps hold); the rest of sign-off was not run on it. The hold route stopped twice with DRT-1231 on a scan pin that it
  had not been asked to route, and now routes the scan nets near the new
  buffers from the start. The `top_eco_hold_floor` row left
  `signoff/pending`, since the second round closes it.
- The release flow's top stopped at global route (GRT-0116) when a balance
  round's incremental route overflowed by one track under the die's top
  edge. The hook now routes the whole die again whenever an incremental
  route stops, and the top then passed global route and ended detailed
  route at 0 markers (`runs/signoff_all_2.rst`). The ECO was not run on
  that base.
- The result clock gate's enable no longer passes the merge's age compares
  (RTL change `dc8dd5e`, reason: the worst setup path of every top build,
  row T1 of doc/design_review.rst), and its path now has +40.6 ps on the
  ECO database (`make top-gate-path`).
- The ECO reroutes lift CTS's soft clock root rule from the nets that keep
  their wires, which the router's markers in untouched wiring all named
  (`runs/eco_markers.rst`): the slice's ECO route fell from 36.0 to 8.9
  minutes, and the top's converged to zero markers.
- The bench reaches a return stage holding four entries while refused
  (`backpressure`, coverage point `return_stage_full`), and `make sim-proof`
  shows the surviving line-136 mutant equal to the stage in a 10-cycle
  bounded proof.
- The mirrored trunk was reviewed as an architecture change (rows T1 to T8
  of doc/design_review.rst). T2, T6 and part of T4 stay open; T2 now holds
  the flat timing miss.
- Open: release 1.2, an uninterrupted `make signoff` from an empty build on
  one commit, has not passed. Two trials ran (`runs/signoff_all_2.rst`):
  one was stopped when flat timing failed, and one failed at the top's
  global route. The figures above come from the build by hand and not from
  the release flow. With the ECO's flat runs and hold rounds a whole run is
  expected to take about six hours.

Also closed in this release: the bench run `mbist_resets` applies `rst_n`
over a failing result, and `ctl_rst_n` alone, `rst_n` alone and both during
a BIST run, each followed by a new run from the first cycle allowed; the
`resets` run fails a port that reopens early as well as late; the router
mutant of bank 29 is killed, and the two other top survivors are shown
unobservable at the ports (doc/verification.rst). `make sim-faults` shows
each of these checks failing on an RTL copy.

The RTL is frozen at commit `8011d59`. Since then an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message: the gate of the stream readies by the synchronized reset
(`38611a6`) and the delayed core reset (`092a549`). Release 1.1 changes no
RTL. After it, `dc8dd5e` drives the result clock gate's enable from the
merge candidates' valid terms (review row T1).

Figures come from release 1.1 unless the table says otherwise. Every figure
through the macros, and power and IR drop, rest on the typical-only SRAM
view, so they are estimates.

| target | limit | measured | from |
|---|---|---|---|
| spread IDs | 2.0 rows/cycle | 2.000 | bench `workload`, RTL and the slice's gate-level run |
| one hot bank | 1.0 rows/cycle | 1.000 | bench `hot_bank` |
| far-row latency | 18 cycles | 15 | bench `latency` |
| MBIST, all 64 macros | 3,000 cycles | 2,594 | bench `mbist`, RTL; gate-level run of the slice in its sign-off `gatesim` |
| slice setup, SS, extracted | 1.0 ns clock, slack >= 0 | +12.97 ps | slice release run |
| slice hold, FF, extracted | slack >= 0 | +3.55 ps | slice release run |
| top setup, SS, extracted | slack >= 0 | +30.48 ps (ECO; -20.1 ps on the route) | top release run |
| top hold, FF, extracted | slack >= 0 | +4.63 ps in every mode (release 1.0: -11.57 ps in shift and capture) | top release run |
| flat timing, both levels | met in every mode | release 1.1: +6.6 ps setup, +2.2 ps hold in every mode; mirrored trunk after release 1.1: -14.4 ps setup, -18.1 ps hold at SS (missed); the ECO with flat tables on that base: +28.9 ps setup, +3.0 ps hold in every mode (sign-off's extraction; DRC, LVS and IR not run on it) | `make flat-timing` in the release run; `runs/casper_jpu/eco_3.rst` |
| slice utilization | 53% | 53.0% routed | `make slice-check-final` |
| aspect ratio | 6:1 | 161.62 x 969.72 um (6.00) | `make top-check-final` |
| outline goals | 17,800 and 157,000 um2 | 17,756.1 and 156,726 um2 | both release runs |
| channels between slices | at most 12 um | 5 um | `make top-check` |
| SLVT share | at most 25% of cells | 6.1% (routed slice), 0.12% (top, 32 of 26,360) | `make slice-check-final`, `make top-check-final` |
| scan chains | 24, none over 2,000 flops | 24; slice chains 1,734, top chains 614 at most, `ctl_clk` chain 146 | chain map of `make views`, `make dft-scan-top` |
| top clock | slice pins within 20 ps, ctl_clk within 25 ps at the crossing registers, port registers within 50 ps | release 1.1: slice pins 30.2 ps SS and 43.2 ps FF (missed), ctl_clk 3.7 ps SS and 4.2 ps FF, port registers 31.8 ps SS and 34.1 ps FF; mirrored trunk after release 1.1: 3.6 and 6.5 ps, 1.2 and 7.8 ps, 40.7 and 26.8 ps | `make top-clocks` in the release run; `runs/casper_jpu/trunk_2.rst` |
| slice IR drop, func and mbist | 1.0% | 0.436% and 0.458% (estimate) | slice release run, `make ir-mbist-slice` |
| top IR drop and the 3% split | 2.0%, 3% per rail | 1.617% VDD, 1.828% VSS in func, 1.666% and 1.883% in mbist; with the slice at most 2.283% (estimate) | top release run, `make ir-mbist-top ir-split` |
| power, workload | none stated | 340.8 mW top, 41.5 mW each slice (estimate) | both release runs |
| slice cells | 22,000 planned | 22,782 placed, taps aside | `runs/bank_slice/place_1.rst` |
| top cells | 26,400 planned (doc/plan.rst, Top size) | 20,564 synthesized, 26,360 after repair and the ECO | top release run |
| coverage | 90% lines and branches | 100% / 99.7% top (299 of 300, the `RANGE_ERRORS` saturation reached only by a white-box run), 100% slice | both release runs |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 top; 28 of 30, 20 of 20 slice | both release runs |

## Tools

The project needs the installed tools and nothing else: OpenROAD-flow-scripts
(`$FLOW_HOME`) with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout,
Python 3, rumur for `make model`, SymbiYosys for `make sim-proof`, and the `signoff` command, which is the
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
| `make sim-proof`, `make sim-proof-faults` | the bounded proof that the return stage's line-136 mutant equals the stage, and the proof failing on a copy with candidate 2 (SymbiYosys, not in CI) |
| `make slice-place`, `make slice-check` | the partition through placement, and its floorplan check |
| `make slice-cts slice-route slice-final` | the partition's clock tree, routing and GDS |
| `make dft` | scan shift through every chain, collar capture and the four-state check |
| `make sim-faults`, `make cases-faults`, `make dft-faults`, `make dft-map-faults` | show the reset, register, scan and chain map checks failing on a bad input |
| `make slice-eco` | the scripted ECO on the routed partition (variant `eco`) |
| `make slice-check-final`, `make top-check-final` | the floorplan, utilization, SLVT and scan targets on a routed database |
| `make top-abstract top-place top-check` | the slice views, the top through placement, and its floorplan check |
| `make top-cts top-route top-final`, `make top-clocks` | the top's clock trees, routing and GDS, and its clock arrival report |
| `make top-eco` | the scripted ECO on the routed top (variant `eco`): both levels timed flat, Vt swaps, then every mode of the top and the flat modes timed at both corners, hold buffers with an incremental route where a mode misses the floor, in rounds, and every mode timed again (`runs/casper_jpu/eco_2.rst`, `eco_3.rst`); `make top-eco-table-faults` shows its mode table failing |
| `make top-gate-path` | the path into the result clock gate's enable on one stage (`GATE_STAGE`) |
| `make top-grt`, `make top-trunk` | the top's tree step and global route alone on the placement in the build (add `TOP_TRUNK=spine` for release 1.1's trunk), and the slice clock trunk's wiring report |
| `make flat-timing` | own flat timing of both levels from their sign-off netlists and SPEF |
| `make ir-mbist-slice ir-mbist-top ir-split` | IR drop with the MBIST run as workload, and the 3% split of both levels |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, the slice's port budgets, the scan chain map of each level and a MANIFEST |
| `make signoff` | rebuilds both levels to GDS, runs both sign-off runs, the MBIST IR runs and the own checks, then `make views` and the top's scan shift against its chain map, and writes `build/signoff_summary.txt` (four and a half hours on 15 cores in release 1.0; longer since the top's ECO times both levels flat, not in CI) |
| `make top-image-final`, `make ir-maps` | the layout pictures and IR drop maps under `runs/` |
| `make ci` | what `.ci/run` runs on every landing |

The test command is `.ci/run`. It runs the bench, coverage and mutants at
both levels through `signoff`, places the partition and the top, holds both to their
floorplan and scan targets, runs `signoff --early` on both placed
databases, and shows the top ECO's mode table failing on bad tables.
