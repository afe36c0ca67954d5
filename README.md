# Casper-JPU

Casper-JPU is the join-index star-probe engine of a columnar analytics
accelerator, implemented in ASAP7 at 1.0 GHz. A fact row arrives as four
16-bit row IDs, one for each dimension table. The engine looks each ID up in
its table, tests the record against that dimension's range predicates, and
passes the row on, with two projected codes, only when all four dimensions
pass. The top level `casper_jpu` places one hardened partition, `bank_slice`,
eight times, for 64 `fakeram_256x64` macros in all.

<img src="runs/casper_jpu/final.png" width="120" alt="routed casper_jpu without its power grid">

The picture shows the routed top of release 1.2 (161.62 x 969.72 um) with
its power grid hidden: four slices north and four mirrored slices south of
the center band, the 5 um channels between them, the clock nets in red and
the pins by edge (ingress west, egress east, control and test south).
`runs/casper_jpu/final_center.png` shows the center band and
`runs/bank_slice/final.png` the slice (159.62 x 111.24 um).

## Status

Release 1.3 is not yet released. It is ECO 1 on the frozen release 1.2 top,
which adds the `SURVIVORS` register (0x01C, doc/interface.rst) and times a
phase of up to 20 ps either way between `ctl_clk` and `clk` at their ports
(`flow/casper_jpu/eco1_phase.sdc`). `make eco1` carries it into the routed
release 1.2 top as a script on that database, and
`signoff/casper_jpu_eco1.toml` signs it off with the locked top limits, a
[frozen] table and its own goals (`runs/casper_jpu/eco_func_1.rst`).

The first `make signoff` with the ECO 1 steps ran on a fresh clone of
`81b14c7` with an empty build folder and an empty home folder
(`runs/signoff_all_3.rst`, the record of the release 1.3 figures below).
It ended in SIGNOFF RUN FAIL: `make views` stopped on its own check, which
looked for the slice macro only in the top's configuration file and not in
`signoff/casper_jpu_common.toml`, which that file includes since ECO 1
(fixed in `4b125d4`), so the top's scan shift, `eco1-views` and `eco1-scan`
were skipped. Every other step passed, and each gave the figures of the
builds before it to the last digit:

- ECO 1 added 425 cells and removed 87, moved none and rerouted 1,117 of
  30,341 nets, with zero router markers after each route, and the committed
  [frozen] table equals the rebuilt one. Every mode passes at both corners,
  flat included, with the phase: setup +12.72 ps at SS, hold +4.19 ps at SS
  and +3.91 ps at FF (flat +3.09 and +3.37 ps).
- `signoff run signoff/casper_jpu_eco1.toml` in the run ends in SIGNOFF PASS
  (31 checks, [frozen] table, goals and `record` met): equivalence with the
  resynthesized patched RTL proved, DRC and LVS clean, IR 1.83%, 341.0 mW
  (estimates). `make top-clocks` on ECO 1 meets every bound with the 35 new
  registers (slice pins 5.9 and 7.4 ps, `ctl_clk` 1.0 and 1.3 ps, port
  registers 22.5 and 21.1 ps), and its `check-final` passes.
- ECO 1's own checks in the run pass: `make netlist-bist` clears all 64
  macros in 2,594 cycles on the flat netlist of the ECO 1 top with the
  slice netlist in all eight places (`mbist`), and in `mbist_fault_all`
  every macro fails and then passes; `make eco1-flat-timing` times both
  levels flat with the phase in all four modes (setup +12.7 ps, hold
  +3.1 ps at SS and +3.4 ps at FF); `make eco1-crossings` passes (least
  crossing hold with the phase +3.99 ps at FF); the IR split holds at
  most 2.283% of 3%.
- `signoff run --release` on that build ends in SIGNOFF PASS for
  `bank_slice` (29 checks), `casper_jpu` (30) and `casper_jpu_eco1` (31,
  with its [frozen] table and goals), each with `lock` and `record` met.

