Bank slice, repair trial through global route
=============================================

The two misses of ``signoff_1.rst`` were attacked before detailed routing,
on a copy of the placed slice (flow variant ``fix``), through the clock tree
and global route only.

1. ``post_cts.tcl`` now gives every flop that the tree builder hung on a
   branch net a BUFx12 of its own, placed beside it. One flop was found::

       cts: u_bist/address\[4\]$_SDFFE_PP0P_ clocked through clkbuf_branch_0

2. ``SKIP_BUFFER_REMOVAL = 1`` keeps setup repair from taking buffers out of
   the scan enable tree, which the flow times at 1 GHz. At global route the
   repair of ``route_1.rst`` removed two and left one driver with 194 scan
   enable pins.

The global route step's own count of slew misses (on global-route
estimates) is the measure, since the miss at sign-off was already counted
there:

=============================  ==============  ==============
figure (global route)          route_1         this trial
=============================  ==============  ==============
slew misses                    139             0
setup WNS (slow)               +0.18 ps        +0.17 ps
hold WNS (fast)                +9.46 ps        +9.81 ps
hold buffers at global route   210             146
hold buffers after the tree    3,752           3,729
utilization                    52.8%           52.8%
=============================  ==============  ==============

Detailed routing, the final report and sign-off were not run on this
trial. They take about 55 minutes on 8 threads, and the database that
sign-off judged remains the one of ``route_1.rst``. The committed flow
includes both changes, so the next ``make slice-final`` routes this
version.
