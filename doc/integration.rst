Integration notes
=================

Casper-JPU is delivered as one hard block, ``casper_jpu``, that contains
eight placed copies of the hardened partition ``bank_slice`` and 64
``fakeram_256x64`` macros. It is a 6:1 strip between the column-scan units on
its west edge and the aggregation units on its east edge, and the chip has 16
of them.

The figures on this page come from release 1.2 (``make signoff`` on
``7f91302``, run record Release 1.2). Unless a table names another run, a
figure comes from the top's whole sign-off run in that build, and the slice
figures from the slice's sign-off run in the same build. Release 1.2 builds
the mirrored slice clock trunk and was placed and routed anew, so its pin
spans and clock arrivals differ from those of releases 1.0 and 1.1. The
macros have a typical view only, so every figure that includes them is
marked as an estimate.


Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - die
     - 161.62 x 969.72 um (156,726 um2), aspect 6.00
   * - slice outline
     - 159.62 x 111.24 um, slices 0 to 3 north of the center band, 4 to 7
       south of it and mirrored (MX)
   * - signal routing
     - M1 to M7
   * - power
     - M8 and M9, with the supply pins on M9
   * - signal pins
     - M4 on the west and east edges, M5 on the south edge, 0.024 um wide,
       0.084 um deep, at least 0.096 um apart
   * - supply pins
     - 15 ``VDD`` and 16 ``VSS`` straps on M9, 1.6 um wide, running the
       height of the die. The rails alternate every 5 um, with the first
       ``VSS`` strap at x = 7.51 um and the first ``VDD`` strap at
       x = 12.51 um.

The pin map below was read from the ECO database of release 1.2 (the
centre of each pin shape). A span
is measured along the edge, from the south end of the west and east edges
and from the west end of the south edge. Every port is timed with a
``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.

=======  ===============  ======  ====  =====  ==============
edge     port             dir     bits  layer  span (um)
=======  ===============  ======  ====  =====  ==============
west     ``clk``          in      1     M4     484.86
west     ``in_tdata``     in      128   M4     469.26 to 507.76
west     ``in_tkeep``     in      16    M4     482.32 to 508.52
west     ``in_tlast``     in      1     M4     481.45
west     ``in_tvalid``    in      1     M4     481.07
west     ``in_tready``    out     1     M4     480.78
west     ``ld_tdata``     in      64    M4     471.66 to 483.47
west     ``ld_tuser``     in      14    M4     471.47 to 483.95
west     ``ld_tvalid``    in      1     M4     473.96
west     ``ld_tready``    out     1     M4     476.36
east     ``out_tdata``    out     128   M4     479.63 to 508.52
east     ``out_tkeep``    out     16    M4     501.61 to 504.11
east     ``out_tlast``    out     1     M4     498.64
east     ``out_tvalid``   out     1     M4     499.31
east     ``out_tready``   in      1     M4     498.83
south    ``ctl_clk``      in      1     M5     62.51
south    ``rst_n``        in      1     M5     80.94
south    ``ctl_rst_n``    in      1     M5     88.72
south    ``csr_awaddr``   in      12    M5     0.97 to 83.34
south    ``csr_awvalid``  in      1     M5     83.82
south    ``csr_awready``  out     1     M5     82.57
south    ``csr_wdata``    in      32    M5     62.70 to 72.20
south    ``csr_wvalid``   in      1     M5     67.88
south    ``csr_wready``   out     1     M5     81.90
south    ``csr_bresp``    out     2     M5     9.42 to 89.96
south    ``csr_bvalid``   out     1     M5     86.60
south    ``csr_bready``   in      1     M5     86.99
south    ``csr_araddr``   in      12    M5     0.78 to 81.32
south    ``csr_arvalid``  in      1     M5     81.42
south    ``csr_arready``  out     1     M5     82.00
south    ``csr_rdata``    out     32    M5     91.21 to 113.68
south    ``csr_rresp``    out     2     M5     11.05 to 91.12
south    ``csr_rvalid``   out     1     M5     89.00
south    ``csr_rready``   in      1     M5     89.29
south    ``csr_irq``      out     1     M5     80.56
south    ``scan_in``      in      24    M5     1.16 to 83.24
south    ``scan_out``     out     24    M5     9.71 to 82.38
south    ``scan_en``      in      1     M5     3.95
south    ``test_mode``    in      1     M5     80.84
=======  ===============  ======  ====  =====  ==============

