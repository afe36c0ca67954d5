Top second route
================

The first route (``route_1.rst``) left three causes open: the top's M5
power straps ran up to the slices' pin edges, the clk pin stood between two
stream pins, and the trunk, balanced on placement estimates, spread the
slice pins by 80.5 ps once extracted. The second route (flow variant ``r2``,
flow of commit ``7f9e90c``) mends all three and was taken from synthesis to
GDS on 11 threads::

    make top-final TOP_VARIANT=r2 TOP_THREADS=11
    make top-clocks TOP_CLOCK_STAGE=6_final TOP_VARIANT=r2
    signoff run signoff/casper_jpu.toml -j 10 --out build/signoff_top_r2

Power straps and the clk pin
----------------------------

The slices' signal pins stand on M5 at their north and south edges, and the
top's M5 straps ended exactly on those edges. Where a strap and a pin shared
a track, the router could not leave the pin, and 63 of the 70 markers of the
first route were M5 spacing, end-of-line and short markers between a strap
end and a pin wire at y = 468.1 and 624.6 um::

    Metal Spacing/M5: VDD and net273 at 16.716 468.103 um
    Short/M5: VSS and req_lookup_tag[268] at 124.560 624.626 um

The slices' macro grid now has a halo of 0.8 um on those edges, so the top's
M5 and M6 straps stop short of them. With the rows 0.54 um from the slices,
the halo took the strap ends off the first rail and pdngen dropped its vias
(PDN-0195 on every strap of that rail), so the rows now stop 1.08 um from
the slices (``MACRO_ROWS_HALO_Y``). The pin placer keeps the west pins
0.5 um clear of clk, which it does not count as taken.

Clock balance
-------------

The trunk's spine routes on M7 (about 116 um a stage), but the balance after
the tree estimated every clock wire on M5. The inner slices were padded for
spine delay that M7 does not have and reached their pins up to 80 ps after
the outer ones. The tree step now compares the slice pins with clock wires
on M7, and the whole balance runs again after global routing on the
router's own layers (``post_global_route.tcl``), each round's new buffers
legalized and routed before the next estimate. A fixed 12 ps threshold made
the padded pins overshoot and the balance chase itself up by 70 ps in the
first trial, so a pin is now padded only while it is early by more than 0.6
of the smallest step seen.

``make top-clocks`` on the extracted ``6_final``:

==============================  ===============  ===============
figure (slow corner)            first route      second route
==============================  ===============  ===============
slice clock pins                337 to 417 ps    491 to 519 ps
slice pin spread                80.5 ps          27.3 ps
top registers after slice pins  276.6 ps         254.1 ps
ctl_clk after clk (means)       -74.0 ps         -43.0 ps
clk register skew               89.1 ps          89.7 ps
==============================  ===============  ===============

At the fast corner the slice pins spread 30.1 ps and ctl_clk reaches its
registers 11.2 ps before clk. The balance added 22 delay buffers after
global routing, and the insertion delay of the top's registers grew from
659 to 762 ps (slow), because the padding only ever delays.

Route
-----

Global routing had no overflow. The balance after it cost setup, since the
later slice pins delay the slice outputs: repair left -31.1 ps at one clock
gate's enable (``u_reorder_buffer.u_result_gate.u_icg/ENA``). The detailed
route converged without an iteration limit being reached:

=========  ========
iteration  markers
=========  ========
0          15,461
1          3,360
2          2,695
3          261
4          21
5          3
6          0
=========  ========

Detailed routing took 83 minutes on 11 threads and 15 GB.

Sign-off
--------

The whole sign-off run of ``r2`` passes every check but ``slack``:
routing, electrical (the three slew pins of the first route are gone), LVS,
structure, crossings, power, IR and the function group. ``slack`` misses
at two endpoints::

    setup/func/SS: -0.03421 ns, u_slice4/ret_out_result_tag[46] to
        u_reorder_buffer.u_result_gate.u_icg/ENA; 1 of 12798 endpoints
    hold/func/FF: -0.000625 ns, u_south_driver.lookup_valid[0]$_SDFF_PN0_/QN
        to u_return_merge.g_lane[2].head[15]$_DFF_P_/SI; 1 of 12794 endpoints

Both fall to the scripted ECO on the routed database.
