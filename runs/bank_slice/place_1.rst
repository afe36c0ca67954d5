Bank slice, first placements
============================

The slice was taken through synthesis, floorplan, global and detailed
placement with ``make slice-place``, and measured with ``make slice-report``,
``make slice-check`` and ``make slice-early``. Timing is at the slow corner
with the 5% derates and 30 ps of setup uncertainty in, ideal clocks and
placement parasitics. Hold is not repaired before the clock tree, so the hold
figures only show where repair will act. Paths through the macros rest on the
typical-only view of fakeram_256x64 with a 10% derate, so those figures are
estimates.

First run
---------

The first run placed the slice in the planned outline of 148 x 102.6 um,
with every module of the RTL kept as its own hierarchy and no setup repair
between global placement and legalization. It missed on both counts::

    report: cell area 3418 um2, macro area 5618 um2, core 15101 um2, utilization 59.8%
    report: setup WNS -149.5 ps, TNS -46329.1 ps (slow)
    report: path  -149.5 ps, 16 levels, ret_in_result_tag[16] -> u_return_stage/dimension[1].held_entry[29]$_DFF_P_/D

With scan flops the cells took 3,418 um2, about 40% more than the plan's
2,400 um2, so the slice stood at 59.8% before any growth to routing. The
failing paths all start at the return bus inputs and end in the return
stage's held entries: the age compare of an arriving result, the oldest-two
ranking and the entry select lie between the port and its register, inside
the 55% input budget.

Fixes
-----

Three changes in the flow took the slack back, and one in the RTL reduced
the cell count.

1. A setup repair on placed wires now runs before legalization
   (``place_repair.tcl``). The stock flow repairs setup only at the
   floorplan, where no wire exists yet. It resized 3,019 cells, most of them
   to SLVT.
2. Modules under 1,000 gate equivalents are flattened in synthesis, so that
   ABC merges each ``seq_older`` compare with the ranking after it. On the
   synthesized netlist this alone gained 60 ps on the ``ret_in`` paths. The
   BIST controller keeps its boundary so that the ``bist_select`` net, which
   the ``mbist`` mode holds, keeps its name.
3. The outline was set from the measured area. The routed slice must land at
   53% with 10 to 20% growth of the cells, and the height follows the width
   (height = 0.75 x width - 8.4 um) so that the top stays at 6:1 with its
   band, channels and margins unchanged. With 3,260 um2 of cells and
   5,618 um2 of macros, 15% growth needs a core of 17,670 um2, which gives
   159.62 x 111.24 um. Each bank's logic region is now 46.3 um wide and the
   middle band 26.7 um tall.

``QUEUE_DEPTH`` went from 16 to 14 in the RTL after the first count, which
took about 100 placed cells and 36 flops out of each bank.

Results
-------

==========================  ===============  ==============
figure                      first run        last run
==========================  ===============  ==============
outline (um)                148 x 102.6      159.62 x 111.24
placed cells (with taps)    26,452           24,840
scan flops                  3,612            3,468
SLVT share                  2.5%             10.4%
utilization, placed         59.8%            50.3%
utilization at 10 to 20%    62.1 to 64.4%    52.1 to 54.0%
setup WNS (slow)            -149.5 ps        -28.2 ps
setup TNS (slow)            -46.3 ns         -4.8 ns
hold WNS before repair      -0.5 ps          -9.3 ps
==========================  ===============  ==============

The last run's cells by kind are 13,647 logic gates, 3,468 scan flops,
3,161 buffers, 2,365 inverters, 126 clock gates, 15 ties and 2,058 taps.
By threshold voltage they are 13,194 LVT, 9,074 RVT and 2,572 SLVT.

The two chains hold 1,734 flops each, run from ``scan_in[k]`` to
``scan_out[k]`` on the south edge and are listed in
``build/bank_slice/results/asap7/bank_slice/base/scan_chains.tsv``.

Remaining paths
---------------

The worst paths of the last run, all from the return bus into the return
stage::

    report: path   -28.2 ps, 17 levels, ret_in_result_tag[25] -> u_return_stage/dimension[1].held_entry[62]$_DFF_P_/D
    report: path   -19.7 ps, 17 levels, ret_in_result_tag[25] -> u_return_stage/dimension[1].held_valid[2]$_SDFF_PP0_/D
    report: path    -1.0 ps, 13 levels, ret_out_ready[2] -> u_return_stage/dimension[2].held_entry[17]$_DFF_P_/D

The first holds 12 logic gates and 5 buffers, all SLVT already, and the
port itself takes 48 ps to drive the 13 fF of wire from the north edge to
the middle band. Another 30 to 50 ps can only come from the return stage's
structure, for example by ranking the held entries a cycle ahead so that an
arriving result meets one compare and one select before its register.

Not checked
-----------

Hold, clock skew, routing, IR drop and the shift simulation through the
chains are not covered by this run. The growth from placement to routing is
the estimate above, not a measurement.
