Bank slice, first sign-off
==========================

The routed slice of ``route_1.rst`` was judged by a whole sign-off run::

    signoff run signoff/bank_slice.toml --out build/signoff_slice_full -j 8

It took 10 minutes and ended in ``SIGNOFF FAIL``, with 25 checks passed and
three failed: ``electrical``, ``clocks`` and ``record``. Every failing item
stands in ``signoff/pending``. The macro paths, power and IR drop rest on
the typical-only view of fakeram_256x64 and 2.0 mW a macro, so those figures
are estimates.

Results
-------

=============================  ================  ====================
figure                         value             limit
=============================  ================  ====================
setup slack (func, SS)         +8.9 ps           0
hold slack (func, FF)          +6.3 ps           0
setup slack (shift, SS)        +2.26 ns          0
clock latency (SS)             248 ps
clock skew                     59.6 ps
port skew                      21.7 ps
clock slew (TT)                74.7 ps           60 ps
router markers                 0                 0
DRC (non-stock rules)          0                 0
utilization                    52.8%             53% planned
cell area                      3,650 um2
power                          41.5 mW
IR drop                        0.32%             1.0%
coverage, lines and branches   100%              90%
mutants caught                 90%               85%
=============================  ================  ====================

The DRC deck ran on 39 of the die's 192 windows, and 11,764 markers in the
14 rules that stock blocks break too were not judged.

Failing items
-------------

``electrical``, slew in all four modes at all three corners::

    fail slew/func/SS: 194 pins over; worst clone9499/A 0.7536 ns (at most 0.32)
    fail slew/func/FF: 233 pins over; worst clone9499/A 0.8233 ns (at most 0.32)

All of them are scan enable pins behind one driver. The flow leaves
``scan_en`` free with the whole period inside, so at global route the scan
enable tree to 3,468 flops was timed at 1 GHz and started at -228.9 ps.
Setup repair then removed two buffers and cloned six gates, and one driver
was left with 194 loads, among them ``clone9499`` from that repair. The
slew repair of that step runs ahead of setup repair, so nothing mended it,
and placement estimates of the routed cells show no miss on that net.

``clocks``, clock slew at the typical corner::

    fail slew/func/TT: 74.72 ps (at most 60), u_bist/address[4]$_SDFFE_PP0P_/CLK; 1 of 3468 pins over

The tree builder hung this lone flop on a branch net, 45 um from a BUFx12
that also drives twelve leaf buffers, and the slew comes from the wire.

``record`` has no row for ``bank_slice`` in ``runs/signoff.csv`` yet.

Repair attempt
--------------

A repair on the routed database was tried as a hook before filler
placement: a BUFx12 beside the lone flop, and ``repair_design`` on the scan
enable tree alone (69 nets) with extracted parasitics and a fanout limit of
16. It inserted 262 buffers in 52 nets and moved 562 cells, but the
incremental global route handed the detailed router guides for every net,
and its first pass stood at 361,564 markers at 30%. The run was stopped,
the hook was dropped, and the database of ``route_1.rst`` stays the final
one.

Next
----

The scan enable fix belongs before detailed routing. Either the global
route repair must keep the scan enable buffers (``SKIP_BUFFER_REMOVAL``) or
the flow must time ``scan_en`` at the shift period, followed by a
``repair_design`` on extracted wires. The lone flop needs a buffer of its
own after the tree. Both cost a new global and detailed route (about 45
minutes on 8 threads). ``grt_2.rst`` takes both through global route.
Hold in flat timing with the top and the shift simulation through the
chains are not covered by this run.
