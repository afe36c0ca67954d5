Release 1.3 trial of the whole rebuild
======================================

``make signoff`` ran on 2026-12-26 on a fresh clone of ``81b14c7``, with an
empty ``build/`` folder and an empty home folder, on the 15-core machine,
with the thread counts of the committed flow, from 05:19 to 12:10 UTC. It
is the first run with the ECO 1 steps in it. Nothing in the clone changed
while it ran. It is not the release run: ``views`` failed, so the top's scan
shift, ``eco1-views`` and ``eco1-scan`` were skipped, and the run ended in
SIGNOFF RUN FAIL. Every other step passed.

The cause, and the fix
----------------------

``make views`` checks that the top's sign-off configuration names the slice
views of the hand-off. Its check read the ``bank_slice`` macro from
``signoff/casper_jpu.toml`` alone. Since ECO 1 moved the macros, ports and
crossings shared by the release and ECO 1 configurations into
``signoff/casper_jpu_common.toml``, which both include, that file names no
macro, and the check stopped with ``views: signoff/casper_jpu.toml has no
bank_slice macro``. The slice's views had been written; the top's were not.
No run had built the views since the split.

``4b125d4`` makes the check follow the configuration's ``include`` list. On
this build it accepts ``signoff/casper_jpu.toml`` and
``signoff/casper_jpu_eco1.toml``, and it still fails on a configuration
without the macro and on one whose macro names the slow Liberty view in
place of the typical one.

The run
-------

Steps, from ``build/signoff_summary.txt`` (the verdict column is shortened
here)::

    commit 81b14c75df6dba30781dc17728581ed0081d2d2a
    started 2026-12-26 05:19 UTC, finished 2026-12-26 12:10 UTC
    results present at the start: none

    step               result    exit  minutes  verdict or last line
    slice-final        pass         0     49.1  (ORFS stage table)
    dft-scan-slice     pass         0      0.8  SCAN SHIFT SLICE PASS (50 s)
    dft-capture        pass         0      2.0  SCAN CAPTURE SLICE PASS (118 s)
    dft-xstate         pass         0      0.1  XSTATE PASS (5 s)
    cases-check        pass         0      0.0  cases: committed cases equal the regenerated ones
    slice-eco          pass         0     13.8  (GDS merge)
    top-abstract       pass         0      1.0  Wrote .../bank_slice_typ.lib from 6_final
    signoff-slice      pass         0     18.6  SIGNOFF PASS bank_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    slice-check-final  pass         0      0.2  check: FLOORPLAN CHECK PASS
    top-final          pass         0     89.7  (ORFS stage table)
    top-eco            pass         0     38.9  (GDS merge)
    top-bumps          pass         0      0.0  Wrote flow/casper_jpu/bump_sources.toml
    top-check-final    pass         0      0.9  CHECK PASSED
    top-clocks         pass         0      0.8  clock report: PASS at the fast corner
    signoff-top        pass         0     42.9  SIGNOFF PASS casper_jpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    ir-mbist-slice     pass         0      5.9  SIGNOFF PARTIAL bank_slice_mbist (power and ir only, both pass)
    ir-mbist-top       pass         0      3.7  SIGNOFF PARTIAL casper_jpu_mbist (power and ir only, both pass)
    ir-split           pass         0      0.0  IR SPLIT PASS
    flat-timing        pass         0     15.1  FLAT TIMING PASS
    views              fail         2      3.4  views: signoff/casper_jpu.toml has no bank_slice macro
    dft-scan-top       skipped      -      0.0  needs views
    eco1               pass         0    140.6  eco1: the committed frozen table equals the rebuilt one
    eco1-check-final   pass         0      1.0  CHECK PASSED
    eco1-clocks        pass         0      0.7  clock report: PASS at the fast corner
    signoff-eco1       pass         0     34.0  SIGNOFF PASS casper_jpu_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    netlist-bist       pass         0     36.4  NETLIST BIST PASS (mbist mbist_fault_all on the ECO 1 and slice netlists)
    eco1-views         skipped      -      0.0  needs views
    eco1-scan          skipped      -      0.0  needs eco1-views
    eco1-ir            pass         0      4.0  SIGNOFF PARTIAL casper_jpu_eco1_mbist (power and ir only, both pass)
    eco1-flat-timing   pass         0     15.2  FLAT TIMING PASS
    eco1-crossings     pass         0     37.2  ECO1 CROSSINGS PASS

    SIGNOFF RUN FAIL (4 of 31 steps failed or were skipped)

