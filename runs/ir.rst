IR drop of both levels
======================

Each level's static IR drop is solved on its own grid. The slice is fed with
ideal supplies at its 42 supply pin shapes on M6, and the top at the bump
feed points on M9, with each slice as one load of its own run's power.
Because the two drops add, the limit of 3% of 0.7 V per rail is split as
1.0% in the slice and 2.0% in the top (plan, section Power and IR drop). ``make ir-split`` adds the worst drops of the two levels for each mode
and rail, which assumes that the top's worst point and the slice's own worst
point coincide.

The figures below come from release 1.0 (``make signoff`` on ``3b84c2e``,
``runs/release_1.rst``). Both levels hold their shares in ``func`` and
``mbist``, and the highest sum is 2.283% (``VSS`` in ``mbist``).


Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 10 56 24

   * - Level
     - Mode
     - Run and workload
     - Power at TT
   * - slice
     - ``func``
     - slice sign-off on its ECO in release 1.0, bench workload of 2,647 ns
     - 41.53 mW
   * - slice
     - ``mbist``
     - ``make ir-mbist-slice`` in release 1.0, the same slice database,
       first BIST run from 60 to 2,560 ns
     - 42.78 mW
   * - top
     - ``func``
     - top sign-off on its ECO in release 1.0, bench workload of 2,647 ns
     - 340.76 mW, of which 8 x 41.53 mW in the slices
   * - top
     - ``mbist``
     - ``make ir-mbist-top`` in release 1.0, the same ECO database, first
       BIST run from 60 to 2,560 ns
     - 346.22 mW, of which 8 x 42.8 mW in the slices

In both modes every ``fakeram_256x64`` counts with the power of its typical
view at the run's activity (about 2.8 mW) plus the 2.0 mW per active macro of
the limits, so the macros carry 38.6 mW of a slice's 41.5 to 42.8 mW. In
``mbist`` all 64 macros are active.

The top assumes 57 bumps for each rail, 50 um apart both ways, with ``VSS``
25 um east of ``VDD``. Each 16 um pad feeds the two M9 straps of its rail
under it at three points 6 um apart, 342 points for each rail, written by
``make top-bumps`` into ``flow/casper_jpu/bump_sources.toml``. The bump
centers are listed in the integration notes, section Power and bumps.


Results
-------

The sign-off command reports the worst node of each rail::

    slice func   drop/VDD  0.43629 % (at most 1), 3.05 mV at clkbuf_leaf_15_clk_regs (19.278, 99.9)
    slice func   drop/VSS  0.37429 % (at most 1), 2.62 mV at clkbuf_leaf_15_clk_regs (19.278, 100.17)
    slice mbist  drop/VDD  0.458 % (at most 1), 3.21 mV at clkbuf_leaf_15_clk_regs (19.278, 99.9)
    slice mbist  drop/VSS  0.39914 % (at most 1), 2.79 mV at place4559 (98.388, 86.67)
    top func     drop/VDD  1.617 % (at most 2), 11.3 mV at u_slice0 (13.336, 912.76)
    top func     drop/VSS  1.8277 % (at most 2), 12.8 mV at u_slice0 (13.157, 912.645)
    top mbist    drop/VDD  1.6663 % (at most 2), 11.7 mV at u_slice0 (13.336, 912.76)
    top mbist    drop/VSS  1.8834 % (at most 2), 13.2 mV at u_slice0 (13.157, 912.645)

``make ir-split`` on these four runs::

    ir-split: mode   rail   slice %    top %    sum %  limit 3 %
    ir-split: func   VDD      0.436    1.617    2.053  ok
    ir-split: func   VSS      0.374    1.828    2.202  ok
    ir-split: mbist  VDD      0.458    1.666    2.124  ok
    ir-split: mbist  VSS      0.399    1.883    2.283  ok
    IR SPLIT PASS

.. list-table:: Worst static drop (estimates)
   :header-rows: 1
   :widths: 12 10 26 26 26

   * - Mode
     - Rail
     - Slice, limit 1.0%
     - Top, limit 2.0%
     - Sum, limit 3%
   * - ``func``
     - ``VDD``
     - 0.436% (3.05 mV)
     - 1.617% (11.32 mV)
     - 2.053%
   * - ``func``
     - ``VSS``
     - 0.374% (2.62 mV)
     - 1.828% (12.79 mV)
     - 2.202%
   * - ``mbist``
     - ``VDD``
     - 0.458% (3.21 mV)
     - 1.666% (11.66 mV)
     - 2.124%
   * - ``mbist``
     - ``VSS``
     - 0.399% (2.79 mV)
     - 1.883% (13.18 mV)
     - 2.283%

The top's worst node is ``u_slice0``, the far north slice, in both rails and
modes. The top's own cells, in the channels and the center band, stay lower.
In ``mbist`` they reach 6.34 mV on ``VDD`` (``clktrunk_south_1``) and
10.38 mV on ``VSS`` (an end cap on the west edge at y = 236.8 um), against
11.66 and 13.18 mV at ``u_slice0``.


Drop maps
---------

``make ir-maps`` draws each run's node voltages (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``) with ``flow/ir_map.py``. Every panel shows the worst
node in each 1 um tile of the slice or 2 um tile of the top, coloured in
tenths of the level's own limit (0.7 mV for the slice, 1.4 mV for the top),
with purple above the limit. A cross marks the worst node. White has no node:
the macros in the slice and the slices in the top. The top's solution holds
each slice as one node, drawn as a larger square.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Level
     - ``func``
     - ``mbist``
   * - slice
     - .. image:: bank_slice/ir_func.png
          :width: 320
     - .. image:: bank_slice/ir_mbist.png
          :width: 320
   * - top
     - .. image:: casper_jpu/ir_func.png
          :width: 200
     - .. image:: casper_jpu/ir_mbist.png
          :width: 200


Against the earlier routes
--------------------------

The grid, the bumps and the slice did not change from the second route, and
the slices draw more than 97% of the top's power, so neither the third route
nor the rebuilt top of release 1.0, with its two reset delay flops, moved
the drop:

==========================  ===================  =============  ================
figure                      second route, ECO    third route,   release 1.0
                            (``signoff_all_1``)  ECO            (``3b84c2e``)
                                                 (``route_3``)
==========================  ===================  =============  ================
top power, ``func``         340.9 mW             340.78 mW      340.76 mW
top power, ``mbist``        346.28 mW            346.21 mW      346.22 mW
top ``VDD``, ``func``       1.617%               1.617%         1.617%
top ``VSS``, ``func``       1.828%               1.827%         1.828%
top ``VDD``, ``mbist``      1.666%               1.666%         1.666%
top ``VSS``, ``mbist``      1.884%               1.883%         1.883%
highest sum                 2.283%               2.283%         2.283%
==========================  ===================  =============  ================


Estimates and what was not checked
----------------------------------

Every figure here is an estimate, for three reasons:

* The macros have a typical view only, and their own part of the power comes
  from it.
* The 2.0 mW per active macro is the specification's estimate.
* The top's figure holds only for the bump model above. A chip whose bumps
  are coarser or placed otherwise must repeat the top's analysis with its own
  map.

The ``mbist`` run of the top takes each slice at 42.8 mW, set by hand in
``signoff/casper_jpu_mbist.toml`` from the slice's ``mbist`` run, and must be
set again whenever that figure moves. Activity comes from simulation without
cell delays, so glitch power is left out. Only the static drop at TT was
analysed. Dynamic drop, the ``shift`` mode and current density were not
checked, although each run writes the current of every grid segment in
``ir/VDD.current.csv`` and ``ir/VSS.current.csv``.
