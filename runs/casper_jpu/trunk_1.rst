Mirrored slice clock trunk
==========================

Release 1.0 misses the slice clock pin spread of 20 ps at both corners
(30.2 ps at SS and 43.2 ps at FF on the ECO database, ``make top-clocks``).
This record traces the miss to the south spine's wiring, describes a trunk
built to remove it, and judges that trunk at the tree step and at global
route against release 1.0 at the same steps. The trunk met the 20 ps bound
at global route (12.5 ps at SS and 13.6 ps at FF), but it was not routed in
detail, extracted or signed off.

The mirrored trunk is a flow option. You select it with ``TOP_TRUNK=mirror``
(flow/casper_jpu/config.mk), and the release builds the default, ``spine``,
with the same tool commands as before the option was added.

The three trials started from release 1.0's placement (``3_place`` of the
release build, copied with its dates) on 4 threads::

    make top-grt TOP_THREADS=4 TOP_TRUNK=mirror
    make top-clocks TOP_CLOCK_STAGE=4_cts TOP_TRUNK=mirror
    make top-clocks TOP_CLOCK_STAGE=5_1_grt TOP_TRUNK=mirror
    make top-trunk TOP_TRUNK_STAGE=5_1_grt

The trials themselves ran without ``TOP_TRUNK``, on a flow that built only
the mirrored trunk.

``make top-grt`` runs ORFS's ``do-cts`` and ``do-5_1_grt`` targets, which
skip make's date checks. The plain ``cts`` target would have rebuilt the top
from synthesis, because a fresh checkout is newer than the copied results.


The south spine on release 1.0
------------------------------

``make top-trunk`` reads the trunk nets of a database, per layer from its
wires or its global-route guides, with the capacitance and the largest
coupled neighbours from its SPEF. On the release's ECO database
(``TOP_TRUNK_ODB`` and ``TOP_TRUNK_SPEF`` set to ``eco/6_final``) the spine
nets compare as follows. Lengths are in um and capacitance in fF (C in
all, coupl the coupling within it, largest the most to one net), and the
vias are counted from V1 to V6.

=======  ====  =====  =====  ======  ====  ====  =====  =======  ====================================
spine    M6    M7     other  detour  vias  C     coupl  largest  beside it on M7
=======  ====  =====  =====  ======  ====  ====  =====  =======  ====================================
north 0  11.0  116.4  5.5    12.0    13    14.1  0.5    0.5
south 0  12.2  111.6  16.7   18.9    18    24.9  15.5   13.5     ``scan_in[0]`` to slice 0, 111.6 um
                                                                 on the next track (0.032 um)
north 1  10.4  115.7  4.7    10.1    16    13.3  0.0    0.0
south 1  36.2  113.1  10.1   38.7    20    19.6  4.7    2.0      ``scan_out[3]`` from slice 1, not on M7
north 2  11.6  115.8  5.6    12.1    16    14.4  0.7    0.5
south 2  18.5  113.1  12.2   22.9    20    26.6  16.0   13.7     ``csr_rdata[30]``, 113.2 um on the
                                                                 next track (0.032 um)
=======  ====  =====  =====  ======  ====  ====  =====  =======  ====================================

The last stage on each side (``clktrunk_north_3_net`` and
``clktrunk_south_3_net``) is 4.5 um long with 0.5 and 0.6 fF, the taps are
2.8 to 5.0 um with 0.2 to 0.7 fF, and the root net is 121.9 um (81.2 um on
M6, 30.8 um on M5) with 19.6 fF. The same layers and detours are in the
release's global-route guides, so they were fixed at global routing. Only
the coupling comes later.

Two causes add up on the south side:

- A neighbour on the next M7 track. Two south spine nets run their whole
  length beside one signal each, at the minimum spacing, and that coupling
  alone adds 13.5 and 13.7 fF to nets of about 14 fF. The south edge's
  control and test nets climb to the center band on M7, so the router
  places many more nets over the south slices than over the north ones
  (``make top-trunk`` counts the signal nets that cross each slice's middle
  on M7):

  =========  ====  ====  ====  ====  ====  ====  ====  ====
  slice      0     1     2     3     4     5     6     7
  =========  ====  ====  ====  ====  ====  ====  ====  ====
  nets       211   7     12    18    139   143   145   148
  =========  ====  ====  ====  ====  ====  ====  ====  ====

  Over slice 0 they are the ties of its unused north-edge bus inputs.
- Detours. The router took the south M7 runs at x = 71.8, 102.6 and
  94.7 um, away from the stages at x = 83 um, against 89.5, 76.4 and
  89.5 um on the north side, so the south nets carry 7 to 29 um more
  wire and four or five more vias.

The inner slices were padded with BUFx4 delay buffers (nine each on slices
3 and 4 after global routing), while the outer slices' delay is mostly spine
wire. Cells slow down from FF to SS and wires do not, so a balance made at
SS leaves the outer slices late at FF. At global route the release spreads
14.6 ps at SS and 30.2 ps at FF, with slices 0, 6 and 7 the latest at FF.


