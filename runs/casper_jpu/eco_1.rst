Top ECO on the second route
===========================

The whole sign-off run of the second route (``route_2.rst``) missed at two
endpoints. The scripted ECO (``flow/casper_jpu/eco.tcl``) reads the routed
``6_final.odb`` of that route with its SPEF at the slow, fast and typical
corners, edits it, and writes flow variant ``eco``::

    make top-eco TOP_ECO_BASE=r2
    signoff run signoff/casper_jpu.toml -j 12 --record --out build/signoff_top

Causes
------

The setup miss is the enable of the reorder buffer's result clock gate. Its
cone collects result tags from the two inner slices, and the balance after
global routing clocked those slices' pins later, so their outputs arrive
later. The clock gate's own clock is about 210 ps ahead of the registers
that it gates, as for every gate near the root of its branch::

    eco: base slow    setup  -34.21 ps, hold +15.40 ps
    eco:   clk to u_reorder_buffer.u_result_gate.u_icg/ENA, slack -34.21 ps
    eco:     _20874_ (OR4x2_ASAP7_75t_L) 70.5 ps
    eco:     _32435_ (OR5x1_ASAP7_75t_L) 67.5 ps

The hold miss is a direct scan connection, from
``u_south_driver.lookup_valid[0]`` to the SI pin of
``u_return_merge.g_lane[2].head[15]``, with no gate between them.

Edits
-----

Gates on the worst slow path are swapped to their faster twin (RVT to LVT,
LVT to SLVT), slowest gate first, until the path clears the margin. Twins
have the same footprint and pins, so no wire moves and the extracted
parasitics stay valid. At a 10 ps margin 21 swaps took the enable to
+10.56 ps, which signed off, but flat timing of both levels still read
-11.2 ps there, fed from slice 3, because the flat path is 17 ps longer than
the abstract shows. At 30 ps (now the default) 67 swaps took it to +30.42 ps. The hold path has no gate, so
its launching flop became its RVT twin, and a swap that took setup under
the margin would have been undone::

    eco: 67 Vt swaps, setup +30.42 ps at slow
    eco:   u_south_driver.lookup_valid[0]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
    eco: 1 hold swaps, hold +6.44 ps at fast, setup +30.42 ps at slow
    eco: swapped 27001 cells, 43 SLVT (0.16%)

The script also holds a full ECO with new cells: delay buffers ahead of the
slice tap drivers (it would take the slice pin spread from 27.3 to 9.6 ps),
slew and hold buffers, and a reroute of the touched nets and of the nets
beside router markers (``TOP_ECO_REROUTE=1``). On the second route that
reroute of six nets left 612 markers after its first iteration and 611
after 20 minutes of the second, and it was stopped. On the first route the
same reroute stayed at 68 markers, where the straps met the slice pins, and
the router grew to 29 GB. ``make top-eco`` therefore takes the swaps alone.

Results
-------

==============================  ==============  ==============  ==============
figure                          second route    ECO, 10 ps      ECO, 30 ps
==============================  ==============  ==============  ==============
setup, SS, func and mbist       -34.2 ps        +10.6 ps        see below
hold, FF, every mode            -0.6 ps         +6.4 ps         +6.4 ps
flat setup, SS                  -51.4 ps        -11.2 ps        +10.2 ps
flat hold, FF                   -0.6 ps         +2.6 ps         +2.6 ps
SLVT cells                      0               15 (0.06%)      43 (0.16%)
router markers                  0               0               0 (no new wire)
==============================  ==============  ==============  ==============

Both ECO databases went through a whole sign-off run with ``--record``. The
10 ps run ended in SIGNOFF PASS with setup +10.6 ps and hold +6.4 ps, and
DRC took 19 of its 20 minutes on 12 threads::

    figures: ... setup_slack_ns=0.010556 hold_slack_ns=0.006444 ...
    SIGNOFF PASS casper_jpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The 30 ps run, whose figures ``runs/signoff.csv`` now holds, ended the same
way, and flat timing (``make flat-timing``) passes on it in every mode::

    figures: ... setup_slack_ns=0.030415 hold_slack_ns=0.006444 ...
    SIGNOFF PASS casper_jpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT TIMING PASS

Bad input
---------

The stage stops with an error when its edits leave a miss. Run on the
first route, whose three slew misses no swap can mend, it fails as it
should::

    make top-eco TOP_ECO_BASE=base TOP_ECO_VARIANT=eco_fault
    eco: swapped 3 pins over their slew or capacitance limit
    Error: eco.tcl, 479 eco: the swaps leave 3 pins over their slew or capacitance limit
