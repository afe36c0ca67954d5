Release 1.0
===========

Release 1.0 is commit ``3b84c2e``. It carries the delayed core reset that
closes ``axi_ready_reset_window`` (commit ``092a549``), the register run
driven by the interface specification's tables, and the chain map that
``make views`` writes and ``make dft-scan-top`` checks. ``make signoff`` ran
on a fresh clone of that commit with an empty ``build/`` folder and an empty
home folder, from 08:20 to 12:45 UTC on 2026-12-24, on the 15-core machine,
with the thread counts of the committed flow. ``signoff run --release`` then
ran at both levels on the databases that it built. The slice is signed off.
The top is not, because one scan input misses hold by 11.6 ps in ``shift``
and ``capture`` at FF.


The run
-------

Steps, from ``build/signoff_summary.txt`` (the verdict column is shortened
here)::

    commit 3b84c2eb275aeb141d567f481729a6802e763e75
    started 2026-12-24 08:20 UTC, finished 2026-12-24 12:45 UTC
    results present at the start: none

    step               result    exit  minutes  verdict or last line
    slice-final        pass         0     47.1  (ORFS stage table)
    dft-scan-slice     pass         0      0.7  SCAN SHIFT SLICE PASS (43 s)
    dft-capture        pass         0      1.7  SCAN CAPTURE SLICE PASS (105 s)
    dft-xstate         pass         0      0.1  XSTATE PASS (3 s)
    cases-check        pass         0      0.0  cases: committed cases equal the regenerated ones
    slice-eco          pass         0     36.1  (GDS merge)
    top-abstract       pass         0      1.1  Wrote .../bank_slice_typ.lib from 6_final
    signoff-slice      pass         0     18.6  SIGNOFF PASS bank_slice: 29 passed
    slice-check-final  pass         0      0.1  check: FLOORPLAN CHECK PASS
    top-final          pass         0    120.8  (ORFS stage table)
    top-eco            pass         0      4.1  (GDS merge)
    top-bumps          pass         0      0.0  Wrote flow/casper_jpu/bump_sources.toml
    top-check-final    pass         0      0.9  CHECK PASSED
    top-clocks         open         2      0.8  listed in signoff/pending as top_clock_balance: clock report: FAIL, 1 bounds missed at the fast corner
    signoff-top        fail         1     35.1  SIGNOFF FAIL casper_jpu (not signed off): 28 passed; failed: slack, record
    ir-mbist-slice     pass         0      5.2  SIGNOFF PARTIAL (power and ir only, both pass)
    views              pass         0      6.1  views: build/views/casper_jpu/MANIFEST lists 15 files
    ir-mbist-top       pass         0      3.7  SIGNOFF PARTIAL (power and ir only, both pass)
    ir-split           pass         0      0.0  IR SPLIT PASS
    flat-timing        fail         2     10.1  FLAT TIMING FAIL (2 problems)
    dft-scan-top       pass         0     14.5  SCAN SHIFT TOP PASS (868 s)

    SIGNOFF RUN FAIL (2 of 21 steps failed or were skipped)

The release runs::

    signoff run signoff/bank_slice.toml --release   SIGNOFF PASS bank_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/casper_jpu.toml --release   SIGNOFF FAIL casper_jpu (not signed off): 28 passed; failed: slack, record

The slice was rebuilt bit for bit the same as its signed-off run: its ECO
printed the same slack at every corner (+11.05 ps setup at SS, +3.97 ps hold
at FF) and its sign-off the same figures (+12.97 ps, +3.55 ps, 41.53 mW). The
top's stages up to global routing gave the same figures as a trial at 3 and
4 threads on the same commit (+13.9 ps setup after the tree step, -17.6 ps
at global route), and its detailed route ended with 0 markers in its eighth
pass.


Scan input hold
---------------

Sign-off's ``slack`` check failed on one endpoint, in ``shift`` and
``capture`` at FF::

    fail hold/shift/FF: -0.011565 ns (at least 0), scan_in[18] to slice_reset_n[6]$_DFF_P_/SI; 1 of 12813 endpoints miss
    fail hold/capture/FF: -0.011565 ns (at least 0), scan_in[18] to slice_reset_n[6]$_DFF_P_/SI; 1 of 12813 endpoints miss

