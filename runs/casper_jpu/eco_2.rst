Top ECO in every mode
=====================

Release 1.0 failed sign-off at one endpoint, in ``shift`` and ``capture`` at
FF: ``scan_in[18]`` to the SI pin of ``slice_reset_n[6]``, -11.57 ps
(``release_1.rst``). The flow's hold repair had left it at +10 ps on
global-route parasitics, extraction took 22 ps more, and the ECO read only
``func``, where ``scan_en`` is 0 and the path is not timed. ``make top-eco``
now times every sign-off mode, repairs hold where a Vt swap cannot, and times
every mode again on the extracted result.

Stage
-----

After the Vt swaps of ``eco.tcl``, the ECO runs three more steps:

- ``eco_modes.tcl`` times ``func``, ``mbist``, ``shift`` and ``capture`` at
  the slow and fast corners, one corner a session as sign-off does, with the
  constraints that sign-off reads. It writes each mode's worst setup and hold
  and every endpoint within 300 ps of setup or 30 ps of hold.
- ``eco_hold.tcl`` gives each endpoint under the 3 ps hold floor in some mode
  ``BUFx2`` buffers at its pin, until every mode reaches the 10 ps target
  (``TOP_ECO_HOLD_TARGET``) and as long as every mode's setup keeps 30 ps. It
  legalizes the new cells alone, routes the changed nets, fills the rows,
  writes the database and extracts it.
- ``eco_modes.tcl`` times every mode again on the new extraction, and
  ``eco_modes_table.py`` prints the table below and fails on any negative
  setup, or hold under 0 ps at SS or 3 ps at FF. ``make top-eco-table-faults``
  shows it failing on a hold miss and on a table without a worst slack.
- Since ``b11d0be`` the last two steps repeat in rounds. The reroute moves
  arrivals at endpoints that it did not touch by a picosecond or two, and on
  the mirrored trunk build three endpoints above the floor before the reroute
  ended at +2.41, +2.67 and +2.87 ps after it (``trunk_2.rst``). While the
  table still fails, ``make top-eco`` runs another round of ``eco_hold.tcl``
  from that round's tables on the rerouted database, up to
  ``TOP_ECO_HOLD_ROUNDS`` (3).

The target is 10 ps rather than the floor because flat timing reads hold
about 6 ps worse than the top alone near a slice. Endpoints already above the
floor are left alone, because every new cell costs a detailed route over the
whole die.

Three traps came up on the way. In ``shift`` mode OpenSTA passes no clock
edge through a clock gate whose SE is held at 1 while its Liberty arc carries
``when : "(ENA) + (!ENA * SE)"``. The gated registers then drop out of the
mean arrival that the port budgets refer to, and the first pass read -3.02 ps
where sign-off reads -11.57 ps. The sessions now read run-time copies of the
SEQ Liberty without that condition, and match sign-off. A path end returned
by ``find_timing_paths`` lives only until the next search, and reading its
slack later crashed OpenROAD. The detailed router's own check reads 567
markers on release 1.0's routed top (metal spacing on M1 and M2, in wires
that the ECO does not touch and that sign-off DRC passes), and no iteration
moves them, so a full route to zero markers would run for hours. The ECO
runs two iterations and stops on any marker that names a changed net or a
new cell.

Result
------

The stage ran as part of release 1.1 (``release_1_1.rst``), on a top whose
detailed route is identical to release 1.0's (the same ``6_final.def``), so
its log shows the repair on release 1.0's database::

    eco: 1 endpoints under 3.0 ps of hold in some mode
    eco:   slice_reset_n[6]$_DFF_P_/SI hold -11.56 ps in shift, setup over 300 ps
    eco:   slice_reset_n[6]$_DFF_P_/SI 3 buffers, hold -11.56 to +21.69 ps, setup over 300 ps, 81.36 ps less (worst of every mode)
    eco: 567 router markers after the reroute, 0 of them on changed nets or new cells
    eco table: slice_reset_n[6]$_DFF_P_/SI hold -11.56 ps before, +23.81 ps after (worst of every mode and corner)
    eco table: PASS, every mode and corner meets setup and hold

Worst slack in ps by mode and corner, before and after the hold repair
(``6_0_eco_modes.log``):

========  ======  ============  ===========  ===========  ==========
mode      corner  setup before  setup after  hold before  hold after
========  ======  ============  ===========  ===========  ==========
func      SS      +30.47        +30.48       +10.64       +10.64
func      FF      +299.42       +299.42      +4.63        +4.63
mbist     SS      +30.47        +30.48       +10.64       +10.64
mbist     FF      +299.42       +299.42      +4.63        +4.63
shift     SS      +3873.49      +3873.49     +10.64       +10.64
shift     FF      +4362.67      +4362.66     -11.56       +4.63
capture   SS      +3873.49      +3873.49     +10.64       +10.64
capture   FF      +4362.67      +4362.66     -11.56       +4.63
========  ======  ============  ===========  ===========  ==========

No mode lost setup or hold. The worst hold at FF is now +4.63 ps in every
mode, at the scan input of ``u_router.g_bank[18].count[3]``, as it was in
``func`` and ``mbist`` in release 1.0. The three buffers cost the scan path 81 ps of
its 3.9 ns of setup at SS. ``make top-eco`` took 60 minutes on 8 threads, most
of them in the detailed router's two passes over the die.

Not done
--------

- The 70 endpoints between the floor and the 10 ps target keep their margin.
  A first trial that buffered all of them (72 buffers) was stopped in its
  detailed route, which sat at the same markers as above.
- The router's 567 markers were not traced to their cause. Sign-off DRC on
  the GDS is the check that counts.
