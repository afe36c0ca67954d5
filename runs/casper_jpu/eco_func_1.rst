ECO 1 on the release 1.2 top
============================

ECO 1 adds the ``SURVIVORS`` register (0x01C) and times a phase of up to
20 ps either way between ``ctl_clk`` and ``clk`` at their ports. Release 1.2
(``7f91302``) is the frozen start: its RTL, bench and flow scripts are
unchanged, and ``make eco1`` works on the routed and ECO'd top that make
rebuilds (``build/casper_jpu/results/asap7/casper_jpu/eco/6_final.odb``).
The RTL, bench, model and case changes are patches in ``eco/1/``, which
``make eco1-source`` applies to a copy in ``build/eco1/src``. The slice is
not changed.

How the difference is made
--------------------------

``make eco1-synth`` synthesizes the patched RTL with the frozen settings
(only ``VERILOG_FILES`` points at the copy). ``eco1_patch.py`` then compares
that reference netlist with the start database's netlist by query:

- Registers and macros are matched by name. 35 registers are new
  (``survivor_count[31:0]``, ``survivor_clear``, ``survivor_lanes[1:0]``),
  and the 32 ``response_rdata`` registers read a new register, so their
  next-state logic changes. No other register's cone reaches a new one.
- The cones of those 67 registers are copied down to nets that the database
  already has. Every net of the database whose function depends on at most
  six leaves (register, macro and port outputs) is indexed by its truth
  table, from the Liberty functions of the cells. A reference net with the
  same leaves and function is not copied, and its loads join the database.
- 18 registers that synthesis left without an RTL name are only counted, and
  a cone that read one would stop the ECO.

``eco1_func.tcl`` then works on the start database:

1. Every mode of the start is timed at both corners with the ECO's
   constraints, flat too, and the endpoints under the 3 ps hold floor get
   ``BUFx2`` hold buffers at their pins, up to the 10 ps target.
2. The copied cones are built cell by cell, the ``response_rdata`` D pins
   are moved to them, and the logic that then drives nothing is removed
   (only cells of the old cones are swept).
3. New cells are placed at the mean of their drivers and loads and
   legalized alone, every frozen cell locked. A load on a database net joins
   the nearest net of the same function; a function with four or more new
   loads gets a fanout buffer of its own.
4. Each new register takes its clock from the leaf net of the nearest frozen
   register that the reference clocks from the same net, and its scan enable
   from that register. The 35 registers are stitched, nearest first, ahead
   of the nearest stitched peer (``u_register_file.reg_wdata[28]``) in its
   ``clk`` chain.
5. The changed nets, and the scan nets of the registers within 1 um of a
   new cell, are routed again in one pass, to zero markers.

``eco1_setup.tcl`` sizes the new logic again on the routed extraction with
every frozen cell and net held, and routes what it changed. ``make
eco1-repair`` times every mode and the flat modes, and would run the
release's hold rounds (numbered from 11) only where a floor is missed.
``make eco1-final`` writes the GDS, the final netlist and the reports.

What the trials showed
----------------------

Two earlier builds of ECO 1 on the same start were timed and thrown away.
Each fix below went into the script, and the figures in the next section
come from the third.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Trial
     - What the tables showed
     - Cause and fix
   * - copy of whole cones, 414 cells
     - setup -81.06 ps at ``ld_tready`` and -42.9 ps at ``survivor_count``
       in ``func`` at SS; hold -20.39 ps at FF on 34 ``ctl_clk``
       endpoints of the AXI4-Lite engine
     - The copied cones held their own copy of the core reset's multiplexer,
       which loaded ``core_reset_delay[1]/QN`` with 31 fF (403 ps of slew),
       and the rerouted ``test_mode`` net ran beside the ``ctl_clk`` repeater
       chain (26.9 fF of coupling to ``net5447``, so the engine's clock
       arrived 25 ps later). The cones now stop at nets whose function the
       database already has, 153 of them, and copy 349 cells.
   * - cones to existing nets, each load on the nearest net of its tree
     - setup -56.30 ps at ``survivor_count`` in the top's tables; flat
       -4.56 ps at ``ld_tready``, hold -0.09 ps at SS and +1.77 ps at FF
     - The cones keep synthesis's sizes, chosen without wires, and a
       placement-stage repair with the new nets unannotated found nothing
       to mend; ``eco1_setup.tcl`` now sizes the new logic on the routed
       extraction (+18.32 ps). The core reset's tree took 33 new loads
       directly; a function with four or more new loads now gets a fanout
       buffer of its own.

