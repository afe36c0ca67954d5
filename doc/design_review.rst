Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it. Each finding below came with a concrete
failing case. Every one was fixed in the plan, and the last column names the
test or run that covers it. Rows R1 to R12 are from that review, and rows S1
to S6 from a second review of the plan made once the RTL had started. Rows T1
to T8 are from a review of the mirrored slice clock trunk as a change to the
architecture, worked from the requirements and the plan alone. Not every T
row is closed, and the fix column says what was built and what stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A return stage with one entry per lane and a registered ready can only
       be ready when empty, so a lane passes one result every other cycle. A
       hot bank in slice 0 then limits the engine to 0.5 rows per cycle, and
       spread IDs reach about 1.6.
     - serious
     - Every return stage and merge input holds two entries per lane.
     - bench runs ``hot_bank`` (slices 0 and 7) and ``workload``
   * - R2
     - Round-robin return stages let young results from near slices pass old
       ones from far slices. Beats sent in pairs to slices {0,7}, {1,6},
       {2,5}, {3,4} without bank contention then hold each pair 17 cycles,
       and a row leaves 19 cycles after it was accepted.
     - serious
     - Each lookup carries a sequence number, and every return stage and the
       merge serve the oldest result first.
     - bench run ``latency`` (that pattern and a lone far row)
   * - R3
     - The router spends a hot bank's credits two at a time, so a 12-cycle
       credit loop needs at least 13 credits. A depth of 12 gives 0.92 rows
       per cycle.
     - minor
     - ``QUEUE_DEPTH`` range 14 to 24, with the floor derived in the plan.
     - bench run ``hot_bank`` at the chosen depth, slice 0
   * - R4
     - Enabling a dimension just after a query that had it disabled leaves
       the waiting pair expecting a result that never comes, and the engine
       hangs. Disabling it with a lookup in flight retires the pair early,
       and the late result lands in the next query. A predicate write can
       also pass an older lookup on its way to the slice.
     - serious
     - Each row stores its expected-dimension mask at issue. Enable,
       predicate and projection writes drain the engine with the ports held.
     - bench run ``registers``
   * - R5
     - A clock-gated counter whose enable is low gets no clock edge during
       reset and keeps its value. A credit counter at 0 under hot traffic
       stays at 0 and the router waits forever.
     - serious
     - Every clock gate's enable includes the reset.
     - bench run ``resets`` (core reset with credits at 0), gate-level
       simulation from all ones
   * - R6
     - A control reset during a slice register read clears the AXI4-Lite
       side only. The next write takes the old read's acknowledge, answers
       ``OKAY`` and is lost.
     - serious
     - Toggle request echoed by the acknowledge, no new transfer until the
       core is not busy, and minimum reset lengths derived in the plan.
     - bench run ``resets`` (minimum-length ``ctl_rst_n`` in each cycle of a
       slice register read and write, then an access in the first cycle)
   * - R7
     - The collar only muxes the macro inputs, so scan can neither observe
       the logic that drives a macro nor control the read path behind it. A
       stuck-at fault on a functional address input escapes BIST and scan.
     - serious
     - Test bypass in every collar. Scan flops observe the macro inputs, and
       a scan-loaded register drives the read path in test mode.
     - ``make dft-scan-slice`` and ``make dft-scan-top`` (shift through every
       chain), ``make dft-capture`` (capture through two collar read paths
       and four observe registers)
   * - R8
     - With the BIST select held by case analysis in both ``func`` and
       ``mbist``, no mode times the select. A late select at the start of a
       run could fail a good macro at address 0.
     - minor
     - The select is free in ``func`` and held at 1 only in ``mbist``.
     - ``func`` timing report of the paths from the select register to the
       macro pins
   * - R9
     - One M9 source point for each bump, 50 um apart, gives about 2.8% in the
       top, so with the slice's 1.0% the total exceeds 3%.
     - serious
     - Each bump is the set of M9 strap points under a 16 um pad (about
       1.35% expected, estimate), an assumption stated in the integration
       notes. The split of 1.0% and 2.0% stands.
     - signoff ``ir`` at both levels in ``func`` and ``mbist``, and a project check
       that the two drops add to at most 3%
   * - R10
     - The slice outline was sized from cell area before scan. Scan adds
       about 8% and routing 8 to 24%, so the routed slice would reach 56 to
       58%, not 53%. The cell limits also read as synthesis ceilings.
     - serious
     - The outline is set after the first placement with scan flops, and the
       die scales to stay at 6:1. The cell limit is twice the estimate.
     - ``make slice-check`` (utilization of the placed slice), the record of
       the first placement in ``runs/bank_slice``
   * - R11
     - The center band puts 40 um between slices 3 and 4, against channels
       of at most 12 um.
     - serious if the rule covers it
     - The band is the top's own placement region, not a channel. Every gap
       between two slices is at most 12 um.
     - ``make top-check`` (every slice-to-slice gap, the band reported
       separately)
   * - R12
     - The vertical sum was 900.8 um on a 150 um width, which is not 6:1.
     - minor
     - A north margin of 1.2 um gives 900.0 um.
     - ``make top-check`` (aspect ratio)
   * - S1
     - After a finished write both toggles are 1. ``rst_n`` alone returns the
       acknowledge to 0, and the core executes the old write again when its
       reset ends (a BIST start would overwrite the tables). With the other
       parity, a write in flight is cut and yet answered as done. A lone
       ``ctl_rst_n`` that clears the request toggle makes a false request.
     - serious
     - After a core reset the core adopts the request toggle without
       executing, and a cut transfer answers ``SLVERR``. After a control
       reset the control side adopts the acknowledge before it accepts.
     - bench run ``resets`` (each reset alone after a finished write and
       with a write in flight)
   * - S2
     - A ``BIST_START`` written during streaming acts at once. The collars
       take the macros while banks still hold lookups, and ``in_tready``
       stays high, so rows are dropped or leave with March data.
     - serious
     - ``BIST_START`` drains the engine, and both stream ports stay held until
       every slice's BIST controller has finished.
     - bench run ``mbist`` (start during traffic)
   * - S3
     - The hold for a predicate write rises in the cycle in which a beat is
       taken into the ingress skid buffer. The next cycle the queues and the
       reorder buffer are still empty, the write is applied, and a beat
       accepted before the response is judged by the new predicate.
     - serious
     - The drain test starts one cycle after ``tready`` drops and counts the
       skid buffers and the router's issue stage.
     - bench run ``registers`` (write reaching the register file in the
       cycle of an accepted beat)
   * - S4
     - No mode times the capture paths (``scan_en`` 0, ``test_mode`` 1)
       through the collar and reset bypasses. A short path such as the
       projected-code path can fail hold at the fast corner, and good parts
       would then fail scan test.
     - serious
     - A ``capture`` mode (clocks at 10 ns) in the constraints, hold repair
       and flat timing of both levels, at both corners.
     - signoff timing in ``capture`` at the slow and fast corners, flat
       timing of both levels
   * - S5
     - With ready registered at both ends, a sender sees a stall two cycles
       late. When the merge stalls, slice 3's two-entry stage fills, slice 2
       still sends, a result is lost and the engine hangs.
     - serious
     - The ready input is used directly, with its own budget of 650 ps
       inside the slice. Two entries per lane then suffice.
     - bench runs ``backpressure`` and ``hot_bank``
   * - S6
     - A disabled dimension whose unused ID is 0xFFFF was said both to fail,
       being out of range, and to pass, being disabled. Under the first
       reading every row is dropped.
     - serious
     - The range check applies only to enabled dimensions. A disabled
       dimension always passes and counts no error.
     - bench run ``random`` (disabled dimensions with out-of-range IDs,
       ``RANGE_ERRORS`` checked)

   * - T1
     - The enable of ``u_reorder_buffer.u_result_gate`` was the OR of
       ``write_valid``, which synthesis built behind the merge's age
       compares. The gate heads 120 registers and is clocked about 197 ps
       ahead of the top's registers, so a return hop leaves about 453 ps of
       the top's 650 ps up to its enable, while the cone from
       ``u_slice4/ret_out_result_tag[46]`` took 584 ps (-25.9 ps at global
       route in ``func`` and ``mbist`` at SS, -115.9 ps if the slice used its
       whole 250 ps).
     - serious
     - The enable is the OR of the 16 merge candidates' valid terms
       (``write_any``). Of any two valid candidates exactly one counts as
       ahead, so one has at most one ahead and takes a port, and the two
       ORs are the same function. Budgets gives the lead of a clock gate
       against its enable. The worst path into the enable now starts at a
       merge register and passes seven cells (+30.6 ps at the tree step,
       +12.7 ps at global route).
     - ``make top-gate-path`` at each stage, sign-off setup in ``func`` and
       ``mbist``, all bench runs
   * - T2
     - The top's registers are held 255 ps (a slow-corner figure) after the
       mean slice pin. The trunk scales about 0.69 from SS to FF and the
       register trees about 0.60, so at FF the slices' registers stand up to
       about 46 ps after the top's (estimate). Hold at the request inputs of
       slices 3 and 4, and at the scan inputs of slices 4 to 7, then loses
       about 34 ps against the spine.
     - serious
     - Open. The clock report prints the offset of the slices' registers
       from the top's at each corner (-20.2 to +59.7 ps at FF at global
       route, -38.8 to +46.7 ps on the mirrored build's ECO database), and
       the plan states the effect. Holding the top's registers by a figure
       for each corner is not built, so hold repair covers the hops. On that
       build the mean offset ran the other way at SS: read flat, the top's
       registers stood 56 ps after the slices' (9 ps at FF), and
       ``make flat-timing`` failed on hold from the slices' early return
       registers (-15.8 ps at SS), on hold at the stream inputs (-18.1 ps)
       and on setup at ``ld_tready`` (-14.4 ps), since read flat the port
       budgets refer to the mean of every register. The top's ECO now times
       both levels flat and mends those endpoints (run record Top ECO with
       flat timing). In release 1.2 the slices' registers stood -108.0 to
       +7.7 ps from the top's at SS and -39.1 to +47.4 ps at FF, the ECO
       buffered 287 endpoints that missed the floor in ``func`` at SS, and
       ``make flat-timing`` passed with +1.2 ps of hold at SS (run record
       Release 1.2).
     - ``make top-clocks`` on the extracted ECO database, sign-off hold at
       FF in every mode, ``make flat-timing``, the flat rows of the top
       ECO's mode table
   * - T3
     - The spread was met at global route only, and no balance runs after
       it. On the spine the same steps went from 14.1 ps at global route to
       58.2 ps at SS on extraction. One 41 um detour on an unshared M7 stage
       adds about 13.8 ps at SS, which would take the mirrored trunk to about
       26 ps.
     - serious
     - Every bound is judged on the extracted ECO database at both corners,
       and the ECO's Vt trim of the tap drivers and delay buffers runs on
       this trunk as on the spine. A global-route figure only tracks
       progress. The spread grew as foreseen, from 15.9 ps at global route
       to 25.3 ps at SS once routed, and the trim took it to 3.6 ps at SS
       and 6.5 ps at FF.
     - ``make top-clocks TOP_CLOCK_STAGE=6_final TOP_VARIANT=eco`` at both
       corners, ``make top-trunk`` on the extracted database
   * - T4
     - The twins are not mirror images. At global route the north spine
       nets carry 26 to 41 um of detour and the south ones 2 to 41 um, and
       the wire of twin paths differs by up to 19.4 ps at SS (estimate).
       About 140 signal nets cross each south slice on M7 against 7 to 18 in
       the north, so coupling differs too. The spacing rule leaves out M5,
       and the channels' M6 straps are not mirrored about the band.
     - serious
     - Partly fixed. A rule on M5 with two clear tracks on M7 was tried and
       sent eight vertical stages to M5 with 70 to 86 um of detour (slice
       pins 60 to 150 ps later), so the rule stays at one track on M4, M6
       and M7. The twins' routed lengths, vias, capacitance and largest
       neighbour are reported after detailed routing. Routed, no M7 stage
       couples more than 1.2 fF, but the twins still differ by up to 40 um
       of detour and 4.3 fF. Mirrored M6 straps were not built.
     - ``make top-trunk`` on the global route and on the extracted ECO
       database
   * - T5
     - The global router holds only clock nets that drive no register clock
       pin to the clock layers, and a slice's ``clk`` pin counts as one. The
       taps' runs were therefore leaf nets on the signal layers (37 um of M2
       to slice 1, none to its twin).
     - minor
     - A BUFx12 stands beside each slice's clock pin, so that the tap's run
       is a trunk net on M4 to M7 and the leaf is a 2 um stub. At global
       route every tap run lies on M4 (36.5 to 43.3 um).
     - ``make top-trunk``
   * - T6
     - ``clk`` and ``ctl_clk`` share no clock path, so the 5% derate acts on
       both whole insertion delays (about 35 ps at FF). A direct crossing
       path at zero offset then needs hold buffers, and the lead and lag
       that the integration notes allow at the ports are not timed.
     - serious
     - Release 1.2: open, every crossing timed with the two clocks' edges
       together. ECO 1 (release 1.3) times a phase of up to 20 ps either way
       at the ports in every mode at both corners, flat too, by an
       inter-clock uncertainty of 50 ps for setup and 28 ps for hold
       (``flow/casper_jpu/eco1_phase.sdc``), and the integration notes state
       that allowance. On release 1.2 it left 8 ``csr_rdata`` endpoints up
       to 3.76 ps short of hold at FF; ECO 1 buffers them
       (``runs/casper_jpu/eco_func_1.rst``), and ``casper_jpu_eco1``
       ends its sign-off run in SIGNOFF PASS with the phase in every mode at
       both corners (hold +3.91 ps at FF), flat ``func`` and ``shift`` at
       +3.37 ps. Closed in sign-off. In the release 1.3 trial run
       (``runs/signoff_all_3.rst``), ``make eco1-flat-timing`` timed both
       levels flat on the signed-off ECO 1 top in all four modes with the
       phase: hold +3.1 ps at SS and +3.4 ps at FF, setup +12.7 ps.
     - ``make eco1-crossings``, and sign-off of ``casper_jpu_eco1`` in every
       mode at both corners
   * - T7
     - ``TOP_TRUNK`` is read from the environment by the tree step, the
       routing hooks and the clock report, and both trunks build into one
       results folder. A report run without the setting reads the wrong
       estimate and gives plausible figures.
     - minor
     - The routing hooks, the clock report and ``make top-gate-path`` tell
       the trunk from the database (the ``clkpad_`` cells) and stop when
       ``TOP_TRUNK`` names the other. The variant is still shared.
     - ``make top-clocks`` on a mirrored database without the setting,
       which must stop
   * - T8
     - The plan's floorplan gave a 150 x 900 um die and 148 x 102.6 um slices,
       while the flow builds 161.62 x 969.72 um with 159.62 x 111.24 um
       slices, so the trunk's pitch (116.24 um) did not follow from the
       plan. The plan also cited run records by file name.
     - minor
     - The floorplan section gives the placed outline, the vertical budget
       and the slice positions, and the plan cites run records by title.
     - ``make top-check``

The reviews also worked these cases and found that they held: the lone far
row in 15 cycles, the 12-cycle credit loop inside 16 entries, six cycles of
reorder-buffer slack, freedom from deadlock under egress backpressure and
full queues, requests that trail the reset pipeline into the slices, March C-
in about 2,600 cycles, the chain lengths, the bus pin count on M5, the macro
pin edges against their orientations, and the macro read and input paths at
the slow corner.

The trunk review found these cases to hold: the slice-to-slice hops inside
the 100 ps channel share (at most about 93 ps with the derate below the last
shared stage), setup at SS across the trunk in both directions, the runs
across on M4 against one M7 pitch (12.3 against 12.4 ps of wire), the loads
and via stacks of the stages (under 1 ps between twins), the columns and
rows for the trunk cells in the 5 um channels, scan shift at 100 MHz (no
chain crosses between slices or trunk branches, so no lockup latch is
needed), and the ``mbist`` and ``capture`` modes, which add no case of their
own.
