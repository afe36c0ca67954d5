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
     - 21,263
   * - scan flops
     - 4,431
   * - cell area
     - 3,329 um2
   * - center band
     - 2,995 um2 of cells in 6,490 um2 (46.1%)
   * - setup WNS and TNS, ``func``, slow corner
     - -32.7 ps, -331.4 ps
   * - hold WNS, slow and fast corner
     - 20.4 ps, 3.2 ps
   * - top chains
     - six of 613 and one of 607 ``clk`` flops, one of 146 ``ctl_clk`` flops
   * - own check (``make top-check``)
     - passed

``make top-timing`` reports::

    slow: setup WNS -32.7 ps, TNS -331.4 ps, hold WNS 20.4 ps
    fast: setup WNS 335.4 ps, TNS 0.0 ps, hold WNS 3.2 ps
    cells 21263, scan flops 4431, cell area 3329.2 um2


Runs
----

The three runs below share the RTL, the slice abstract and the constraints,
and differ in one setting each.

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
