Router markers in the existing wiring
=====================================

The detailed routes of both levels end at 0 router markers, yet an ECO that
reloads the routed database and calls ``detailed_route`` again finds
hundreds in wires that it did not touch: 832 on the slice
(run record Bank slice, ECO on the second route) and 567 on the top (run
record Top ECO in every mode), metal spacing on M1
and M2. The router cannot move them in its first three passes, so every
reroute pays for full passes over the die. This record traces them on the
slice base and gives the ECO scripts a fix.

Where they appear
-----------------

The router's own check (``drt::check_drc``) and a first pass of
``detailed_route`` with no net changed were run on copies of the slice
base's databases, on 3 threads, with the layers stored in the database (M2
to M6) and the flow's arguments (``-droute_end_iter``, ``-verbose 1``, no
seed and no via-in-pin layers). The first pass on ``5_2_route.odb``, which
the routing step wrote itself and which never held a filler, reads::

    [INFO DRT-0199]   Number of violations = 935.
    Viol/Layer          M1     M2
    Metal Spacing      495    440

All 935 markers name one of the 258 nets that CTS gives a non-default rule
(``CTS_NDR_0`` to ``CTS_NDR_127``, one for each tree): the output of each
clock gate and the root net below it (``u_bank2/u_queue/slot[6].slot_clk``,
``clknet_0_u_bank2/u_queue/slot[6].slot_clk``), and the ``clk`` root. 241
of the 258 are named. Every rule doubles the LEF spacing on M1 to M3 (36 nm
against 18 nm) and is soft. The markers sit at the pins of those nets and their first vias, 18 to
23 nm from a row boundary, against the rails, the cells' own obstructions
or a neighbouring wire:

=============================  =====  ========================  ==========
marker                         count  gap                       rule
=============================  =====  ========================  ==========
M1 pin or via to VSS/VDD rail  495    18 nm (25 to 27 nm at     36 nm
or ICGx1 obstruction                  45, 19 to 20 nm at 36
                                      corners)
M2 via or first-track wire to  375    27 nm                     36 nm
VSS/VDD rail
M2 root wire to a neighbouring 65     18 nm                     36 nm
wire or obstruction
=============================  =====  ========================  ==========

The pins belong to ``ICGx1`` (GCLK) and to the ``BUFx12`` root buffers of
the trees (``clkbuf_0_*``). ICGx1 places its own GCLK pin 18 nm from the
rail and 19 nm from its obstruction, so no route of those nets can meet the
rule there. No gap is under the LEF spacing of 18 nm. On M1 the gaps are
the cells' own pin-to-rail and pin-to-obstruction spacing, which every stock
block has. On M2 the gaps to the rails meet the deck's 25 nm (``M2.S.2``)
and those between long wires its 18 nm (``M2.S.1``). This is why sign-off
DRC passes them.

In the ECO's first pass (``6_0_eco.log``), 723 of the 832 markers are of
the same class. The other 109 (shorts, rechecks, EOL) are of the kinds that
a fresh route of its five nets leaves. Its report was overwritten by later
passes, so they were not traced::

    [INFO DRT-0199]   Number of violations = 832.
    Metal Spacing      279    444      0      1      0      3      0      0

Its first three passes (``-droute_end_iter`` counts from 0) leave the
existing nets alone, because the router treats a reloaded database as
incremental there. The fourth pass may rip them up, and it cleared them
(727 to 4 markers).

Causes ruled out
----------------

- Fillers and decaps. The DECAPx cells are ``CLASS CORE SPACER``, the same
  as the fillers, and ``remove_fillers`` takes out all 47,486 of them.
  ``5_3_fillcell.odb`` and ``6_final.odb`` hold the same cells, places and
  wires, and the markers exist on ``5_2_route.odb``, before any filler.
- Tap cells and macro pins. No marker names a ``TAPCELL`` or a
  ``fakeram_256x64`` pin.