The trunk
---------

Each half is the mirror image of the other, and every slice pin is reached
through the root, three stages that each carry the wire delay of one slice
pitch, and a tap (doc/plan.rst, Mirrored slice clock trunk). With
``TOP_TRUNK=mirror`` the flow changes as follows:

- ``post_cts.tcl`` sources ``trunk_mirror.tcl``, which builds the trunk at
  computed sites, each vertical stage under a gap between the M7 power
  straps, legalizes it, holds its cells FIRM, and reports how far each
  south cell stands from the mirror image of its north twin. It gives the
  trunk nets a spacing-only rule of twice the default on M4, M6 and M7
  (``clk_trunk_spacing``). The slice pins are only reported at the tree
  step, since that estimate takes every clock wire for M7.
- ``balance_top_registers`` takes the slice pins' mean from the M7
  estimate, and repair after the tree runs with clock wires on M7.
- ``pre_global_route.tcl`` keeps clock nets on M4 to M7.
- ``config.mk`` sets ``SKIP_INCREMENTAL_REPAIR = 1``, and
  ``post_global_route.tcl`` runs ``repair_design`` itself, then balances
  the clocks and only then repairs timing.
- ``clock_report.tcl`` reads global-route parasitics on a global-routed
  database, and on a placement estimate it reads the slice pins with clock
  wires on M7.


Trials
------

The first trial ran the level-keeping stages a whole pitch across their
channel and left the clock nets on M2 to M7. Its trunk balanced to 4.8 ps at
the tree step with no delay buffers, but the global router put all four
runs across on M2 (116 to 120 um at 46 ohm a micron) and most taps on M4 or
M2::

    clkpad_north_across_net  guides  116.3    0.0    0.0    0.0    0.0    0.0   116.3 ...
    clkpad_south_band_net    guides  120.3    1.7    0.0    0.0    0.0    0.0   122.0 ...

Those four slices reached their pins up to 78 ps late (387.0 to 464.9 ps
before the global-route balance). The balance then padded every slice with
two to five BUFx4, and the spread came to 13.7 ps at SS but 27.1 ps at FF,
the slices with M2 runs late at FF. In the same trial the stock repair at
global route, which runs ahead of the hook's balance, timed the routed
trunk against top registers balanced to it on placement estimates. It
stopped at -109.2 ps of setup on ``u_reorder_buffer.u_result_gate.u_icg/ENA``
and was inserting hold buffers at the slices' request inputs (1,381 when
the run was stopped, -25.7 ps left at ``u_slice4/req_in_lookup_slice[11]``).
That run was stopped and the repair moved behind the balance
(``SKIP_INCREMENTAL_REPAIR``). Its tree step had first been repaired with
clock wires on M5 as before, which put the trunk's pins 77 ps late and left
-65.73 ps of setup after 4,156 hold buffers, so repair after the tree now
reads clock wires on M7 (-13.18 ps and 2,822 hold buffers).

The second trial shortened the runs across to 0.69 of a pitch and kept the
clock nets on M4 and above. The runs across came out on M4 except the north
band run (80.9 um on M6), and the slices started at 339.4 to 386.6 ps at
global route. The vertical stages kept their layer but not their column.
The router moved seven of the twelve M7 runs 13 to 23 um away from their
stages, and not alike on the two halves:
the three north spine nets and ``clktrunk_south_2_net`` carry 24 to 45 um of
detour, ``south_0`` and ``south_1`` none. The third trial puts every
vertical stage under a gap between the straps of its own.

In the third trial the router still moved the north spine runs and two of
the south ones, with 21 to 43 um of detour on ``clktrunk_north_0`` to
``north_2``, ``clktrunk_south_2``, both returns, ``clkpad_north_up`` and
``clkpad_south_down``, and 2 to 5 um on ``clktrunk_south_0`` and
``south_1``. The jogs stand in the channels on M6 and M4. The top's M6
straps there repeat every 2.7 um from the die's edge and are not mirrored
about the band, but whether they decide the columns was not checked.
``make top-trunk`` on the third trial's global route, in um of guide:

=============  ==================  ==================
net            north, detour       south, detour
=============  ==================  ==================
spine 0        153.3, 26.2         132.2, 5.1
spine 1        157.9, 41.2         119.1, 2.2
spine 2        147.6, 30.4         157.9, 40.9
up             143.6, 21.6         122.0, 0
down           127.1, 0.3          168.7, 42.8
return         147.1, 30.1         147.1, 30.1
across         80.4 on M4, 0       80.9 on M4, 0
band           86.6 on M4, 0.2     86.6 on M4, 0.2
=============  ==================  ==================

The taps are 38.8 to 44.5 um, on M4 except ``clktap_u_slice1_net`` (37.0 um
on M2) and 6.3 um of ``clktap_u_slice4_net``, which the clock layer range
did not keep off M2.