Result
------

Cells and nets, against release 1.2's 64,056 cells and 30,341 nets
(``record/`` under ``build/casper_jpu/objects/asap7/casper_jpu/eco1``):

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Item
     - Count
     - Note
   * - cells added
     - 425
     - 349 copied logic cells, 35 scan flops, 7 fanout buffers, 29 hold
       buffers ahead of the route and 5 in hold round 11
   * - cells removed
     - 87
     - the old cones of ``response_rdata``, listed by name in
       ``signoff/casper_jpu_eco1_frozen.toml``
   * - frozen cells moved
     - 0
     - every frozen cell locked at each legalization
   * - cells resized on the extraction
     - 4
     - three to SLVT, one ``INVx1`` to ``INVx2`` SLVT, all new
   * - nets rerouted
     - 1,015 + 13 + 114
     - the ECO's route, the setup round's and hold round 11's (10 changed
       nets and 104 scan nets near its buffers); some nets are in more than
       one of them
   * - router markers at the end of each route
     - 0
     -
   * - new registers' clock
     - 9 leaf nets
     - of the ``clk`` register tree, each a peer's
   * - chain
     - +35 flops
     - ahead of ``u_register_file.reg_wdata[28]``

Time on the frozen database, at 12 and 13 threads beside other work: about
30 min for the ECO's route, 25 min for the setup round's and 35 min for the
hold round's, each of them mostly the router's passes over the whole die, and
about 8 min for each set of mode and flat tables; about 2 h in all. Release
1.2 built its top from synthesis through its ECO in 122 min (``top-final``
84.5 min and ``top-eco`` 37.5 min on 11 and 14 threads,
``runs/release_1_2.rst``), after 62 min for the slice.

Timing of every mode
--------------------

Worst slack in ps, every mode at both corners, of the top with the slice
views and of both levels flat, all with the ECO's constraints (phase
included) on the flow's extraction. The start is release 1.2's routed top;
the result is ECO 1 after hold round 11 (``make eco1-repair``, mode table
``6_0_eco_modes.log``: PASS).

.. list-table::
   :header-rows: 1
   :widths: 20 10 17 17 18 18

   * - Mode
     - Corner
     - Setup, start
     - Hold, start
     - Setup, ECO 1
     - Hold, ECO 1
   * - func, mbist
     - SS
     - +32.95
     - +3.77
     - +12.72
     - +4.19
   * - func, mbist
     - FF
     - +297.90
     - -3.76
     - +298.74
     - +3.91
   * - shift, capture
     - SS
     - +4036.99
     - +3.77
     - +4035.00
     - +4.19
   * - shift, capture
     - FF
     - +4394.96
     - -3.76
     - +4393.48
     - +3.91
   * - flat func
     - SS
     - +32.95
     - +1.16
     - +12.72
     - +3.09
   * - flat func
     - FF
     - +293.27
     - -3.76
     - +294.01
     - +3.37
   * - flat shift
     - SS
     - +3986.45
     - +1.16
     - +3985.80
     - +3.09
   * - flat shift
     - FF
     - +4282.44
     - -3.76
     - +4280.76
     - +3.37

The worst setup of the result, +12.72 ps at SS, is a path into
``survivor_count``; the frozen paths keep their +32.95 ps. The hold misses
at FF are the phase's, on the ``csr_rdata`` registers (next section), and
the 29 hold buffers mend them. Hold round 11 put one buffer each on
``north_rdata_q[19]``, ``north_rdata_q[15]``, ``south_rdata_q[16]``,
``u_load.out_valid`` and ``u_return_merge.g_lane[4].tail[6]``, which the
reroutes had taken under the floor (3 ps at FF, 0 at SS, flat included).

