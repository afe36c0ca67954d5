Release 1.2 trials of the whole rebuild
=======================================

Two ``make signoff`` runs started on 2026-12-25 from fresh clones with an
empty ``build/`` folder and an empty home folder, on the 15-core machine,
with the mirrored trunk as the default. Neither is a release run: the first
was stopped and the second failed, and each led to a change in the flow.

``b11d0be``, stopped
--------------------

Started at 10:55 UTC and stopped by hand 29 minutes later, in
``slice-final``, when ``make flat-timing`` on the mirrored trunk's build by
hand (``casper_jpu/trunk_2.rst``) failed (``casper_jpu/eco_3.rst``). The top
it would have built carries the same misses, so the run could not pass.

``4329c9d``, failed at the top's global route
---------------------------------------------

Started at 11:47 UTC, with the ECO's flat timing. From
``build/signoff_summary.txt``::

    step               result    exit  minutes  verdict or last line
    slice-final        pass         0     62.5  (ORFS stage table)
    dft-scan-slice     pass         0      0.9  SCAN SHIFT SLICE PASS (52 s)
    dft-capture        pass         0      2.3  SCAN CAPTURE SLICE PASS (136 s)
    dft-xstate         pass         0      0.1  XSTATE PASS (4 s)
    cases-check        pass         0      0.0  cases: committed cases equal the regenerated ones
    slice-eco          pass         0     15.0  (GDS merge)
    top-abstract       pass         0      1.1  Wrote .../bank_slice_typ.lib from 6_final
    top-final          fail         2     17.2  (global route, GRT-0116)
    signoff-slice      pass         0     21.7  SIGNOFF PASS bank_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    slice-check-final  pass         0      0.1  check: FLOORPLAN CHECK PASS
    top-eco            skipped      -      0.0  needs top-final
    ...                skipped                  (every step after top-eco)
    ir-mbist-slice     pass         0      6.2  SIGNOFF PARTIAL bank_slice_mbist (power and ir only, both pass)
    ir-split           fail         2      0.0  IR SPLIT FAIL (no top MBIST run)

    SIGNOFF RUN FAIL (11 of 21 steps failed or were skipped)

The slice came out with the same figures as the slice that the mirrored
build by hand was signed off on (the same slack items in both sign-off
reports), and its ECO took 15.0 minutes, against 46.3 in release 1.1.

The top's first global route had no overflow, but the first round of the
clock balance after it (six delay buffers at the slice taps) ended in an
incremental route that stopped with GRT-0116: the nets of two tie cells of
``u_slice0`` (``net130`` and ``net212``), which run from below the slice to
pins under the die's top edge, overflowed by one track in two cells of no
capacity at y = 966.15 um. The mirrored build by hand, placed on the slice
views from the slice's route with 10 threads, passed the same round. Locking
every cell placed before the round, so that only the new buffers were
legalized, did not keep those nets from being rerouted. The hook now routes
the whole die again with the stage's own arguments whenever an incremental
route stops (``post_global_route.tcl``), and the run's base was taken on from
its tree step with that change.

With that change the run's top was taken on from its tree step, in the same
clone at ``1dcc594`` (``make top-final TOP_THREADS=11``):

- Global route passed. The first balance round's incremental route stopped
  as before and the whole die was routed again; the balance then added 34
  delay buffers over its rounds and left the top's registers 261.5 ps after
  the slice pins (255 ps planned), against 265 ps on the build by hand.
- Detailed route ended at 0 markers after six passes (13,128, 2,539,
  2,072, 128, 4, then 0) in 88.9 minutes on 11 threads, beside an 8-thread
  ECO on the other build.
- The finish report reads +13.62 ps of setup (ORFS parasitics, the slow
  corner).

The top's ECO, its sign-off and the steps after them were not run on this
base.

