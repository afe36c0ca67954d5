Runs
====

Each row is a run that decided something, with the record that explains it.
Setup is at the slow corner and hold at the fast corner, in ``func``. Figures
before detailed routing use placement or global-route parasitics, and every
path through a macro rests on the typical-only view of fakeram_256x64 with a
10% derate, so all timing figures are estimates until sign-off extracts the
routed layout.

The static IR drop of both levels in ``func`` and ``mbist``, with its split
against 3% and the drop maps, is recorded in ``ir.rst``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 10 10 10 9 8 13

   * - level
     - run (record)
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cell area, utilization
   * - bank_slice
     - first placement, 148 x 102.6 um (``place_1``)
     - detailed placement
     - -149.5 ps
     - -46.3 ns
     - -0.5 ps (unrepaired)
     -
     -
     - 3,418 um2, 59.8%
   * - bank_slice
     - placement at 159.62 x 111.24 um (``place_1``)
     - detailed placement
     - -28.2 ps
     - -4.8 ns
     - -9.3 ps (unrepaired)
     -
     -
     - 3,260 um2, 50.3%
   * - bank_slice
     - stock clock tree, trial (``cts_1``)
     - clock tree
     - -43.0 ps
     -
     - -93.8 ps before repair
     -
     -
     -
   * - bank_slice
     - balanced clock tree (``cts_1``)
     - clock tree
     - +2.8 ps
     - 0
     - +10.0 ps
     -
     -
     - 51%
   * - bank_slice
     - first route (``route_1``)
     - GDS
     - +2.15 ps
     - 0
     - +5.0 ps
     - 0
     - 0 router markers
     - 3,710 um2, 52.8%
   * - bank_slice
     - first sign-off (``signoff_1``)
     - sign-off, FAIL on slew
     - +8.9 ps
     - 0
     - +6.3 ps
     - 0
     - 0 beyond stock rules
     - 3,650 um2, 52.8%
   * - bank_slice
     - routed-database repair, stopped (``grt_2``)
     - detailed route, abandoned
     -
     -
     -
     -
     - 361,564 markers at 30% of the first pass
     -
   * - bank_slice
     - slew fixes before routing, trial (``grt_2``)
     - global route
     - +0.17 ps
     - 0
     - +9.8 ps
     - 0
     -
     -
   * - casper_jpu
     - first placement on the placed slice abstract (``placement``)
     - detailed placement
     - -32.7 ps
     - -0.33 ns
     - +3.2 ps (ideal clocks)
     -
     -
     - 3,329 um2, band 46.1%
   * - casper_jpu
     - placement from a clean clone after the outline and budget changes (``placement``)
     - detailed placement
     - -191.2 ps
     - -0.32 ns
     - +3.4 ps (ideal clocks)
     -
     -
     - 3,283 um2
   * - casper_jpu
     - control logic held to a strip of the center band (``placement``)
     - detailed placement
     - +68.4 ps
     - 0
     - +2.6 ps (ideal clocks)
     -
     -
     - 3,322 um2, band 49.2%
   * - bank_slice
     - second route with both slew fixes (``signoff_2``)
     - sign-off, FAIL on one clock leaf and 34 slew pins
     - +0.8 ps
     - 0
     - +3.5 ps
     - 0
     - 0 beyond stock rules
     - 3,677 um2, 53.0%
   * - bank_slice
     - ECO on the second route (``eco_1``)
     - sign-off, PASS
     - +13.0 ps
     - 0
     - +3.5 ps
     -
     - 0 beyond stock rules
     - 3,677 um2, 53.0%
   * - casper_jpu
     - placement on the routed slice's abstract, 161.62 x 969.72 um (``route_1``)
     - detailed placement
     - +65.2 ps
     - 0
     - -7.7 ps (ideal clocks)
     -
     -
     - 3,321 um2
   * - casper_jpu
     - slice pins and top registers clocked together, trial (``route_1``)
     - clock tree, stopped before repair
     - -146.1 ps
     -
     - -140.8 ps at the slice inputs
     -
     -
     -
   * - casper_jpu
     - top registers 255 ps after the slice pins (``route_1``)
     - clock tree
     - +2.5 ps
     - 0
     - +10.0 ps
     -
     -
     - 3,541 um2, 3,729 hold buffers
   * - casper_jpu
     - global route with M7 on top (``route_1``)
     - global route, stopped
     -
     -
     -
     - 20,165
     -
     -
   * - casper_jpu
     - global route with M8 named and closed (``route_1``)
     - global route
     - -2.65 ps
     - -2.65 ps
     - +9.3 ps
     - 0
     -
     - 3,910 um2
   * - casper_jpu
     - first detailed route, sign-off in check groups (``route_1``)
     - GDS, sign-off FAIL
     - -11.1 ps
     - -0.049 ns
     - +6.1 ps
     - 0
     - 70 router markers
     - 3,872 um2
   * - casper_jpu
     - straps off the slice pins, clock balanced on the global route (``route_2``)
     - GDS, whole sign-off OPEN on slack
     - -34.2 ps
     - -0.034 ns
     - -0.6 ps
     - 0
     - 0 router markers, 0 beyond stock rules
     - 3,915 um2
   * - casper_jpu
     - Vt swaps on the second route, 30 ps margin (``eco_1``)
     - sign-off, PASS
     - +30.4 ps
     - 0
     - +6.4 ps
     - 0
     - 0 beyond stock rules
     - 3,915 um2
   * - both levels
     - ``make signoff`` from an empty build on ``f1f9cd2`` (``signoff_all_1``)
     - GDS and sign-off of both levels, SIGNOFF RUN PASS (21 of 21 steps)
     - +12.97 ps slice, +30.4 ps top
     - 0
     - +3.5 ps slice, +6.4 ps top
     - 0
     - 0 beyond stock rules
     - 3,915 um2 (top)
   * - casper_jpu
     - tree step on a shared root, trial on the second route's placement (``route_3``)
     - clock tree; global route stopped (EST-0104)
     - +11.6 ps
     -
     - +10.0 ps
     -
     -
     -
   * - casper_jpu
     - third route, rebuilt from synthesis on ``92897f9`` (``route_3``)
     - GDS
     - -12.3 ps
     -
     - +6.8 ps
     - 0
     - 0 router markers
     -
   * - casper_jpu
     - clock trim and Vt swaps on the third route (``route_3``)
     - sign-off, PASS
     - +30.3 ps
     - 0
     - +6.8 ps
     - 0
     - 0 beyond stock rules
     - 3,860 um2
   * - casper_jpu
     - trunk at double width and spacing, fourth route (``route_3``)
     - detailed route stopped at 74 markers
     -
     -
     -
     - 0
     - 72 Rect Only on M5
     -
   * - both levels
     - release 1.0, ``make signoff`` from an empty build on ``3b84c2e``, and
       ``signoff run --release`` at both levels (``release_1``)
     - GDS and sign-off of both levels, SIGNOFF RUN FAIL (19 of 21 steps
       passed, ``top-clocks`` open); slice PASS, top FAIL on one scan-input
       hold and the record
     - +12.97 ps slice, +30.47 ps top
     - 0
     - +3.55 ps slice, +4.63 ps top in func, -11.57 ps top in shift and
       capture
     - 0
     - 0 router markers, 0 beyond stock rules
     - 3,825 um2 (top)
   * - casper_jpu
     - ECO in every mode with three hold buffers and an incremental route,
       in the release 1.1 build on release 1.0's route (``eco_2``)
     - GDS, every mode timed at SS and FF before and after
     - +30.48 ps
     - 0
     - +4.63 ps in every mode (was -11.57 ps in shift and capture)
     - 0
     - 567 router markers, none on the changed nets
     - 3,825.6 um2
   * - both levels
     - release 1.1, ``make signoff`` from an empty build, continued by hand
       from ``top-eco`` on, and ``signoff run --release`` at both levels on
       ``6eac8ca`` (``release_1_1``)
     - GDS and sign-off of both levels, SIGNOFF RUN FAIL only on the
       ``--record`` step's two stale pending rows; slice PASS, top PASS
     - +12.97 ps slice, +30.48 ps top
     - 0
     - +3.55 ps slice, +4.63 ps top in every mode
     - 0
     - sign-off DRC clean
     - 3,825.6 um2 (top)
   * - casper_jpu
     - mirrored trunk, runs across a whole pitch, routed on M2 (``trunk_1``, first
       trial, from release 1.0's placement)
     - global route, spread 13.7 ps SS and 27.1 ps FF
     - -42.48 ps
     -
     - +9.77 ps
     - 0
     -
     -
   * - casper_jpu
     - mirrored trunk, runs across 0.69 of a pitch on M4, clocks on M4 to
       M7 (``trunk_1``, second trial)
     - global route, spread 13.8 ps SS and 16.5 ps FF
     - -28.38 ps
     -
     - +10.00 ps
     - 0
     -
     -
   * - casper_jpu
     - mirrored trunk, vertical stages between the M7 straps (``trunk_1``,
       third trial)
     - global route, spread 12.5 ps SS and 13.6 ps FF
     - -25.93 ps
     -
     - +10.00 ps
     - 0
     -
     -
   * - casper_jpu
     - mirrored trunk with pin buffers and the new result gate enable, from
       an empty build (``trunk_2``)
     - global route, spread 15.9 ps SS and 9.1 ps FF
     - +12.66 ps
     -
     - +9.25 ps
     - 0
     -
     -
   * - casper_jpu
     - the same, routed and extracted (``trunk_2``)
     - routed base, spread 25.3 ps SS and 11.8 ps FF
     - +9.33 ps
     -
     - -12.25 ps at SS, -0.37 ps at FF
     -
     - 0 router markers
     -
   * - casper_jpu
     - the same after the ECO's clock trim, Vt swaps and 172 hold buffers
       (``trunk_2``)
     - sign-off, spread 3.6 ps SS and 6.5 ps FF
     - +32.32 ps
     -
     - +2.41 ps at SS, +2.67 ps at FF (under the ECO's 3 ps floor)
     -
     - 0 router markers
     -
   * - casper_jpu
     - the same top, both levels flat (``eco_3``)
     - ``make flat-timing``
     - -14.4 ps (``ld_tready``)
     - -14.4 ps
     - -18.1 ps at SS, -5.2 ps at FF
     -
     -
     -
   * - casper_jpu
     - the same base through the ECO with flat tables, first hold round: 530
       buffers (``eco_3``)
     - ECO, ORFS extraction
     - +30.43 ps, +30.38 ps flat
     -
     - +1.39 ps SS, +3.41 ps FF; flat +0.86 ps SS, +2.88 ps FF
     -
     - 0 router markers
     -
   * - casper_jpu
     - the same, second hold round: 20 buffers more (``eco_3``)
     - ECO, ORFS extraction
     - +28.99 ps, +28.94 ps flat
     -
     - +3.35 ps SS, +3.44 ps FF; flat +3.02 ps SS, +3.25 ps FF
     -
     - 0 router markers
     -
   * - both levels
     - release 1.2, one uninterrupted ``make signoff`` from an empty build on
       ``7f91302``, and ``signoff run --release`` at both levels
       (``release_1_2``)
     - GDS and sign-off of both levels, SIGNOFF RUN PASS (21 of 21 steps,
       ``top-clocks`` met: spread 6.0 ps SS, 7.4 ps FF); slice PASS, top PASS
     - +13.93 ps slice, +32.96 ps top; flat +33.0 ps
     - 0
     - +3.36 ps slice; top +3.77 ps at SS, +6.26 ps at FF in every mode;
       flat +1.2 ps at SS, +3.5 ps at FF
     - 0
     - sign-off DRC clean; 0 router markers after the top's ECO route
     - 3,803.3 um2 (top)
   * - casper_jpu
     - ECO 1 on the release 1.2 top: ``SURVIVORS`` and the ``ctl_clk`` phase
       allowance (``eco_func_1``)
     - GDS; 425 cells added, 87 removed, 0 moved, 1,117 nets rerouted;
       ``casper_jpu_eco1`` SIGNOFF PASS (30 checks, frozen and goals met)
     - +12.72 ps; flat +12.72 ps
     - 0
     - +4.19 ps at SS, +3.91 ps at FF in every mode; flat +3.09 ps at SS,
       +3.37 ps at FF
     - 0
     - 0 router markers after each of its three routes; sign-off DRC clean
     - 156,726 um2 die (unchanged)
   * - both levels, ECO 1
     - release 1.3 trial: ``make signoff`` from an empty build on
       ``81b14c7`` with the ECO 1 steps (``signoff_all_3``)
     - SIGNOFF RUN FAIL: ``views`` failed on its slice-macro check (fixed in
       ``4b125d4``), so three scan and view steps were skipped; the other 27
       steps passed, ``casper_jpu_eco1`` SIGNOFF PASS (31 checks), netlist
       BIST 2,594 cycles; slice and top ``--release`` PASS
     - +13.93 ps slice, +32.96 ps top, +12.72 ps ECO 1; ECO 1 flat +12.7 ps
     - 0
     - ECO 1 +4.19 ps at SS, +3.91 ps at FF; flat +3.1 ps at SS, +3.4 ps at
       FF in all four modes with the phase
     - 0
     - sign-off DRC clean at every level; 0 router markers
     - as release 1.2 and ECO 1
