Integration notes
=================

Casper-JPU is delivered as one hard block, ``casper_jpu``, that contains
eight placed copies of the hardened partition ``bank_slice`` and 64
``fakeram_256x64`` macros. It is a 6:1 strip between the column-scan units on
its west edge and the aggregation units on its east edge, and the chip has 16
of them.

The figures on this page come from release 1.0 (``make signoff`` on
``3b84c2e``, ``runs/release_1.rst``) unless they name release 1.1
(``runs/release_1_1.rst``). Release 1.1 has the same detailed route and adds
three hold buffers at one scan input, so its pins, clocks, power and IR drop
are those of release 1.0. Unless a table names another run, a figure comes
from the top's whole sign-off run in that build. The slice figures come from
the slice's sign-off run in the same build, which repeated the figures of its
signed-off ECO (``eco_1``). The macros have a typical view only, so every
figure that includes them is marked as an estimate.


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

The pin map below was read from the ECO database of release 1.0. A span
is measured along the edge, from the south end of the west and east edges
and from the west end of the south edge. Every port is timed with a
``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.

=======  ===============  ======  ====  =====  ==============
edge     port             dir     bits  layer  span (um)
=======  ===============  ======  ====  =====  ==============
west     ``clk``          in      1     M4     484.86
west     ``in_tdata``     in      128   M4     468.01 to 508.52
west     ``in_tkeep``     in      16    M4     482.60 to 508.14
west     ``in_tlast``     in      1     M4     483.76
west     ``in_tvalid``    in      1     M4     475.21
west     ``in_tready``    out     1     M4     475.88
west     ``ld_tdata``     in      64    M4     472.24 to 505.74
west     ``ld_tuser``     in      14    M4     472.04 to 487.12
west     ``ld_tvalid``    in      1     M4     475.50
west     ``ld_tready``    out     1     M4     473.48
east     ``out_tdata``    out     128   M4     476.17 to 508.52
east     ``out_tkeep``    out     16    M4     481.64 to 485.10
east     ``out_tlast``    out     1     M4     482.80
east     ``out_tvalid``   out     1     M4     482.99
east     ``out_tready``   in      1     M4     482.70
south    ``ctl_clk``      in      1     M5     61.45
south    ``rst_n``        in      1     M5     81.23
south    ``ctl_rst_n``    in      1     M5     83.72
south    ``csr_awaddr``   in      12    M5     0.97 to 77.58
south    ``csr_awvalid``  in      1     M5     77.68
south    ``csr_awready``  out     1     M5     78.16
south    ``csr_wdata``    in      32    M5     61.74 to 69.52
south    ``csr_wvalid``   in      1     M5     67.21
south    ``csr_wready``   out     1     M5     78.64
south    ``csr_bresp``    out     2     M5     10.96 to 87.56
south    ``csr_bvalid``   out     1     M5     85.84
south    ``csr_bready``   in      1     M5     86.12
south    ``csr_araddr``   in      12    M5     0.78 to 80.65
south    ``csr_arvalid``  in      1     M5     81.61
south    ``csr_arready``  out     1     M5     80.94
south    ``csr_rdata``    out     32    M5     90.83 to 113.87
south    ``csr_rresp``    out     2     M5     11.53 to 90.44
south    ``csr_rvalid``   out     1     M5     89.39
south    ``csr_rready``   in      1     M5     89.10
south    ``csr_irq``      out     1     M5     85.36
south    ``scan_in``      in      24    M5     1.16 to 83.15
south    ``scan_out``     out     24    M5     10.09 to 82.38
south    ``scan_en``      in      1     M5     2.80
south    ``test_mode``    in      1     M5     83.24
=======  ===============  ======  ====  =====  ==============

