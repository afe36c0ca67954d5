Release 1.1
===========

Release 1.1 is commit ``6eac8ca``. Against release 1.0 it carries the top's
ECO in every sign-off mode, which buffers the scan input that missed hold
(``casper_jpu/eco_2.rst``), the bench runs that apply each reset during a
BIST run and check the exact edge at which each port reopens, the opt-in
mirrored slice clock trunk (``casper_jpu/trunk_1.rst``, not built by
default), the top's recorded figures and the shorter pending list. The RTL
is unchanged.

``make signoff`` started on a fresh clone of ``6b9ea85`` with an empty
``build/`` folder and an empty home folder at 14:56 UTC on 2026-12-24, on the
15-core machine, with the thread counts of the committed flow. The clone was
moved forward by ``git pull`` while the run went on, each time ahead of the
first step that reads a changed file:

==========  ===========  ===================================================
time (UTC)  commit       files changed for the steps still to come
==========  ===========  ===================================================
16:12       ``24cb6fe``  testbench, bench list and fault targets, read from
                         ``signoff-slice`` on; ECO scripts of the top
17:05       ``7e43aa5``  ECO hold selection
18:00       ``a40faa9``  ECO detailed route limit
19:20       ``218146b``  ECO fillers, and the opt-in mirrored trunk (after
                         ``top-final`` had ended)
21:06       ``6eac8ca``  recorded figures and ``signoff/pending``
==========  ===========  ===================================================

The steps before ``top-eco`` read no file that changed, except
``cases-check``, which compared the cases with ``doc/interface.rst`` of
``6b9ea85`` (the later edits to that file change no table). The top's
detailed route came out identical to release 1.0's (the same
``6_final.def``). The ``top-eco`` step first started on ``a40faa9``, whose
hold stage would have stopped in filler placement (DPL-0050, found at the
same time on a trial), so the run was stopped at 19:21 during that step. The
steps from ``top-eco`` on were then run by hand in the same order, with the
same commands and the same record folder (``build/signoff_all``). The
``signoff-top`` step ran with ``--record``, because the ECO changes the top's
figures, and its figures were committed in ``6eac8ca``. ``signoff run
--release`` ran at both levels on ``6eac8ca``.


The run
-------

Steps, from ``build/signoff_summary.txt`` (the verdict column is shortened
here)::

    commit 6eac8ca88638acf64b373fa4c469fc8f8e060ef5 (the clone's commit at the end)
    started 2026-12-24 14:56 UTC, finished 2026-12-24 21:30 UTC
    results present at the start: none

    step               result    exit  minutes  verdict or last line
    slice-final        pass         0     60.6  (ORFS stage table)
    dft-scan-slice     pass         0      1.1  SCAN SHIFT SLICE PASS (65 s)
    dft-capture        pass         0      2.7  SCAN CAPTURE SLICE PASS (160 s)
    dft-xstate         pass         0      0.1  XSTATE PASS (4 s)
    cases-check        pass         0      0.0  cases: committed cases equal the regenerated ones
    slice-eco          pass         0     46.3  (GDS merge)
    top-abstract       pass         0      1.4  Wrote .../bank_slice_typ.lib from 6_final
    signoff-slice      pass         0     23.2  SIGNOFF PASS bank_slice: 29 passed
    slice-check-final  pass         0      0.2  check: FLOORPLAN CHECK PASS
    top-final          pass         0    144.4  (ORFS stage table)
    top-eco            pass         0     60.1  (GDS merge)
    top-bumps          pass         0      0.0  Wrote flow/casper_jpu/bump_sources.toml
    top-check-final    pass         0      0.9  CHECK PASSED
    top-clocks         open         2      0.8  listed in signoff/pending as top_clock_balance
    signoff-top        fail         1     39.2  SIGNOFF FAIL casper_jpu: 28 passed; failed: slack (--record)
    ir-mbist-slice     pass         0      7.0  SIGNOFF PARTIAL (power and ir only, both pass)
    views              pass         0      8.6  views: build/views/casper_jpu/MANIFEST lists 15 files
    ir-mbist-top       pass         0      4.8  SIGNOFF PARTIAL (power and ir only, both pass)
    ir-split           pass         0      0.0  IR SPLIT PASS
    flat-timing        pass         0     14.1  FLAT TIMING PASS
    dft-scan-top       pass         0     18.2  SCAN SHIFT TOP PASS (1095 s)

    SIGNOFF RUN FAIL (1 of 21 steps failed or were skipped)

The one failed step is the ``--record`` run, whose only miss was the two
pending rows (below). ``top-clocks`` is open on the slice pin spread
(30.2 ps SS, 43.2 ps FF), as in release 1.0.

The release runs::

    signoff run signoff/bank_slice.toml --release   SIGNOFF PASS bank_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/casper_jpu.toml --release   SIGNOFF PASS casper_jpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off. The top's release run passed ``slack`` (60 of
60 items, every mode at every corner), ``drc``, ``lvs``, ``ir`` and
``record`` (19 figures against those of ``6eac8ca``). The slice was rebuilt
with the same figures as release 1.0 (+12.97 ps setup at SS, +3.55 ps hold
at FF, 41.53 mW). The one row still in ``signoff/pending`` is
``top_clock_balance``, which ``make top-clocks`` checks and sign-off does not.