The stream ports and ``clk`` take 39.3 um of the west edge (469.26 to
508.52 um) and the egress port 28.9 um of the east edge (479.63 to
508.52 um), both inside the central third (323.24 to 646.48 um). Control
and test take the west 113.7 um of the south edge. The north edge has no
signal pins. Only ``clk`` is fixed. The other pins are held to their
regions and placed near the cells they connect to, so their spans move
whenever the top is placed anew, as in releases 1.0 and 1.2. The regions,
layers and supply straps did not change.


Clocks
------

``clk`` enters on the west edge and ``ctl_clk`` on the south edge. You must
deliver ``ctl_clk`` at half the frequency of ``clk``, from the same source,
rising with every other rising edge of ``clk`` and within 20 ps of it at
the two ports. The block has no synchronizer between the two clocks, and
sign-off times every path between them with that phase (release 1.3).

Your clock tree must balance the block's clock pins against the insertion
delays below. Each port budget counts from the mean clock arrival at all the
registers of its clock, so these means are the reference for your side of
every port. Sign-off takes each arrival midway between its early and late
edge.

.. list-table:: Insertion delay at the registers (top sign-off, release 1.2)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk``, mean (ps)
     - ``clk`` port registers, most from the mean (ps)
     - ``ctl_clk``, mean (ps)
     - ``ctl_clk`` port registers, most from the mean (ps)
   * - SS
     - 625.2
     - 30.5
     - 629.5
     - 2.6
   * - TT
     - 466.1
     - 24.0
     - 469.1
     - 2.1
   * - FF
     - 372.9
     - 20.2
     - 375.2
     - 1.9

These are the ``func`` and ``mbist`` figures, against bounds of 50 ps for
``clk`` and 100 ps for ``ctl_clk``. In ``shift`` and ``capture`` the scan
ports are timed as well, which brings the ``clk`` port registers to 491.
The farthest of them, ``slice_reset_n[6]`` by slice 6, is 45.3 ps from the
mean at SS and 42.3 ps at FF, against a bound of 500 ps.

``make top-clocks TOP_CLOCK_STAGE=6_final TOP_VARIANT=eco`` reports the late
arrival on the flow's own extraction. On the ECO database of release 1.2 it
gives the figures below, and every bound of the block's own clock plan is
met (the eight slice clock pins spread 6.0 ps at SS and 7.4 ps at FF
against 20 ps).

.. list-table:: Late arrival from ``make top-clocks`` (ECO database of release 1.2)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS (ps)
     - FF (ps)
   * - ``clk`` registers (4,294), range and mean
     - 612.4 to 725.8, 665.9
     - 367.0 to 453.2, 396.1
   * - ``clk`` port registers (480), mean and most from it
     - 645.6, 20.1
     - 383.6, 20.2
   * - ``ctl_clk`` registers (146), range and mean
     - 665.2 to 670.5, 667.6
     - 395.2 to 399.3, 397.3
   * - ``ctl_clk`` port registers (96), mean and most from it
     - 667.7, 2.8
     - 397.4, 2.2
   * - ``ctl_clk`` after ``clk`` at the crossing registers (means)
     - -2.9
     - +0.2

The edge of ``ctl_clk`` at its port may lead or lag the ``clk`` edge by up
to 20 ps. From release 1.3 on, this allowance is timed in every mode
(``func``, ``mbist``, ``shift`` and ``capture``) at both corners, by sign-off
and by flat timing of both levels. Every path between the two clocks, in
both directions, is charged an inter-clock uncertainty of 50 ps for setup
and 28 ps for hold, which is the specification's 30 ps and 8 ps plus the
20 ps phase (``flow/casper_jpu/eco1_phase.sdc``). The block's own offset
between the clocks at the crossing registers comes from the propagated
clocks and does not use up any of the 20 ps. A larger offset at the ports
is not timed, so aim for 0.

Release 1.2 timed every crossing with the edges together and derived a lead
of 22.1 ps and a lag of 24.8 ps from the 25 ps balance bound. That allowance
was not timed, and it is withdrawn.