After the run, on the same build with the fix of `4b125d4` given on make's
command line, `make views`, the release top's scan shift, `make eco1-views`
and `make eco1-scan` passed: ECO 1's chain map puts the 35 new flops in
chain 19 (649 flops), and the scan shift passes through all 24 chains
against it. These were not steps of one uninterrupted run.

Open for release 1.3:

- One uninterrupted `make signoff` on a commit that holds the fix, in
  which every step passes, with `signoff run --release` for the three
  configurations on its build.
- Sign-off takes twelve bench runs, so the ECO's design file plays
  `survivors` in place of `mbist_fault_all` (which `make eco1-sim` and
  `make netlist-bist` still play). Three BIST mutants survive there
  (`macro_collar.v:53`, `bist_controller.v:44` and `:71`) that the
  release's list kills; no mutant of the new logic survives.

The slice has a bench of its own, `tb/bank_slice_tb.sv`, which drives one
`bank_slice` at its ports (doc/verification.rst, Slice bench). It reads
`BIST_CONTROL` and the slice words outside the map, which the top never
reads, and `make sim-slice-faults` shows it failing on a slice whose
`BIST_CONTROL` reads 0 during a run, at `QUEUE_DEPTH` 14 and 24. CI plays it
in the slice's coverage and mutants checks, while a release counts only the
main bench there, so the release figures below are unchanged. No RTL changed
for it.

Release 1.2 is commit `7f91302`, the frozen base of ECO 1. One `make signoff` on a fresh clone of
that commit, with an empty build folder and an empty home folder, ended in
SIGNOFF RUN PASS with all 21 steps passed (3 h 46 min, nothing in the clone
changed while it ran), and `signoff run --release` then ran at both levels
on that build (`runs/release_1_2.rst`, the record of every figure below):

- `bank_slice` ends its release run in SIGNOFF PASS: +13.93 ps setup at
  SS, +3.36 ps hold at FF.
- `casper_jpu` ends its release run in SIGNOFF PASS: +32.96 ps setup at
  SS, and hold +3.77 ps at SS and +6.26 ps at FF in every mode.
- The top's clock meets every bound of `make top-clocks` on the extracted
  ECO database: the slice pins spread 6.0 ps at SS and 7.4 ps at FF
  (bound 20 ps), ctl_clk stands 2.9 and 0.2 ps from clk at the crossing
  registers (25 ps), and the port registers lie within 20.1 and 20.2 ps
  (50 ps). The mirrored slice clock trunk does this; release 1.1's spine
  trunk, selected by `TOP_TRUNK=spine`, missed the spread (30.2 and
  43.2 ps).
- Flat timing of both levels passes in every mode: +33.0 ps setup, and
  hold +1.2 ps at SS and +3.5 ps at FF. The 1.2 ps of flat hold at SS is the
  release's thinnest margin.
- The IR split holds (at most 2.28% of 3%), the scan shift passes through
  all 24 chains against the chain map, and the own target checks pass.
- `signoff/pending` is empty.

Open, and not blocking sign-off:

- Rows T2, T6 and part of T4 of doc/design_review.rst. The top's registers
  are not held by a figure for each corner, so hold repair covers the hops
  between the top and the slices (T2: read flat, the slices' registers
  stand -108.0 to +7.7 ps from the top's at SS and -39.1 to +47.4 ps at
  FF, and the ECO's hold stage buffers the early ones); the `ctl_clk` phase
  allowance at the ports is not timed in release 1.2 (T6, timed by ECO 1); the trunk's twins are not
  mirror images in detour and coupling, and the channels' M6 straps are not
  mirrored (T4).
- The mutants that survive the bench, with their effect at the ports, in
  doc/verification.rst (Mutants that survive).

Release 1.2 against release 1.1 (`runs/release_1_1.rst`, commit
`6eac8ca`, whose record stays as it was, as does that of release 1.0 in
`runs/release_1.rst`):

- The mirrored slice clock trunk is the default (`runs/casper_jpu/trunk_1.rst`,
  `trunk_2.rst`), with a BUFx12 tap beside each slice's clock pin and the
  ECO's Vt trim of the tap drivers and delay buffers.
- `make top-eco` times both levels flat on the base and after each hold
  round, mends what only the flat netlist shows (flat-aware setup swaps,
  hold buffers at the corner of the worst hold), and runs its hold stage in
  rounds until hold stands at least 3 ps at FF and 0 at SS in every mode,
  flat included (`runs/casper_jpu/eco_3.rst`). In the release it put in
  348 hold buffers in one round and 17 Vt swaps (nine in the clock trunk,
  eight on setup paths). Its hold route also routes the scan nets near new
  buffers, and retries after DRT-1231 with the named pin's nets (a retry
  that no run has needed yet).
