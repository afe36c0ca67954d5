Bank slice, routing
===================

The slice of ``cts_1.rst`` was routed with ``make slice-route`` and finished
with ``make slice-final``, which writes ``6_final.odb``, ``6_final.def`` and
``6_final.gds``. Figures from the flow are at the slow corner for setup and
the fast corner for hold, on global-route estimates until detailed routing.

Global route
------------

Global routing left no overflow on any layer, so the congestion report
holds no gcell and detailed routing was started::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              312927         98712           31.54%             0 /  0 /  0
    M3              414366        146668           35.40%             0 /  0 /  0
    M4              320688         64770           20.20%             0 /  0 /  0
    M5              367066         62229           16.95%             0 /  0 /  0
    M6              286254         16028            5.60%             0 /  0 /  0
    Total          1701301        388407           22.83%             0 /  0 /  0

With routed wires, the first setup figure was -228.9 ps on the scan enable
of the return stage's held entries. The flow leaves ``scan_en`` free with
the whole period inside, so its tree to 3,468 flops is timed at 1 GHz.
Repair resized 14 cells, inserted 11 buffers and cloned 6 drivers, which
closed setup, and 210 hold buffers closed hold::

    [INFO RSZ-0094] Found 530 endpoints with setup violations.
    [INFO RSZ-0046] Found 213 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 210 hold buffers.

=============================  ==============
figure (global route)          value
=============================  ==============
overflow                       0
wire length                    270,336 um
setup WNS, TNS                 +0.18 ps, 0
hold WNS                       +9.46 ps
cell area                      3,710 um2
utilization                    52.8%
=============================  ==============

Detailed route
--------------

Detailed routing converged in 40 minutes on 8 threads. The first pass left
9,501 markers, mostly end-of-line keep-outs and spacing on M2 and M3 where
the cells are densest, and the router cleared them in 18 passes::

    [INFO DRT-0199]   Number of violations = 9501.
    [INFO DRT-0199]   Number of violations = 992.
    [INFO DRT-0199]   Number of violations = 50.
    [INFO DRT-0199]   Number of violations = 0.

The congestion map of the final report shows the macros as blocked, and the
densest routing in the columns beside the inner macros' pin edges and in the
middle band, with no gcell over its capacity.

Final
-----

The final report extracts parasitics with the platform's rules and times
the slice at both corners together:

=============================  ==============  ==============
figure                         global route    final
=============================  ==============  ==============
setup WNS (slow)               +0.18 ps        +2.15 ps
setup TNS                      0               0
hold WNS (fast)                +9.46 ps        +5.01 ps
router markers                                 0
wire length                    270,336 um      224,630 um
vias                                           286,112
instances, fill aside                          29,656
cell area                      3,710 um2       3,710 um2
utilization                    52.8%           52.8%
=============================  ==============  ==============

The instances hold 3,468 scan flops, 126 clock gates, 588 clock buffers and
7,136 repair buffers, most of them hold buffers on scan inputs and macro
inputs. The routed picture is ``final.png``.

Sign-off on this database is in ``signoff_1.rst``.
