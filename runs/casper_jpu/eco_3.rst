Top ECO with flat timing
========================

``make flat-timing`` had not been run on the mirrored trunk's build
(``trunk_2.rst``). Run on that build's signed-off top (the ECO database of
2026-12-25, whose ``signoff run`` passed with +2.41 ps of hold at SS), it
failed in every mode:

::

    mode     corner       setup    setup_tns        hold     hold_tns  cross_setup   cross_hold  slice_top slice_partner
    func     slow         -14.4        -14.4       -18.1       -847.9         36.5        -15.8      -58.4         -37.6
    func     fast         286.1          0.0        -5.2       -131.2        427.8         -2.7      -10.6          -7.0
    shift    slow        3789.6          0.0       -18.1       -847.9       3789.6        -15.8      -58.4         -37.6
    capture  fast        4183.6          0.0        -5.2       -131.2       4183.6         -2.7      -10.6          -7.0

(``mbist`` reads as ``func``, and the other rows as the ones shown.) The hold
misses at SS are 98 paths from a slice to the top and 57 from an input port;
at FF, one from a slice and 70 from input ports. The setup miss is the
output port ``ld_tready``.


Causes
------

Both come from the clock arrivals that the flat netlist shows. Read flat, the
slices' registers average 574 ps at SS and the top's 630 ps, 56 ps later; at
FF the gap is 9 ps (369 against 375.5 ps). The top's registers stand 294 ps
after the slice pins at SS against a slice latency of 238 ps, where the tree
step balanced them to 255 ps (``TOP_SLICE_LATENCY_PS``), and the global-route
balance ended 35 ps past that (``trunk_2.rst``). The register trees run
through twelve ``BUFx4`` delay buffers (26 ps each at SS, 15 ps at FF), while
the trunk to the slices is mostly M7 wire, so the two scale differently from
SS to FF.

- Hold from a slice. A slice view has one arc from ``clk`` to each output,
  and it carries the slice's latest register behind that output. The return
  stage's held entries sit behind a clock gate at 527 ps, 47 ps before the
  slice's mean, and reach the return merge's tail registers through an
  inverter and an output buffer. ``u_slice3`` ``held_entry[39]`` to
  ``u_return_merge.g_lane[1].tail[15]`` reads +3.1 ps at SS with the views and
  -15.8 ps flat.
- The port budgets. The constraints take each budget's reference at the
  register nearest the mean clock arrival (``at_mean_arrival``). At the top
  alone the slices are blocks and only the top's registers count
  (``u_router.g_bank[15].count[3]``, 669.5 ps at SS); read flat, every
  register counts and the reference moves to a slice register at 621.8 ps.
  Output budgets then end 48 ps earlier (``ld_tready``: +33.2 ps at the top
  alone, -14.4 ps flat) and input data arrives 48 ps earlier at the top's
  registers (the stream inputs ``u_load.out_data``, ``u_ingress.skid_data``
  and ``u_ingress.out_data``: -39 ps of hold at SS flat on the base).

Paths into the slices keep at least 25.2 ps of hold at FF flat, and slice to
top setup keeps +36.5 ps at SS, so moving the top's registers earlier would
trade the slice to top setup for the hold. The ECO mends the endpoints
instead.


Change
------

- ``flow/flat_timing.tcl`` writes, when ``FLAT_TABLE`` is given, a table in
  the format of the ECO's own mode tables: the worst setup and hold over
  every endpoint of both levels, and each endpoint of the top (registers and
  ports) within 300 ps of setup or 30 ps of hold.
- ``make top-eco`` times both levels flat in ``func`` and ``shift`` at both
  corners on the base, ahead of the hold stage, and after each hold round,
  with the slice from its sign-off and the top's netlist and parasitics of
  that stage. ``eco.tcl`` and ``eco_hold.tcl`` write the netlist for it.
- ``eco.tcl`` keeps, for each endpoint under 10 ps of setup flat
  (``TOP_ECO_FLAT_SETUP_MARGIN``), the gap between its own slack and the flat
  one, and swaps gates on its path until its own slack less that gap clears
  the margin.
- ``eco_hold.tcl`` reads the flat tables with the top's own, and measures each
  buffer's effect at the corner of the endpoint's worst hold.
- ``eco_modes_table.py`` judges the flat rows as well, and
  ``make top-eco-table-faults`` (now in CI) fails on a flat hold miss.
- The hold stage's reroute of 530 buffers stopped after 54 minutes, in its
  third pass, with DRT-1231 (``u_return_merge.g_lane[8].tail[3]/SI`` without
  an access point). To clear a marker the router had ripped up that scan
  net, which it had not been asked to route, and the register's pins had no
  access points in the new surroundings. Rerouting the signal nets of every
  cell within 0.5 um of a new buffer as well (4,210 nets) moved the stop to
  another scan pin (``u_reorder_buffer.g_row[25].field0[2]/SI``), and a site
  of padding around each new buffer left the first stop where it was (the
  nearest buffer stands 1.2 um and two rows away from that register). The
  stage now keeps the padding, routes the scan nets of the registers within
  2 um of a new buffer (1,437 nets) with the changed nets from the start,
  and, if the router still stops on such a pin, reads the pin from the log,
  destroys that net's wire too and routes again, at most three times. That
  retry has not been seen to run.


Result
------

On the base of the mirrored build (placed and routed by hand,
``trunk_2.rst``):

- Flat on the base: setup -19.07 ps at SS (``ld_tready``), hold -39.07 ps at
  SS and -9.56 ps at FF; 412 of the top's endpoints under the 3 ps floor in
  some flat mode, against 112 at the top alone.