- The top's global-route hook routes the whole die again whenever an
  incremental route stops (GRT-0116 under the die's top edge,
  `runs/signoff_all_2.rst`).
- The ECO reroutes lift CTS's soft clock root rule from the nets that keep
  their wires, which the router's markers in untouched wiring all named
  (`runs/eco_markers.rst`): the slice's ECO fell from 46.3 to 13.4 minutes
  in the release run, and the top's hold route ends at zero markers.
- The result clock gate's enable no longer passes the merge's age compares
  (RTL change `dc8dd5e`, row T1 of doc/design_review.rst); `make
  top-gate-path` shows the path at each stage.
- The bench reaches a return stage holding four entries while refused
  (`backpressure`, coverage point `return_stage_full`), and `make sim-proof`
  shows the surviving line-136 mutant equal to the stage in a 10-cycle
  bounded proof.
- The mirrored trunk was reviewed as an architecture change (rows T1 to T8
  of doc/design_review.rst).
- The bench run `mbist_resets` applies `rst_n` over a failing result, and
  `ctl_rst_n` alone, `rst_n` alone and both during a BIST run, each followed
  by a new run from the first cycle allowed; the `resets` run fails a port
  that reopens early as well as late; the router mutant of bank 29 is
  killed, and the two other top survivors are shown unobservable at the
  ports (doc/verification.rst). `make sim-faults` shows each of these checks
  failing on an RTL copy.

The RTL is frozen at commit `8011d59`. Since then an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message: the gate of the stream readies by the synchronized reset
(`38611a6`), the delayed core reset (`092a549`), and, in release 1.2, the
result clock gate's enable from the merge candidates' valid terms
(`dc8dd5e`, review row T1).

Figures come from release 1.2 (`runs/release_1_2.rst`) unless the table says otherwise. Every figure
through the macros, and power and IR drop, rest on the typical-only SRAM
view, so they are estimates.