- Vt swaps. ``5_2_route.odb`` has no ECO swap.
- Lost patches. The marked shapes are pins, via enclosures and first-track
  wires, and every gap meets the LEF spacing, so no missing patch is
  involved. The database keeps its 43,895 patch rectangles.
- A LEF rule missing from the deck. The rule is the CTS one, which is stored
  in the database and in neither the LEF nor the deck.

The standalone ``drt::check_drc`` gives a different picture. It reads 337
markers on ``5_2_route.odb``, ``5_3_fillcell.odb`` and ``6_final.odb``
with its fillers removed, EOL, spacing and corner rules on M2 and M3, 301 of
them within a single net. At the first of them (``net4886``) the M2 wire runs
through the 8 nm that the checker marks between two via enclosures, so the
metal is continuous there. These do not appear in the router's passes.

Fix
---

Before the reroute, the ECO scripts take the clock root rule (``CTS_NDR_*``)
off every net that keeps its wire and give it back once the route has
finished, before the database is written, so that a later reroute of a root
still honours it. The nets to be rerouted keep theirs, and so does the top's
trunk rule (``clk_trunk_spacing``), which keeps rerouted nets off the
trunk's tracks. ``flow/bank_slice/eco.tcl`` does it inline, and
``flow/casper_jpu/eco_procs.tcl`` holds ``lift_kept_rules`` and
``restore_rules`` for ``eco.tcl`` and ``eco_hold.tcl``.

A copy of the slice base was first rerouted by hand (``6_final.odb``,
fillers removed, the wires of ``clknet_2_3__leaf_clk_regs``,
``clknet_leaf_18_clk_regs`` and ``net5090`` destroyed, 3 threads). With the
rules kept its first pass read 788 markers, 720 of them on clock root nets.
With them lifted it read 67, none on M1, and reached 0 in its second pass.

``make slice-eco`` was then run with the fix on the same base, on its
pinned 5 threads:

=================================  ==============  ==============
figure                             without the     with the fix
                                   fix
=================================  ==============  ==============
nets without their rule            0               258
markers after each pass            832, 721, 727,  104, 3, 2, 0
                                   4, 0
detailed routing (DRT-0267)        36.0 min        8.9 min
markers at the end                 0               0
slow setup, fast hold (ECO's own)  +11.05, +3.97   +12.11, +3.18
                                   ps              ps
=================================  ==============  ==============

The route with the fix converged in the passes that leave existing nets
alone, so no net beyond the changed ones was rerouted. The slice's ECO
figures move by about a picosecond because the ECO without the fix had
ripped up nets near the markers in its fourth pass.

The top
~~~~~~~

The top's trees carry the same rules (276 nets with ``CTS_NDR_*`` on the
mirrored trunk's tree step) and the trunk's own rule (32 nets, kept). The
top's hold stage (``eco_hold.tcl``) now lifts the clock root rules and lets
the router run until it ends at zero markers. The release 1.1 ECO stopped
after its two passes at 567 markers with three hold buffers. On the mirrored
trunk's route, 172 hold buffers went in, and the reroute on 8 threads read:

=================================  ==================  ==================
figure                             release 1.1 ECO,    mirrored trunk ECO,
                                   rules kept          rules lifted
=================================  ==================  ==================
new cells                          3                   172
markers after each pass            about 570, 567      187, 26, 20, 0
detailed routing                   about 50 min        35.0 min
markers at the end                 567, none on        0
                                   changed nets
=================================  ==================  ==================

A first run of the mirrored ECO still stopped after two passes, with 26
markers of which 18 named new buffer nets, so the pass limit was raised to
nine. The markers of the first pass were not sorted by rule or net, because
the router's report keeps only the last pass.

Not checked
-----------

- Why the router reaches 0 on these nets while it routes them and flags
  them on a reloaded database was not traced in its source.
- ``drt::check_drc`` on ``6_final.odb`` with its fillers in place grew to
  33 GB and was stopped by the kernel, and was not repeated.
- Taking the rules out of the base flow (``-apply_ndr`` of
  ``clock_tree_synthesis``) would change the signed-off trees and was not
  tried.