``slice_reset_n[6]`` is the first flop of chain 18. It stands by slice 6,
where its clock arrives at 460.8 ps at FF through a long leaf wire
(``wire5628``, 82 ps), while the port budget counts from the mean arrival,
taken at a register at 326.2 ps. The scan input reaches the flop through a
hold buffer and four wire buffers, all RVT already, in 136 ps. Flat timing
shows the same endpoint 6 ps worse (-17.9 ps), as it does for every hold
path near a slice. The flow times the scan ports with ``scan_en`` free, and its
repair left every endpoint at least 10.0 ps above zero on global-route
parasitics (worst hold +10.01 ps at FF), so this endpoint lost about 22 ps to
extraction of the routed clock leaf and scan wires. The top's ECO reads only
the functional mode, where ``scan_en`` is 0 and the path is not timed, so it
did not see the miss.

Vt swaps on the routed database, tried in an OpenSTA session with sign-off's
constraints (not kept):

========================================  ==================  ==================
swap                                      shift hold, FF      func hold, SS
========================================  ==================  ==================
none                                      -11.57 ps           +10.64 ps
the flop to SLVT or RVT                   -13.04, -12.99 ps   unchanged
``wire5628`` and its leaf to SLVT         -3.87 ps            +10.68 ps
and the next buffer up (10 loads)         -1.26 ps            +3.65 ps
and the one above it                      +0.46 ps            -1.00 ps
========================================  ==================  ==================

No swap of the same footprint clears it without breaking hold elsewhere, so
the endpoint needs a hold buffer and a reroute of two nets, which did not fit
before the end of this release. The rows ``casper_jpu:slack:hold/shift/FF``,
``casper_jpu:slack:hold/capture/FF`` and ``flat_timing_scan_hold`` list it.
A shift runs at 100 MHz, so the miss concerns only the hold edge and not the
shift rate. The scan shift simulation through all 24 chains passed, but it
uses no delays and does not show hold.


Record
------

The ``record`` check failed on one figure::

    fail excepted_endpoints: 3190, recorded as 3182 (within 0.02)

The two reset delay flops and their loads add eight endpoints under the
reset's path exceptions. Every other figure held within 2% of the third
route's record (setup +30.47 ps against +30.26 ps, 340.76 mW against
340.78 mW). The figures were recorded again afterwards on the release's
databases by ``signoff run --record`` on commit ``d8f6f35``, which lists the
hold rows as pending. That run ended in SIGNOFF OPEN, open only on
``slack``, and its figures are committed in ``c5881f6``::

    SIGNOFF OPEN casper_jpu (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record


Against the README
------------------

=================================  ==========================  ==========================
figure                             third route and ECO          release 1.0
=================================  ==========================  ==========================
slice setup SS, hold FF            +12.97 ps, +3.55 ps          +12.97 ps, +3.55 ps
top setup SS (sign-off)            +30.26 ps                    +30.47 ps
top hold FF, func                  +6.84 ps                     +4.63 ps
top hold FF, shift and capture     passed                       -11.57 ps (one endpoint)
flat timing setup SS, hold FF      +9.7 ps, +4.0 ps             +6.6 ps, +2.2 ps in func,
                                                                -17.9 ps in shift and capture
top power, workload                340.78 mW                    340.76 mW
IR drop top, func VDD and VSS      1.62%, 1.83%                 1.617%, 1.828%
IR split, worst sum                2.283%                       2.283% (VSS, mbist)
slice pin spread SS, FF            23.1 ps, 35.9 ps             30.2 ps, 43.2 ps
ctl_clk at the crossing SS, FF     +2.7 ps, -9.4 ps             -3.7 ps, -4.2 ps
clk port registers from the mean   19.5 ps                      31.8 ps SS, 34.1 ps FF
top cells, SLVT                    26,193, 37                   26,357, 32
top flops, chains                  4,438, top chains 614        4,440, top chains 614 and
                                                                610, ctl_clk chain 146
mutants, top and slice             27 of 30, 28 of 30           28 of 30, 28 of 30
coverage, top branches             297 of 298                   299 of 300
=================================  ==========================  ==========================

The README and the integration notes give the release's figures.