Slice 0, whose path holds the three north spine nets, arrived last
(371.0 ps, against 324.0 ps for the earliest) and the balance padded the
other seven with 17 BUFx4 and BUFx2.


Results
-------

Figures are from ``make top-clocks`` at each step, one corner a session, on
placement estimates (slice pins with clock wires on M7) at the tree step and
on global-route parasitics at global route. Release 1.0's figures come from
the same report on copies of its ``4_cts`` and ``5_1_grt`` databases.

=================================  ===============  ===============  ===============  ===============
figure                             release 1.0      first trial      second trial     third trial
=================================  ===============  ===============  ===============  ===============
spread at the tree step, SS / FF   10.7 / 18.5 ps   4.8 / 4.0 ps     16.6 / 13.4 ps   19.7 / 16.1 ps
spread at global route, SS / FF    14.6 / 30.2 ps   13.7 / 27.1 ps   13.8 / 16.5 ps   12.5 / 13.6 ps
slice pins at global route, SS     365.4 to 380.0   508.3 to 521.9   410.3 to 424.1   371.0 to 383.5
slice pins at global route, FF     216.8 to 247.1   345.8 to 372.9   278.5 to 295.1   253.5 to 267.1
delay buffers after global route   25               46               29               17
top registers (mean, SS)           637.2 ps         770.2 ps         672.7 ps         627.8 ps
ctl_clk at the crossing, SS / FF   +2.4 / +2.4 ps   -3.7 / -16.3 ps  -9.6 / -14.0 ps  +9.8 / +2.2 ps
clk port registers from the mean   41.2 ps          43.6 ps          24.6 ps          26.2 ps
setup after repair, tree step      +13.92 ps        -13.18 ps        -11.84 ps        -12.51 ps
hold after repair, tree step       +10.01 ps        +10.00 ps        +10.00 ps        +10.00 ps
setup after repair, global route   -17.59 ps        -42.48 ps        -28.38 ps        -25.93 ps
hold after repair, global route    +10.01 ps        +9.77 ps         +10.00 ps        +10.00 ps
hold buffers, tree step and route  3,331 and 676    2,822 and 1,115  2,700 and 507    2,704 and 376
global-route overflow              0                0                0                0
=================================  ===============  ===============  ===============  ===============

The third trial meets the 20 ps bound at both corners at global route
(12.5 ps at SS, 13.6 ps at FF), where release 1.0 missed it at FF by
10.2 ps. The second trial also met it. The tree step reads the runs across
as if on M7 and shows those four slices 13 to 20 ps early. That is why its
spread is larger than the release's, and why the trunk no longer pads the
slices there.

Setup after repair is worse than the release's, by about 26 ps at the tree
step and by 8 to 11 ps at global route in the last two trials. The worst
endpoint is the same in every run, the release's too: the enable of
``u_reorder_buffer.u_result_gate.u_icg``, reached from
``u_slice4/ret_out_result_tag[46]`` through eleven gates and a buffer.
The gate is clocked at 430.9 ps, about 197 ps ahead of the top's registers, so the path
depends on how far the top's registers stand after the slice pins. The
release's stood 285.5 ps after them at the tree step and 264.9 ps at global
route, above the 255 ps of ``TOP_SLICE_LATENCY_PS``, because its balance
read the slice pins on M5 and cannot take delay off after global routing.
The third trial's stand 249.3 and 251.4 ps after them. From global route
(``report_checks`` in an OpenSTA session at the slow corner)::

    370.6 ^ clktap_u_slice4/Y (BUFx12_ASAP7_75t_L)
    785.6 ^ u_slice4/ret_out_result_tag[46] (bank_slice)
   1369.9   data arrival time
   1430.9 ^ clkbuf_leaf_21_clk/Y (BUFx12_ASAP7_75t_L)
   1343.9   data required time
    -25.9   slack (VIOLATED)


Not run or not seen
-------------------

- No detailed route, extraction or sign-off was run. Release 1.0's south
  spine gained most of its extra capacitance from coupling, which global
  route estimates do not include. Whether the spacing rule keeps the
  neighbours one track away, and whether the router can meet it, was not
  checked.
- Clock nets now route on M4 to M7. The register trees' leaf nets, which
  earlier used M2 and M3, were not checked beyond global routing.
- The north and south routes are not yet mirror images. Mirroring the
  channels' power straps about the band, or routing the trunk's jogs in the
  flow, was not tried.
- The setup miss at the clock-gate enable is open. Holding the top's
  registers later by the release's margin would take it back, at the cost
  of setup on the paths into the slices, and was not tried.
- The ECO's Vt trim of the tap drivers and delay buffers was not rerun.
- No flow was run after the trunk became an option. The tree step's code
  moved to ``trunk_mirror.tcl`` unchanged, and the clock report now reads
  the slice pins on M7 after the register figures rather than before them.
  The switch was checked by reading the changes against main, by compiling
  the scripts in ``tclsh`` and by ``make -n`` only.