Every step that ran before ECO 1 gave the figures of the release 1.2 run
(``release_1_2.rst``) to the last digit: the slice's stage table, the
top's route and ECO mode tables, ``top-clocks`` (slice pins 6.0 and 7.4 ps),
``flat-timing`` (+33.0 ps setup, hold +1.2 ps at SS and +3.5 ps at FF) and
both sign-off runs' figures. ECO 1 gave the figures of its build by hand on
the release 1.2 build (``casper_jpu/eco_func_1.rst``): 420 cells added by
the functional stage and 5 in hold round 11, 87 removed, 0 moved, 1,015
nets rerouted by the ECO's route, the same mode table (setup +12.72 ps at
SS, hold +4.19 ps at SS and +3.91 ps at FF, flat +3.09 and +3.37 ps), and
the committed [frozen] table equal to the rebuilt one.

Times: the release 1.2 steps as before (``slice-final`` 49.1 minutes,
``top-final`` 89.7, ``top-eco`` 38.9); ECO 1 140.6 minutes on 8 threads,
beside the release top's sign-off (42.9 minutes on 6 threads) and its last
checks, one after another; then ECO 1's sign-off (34.0 minutes on
8 threads) beside the netlist BIST run (36.4 minutes), and ECO 1's own
checks; 6 h 51 min in all, of which 3 h 22 min for the release 1.2 steps
up to the top's ECO.

ECO 1's own checks in the run:

- ``netlist-bist``: on the flat netlist of the ECO 1 top with the slice's
  netlist in all eight places, ``mbist`` clears all 64 macros in 2,594
  cycles, and ``mbist_fault_all`` finds every macro failing and then
  passing (2 result sets checked).
- ``eco1-flat-timing``: both levels flat on sign-off's extraction, with the
  phase, in all four modes: setup +12.7 ps at SS, hold +3.1 ps at SS and
  +3.4 ps at FF; the crossing paths keep +3.1 ps of hold at SS and +7.5 ps
  at FF.
- ``eco1-crossings``: the crossing paths with and without the phase, top
  and flat, every mode at both corners, pass (ECO1 CROSSINGS PASS). With
  the phase, the least crossing hold is +3.99 ps, into ``ctl_clk`` at FF
  in ``func`` and ``mbist`` (+23.99 ps without it), and the least
  crossing setup +293.38 ps, into ``ctl_clk`` at SS.
- ``eco1-ir``: the IR split with ECO 1 holds at most 2.283% (VSS,
  ``mbist``) of 3%, as in release 1.2.
- ``eco1-clocks`` meets every bound (slice pins 5.9 ps at SS and 7.4 ps at
  FF, ``ctl_clk`` 1.0 and 1.3 ps at the crossing registers, ``clk`` port
  registers 22.5 and 21.1 ps), and ``eco1-check-final`` passes.

The release runs
----------------

``signoff run --release`` ran on the same clone and build, beside the
steps of the run that were not yet done: the slice's at 06:50, once
``signoff-slice`` had passed, beside ``top-final``, the top's at 09:39,
beside ECO 1, and ECO 1's at 11:27, once ``signoff-eco1`` had passed,
beside ECO 1's last checks (66 minutes on 4 threads)::

    signoff run signoff/bank_slice.toml --release        SIGNOFF PASS bank_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/casper_jpu.toml --release        SIGNOFF PASS casper_jpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff run signoff/casper_jpu_eco1.toml --release   SIGNOFF PASS casper_jpu_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Each passed ``lock`` and ``record`` (18, 19 and 19 figures against
``runs/signoff.csv``). The clone lay under ``/var/cache``, where the
locked limits that ``lock`` compares were linked in at 06:50, before the
first release run; the slice's sign-off step in the run (at 06:31)
therefore reads ``lock`` as not applicable, and every later sign-off run
passed it.

The steps that the run skipped
------------------------------

After the run, on the same clone and build, with the corrected check of
``4b125d4`` given on make's command line (the clone kept ``81b14c7``):

    step          result  minutes  verdict or last line
    views         pass        5    views: build/views/casper_jpu/MANIFEST lists 15 files
    dft-scan-top  pass       15    SCAN SHIFT TOP PASS (950 s)
    eco1-views    pass        3    CHAIN MAP CASPER_JPU PASS
    eco1-scan     pass       16    SCAN SHIFT TOP PASS (983 s)

``views`` and ``dft-scan-top`` ran from 10:00, beside ECO 1, once the run's
``views`` had failed; ``eco1-views`` and ``eco1-scan`` from 11:27, once
``signoff-eco1`` had passed. The release top's scan shift passes through
all 24 chains against the chain map as in release 1.2 (chains of 1,734
flops in the slices and at most 614 in the top, 146 on ``ctl_clk``). ECO 1's
chain map has the 35 new flops in chain 19, now 649 flops with an odd
number of inversions, and ECO 1's scan shift passes through all 24 chains
against it. The other 23 chains are as in the release.

These are not steps of an uninterrupted run, so release 1.3 is not yet
released: the run is to be repeated on a commit that holds the fix.