The stream ports and ``clk`` take 40.5 um of the west edge (468.01 to
508.52 um) and the egress port 32.4 um of the east edge (476.17 to
508.52 um), both inside the central third (323.24 to 646.48 um). Control
and test take the west 113.9 um of the south edge. The north edge has no
signal pins. Only ``clk`` is fixed. The other pins are held to their
regions and placed near the cells they connect to, so their spans moved when
the top was rebuilt for release 1.0. The regions, layers and supply straps
did not change.


Clocks
------

``clk`` enters on the west edge and ``ctl_clk`` on the south edge. You must
deliver ``ctl_clk`` at half the frequency of ``clk``, from the same source,
rising with every other rising edge of ``clk`` and phase-aligned with it at
the two ports. The block has no synchronizer between the two clocks, and
sign-off times them together with their edges coincident at the ports.

Your clock tree must balance the block's clock pins against the insertion
delays below. Each port budget counts from the mean clock arrival at all the
registers of its clock, so these means are the reference for your side of
every port. Sign-off takes each arrival midway between its early and late
edge.

.. list-table:: Insertion delay at the registers (top sign-off, release 1.0)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk``, mean (ps)
     - ``clk`` port registers, most from the mean (ps)
     - ``ctl_clk``, mean (ps)
     - ``ctl_clk`` port registers, most from the mean (ps)
   * - SS
     - 581.4
     - 27.4
     - 581.9
     - 3.0
   * - TT
     - 434.4
     - 22.0
     - 432.0
     - 2.7
   * - FF
     - 348.6
     - 24.4
     - 345.2
     - 2.5

These are the ``func`` and ``mbist`` figures, against bounds of 50 ps for
``clk`` and 100 ps for ``ctl_clk``. In ``shift`` and ``capture`` the scan
ports are timed as well, which brings the ``clk`` port registers to 491.
The farthest of them, ``slice_reset_n[6]`` by slice 6, is 102.5 ps from the
mean at SS and 86.0 ps at FF, against a bound of 500 ps.

``make top-clocks TOP_CLOCK_STAGE=6_final TOP_VARIANT=eco`` reports the late
arrival on the flow's own extraction. On the ECO database of release 1.0 it
gives the figures below. The target exits non-zero, because the spread of
the eight slice clock pins (30.2 ps at SS, 43.2 ps at FF) misses the block's
own 20 ps bound. That miss is an open item inside the block and needs
nothing from you.

.. list-table:: Late arrival from ``make top-clocks`` (ECO database of release 1.0)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS (ps)
     - FF (ps)
   * - ``clk`` registers (4,294), range and mean
     - 591.7 to 726.3, 619.9
     - 350.8 to 460.9, 370.7
   * - ``clk`` port registers (480), mean and most from it
     - 605.8, 31.8
     - 362.8, 34.1
   * - ``ctl_clk`` registers (146), range and mean
     - 614.6 to 620.8, 617.3
     - 363.4 to 368.6, 365.7
   * - ``ctl_clk`` port registers (96), mean and most from it
     - 617.1, 3.7
     - 365.6, 3.0
   * - ``ctl_clk`` after ``clk`` at the crossing registers (means)
     - -3.7
     - -4.2

An offset between the two clocks at the ports adds to the block's own offset
at the crossing registers. The block is balanced to keep that offset within
25 ps (plan, section Clock balance), which keeps a direct crossing
path free of hold buffers, and it uses -3.7 ps at SS and -4.2 ps at FF of
it. The edge of ``ctl_clk`` at its port may therefore lead the ``clk`` edge
by at most 20.8 ps and lag it by at most 28.7 ps. Aim for 0, because
sign-off measured every slack with the edges together.

The flow now builds the mirrored slice clock trunk by default. It is not yet
in a release, and the figures below come from one build of it (run record
Mirrored trunk through detailed routing), which meets every clock bound.
Its insertion delays are about 50 ps longer at SS and 30 ps longer at FF
than release 1.0's, so plan your tree for the figures of the release that
you receive.