Scan input hold
---------------

The ECO found one endpoint under the floor in every mode, the scan input of
``slice_reset_n[6]`` at -11.56 ps in ``shift`` and ``capture`` at FF, and
put three ``BUFx2`` buffers at its pin (``casper_jpu/eco_2.rst``). The
``signoff-top`` step then read +4.63 ps of hold at FF in every mode and
failed only on the two pending rows, which no longer had a miss under them::

    fail pending/hold/shift/FF: nothing fails under the pending row casper_jpu:slack:hold/shift/FF: remove the row
    fail pending/hold/capture/FF: nothing fails under the pending row casper_jpu:slack:hold/capture/FF: remove the row

Those rows and ``flat_timing_scan_hold`` left ``signoff/pending`` in
``6eac8ca``.

Flat timing now passes in every mode at both corners, with the same worst
hold (+2.2 ps at FF) in ``shift`` and ``capture`` as in ``func``::

    mode     corner       setup    setup_tns        hold     hold_tns
    func     slow           6.6          0.0        10.6          0.0
    func     fast         292.8          0.0         2.2          0.0
    shift    fast        4267.6          0.0         2.2          0.0
    capture  fast        4267.6          0.0         2.2          0.0
    FLAT TIMING PASS


Against the README
------------------

=================================  ==========================  ==========================
figure                             release 1.0                  release 1.1
=================================  ==========================  ==========================
slice setup SS, hold FF            +12.97 ps, +3.55 ps          +12.97 ps, +3.55 ps
top setup SS (sign-off)            +30.47 ps                    +30.48 ps
top hold FF, func and mbist        +4.63 ps                     +4.63 ps
top hold FF, shift and capture     -11.57 ps (one endpoint)     +4.63 ps
flat timing hold FF, shift and     -17.9 ps                     +2.2 ps
capture
top power, workload                340.76 mW                    340.76 mW
IR split, worst sum                2.283% (VSS, mbist)          2.283% (VSS, mbist)
slice pin spread SS, FF            30.2 ps, 43.2 ps             30.2 ps, 43.2 ps
top cells, SLVT                    26,357, 32                   26,360, 32
mutants, top and slice             28 of 30, 28 of 30           29 of 30, 28 of 30
coverage, top branches             299 of 300                   299 of 300
=================================  ==========================  ==========================

The README and the integration notes give the release's figures. Nothing
else in the top's sign-off moved by more than 0.01 ps or 1 um2 (wire
299,030 um against 299,028 um).