The mean insertion delays of release 1.2 are 43.8 ps longer at SS and
24.3 ps longer at FF than those of releases 1.0 and 1.1 (spine trunk), so plan
your tree for the figures of the release that you receive.


Port budgets
------------

Every budget is the external delay that sign-off assumes, counted from the
mean arrival of the port's clock at its registers. Minimum delays are 0 in
every mode. The budgets come from ``flow/casper_jpu/constraints.sdc`` and the
limits of the top.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - ``func``
     - ``mbist``
     - ``shift``
     - ``capture``
   * - clocks
     - ``clk`` 1.0 ns, ``ctl_clk`` 2.0 ns
     - ``clk`` 1.0 ns, ``ctl_clk`` 2.0 ns
     - both 10 ns
     - both 10 ns
   * - ``in_*``, ``ld_*``, ``out_*`` (``clk``)
     - 400 ps in and out
     - 400 ps in and out
     - 5 ns
     - 5 ns
   * - ``csr_*`` (``ctl_clk``)
     - 1.1 ns in and out
     - 1.1 ns in and out
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out`` (chain 23 on ``ctl_clk``, the rest on
       ``clk``)
     - not timed
     - not timed
     - 5 ns
     - 5 ns
   * - ``scan_en``
     - held at 0
     - held at 0
     - held at 1
     - held at 0
   * - ``test_mode``
     - held at 0
     - held at 0
     - held at 1
     - held at 1
   * - ``rst_n``, ``ctl_rst_n``
     - asynchronous
     - asynchronous
     - asynchronous
     - asynchronous

In ``mbist`` the BIST select of every slice is held at 1. At the top level
the ``func`` and ``mbist`` constraints are the same file, because that select
lies inside the slices. The resets have no budget outside the block. Inside,
each path from a reset port to its synchronizer is held to 1 ns, or 5 ns in
the test modes, in which the tester drives the resets through the
synchronizer bypass and must hold them steady around every strobe.

In release 1.2 every endpoint meets hold in every mode, with +3.77 ps at SS
and +6.26 ps at FF in the top's sign-off, and +1.2 ps at SS and +3.5 ps at
FF in flat timing. Setup in ``shift`` and ``capture`` keeps 3.92 ns at SS.
(In release 1.0 one scan input, ``scan_in[18]`` to ``slice_reset_n[6]``,
missed hold in ``shift`` and ``capture`` at FF; release 1.1 buffered it.)


Power and bumps
---------------

.. list-table:: Power at TT, 0.7 V (estimates)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Block (mW)
     - Eight slices (mW)
     - Top's own cells (mW)
     - One slice (mW)
   * - ``func``, bench workload of 2,647 ns (top and slice sign-off)
     - 340.89
     - 332.27
     - 8.62
     - 41.53
   * - ``mbist``, first BIST run from 60 to 2,560 ns (``make ir-mbist-top``
       and ``make ir-mbist-slice``)
     - 346.39
     - 342.40
     - 3.99
     - 42.78

Each macro counts with what its typical view gives at the run's activity
(about 2.8 mW) plus the 2.0 mW per active macro that the limits set, so the
macros carry 38.6 mW of a slice's power. Activity comes from simulation
without cell delays, so glitch power is left out.

The IR-drop limit of 3% per rail is split as 1.0% inside each slice and
2.0% in the top. The top's analysis assumes the bump model below, which
``make top-bumps`` writes into ``flow/casper_jpu/bump_sources.toml`` from the
floorplan geometry. If your bump map differs, the top's drop must be
analysed again with your map. A single feed point for each bump gave close
to 3% in the top alone.

.. list-table:: Bump model
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - bumps
     - 57 for each rail, 3 columns by 19 rows, 50 um apart both ways
   * - ``VDD`` bump centers
     - x = 18.31, 68.31 and 118.31 um
   * - ``VSS`` bump centers
     - x = 43.31, 93.31 and 143.31 um (25 um east of ``VDD``)
   * - rows
     - y = 34.86 um, then every 50 um up to 934.86 um
   * - pad
     - 16 um, fed at three points 6 um apart along each of the two M9
       straps of its rail under it, so 342 feed points for each rail