.. list-table:: Late arrival from ``make top-clocks`` (ECO database of the mirrored trunk build)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS (ps)
     - FF (ps)
   * - ``clk`` registers (4,294), range and mean
     - 636.0 to 716.0, 671.3
     - 377.5 to 436.9, 398.9
   * - ``clk`` port registers (480), mean and most from it
     - 651.8, 40.7
     - 387.8, 26.8
   * - ``ctl_clk`` registers (146), range and mean
     - 684.5 to 692.2, 688.7
     - 398.5 to 404.3, 401.5
   * - ``ctl_clk`` port registers (96), mean and most from it
     - 688.7, 4.2
     - 401.5, 3.0
   * - ``ctl_clk`` after ``clk`` at the crossing registers (means)
     - -1.2
     - -7.8

With that build, the same rule gives a lead of at most 17.2 ps and a lag of
at most 26.2 ps for the edge of ``ctl_clk`` at its port.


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

In release 1.0 one scan input missed hold, the path from ``scan_in[18]`` to
the scan input of ``slice_reset_n[6]`` in ``shift`` and ``capture`` at FF
(-11.6 ps in sign-off, -17.9 ps in flat timing). Release 1.1 puts three hold
buffers on it, and every endpoint meets hold in every mode, with +4.63 ps at
FF in the top's sign-off and +2.2 ps in flat timing. Setup in ``shift`` and
``capture`` keeps 3.87 ns at SS.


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
     - 340.76
     - 332.27
     - 8.49
     - 41.53
   * - ``mbist``, first BIST run from 60 to 2,560 ns (``make ir-mbist-top``
       and ``make ir-mbist-slice``)
     - 346.22
     - 342.40
     - 3.82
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

.. list-table:: Worst static IR drop (estimates, ``make ir-split`` in release 1.0)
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

In release 1.0 the slice's MANIFEST gives ``build/signoff_slice_eco`` with
verdict PASS. The top's gives ``build/signoff_top`` with verdict FAIL,
because of the scan-input hold miss (section Port budgets), so its views
are not signed off. Both name commit ``3b84c2e``.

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
specification, section Resets). The streams and the register port open once
both resets have ended. To test the memories, follow the steps of the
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

In release 1.0 the eight sessions took 10.1 minutes, three at a time. Each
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

On the layouts of release 1.1 flat timing passes in every mode at both
corners. Release 1.0 missed hold by 17.9 ps in ``shift`` and ``capture`` at
FF, at the scan input that release 1.1 buffers (section Port budgets). Slack
is in ps, and every figure is an estimate, since paths through a macro rest
on its typical view.

=======  ======  =======  ======  ===============  ==============  =========  =============
mode     corner  setup    hold    crossing setup   crossing hold   slice_top  slice_partner
=======  ======  =======  ======  ===============  ==============  =========  =============
func     SS      +6.6     +10.6   +6.6             +33.4           -32.6      +14.4
func     FF      +292.8   +2.2    +421.0           +12.6           +23.5      +23.3
mbist    SS      +6.6     +10.6   +6.6             +33.4           -32.6      +14.5
mbist    FF      +292.8   +2.2    +421.0           +12.6           +23.5      +23.3
shift    SS      +3846.5  +10.6   +3846.5          +33.4           -32.6      +14.4
shift    FF      +4267.6  +2.2    +4267.6          +12.5           +23.5      +23.3
capture  SS      +3846.5  +10.6   +3846.5          +33.4           -32.6      +14.4
capture  FF      +4267.6  +2.2    +4267.6          +12.5           +23.5      +23.3
=======  ======  =======  ======  ===============  ==============  =========  =============

Before the top is routed, ``make flat-dev`` times a top database
(``FLAT_DEV_ODB``, by default ``3_place.odb``) against a routed slice, for
trying the script and, with ``FLAT_DEV_PARASITICS=estimate`` on a clock-tree
database, for early figures. ``make flat-faults`` shows that the target
fails on a missing SPEF and on a broken slice netlist.
