Top placement with hardened slices
==================================

The top ``casper_jpu`` is synthesized with ``bank_slice`` as a black box,
floorplanned around the eight slice copies and placed through detailed
placement. The slice views come from the slice's own placed database
(``make top-abstract`` on stage ``3_place``), written one corner a session
from the slice's flow constraints without their port drivers. That abstract
has an outline of 160.2 x 111.78 um, so the die follows at 162.24 x 973.44 um
(6:1), with a 40 um center band and 5 um channels. All figures below rest on
that abstract, on placement parasitics and on ideal clocks, so they are
estimates.

.. image:: placed.png
   :width: 60

You can repeat the run from a checkout with a placed slice::

    make top-abstract
    make top-place
    make top-timing
    make top-check
    make top-bumps
    make top-image


Result
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Placed top
   * - cells, without taps and end caps
     - 21,058
   * - scan flops
     - 4,438
   * - cell area
     - 3,322 um2
   * - center band
     - 3,195 um2 of cells in 6,490 um2 (49.2%)
   * - setup WNS and TNS, ``func``, slow corner
     - 68.4 ps, 0 ps
   * - hold WNS, slow and fast corner
     - 19.2 ps, 2.6 ps
   * - top chains
     - six of 614 and one of 608 ``clk`` flops, one of 146 ``ctl_clk`` flops
   * - own check (``make top-check``)
     - passed

``make top-timing`` reports::

    slow: setup WNS 68.4 ps, TNS 0.0 ps, hold WNS 19.2 ps
    fast: setup WNS 415.1 ps, TNS 0.0 ps, hold WNS 2.6 ps
    cells 21058, scan flops 4438, cell area 3321.5 um2


Runs
----

The three runs below share an earlier RTL, the slice abstract and the
constraints, and differ in one setting each. None of them had the control
region of the next section.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 14 12 10

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Area (um2)
   * - RVT first, routability off
     - placed
     - -122.6
     - -3,561
     - 21.1
     - 0.193
     - 3,339
   * - LVT first, routability on
     - placed
     - -159.1
     - -635
     - 19.9
     - 0.181
     - 3,328
   * - LVT first, routability off (kept)
     - placed
     - -32.7
     - -331
     - 20.4
     - 0.197
     - 3,329

Overflow is the global placer's density overflow at the snapshot that it
kept, and hold is read with ideal clocks.


Cause and fix
-------------

The first placement, with a stand-in abstract of the planned outline and a
placement density of 0.5, stopped in global placement::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting
    in an invalid step length (Inf or NaN).

The center band has room for about 3,000 um2 of cells at 0.5, and the top
then synthesized to 3,820 um2. The placer pushed the rest out
across the slices into distant channels, and the density penalty grew
without bound. At a density of 0.7 the band takes most of the logic, the
placer converges to an overflow near 0.2 and keeps that snapshot, and
detailed placement legalizes the rest.

With routability mode on, the placer's congestion estimate reads::

    [INFO GPL-0042] Number of overflowed tiles: 337445 (69.61%)

The slices obstruct M1 to M6, so almost every tile over them looks
overflowed, and the placer inflates cells everywhere. The top routes over
the slices on M7, which the estimate does not credit. Turning routability
mode off took the worst slack from -159.1 ps to -32.7 ps.

With RVT first in ``ASAP7_USE_VT``, synthesis maps the flops and most of the
logic to RVT, and the register file's command decode missed by 122.6 ps.
Naming LVT first took the same RTL to -32.7 ps. The top has no SLVT cells.


Control region
--------------

With the 45 command registers behind a clock gate, the placer pulled the
register file, ``u_axil_engine`` and ``u_control_reset`` toward the AXI4-Lite
pins on the south edge. A placement of that RTL without a region, in a clean
checkout, left 278 of their 441 flops and 638 logic cells south of the band
and read::

    slow: setup WNS -153.3 ps, TNS -287.6 ps, hold WNS 18.7 ps
    -153.3  17  7 u_register_file.command_address[9]$_DFF_P_/CLK u_register_file.acknowledge_toggle$_SDFFE_PN0P_/D
    -134.3  17  8 u_register_file.command_address[9]$_DFF_P_/CLK u_register_file.response_error$_SDFFE_PN1P_/D