.. list-table:: Worst static IR drop (estimates, ``make ir-split`` in release 1.2)
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Mode
     - Rail
     - Slice (limit 1.0%)
     - Top (limit 2.0%)
     - Sum (limit 3%)
   * - ``func``
     - ``VDD``
     - 0.436%
     - 1.617%
     - 2.053%
   * - ``func``
     - ``VSS``
     - 0.374%
     - 1.828%
     - 2.202%
   * - ``mbist``
     - ``VDD``
     - 0.458%
     - 1.666%
     - 2.124%
   * - ``mbist``
     - ``VSS``
     - 0.399%
     - 1.883%
     - 2.283%

The runs, the drop maps and the power behind each figure are recorded in
``runs/ir.rst``.


Views
-----

``make views`` writes the hand-off views of both levels into
``build/views/casper_jpu`` and ``build/views/bank_slice``, each with a
``MANIFEST``. The MANIFEST names the commit, the sign-off run that the views
were taken from with its verdict, and then the sha256, file and source of
every view. Take the views only from a MANIFEST whose verdict is PASS.

In release 1.2 the slice's MANIFEST gives ``build/signoff_slice_eco`` and
the top's ``build/signoff_top``, both with verdict PASS, and both name
commit ``7f91302``.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``casper_jpu.gds``
     - layout with the slices and macros merged in, from the ECO's
       ``6_final.gds``
   * - ``casper_jpu.lef``
     - abstract, with the signal pins above and the supply pins on M9
   * - ``casper_jpu_slow.lib``, ``_fast.lib``, ``_typ.lib``
     - timing model of each corner, written with one corner loaded
       (estimates, because the slice paths through the macros rest on the
       typical view)
   * - ``casper_jpu.v``, ``casper_jpu.pg.v``
     - netlist after routing, without and with supply connections
   * - ``casper_jpu_slow.spef``, ``_fast.spef``, ``_typ.spef``
     - extracted parasitics from sign-off. The three files are the same,
       because sign-off extracts the same RC figures at every corner.
   * - ``casper_jpu_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``,
       ``_capture.sdc``
     - constraints of each mode, written on the routed layout
   * - ``casper_jpu_scan_chains.tsv``
     - scan chain map, read from the ECO database and the slice's own map
   * - ``bank_slice.*``
     - the same set for the slice, from the slice's sign-off run
   * - ``bank_slice_port_budgets.csv``
     - the slice's port budgets in each mode


Bring-up
--------

Hold ``scan_en`` and ``test_mode`` at 0 in normal operation, and assert
``rst_n`` and ``ctl_rst_n`` for at least their minimum lengths (interface
specification, section Resets). ``in_`` and ``ld_`` open at R7 after ``rst_n``
ends, whether or not ``ctl_rst_n`` is still low, and the register port opens
once both resets have ended. To test the memories, follow the steps of the
interface specification, section Memory BIST. A run takes 2,594 ``clk``
cycles in the bench, overwrites the tables, and draws the ``mbist`` power
above.


Flat timing
-----------

Sign-off times the top against the slice's Liberty view, so it sees neither
the paths inside the slices nor the real clock arrival at the slice
registers. The flat run covers both. OpenSTA reads the routed netlists of
both levels, links ``casper_jpu`` with its eight ``bank_slice`` copies
(``u_slice0`` to ``u_slice7``), and annotates the top with its own SPEF and
every copy with the slice's SPEF. The top's constraints are read for each
mode (``func``, ``mbist``, ``shift``, ``capture``). With the slices present
they also derate the macros by 10% and hold every slice's BIST select at 1
in ``mbist``. Each mode is timed at the slow (SS) and fast (FF) corner in a
session of its own, because clock latencies mix when several corners are
loaded together. The Liberty files are the ones that sign-off reads, that
is, every Vt of the standard cells and the typical view of
``fakeram_256x64``, so the figures of paths through a macro are estimates.

