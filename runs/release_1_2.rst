Release 1.2
===========

Release 1.2 is commit ``7f91302``. Against release 1.1 it carries the
mirrored slice clock trunk as the default (``casper_jpu/trunk_2.rst``), the
top's ECO that times both levels flat and buffers hold in rounds
(``casper_jpu/eco_3.rst``), the incremental-route fallback of the top's
global-route hook (``signoff_all_2.rst``), the ECO reroutes that lift the
clock root rule from kept wires (``eco_markers.rst``), the bench run that
fills a return stage while it is refused, and one RTL change, ``dc8dd5e``,
which drives the result clock gate's enable from the merge candidates'
valid terms (row T1 of doc/design_review.rst).

``make signoff`` ran once on a fresh clone of ``7f91302``, with an empty
``build/`` folder and an empty home folder, from 17:00 to 20:46 UTC on
2026-12-25, on the 15-core machine, with the thread counts of the committed
flow. Nothing in the clone changed while it ran. ``signoff run --release``
then ran at both levels on the same clone and build: the slice's at
18:41, beside the top's ``top-final`` step, once ``signoff-slice`` had
passed, and the top's at 20:43, beside the last three minutes of
``dft-scan-top``.


The run
-------

Steps, from ``build/signoff_summary.txt`` (the verdict column is shortened
here)::

    commit 7f913023043dcf2786dca462839adbd0f72ca9e8
    started 2026-12-25 17:00 UTC, finished 2026-12-25 20:46 UTC
    results present at the start: none

    step               result    exit  minutes  verdict or last line
    slice-final        pass         0     47.8  (ORFS stage table)
    dft-scan-slice     pass         0      0.8  SCAN SHIFT SLICE PASS (50 s)
    dft-capture        pass         0      2.1  SCAN CAPTURE SLICE PASS (126 s)
    dft-xstate         pass         0      0.1  XSTATE PASS (3 s)
    cases-check        pass         0      0.0  cases: committed cases equal the regenerated ones
    slice-eco          pass         0     13.4  (GDS merge)
    top-abstract       pass         0      0.9  Wrote .../bank_slice_typ.lib from 6_final
    signoff-slice      pass         0     18.1  SIGNOFF PASS bank_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    slice-check-final  pass         0      0.1  check: FLOORPLAN CHECK PASS
    top-final          pass         0     84.5  (ORFS stage table)
    top-eco            pass         0     37.5  (GDS merge)
    top-bumps          pass         0      0.0  Wrote flow/casper_jpu/bump_sources.toml
    top-check-final    pass         0      0.7  CHECK PASSED
    top-clocks         pass         0      0.7  clock report: PASS at the fast corner
    signoff-top        pass         0     21.3  SIGNOFF PASS casper_jpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    ir-mbist-slice     pass         0      5.3  SIGNOFF PARTIAL bank_slice_mbist (power and ir only, both pass)
    views              pass         0      5.9  views: build/views/casper_jpu/MANIFEST lists 15 files
    ir-mbist-top       pass         0      3.6  SIGNOFF PARTIAL casper_jpu_mbist (power and ir only, both pass)
    ir-split           pass         0      0.0  IR SPLIT PASS
    flat-timing        pass         0     10.1  FLAT TIMING PASS
    dft-scan-top       pass         0     14.7  SCAN SHIFT TOP PASS (880 s)

    SIGNOFF RUN PASS (all 21 steps passed)

Every step passed, ``top-clocks`` included, so no step of the run is open.
The whole run took 3 h 46 min, against 6 h 34 min for release 1.1, which was
continued by hand: the slice's ECO took 13.4 minutes (46.3 in release 1.1),
the top's detailed route ran alone on 11 threads (top-final 84.5
minutes against 144.4), and the top's ECO needed one hold round
(37.5 minutes).

The release runs::

    signoff run signoff/bank_slice.toml --release   SIGNOFF PASS bank_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/casper_jpu.toml --release   SIGNOFF PASS casper_jpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off. The top's release run passed ``slack`` (60 of
