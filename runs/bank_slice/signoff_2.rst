Bank slice, second route and sign-off
=====================================

The two fixes of ``grt_2.rst`` (a clock buffer for a flop left on a branch
net, and ``SKIP_BUFFER_REMOVAL`` so that setup repair keeps the scan-enable
buffers) were taken through detailed routing and a whole sign-off run, on a
clean checkout at commit ``d2a0ef2``::

    make slice-final SLICE_THREADS=8
    signoff run signoff/bank_slice.toml --out build/signoff_slice_full2 -j 10

Detailed routing ended with no marker, and the final report read +1.52 ps
of setup slack and no TNS. Sign-off ended in ``SIGNOFF FAIL`` with 25 checks
passed, ``clocks`` failed and ``electrical`` open::

    fail port_skew/func/SS/clk: 0.050101 ns (at most 0.05), u_request_stage/req_out_reg_valid$_SDFF_PN0_/CLK at 0.3053, mean 0.2552; 1 of 759 port registers over
    fail slew/func/TT: 90.629 ps (at most 60), u_request_stage/req_out_reg_valid$_SDFF_PN0_/CLK; 4 of 3468 pins over
    fail slew/func/FF: 34 pins over; worst clone9726/A 0.34 ns (at most 0.32), clone9724/A 0.3389 ns (at most 0.32)

The scan-enable slew fell from 0.82 ns on 233 pins to 0.34 ns on 34, and
the lone BIST flop no longer misses its clock slew. A new leaf net now
carries four flops with 90.6 ps of clock slew, and the same net puts one
port register 50.1 ps from the mean arrival, 0.1 ps over the bar. Both
rows stand in ``signoff/pending``. The next step is an ECO on this routed
database (a larger leaf buffer and one more scan-enable buffer), not a new
route.

=============================  ==============  ==============
figure                         first sign-off  second
=============================  ==============  ==============
setup slack (SS)               +8.9 ps         +0.8 ps
hold slack (FF)                +6.3 ps         +3.5 ps
clock skew                     59.6 ps         76.1 ps
port skew                      21.7 ps         50.1 ps
worst clock slew (TT)          74.7 ps         90.6 ps
scan-enable slew (FF)          0.82 ns         0.34 ns
pins over the slew limit (FF)  233             34
utilization                    52.8%           53.0%
cell area                      3,650 um2       3,677 um2
IR drop (estimate)             0.32%           0.44%
power (estimate)               41.5 mW         41.5 mW
=============================  ==============  ==============

Power and IR drop rest on the typical-only view of fakeram_256x64 and 2.0 mW
a macro, and the macro paths on its typical view with a 10% derate, so those
figures are estimates. ``runs/signoff.csv`` still holds the first run's
figures, which the second run's ``record`` check found within its bars.