The phase allowance
-------------------

``flow/casper_jpu/eco1_phase.sdc`` is read after the frozen constraints in
every mode. It sets an inter-clock uncertainty of 50 ps for setup and 28 ps
for hold between ``clk`` and ``ctl_clk`` in both directions, the
specification's 30 ps and 8 ps plus 20 ps, and OpenSTA and sign-off both
charge exactly 20 ps more on the crossing paths (checked on one path in
each direction with ``report_checks -format full_clock_expanded``). On
release 1.2's signed-off top (``make eco1-crossings`` pointed at its
database and sign-off parasitics), the crossing paths read:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode, corner
     - into ``ctl_clk``, setup
     - into ``ctl_clk``, hold
     - into ``clk``, setup
     - into ``clk``, hold
   * - func SS
     - +356.70 to +336.70
     - +56.96 to +36.96
     - +476.65 to +456.65
     - +60.89 to +40.89
   * - func FF
     - +635.89 to +615.89
     - +16.24 to -3.76
     - +727.13 to +707.13
     - +20.01 to +0.01

``mbist`` reads as ``func``, and top and flat sessions give the same crossing
figures, since every crossing path lies in the top. Nothing else moved. With
the phase, hold at FF missed on eight ``clk`` to ``ctl_clk`` endpoints:
``u_axil_engine.csr_rdata[23]`` -3.76, ``[21]`` -3.68, ``[31]`` -2.72,
``[29]`` -1.29, ``[27]`` -0.91, ``[28]`` -0.76, ``[25]`` -0.59 and
``core_up`` -0.13 ps. The +1.2 ps of flat hold at SS that release 1.2 kept
is not a crossing: it is the slice boundary (``u_register_file.north_rdata_q``
and the return merge's lanes), and ECO 1 holds it at +3.09 ps.

Sign-off
--------

``signoff run signoff/casper_jpu_eco1.toml --record`` on the result::

    PASS  frozen       6 of 6 items passed, 67 s
    PASS  slack        60 of 60 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 1025 s
    PASS  drc          3 of 3 items passed, 1728 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS casper_jpu_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures: setup +12.72 ps at SS, hold +4.19 ps at SS and +3.91 ps at FF
in every mode, IR drop 1.83%, 341.0 mW (estimates), cells added 425,
removed 87, resized 0, moved 0, nets rerouted 1,117 (3.7%). ``make
top-clocks`` on the result meets every bound with the 35 new registers
(slice pins 5.9 ps at SS and 7.4 ps at FF, ``ctl_clk`` 1.0 and 1.3 ps at the
crossing registers, ``clk`` port registers 22.5 and 21.1 ps), and ``make
top-check-final`` passes (chain 23 holds the 146 ``ctl_clk`` flops and
nothing else). ``make netlist-bist`` on the ECO 1 top with the ECO's bench:
``mbist`` clears all 64 macros in 2,594 cycles, and ``mbist_fault_all``
finds all 64 failing at address 200, then all 64 passing after the fault has
gone (NETLIST BIST PASS).

Not run or not judged here
--------------------------

- ``make eco1-crossings``, ``eco1-flat-timing``, ``eco1-ir``,
  ``eco1-views`` and ``eco1-scan`` had not run on the signed-off result
  when this record was written. They ran in the release 1.3 trial
  (``signoff_all_3.rst``), the last two by hand after it, and passed.

- Every figure above comes from the ECO run on the build of the release 1.2
  release run (``build/``, made by ``make signoff`` on ``7f91302``), by the
  ``eco1`` steps started one by one with the committed scripts of
  ``127c28b`` (the start tables of the functional stage came from its first
  trial, with the same start and constraints), not from one ``make signoff``.
- The hold buffers ahead of the route are sized on the start's
  parasitics, and their final slack is judged by the tables after the route.
- Timing, power and IR figures rest on the typical-only SRAM view and are
  estimates.