A run at six threads placed them a little differently and read -192 ps on the
same path. Both ends of these paths are in the core domain, yet they crossed
runs of BUFx6f repeaters driving long wires between the band and the south
edge. Only the AXI4-Lite port paths should cross that distance, since they
have 0.9 ns inside the die for it.

``control_region.tcl`` (``PRE_GLOBAL_PLACE_SKIP_IO_TCL``) now puts the flops
of those three modules into a group, together with the logic cone in front of
them back to other flops, slices and ports (1,655 cells), and gives the group
an 8 um strip along the south edge of the center band. Flat synthesis keeps
module names only on flops and clock gates, which is why the cone is traced
through the netlist. Note that the global placer keeps every cell outside a
group out of its region, even an inclusive one. A region over the whole band
pushed the timing-driven placer's kept buffers out into the channels and gave
-6,758 ps, so the strip is kept narrow and the rest of the band stays open.
``control_release.tcl`` (``PRE_DETAIL_PLACE_TCL``) removes the group before
detailed placement, because its improvement pass otherwise stops with::

    [ERROR DPL-0400] Detailed improvement internal error: Unable to assign single height cell to segment.

The control cells then stay in the band, the AXI4-Lite port buffers sit at
the band end of their repeated wires, and the worst control path is the
register file's select into the reorder buffer at 93.5 ps. The worst path
overall is ``u_reorder_buffer.head_index[3]`` to ``u_egress.out_data[101]``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Without region
     - Control strip
   * - setup WNS, ``func``, slow corner
     - -153.3 ps
     - 68.4 ps
   * - setup TNS
     - -287.6 ps
     - 0 ps
   * - worst register file path
     - -153.3 ps
     - 93.5 ps
   * - hold WNS, slow and fast corner
     - 18.7 ps, 2.4 ps
     - 19.2 ps, 2.6 ps
   * - cells
     - 20,929
     - 21,058
   * - cell area
     - 3,286 um2
     - 3,322 um2
   * - largest move in detailed placement
     - 57 um
     - 57 um

The run without the region used three threads, the one with it six. A clean
checkout with the region, placed again at six threads, gave exactly the same
figures.


Worst paths for the RTL
-----------------------

These are the worst ``func`` endpoints at the slow corner after placement
(``worst_paths_func_slow.txt`` in the report folder).

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Slack (ps)
     - Levels
     - Start
     - End
   * - -32.7
     - 13
     - ``u_register_file.state[1]``
     - ``u_register_file.command_wdata[3]``, and the other command address
       and data bits
   * - -30.4
     - 8
     - ``u_register_file.handshake_reset_pipe[0]``
     - ``u_slice0/rst_n``
   * - -17.3
     - 12
     - ``u_register_file.state[1]``
     - ``u_register_file.command_write``

Nine of the 13 levels on the command path are buffers and inverters,
because one enable (idle state and a new request) selects the D input of all
45 command registers. A registered capture strobe, or a clock gate on that
enable, would take the fan-out out of the cycle. The reset path reaches the far slice
from a single flop, because synthesis merges the eight ``slice_reset_n``
registers with ``handshake_reset_pipe[0]``, which all sample the same
synchronized reset. Kept apart, each register can sit in the channel beside
its slice.


Own check
---------

``make top-check`` holds the placed top to its floorplan and scan targets.
On a copy of the placed database with ``u_slice6`` moved 8 um south and
unfixed, it fails as it must::

    FAIL: u_slice6 MX PLACED, expected MX and fixed
    FAIL: gap between slices 5 and 6: 13.000 um (at most 12)
    FAIL: gap between slices 6 and 7: -3.000 um (at most 12)
    CHECK FAILED: 3 targets missed


Open
----

- The global placer still diverges late and reverts to a snapshot near an
  overflow of 0.2, so detailed placement moves cells by up to 57 um.
- Clock tree, routing, extraction, IR drop and DRC were not run.
- ``signoff run --early`` with the modes ``func``, ``mbist`` and ``shift``
  declared and a typical slice view passes ``constrained`` and
  ``exceptions``, but ``sdc`` fails because the limits give no driver or load for the clock,
  reset, test and scan ports in ``func`` and ``mbist``, and no budgets for
  the stream and register ports in ``shift``.
- The slice chains' lengths are held by the slice's own check, not here.