- The Vt swaps: 5 for the top's own setup, and 2 on the path to
  ``ld_tready`` (flat estimate +30.35 ps); flat setup before the hold stage
  +32.25 ps at SS.
- The hold stage: 414 endpoints, 530 ``BUFx2`` buffers (298 endpoints with
  one, 116 with two), every one estimated at +12 ps or more.
- The first hold round, with the padding and the scan nets: 2,379 nets
  routed, 1,503 router markers after the first pass, 43 after the third and
  0 after the fourth, 41.9 minutes of detailed routing on 8 threads (beside
  another 11-thread route), 45.2 minutes for the round. Its mode table::

      mode          corner  setup before  setup after  hold before  hold after
      func          slow          +32.30       +30.43       -12.25       +1.39
      func          fast         +306.61      +304.74        +1.39       +3.41
      mbist         slow          +32.30       +30.43       -12.25       +1.39
      mbist         fast         +306.61      +304.74        +1.39       +3.41
      shift         slow        +3919.08     +3916.23       -12.25       +1.39
      shift         fast        +4291.55     +4291.23        +1.39       +3.41
      capture       slow        +3919.08     +3916.23       -12.25       +1.39
      capture       fast        +4291.55     +4291.23        +1.39       +3.41
      flat func     slow          +32.25       +30.38       -39.07       +0.86
      flat func     fast         +301.10      +298.72        -7.51       +2.88
      flat shift    slow        +3788.55     +3789.25       -39.07       +0.86
      flat shift    fast        +4183.12     +4183.31        -7.51       +2.88

  Flat hold at FF stood at +2.88 ps, under the 3 ps floor, so a second round
  started from these tables: 20 endpoints under the floor in some mode (17
  return merge registers and one register file register at SS, from +0.86
  to +2.98 ps, and two stream input registers at FF, +2.88 and +2.98 ps),
  20 buffers, 40 changed nets and 361 scan nets.
- The second round routed its 401 nets to 0 markers in 35.5 minutes of
  detailed routing (38.5 minutes for the round), and ``make top-eco``'s
  final table passed in every mode, flat included::

      mode          corner  setup before  setup after  hold before  hold after
      func          slow          +32.30       +28.99       -12.25       +3.35
      func          fast         +306.61      +304.75        +1.39       +3.44
      mbist         slow          +32.30       +28.99       -12.25       +3.35
      mbist         fast         +306.61      +304.75        +1.39       +3.44
      shift         slow        +3919.08     +3916.23       -12.25       +3.35
      shift         fast        +4291.55     +4291.24        +1.39       +3.44
      capture       slow        +3919.08     +3916.23       -12.25       +3.35
      capture       fast        +4291.55     +4291.24        +1.39       +3.44
      flat func     slow          +32.25       +28.94       -39.07       +3.02
      flat func     fast         +301.10      +298.38        -7.51       +3.25
      flat shift    slow        +3788.55     +3789.57       -39.07       +3.02
      flat shift    fast        +4183.12     +4183.67        -7.51       +3.25
      eco table: PASS, every mode and corner meets setup and hold

  The worst endpoint of the base, ``u_return_merge.g_lane[14].tail[15]``,
  went from -39.07 ps to +20.09 ps. The stage then wrote the final report
  and the GDS. This is also the first run in which a second hold round ran
  (``TOP_ECO_HOLD_ROUNDS``).


Not run or not checked
----------------------

- Sign-off's own timing group and flat timing on sign-off's extraction ran
  on this ECO database, and nothing else of sign-off: ``signoff run
  signoff/casper_jpu.toml --only timing`` ended in SIGNOFF PARTIAL with
  every item passed (setup +28.99 ps, hold +3.35 ps), and ``make
  flat-timing`` on its netlist and SPEF passed::

      mode     corner       setup    setup_tns        hold     hold_tns  cross_setup   cross_hold  slice_top slice_partner
      func     slow          28.9          0.0         3.0          0.0         36.5          3.0      -58.9         -38.3
      func     fast         298.4          0.0         3.2          0.0        428.0          6.5      -10.8          -7.3
      shift    slow        3789.6          0.0         3.0          0.0       3789.6          3.0      -58.9         -38.3
      capture  fast        4183.7          0.0         3.2          0.0       4183.7          6.5      -10.8          -7.3
      FLAT TIMING PASS

  (``mbist`` reads as ``func``, and the other rows as the ones shown.)
  ``make top-clocks`` passed at both corners: the slice pins spread 3.6 ps
  at SS and 6.4 ps at FF, ctl_clk stands 1.9 and 8.3 ps from clk, and the
  port registers lie within 42.1 and 27.8 ps (within 1.4 ps of the figures
  before these hold rounds). DRC, LVS,
  IR, the views and the scan shift were not run on it.
- The ECO ran on the base of the build by hand, not on a base of the
  release flow (``signoff_all_2.rst`` has one, routed at 0 markers, on which
  the ECO was not run).
- The input ports' hold misses flat come from the reference of the port
  budgets alone. They were mended by buffers (156 endpoints) rather than by
  timing the flat netlist against the top's own reference registers, so
  these inputs now meet hold against either reference.
- The retry after DRT-1231 has not run. Routing the nets of every cell near
  a new buffer was tried once and dropped.
- The top's registers still stand about 56 ps after the slices' at SS
  (design review T2); moving them earlier would cost the slice to top setup
  (+36.5 ps flat at SS).