60 items, every mode at every corner), ``clocks`` (32 of 32), ``drc``,
``lvs``, ``ir`` and ``record`` (19 of 19 figures against those of
``runs/signoff.csv``) with +32.96 ps of setup at SS, +3.77 ps of hold at
SS and +6.26 ps at FF, and 340.88 mW. The slice's release run
passed ``record`` (18 of 18 figures) with +13.93 ps of setup at SS, +3.36 ps
of hold at FF and 41.53 mW.

After the release runs, ``signoff run --record`` ran at both levels on the
same clone and build (``SIGNOFF PASS bank_slice: 28 passed`` and
``SIGNOFF PASS casper_jpu: 29 passed``, ``record`` not applicable while
recording), and ``runs/signoff.csv`` took the release's figures in place of
release 1.1's. Every figure had been within the record's 2% before.


The top's route and ECO
-----------------------

The top came out of detailed routing at 0 markers after the same six passes
as the trial on ``1dcc594`` (13,128, 2,539, 2,072, 128, 4, then 0), and its
finish report read +13.62 ps of setup (ORFS parasitics, SS), as on that
trial. The first balance round's incremental global route stopped and the
hook routed the whole die again, as recorded in ``signoff_all_2.rst``.

The ECO, from ``build/signoff_all/top-eco.log``:

- On the base the slice pins spread 32.7 ps at SS and 20.0 ps at FF, and
  ctl_clk stood -11.2 ps from clk at the crossing registers at SS. Nine
  Vt swaps of trunk buffers and slice taps took them to 6.0 and 7.4 ps, and
  -3.4 ps, by the ECO's own timing, the figures that ``top-clocks`` then
  read on the extracted ECO database (below).
- Seven Vt swaps on the thin setup paths (the worst into
  ``u_egress.u_main_gate.u_icg/ENA``, +13.62 ps) and one for flat setup at
  ``ld_tready`` (+0.17 ps flat, +31.39 ps by estimate after the swap). The
  top then had 4 SLVT cells, three of them clock buffers.
- The hold stage found 288 endpoints under the 3 ps floor in some mode,
  287 of them in ``func`` at SS: 262 registers of ``u_return_merge`` (208
  of them lane tails, worst -46.55 ps read flat), 25 of
  ``u_register_file`` (worst -8.15 ps at ``south_rdata_q[10]``), and one
  ingress skid register at +2.51 ps at FF. It put in 348 ``BUFx2``
  buffers. The reroute of 636 changed nets and 1,145 scan nets
  near the new cells ended at 0 router markers in 22.1 minutes. No second
  round was needed, and the DRT-1231 retry did not run.

Mode table after the ECO (ORFS extraction, ps)::

    mode          corner  setup before  setup after  hold before  hold after
    func          slow          +32.91       +32.95       -16.70       +3.77
    func          fast         +297.75      +297.90        +3.17       +6.26
    mbist         slow          +32.91       +32.95       -16.70       +3.77
    mbist         fast         +297.75      +297.90        +3.17       +6.26
    shift         slow        +4034.75     +4036.99       -16.70       +3.77
    shift         fast        +4394.94     +4394.96        +3.17       +6.26
    capture       slow        +4034.75     +4036.99       -16.70       +3.77
    capture       fast        +4394.94     +4394.96        +3.17       +6.26
    flat func     slow          +32.91       +32.95       -46.55       +1.16
    flat func     fast         +293.35      +293.27        -8.24       +3.52
    flat shift    slow        +3986.55     +3986.45       -46.55       +1.16
    flat shift    fast        +4282.19     +4282.44        -8.24       +3.52
    eco table: PASS, every mode and corner meets setup and hold