| target | limit | measured | from |
|---|---|---|---|
| spread IDs | 2.0 rows/cycle | 2.000 | bench `workload`, RTL and the slice's gate-level run |
| one hot bank | 1.0 rows/cycle | 1.000 | bench `hot_bank` |
| far-row latency | 18 cycles | 15 | bench `latency` |
| MBIST, all 64 macros | 3,000 cycles | 2,594 | bench `mbist`, RTL; gate-level run of the slice in its sign-off `gatesim` |
| slice setup, SS, extracted | 1.0 ns clock, slack >= 0 | +13.93 ps | slice release run |
| slice hold, FF, extracted | slack >= 0 | +3.36 ps | slice release run |
| top setup, SS, extracted | slack >= 0 | +32.96 ps (ECO; +13.62 ps on the route, ORFS parasitics) | top release run |
| top hold, extracted | slack >= 0 | +6.26 ps at FF and +3.77 ps at SS in every mode | top release run |
| flat timing, both levels | met in every mode | +33.0 ps setup; hold +1.2 ps at SS, +3.5 ps at FF, in every mode | `make flat-timing` in the release run |
| slice utilization | 53% | 53.0% routed | `make slice-check-final` |
| aspect ratio | 6:1 | 161.62 x 969.72 um (6.00) | `make top-check-final` |
| outline goals | 17,800 and 157,000 um2 | 17,756.1 and 156,726 um2 | both release runs |
| channels between slices | at most 12 um | 5 um | `make top-check` |
| SLVT share | at most 25% of cells | 6.1% (routed slice), 0.02% (top, 4 of 25,992) | `make slice-check-final`, `make top-check-final` |
| scan chains | 24, none over 2,000 flops | 24; slice chains 1,734, top chains 614 at most, `ctl_clk` chain 146 | chain map of `make views`, `make dft-scan-top` |
| top clock | slice pins within 20 ps, ctl_clk within 25 ps at the crossing registers, port registers within 50 ps | slice pins 6.0 ps SS and 7.4 ps FF, ctl_clk 2.9 ps SS and 0.2 ps FF, clk port registers 20.1 ps SS and 20.2 ps FF (release 1.1, spine trunk: slice pins 30.2 and 43.2 ps, missed) | `make top-clocks` in the release run |
| slice IR drop, func and mbist | 1.0% | 0.436% and 0.458% (estimate) | slice release run, `make ir-mbist-slice` |
| top IR drop and the 3% split | 2.0%, 3% per rail | 1.617% VDD, 1.828% VSS in func, 1.666% and 1.883% in mbist; with the slice at most 2.283% (estimate) | top release run, `make ir-mbist-top ir-split` |
| power, workload | none stated | 340.9 mW top, 41.5 mW each slice (estimate) | both release runs |
| slice cells | 22,000 planned | 22,782 placed, taps aside | `runs/bank_slice/place_1.rst` |
| top cells | 26,400 planned (doc/plan.rst, Top size) | 20,521 synthesized, 25,992 after repair and the ECO | top release run |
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
| tb/ | the top-level testbench, the slice's own testbench and simulation models of the macro and the clock gate |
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
| `make sim-slice`, `make sim-slice-faults` | the slice's own bench at `QUEUE_DEPTH` 14 and on a copy at 24, and the bench failing on copies whose `BIST_CONTROL` reads 0 during a run |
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
| `make eco1-source`, `make eco1-sim`, `make eco1-sim-faults` | the ECO 1 patches applied to a copy in `build/eco1/src`, every bench run on it, and the new checks failing on broken RTL copies |
| `make eco1` | ECO 1 on the routed release 1.2 top (variant `eco1`): the patched RTL synthesized with the frozen settings, the difference carried into the database with hold buffers for the phase, placed, clocked, stitched and routed in one pass, the new logic sized on the extraction, every mode timed, GDS; `make eco1-frozen-check` compares the committed [frozen] table with the rebuilt one |
| `make eco1-signoff eco1-clocks eco1-crossings eco1-flat-timing eco1-ir eco1-views eco1-scan eco1-check-final` | sign-off of the ECO 1 top and its own checks, each the release's target on the ECO's database and constraints; `make eco1-crossings-faults` shows the crossing check failing |
| `make netlist-bist`, `make netlist-bist-faults`, `make netlist-bist-sdf` | `mbist` and `mbist_fault_all` on the flat netlist of the ECO 1 top with the slice netlist in all eight places, each macro checked against the interface; the check failing on a broken slice netlist; a run with cell delays in Icarus |
| `make signoff` | rebuilds both levels to GDS, runs both sign-off runs, the MBIST IR runs and the own checks, then `make views` and the top's scan shift against its chain map, then ECO 1 with its sign-off, its own checks and the netlist BIST run, and writes `build/signoff_summary.txt` (6 h 51 min on 15 cores in the release 1.3 trial, `runs/signoff_all_3.rst`; not in CI) |
| `make top-image-final`, `make ir-maps` | the layout pictures and IR drop maps under `runs/` |
| `make ci` | what `.ci/run` runs on every landing |

The test command is `.ci/run`. It runs the bench, coverage and mutants at
both levels through `signoff`, `make sim-slice` and `make sim-slice-faults`, the ECO 1 bench on its patched copy, places the partition and the top, holds both to their
floorplan and scan targets, runs `signoff --early` on both placed
databases, and shows the top ECO's mode table failing on bad tables.