To time both levels from their sign-off output, run ``make flat-timing``.
The variables below name other folders, for example
``make flat-timing FLAT_SLICE_DIR=build/signoff_slice_route2``.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Variable
     - Default
     - Use
   * - ``FLAT_SLICE_DIR``
     - ``build/signoff_slice_eco``
     - slice sign-off output, read from ``layout/final.v`` and
       ``parasitics/SS.spef`` and ``FF.spef``
   * - ``FLAT_TOP_DIR``
     - ``build/signoff_top``
     - top sign-off output, with the same files
   * - ``FLAT_DIR``
     - ``build/flat_timing``
     - reports
   * - ``FLAT_JOBS``
     - 3
     - sessions at a time, each on one thread

In release 1.2 the eight sessions took 10.1 minutes, three at a time. Each
writes ``MODE_CORNER.rpt``, the ten worst crossing setup and hold paths in
full in ``MODE_CORNER.paths``, and its log. ``summary.txt`` holds one row per
session and the verdict.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Report line
     - Content
   * - ``slack SIDE all``
     - worst slack, total negative slack, failing endpoints and all
       endpoints, for setup or hold
   * - ``slack SIDE top``, ``slack SIDE u_sliceN``
     - the same for the endpoints whose worst path starts and ends in
       that level
   * - ``slack SIDE crossing``
     - the same for the worst path through any slice pin to each endpoint
   * - ``path``
     - the ten worst crossing paths of each side, with the level at each
       end
   * - ``arrival``
     - clock arrival at the flops and at the macros of each clock and
       level (count, least, mean, most)
   * - ``skew``
     - for each slice, the mean arrival at its flops against the top's
       flops and against its partners
   * - ``annotation``
     - loaded drivers without parasitics, and drivers whose net is only
       partly annotated

A clock pin's arrival is taken midway between its early and late rising
edges. The partners of a slice are the registers outside it at the far end
of its worst crossing paths. For ``u_slice3`` and ``u_slice4`` these are the
top's bus registers, and for the other slices mostly those of the
neighbouring slice. The ``slice_top`` and ``slice_partner`` columns of the
summary give the largest of these differences over the eight slices.

The target fails, and prints the reason, when an input is missing, a
session stops, a report lacks a section or holds a line that the summary
does not know, a cell has no timing view, a net is not fully annotated, or
the worst setup or hold slack over all paths or across the slice boundary
is negative in any mode at either corner.

Note that OpenSTA joins a slice's part of each port net to the top's part
only when the top's SPEF is read first, and a second read of a slice's SPEF
would count its parasitics twice. The script reads each file once, the top
first.

On the layouts of release 1.2 flat timing passes in every mode at both
corners. Its least hold, +1.2 ps at SS, is the thinnest margin of the
release: the top's ECO buffers the endpoints that only flat timing shows
(mostly return-merge registers fed by the slices' early return registers)
until hold stands at least 3 ps at FF and 0 at SS in every mode, flat
included. Slack is in ps, and every figure is an
estimate, since paths through a macro rest on its typical view.

=======  ======  =======  ======  ===============  ==============  =========  =============
mode     corner  setup    hold    crossing setup   crossing hold   slice_top  slice_partner
=======  ======  =======  ======  ===============  ==============  =========  =============
func     SS      +33.0    +1.2    +47.9            +1.2            -54.0      -40.4
func     FF      +293.3   +3.5    +431.7           +7.2            -10.9      +4.6
mbist    SS      +33.0    +1.2    +47.9            +1.2            -54.0      -40.4
mbist    FF      +293.3   +3.5    +431.7           +7.2            -10.9      +4.6
shift    SS      +3986.5  +1.2    +3986.5          +1.2            -54.0      -40.4
shift    FF      +4282.4  +3.5    +4282.4          +7.2            -10.9      +4.6
capture  SS      +3986.5  +1.2    +3986.5          +1.2            -54.0      -40.4
capture  FF      +4282.4  +3.5    +4282.4          +7.2            -10.9      +4.6
=======  ======  =======  ======  ===============  ==============  =========  =============

Before the top is routed, ``make flat-dev`` times a top database
(``FLAT_DEV_ODB``, by default ``3_place.odb``) against a routed slice, for
trying the script and, with ``FLAT_DEV_PARASITICS=estimate`` on a clock-tree
database, for early figures. ``make flat-faults`` shows that the target
fails on a missing SPEF and on a broken slice netlist.
