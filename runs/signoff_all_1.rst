Whole rebuild and sign-off from an empty build
==============================================

``make signoff`` ran on commit ``f1f9cd2`` with an empty ``build/`` folder
(the summary's line ``results present at the start: none``) and no change
to the checkout, from 2026-12-23 19:47 to 2026-12-24 00:19 UTC, four and a
half hours on the 15-core machine. Independent steps ran side by side; the
slice was routed on 8 threads and its ECO on 5, the top on 11 threads, the
same counts as the runs that the README's figures come from. It ended::

    SIGNOFF RUN PASS (all 21 steps passed)

Steps, from ``build/signoff_summary.txt`` (the verdict column is shortened
here)::

    step               result    exit  minutes  verdict or last line
    slice-final        pass         0     57.0  (ORFS stage table)
    dft-scan-slice     pass         0      1.0  SCAN SHIFT SLICE PASS (60 s)
    dft-capture        pass         0      2.1  SCAN CAPTURE SLICE PASS (125 s)
    dft-xstate         pass         0      0.1  XSTATE PASS (3 s)
    cases-check        pass         0      0.0  cases: committed cases equal the regenerated ones
    slice-eco          pass         0     42.0  (GDS merge)
    top-abstract       pass         0      1.1  Wrote .../bank_slice_typ.lib from 6_final
    signoff-slice      pass         0     18.4  SIGNOFF PASS bank_slice: 28 passed
    slice-check-final  pass         0      0.1  check: FLOORPLAN CHECK PASS
    top-final          pass         0    123.3  (ORFS stage table)
    top-eco            pass         0      3.9  (GDS merge)
    top-bumps          pass         0      0.0  Wrote flow/casper_jpu/bump_sources.toml
    top-check-final    pass         0      0.8  CHECK PASSED
    top-clocks         pass         0      0.6  fast: u_slice7/clk insertion  313.6 ps
    dft-scan-top       pass         0     15.2  SCAN SHIFT TOP PASS (911 s)
    signoff-top        pass         0     34.3  SIGNOFF PASS casper_jpu: 30 passed
    ir-mbist-slice     pass         0      5.1  SIGNOFF PARTIAL (power and ir only, both pass)
    views              pass         0      6.3  views: build/views/casper_jpu/MANIFEST lists 14 files
    ir-mbist-top       pass         0      3.5  SIGNOFF PARTIAL (power and ir only, both pass)
    ir-split           pass         0      0.0  IR SPLIT PASS
    flat-timing        pass         0     11.2  FLAT TIMING PASS

The two MBIST runs take only the ``power`` and ``ir`` checks, so ``signoff``
calls them PARTIAL; the main runs of both levels carry every other check.
``top-bumps`` wrote the bump source file again with the same content, so the
checkout had no change at the end.

The same layouts again
----------------------

Each level's result equals the one recorded before, figure for figure,
which shows that the committed flow rebuilds the signed-off layouts and not
only layouts that pass:

=================================  ===========================  ==================
figure                             this run                     recorded before
=================================  ===========================  ==================
slice setup, SS (func)             +12.97 ps                    +13.0 ps
slice port skew, SS                42.6 ps                      42.6 ps
slice IR drop VDD, func, mbist     0.436%, 0.458%               0.436%, 0.458%
top route before the ECO           -34.21 ps setup, -0.62 hold  -34.2, -0.6 ps
top setup, SS (func)               +30.4 ps                     +30.4 ps
top hold, FF (func)                +6.4 ps                      +6.4 ps
top IR drop VDD, VSS               1.617%, 1.828%               1.62%, 1.83%
top power, TT, workload            340.9 mW                     340.9 mW
slice pin spread, SS and FF        27.3 ps, 30.1 ps             27.3, 30.1 ps
ctl_clk after clk (means), SS, FF  -43.0 ps, -11.2 ps           -43.0, -11.2 ps
flat timing, setup and hold        +10.2 ps, +2.6 ps            +10.2, +2.6 ps
IR split, highest sum              2.283% (mbist, VSS)          2.28%
=================================  ===========================  ==================

IR split from ``make ir-split`` in this run::

    mode   rail   slice %    top %    sum %  limit 3 %
    func   VDD      0.436    1.617    2.053  ok
    func   VSS      0.374    1.828    2.202  ok
    mbist  VDD      0.458    1.666    2.124  ok
    mbist  VSS      0.399    1.884    2.283  ok

Flat timing in this run, slack in ps::

    mode     corner       setup        hold
    func     slow          10.2        21.0
    func     fast         340.0         2.6
    mbist    slow          10.2        21.0
    mbist    fast         340.0         2.6
    shift    slow        3824.7        21.0
    shift    fast        4274.9         2.6
    capture  slow        3824.7        21.0
    capture  fast        4274.9         2.6

What stays open
---------------

A passing run does not close the two rows of ``signoff/pending``, which
the sign-off command does not measure: the slice clock pins still spread
27.3 ps (SS) and ctl_clk still reaches its registers 43.0 ps before clk on
the means, and the AXI4-Lite readies still fall up to two cycles after the
core's reset. Every timing, power and IR figure here rests on the
typical-only SRAM view and is an estimate in that sense.