The table's hold floor is 3 ps at FF and 0 at SS, for the top's rows and
the flat ones alike, so one round sufficed: the least hold is +1.16 ps
flat at SS. ``make flat-timing`` in the run read the same on
sign-off's extraction::

    mode     corner       setup    setup_tns        hold     hold_tns  cross_setup   cross_hold  slice_top slice_partner
    func     slow          33.0          0.0         1.2          0.0         47.9          1.2      -54.0         -40.4
    func     fast         293.3          0.0         3.5          0.0        431.7          7.2      -10.9           4.6
    mbist    slow          33.0          0.0         1.2          0.0         47.9          1.2      -54.0         -40.4
    mbist    fast         293.3          0.0         3.5          0.0        431.7          7.2      -10.9           4.6
    shift    slow        3986.5          0.0         1.2          0.0       3986.5          1.2      -54.0         -40.4
    shift    fast        4282.4          0.0         3.5          0.0       4282.4          7.2      -10.9           4.6
    capture  slow        3986.5          0.0         1.2          0.0       3986.5          1.2      -54.0         -40.4
    capture  fast        4282.4          0.0         3.5          0.0       4282.4          7.2      -10.9           4.6
    FLAT TIMING PASS

The 1.2 ps of flat hold at SS is the thinnest margin of the release.

``make top-clocks`` on the extracted ECO database::

    slow: slice clock pins      8  insertion  381.1 to  387.0 ps, spread   6.0 ps
    slow: top registers after slice pins by 281.1 ps (mean), slice registers after top registers by -108.0 to 7.7 ps
    slow: slice pin spread 6.0 ps, bound 20.0 ps, met
    slow: ctl_clk offset at the crossing registers 2.9 ps, bound 25.0 ps, met
    slow: clk port register skew 20.1 ps, bound 50.0 ps, met
    slow: ctl_clk port register skew 2.8 ps, bound 50.0 ps, met
    fast: slice clock pins      8  insertion  249.5 to  256.8 ps, spread   7.4 ps
    fast: top registers after slice pins by 142.9 ps (mean), slice registers after top registers by -39.1 to 47.4 ps
    fast: slice pin spread 7.4 ps, bound 20.0 ps, met
    fast: ctl_clk offset at the crossing registers 0.2 ps, bound 25.0 ps, met
    fast: clk port register skew 20.2 ps, bound 50.0 ps, met
    fast: ctl_clk port register skew 2.2 ps, bound 50.0 ps, met


Against the README
------------------

The README's figures before this record came from release 1.1 and, for the
mirrored trunk, from the build by hand (``casper_jpu/trunk_2.rst``,
``casper_jpu/eco_3.rst``).

=================================  ==========================  ==========================
figure                             release 1.1                  release 1.2
=================================  ==========================  ==========================
slice setup SS, hold FF            +12.97 ps, +3.55 ps          +13.93 ps, +3.36 ps
top setup SS (sign-off)            +30.48 ps                    +32.96 ps
top hold, every mode               +4.63 ps at FF               +3.77 ps at SS, +6.26 ps
                                                                at FF
flat timing, every mode            +6.6 ps setup, +2.2 ps       +33.0 ps setup, +1.2 ps
                                   hold                         hold at SS, +3.5 ps at FF
top power, workload                340.76 mW                    340.88 mW
IR split, worst sum                2.283% (VSS, mbist)          2.283% (VSS, mbist)
slice pin spread SS, FF            30.2 ps, 43.2 ps (missed)    6.0 ps, 7.4 ps
ctl_clk offset SS, FF              3.7 ps, 4.2 ps               2.9 ps, 0.2 ps
clk port registers SS, FF          31.8 ps, 34.1 ps             20.1 ps, 20.2 ps
top cells placed, SLVT             26,360, 32                   25,992, 4
top synthesized cells              20,564                       20,521
top wire length                    299,030 um                   298,331 um
mutants, top and slice             29 of 30, 28 of 30           29 of 30, 28 of 30
coverage, top branches             299 of 300                   299 of 300
=================================  ==========================  ==========================

Against the mirrored build by hand that the README quoted before, the
release flow's top reads 3.96 ps more setup at SS, 0.42 ps more hold at SS
and 2.82 ps more at FF, and 1.8 ps less flat hold at SS (+1.2 against
+3.0 ps); its slice pins spread 6.0 and 7.4 ps against 3.6 and 6.5 ps. The
slice views of the release flow come from the slice's ECO database at every
step, where the build by hand placed and routed on views from the slice's
route, so the two tops differ from placement on.
