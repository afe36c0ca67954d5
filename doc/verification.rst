Verification
============

Casper-JPU is verified at its ports by one self-checking testbench,
``tb/casper_jpu_tb.sv``. The bench keeps its own reference of the engine: the
tables, every register and the row position. It predicts each ``out_`` beat
from the settings in force when the ``in_`` beat was accepted, and each
register read from the reference. The cases in ``tests/cases`` are written by
``model/gen_cases.py`` from the reference model in ``model/casper_model.py``.
When the bench plays a case, it compares its own prediction of every beat with
the model's as well as with the design, so the two references are held to each
other.

The same bench tests both levels. The slice's sign-off takes it with the rest
of the RTL and tests all eight copies of ``bank_slice`` where they stand.
The slice also has a bench of its own, ``tb/bank_slice_tb.sv``, which drives
one ``bank_slice`` at its ports (Slice bench, below).


Bench runs
----------

Each run is one ``+test`` entry in the bench list of ``designs/casper_jpu.json``
and ``designs/bank_slice.json``. ``make sim`` builds the bench in Verilator and
runs every entry of the top's list, and ``signoff run`` does the same in its
``bench``, ``coverage`` and ``mutants`` checks. Sign-off takes at most twelve
runs, so the top's list has ``mbist_resets`` in place of ``mbist_fault``,
which it begins with. The slice's list keeps ``mbist_fault``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``workload``
     - sustained spread traffic (``spread_rows_per_cycle``), and the activity
       for power
   * - ``hot_bank``
     - every ID of a dimension in one bank, each slice in turn
       (``hot_rows_per_cycle``)
   * - ``latency``
     - lone far rows and a loaded pattern (``far_latency_cycles``)
   * - ``mbist``, ``mbist_fault``, ``mbist_fault_all``
     - BIST from the register port, with no fault, one fault and a fault in
       every macro
   * - ``mbist_resets``
     - the ``mbist_fault`` checks with the fault in slice 7, then each row of
       the interface specification's table of resets during a BIST run, with
       a new run written from the end of each reset, below
   * - ``resets``
     - each reset alone and both together, in mid-traffic and at every cycle
       of a register transfer, with E0 on and off a ``ctl_clk`` edge. With
       every port idle and open, each port must close and reopen exactly at
       the edges that the interface specification gives, and no AXI4-Lite
       ready may be high while the stream readies are held low by the core
       reset
   * - ``registers``
     - a read of every register and ``BIST_RESULT`` address after reset
       against the reset value in the interface specification's tables,
       draining writes with a beat offered at each cycle around them, and
       predicate bounds in every slice
   * - ``loads``
     - record loads against lookups, test mode and the collars
   * - ``backpressure``
     - random ``out_tready`` and return-bus congestion in every dimension,
       then the stage fill below
   * - ``random``
     - random settings, loads and traffic
   * - ``protocol``
     - the fault cases of the protocol model, below
   * - ``survivors``
     - ``SURVIVORS`` of release 1.3 against the model after sustained traffic
       with ``out_tready`` toggling, reads while beats wait on ``out_``, clears
       while survivors leave, and each reset alone and both together in
       mid-traffic with a read in the first cycle after the reset (ECO 1
       only, below)

``range_saturation`` counts ``RANGE_ERRORS`` to its top through the ports. It
needs about 537 million beats, so it is not in the list and is run by
``make sim-range-saturation``.

ECO 1 of release 1.3 adds ``SURVIVORS``, and its bench, model and cases are
patches in ``eco/1`` that ``make eco1-source`` applies to a copy. The ECO has
its own design file, ``designs/casper_jpu_eco1.json``, which names the patched
copy and points the bench at its cases through the define ``CASES_DIR``.
Sign-off takes at most twelve runs, so that list has ``survivors`` in place
of ``mbist_fault_all``. ``make eco1-sim`` runs the ECO's list, then
``mbist_fault_all`` and the white-box runs in the white-box build, and
``make eco1-cases-check`` compares the patched cases with those that the
patched generator writes. In the copy the ``registers`` case also reads
``SURVIVORS`` after reset and after traffic, because the patched generator
reads the table of release 1.3 as well.

The monitor checks every read of ``SURVIVORS`` in every run. The value must
include every survivor lane taken at ``out_`` after the last clear's
``csr_bvalid`` and before the read's address handshake, and no lane taken
before the clear was accepted or from the read's response on. A ``rst_n``
restarts the count at R0. ``ctl_rst_n`` alone changes nothing, so the read
in the first cycle after it must include the lanes taken during the reset.


The register reads are generated from the tables of the interface
specification, so ``make cases-check`` fails when a table changes without the
cases, and the bench fails when the RTL's reset values differ from the tables.

In ``resets``, each reset with every port idle and open is followed by a
beat on ``in_``, a record on ``ld_`` and a read of ``DIM_ENABLE``, all
offered from the cycle in which the reset ends. Up to the edge at which a
port reopens (R7 for ``in_`` and ``ld_``, R9 or the next ``ctl_clk`` edge and
D4 for the AXI4-Lite readies), its ready must be 0, at that edge it must be
1, and the transfer must be taken there. Under traffic the stream readies
also fall for flow control, so only the one-sided checks run there. In every
run, no ready may be high from the edge at which a reset closes its port
until the edge at which the port reopens, and ``in_`` and ``ld_`` must
reopen within 10 cycles of the end of ``rst_n``. The edges hold with
``test_mode`` at 0, so the bench does not apply them to the resets of the
``loads`` run, which it gives in test mode.

Some statements of the interface specification have no check in the bench.
A write whose address is taken before a core reset and whose data after it
is marked as cut, and neither its execution nor its ``OKAY`` is checked. The
edge up to which a load lands at a core reset in each slice, the read
latencies of top and slice registers, the 8-cycle bound on the readies' fall
after a draining write and ``csr_irq`` at 0 from C3 to D3 of a control reset
were measured on the RTL in directed runs outside the bench, which it does
not keep.

Resets during BIST
~~~~~~~~~~~~~~~~~~

``mbist_resets`` places a stuck bit at address 77 of macro 5 in slice 7,
at the far end of the south bus, and first plays the ``mbist_fault`` checks.
It then applies the resets below, each at its minimum length. After each
reset it writes ``BIST_START`` from the cycle in which the reset ends. That
write must be taken at the edge at which the AXI4-Lite port reopens, and a
run started by it must take 2,560 to 2,700 cycles from its address
handshake to the ``STATUS`` read with ``BIST_BUSY`` at 0, end with
``STATUS[3:1]`` at 3'b110 and ``IRQ_STATUS`` at 1, and read the stuck bit in
``BIST_RESULT(7,5)`` and 0 in the other 63 results.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Checks
   * - ``rst_n`` over the failing result
     - ``csr_irq`` is 1 before the reset. In the new run ``STATUS`` reads
       ``BIST_BUSY`` at 1 and ``BIST_FAIL`` and ``BIST_DONE`` at 0,
       ``IRQ_STATUS`` and ``IRQ_ENABLE`` read 0 and ``csr_irq`` is 0.
   * - ``ctl_rst_n`` alone, 600 cycles into that run
     - The ``BIST_START`` written after the reset answers ``OKAY`` within 100
       cycles and starts nothing, ``IRQ_ENABLE`` keeps its 1, the run ends
       2,560 to 2,700 cycles after its own start with the stuck bit found,
       and ``csr_irq`` rises.
   * - ``rst_n`` alone, 600 cycles into a new run
     - As for the first row. The fault is found about 410 cycles into a run,
       so the reset meets a run that has already failed.
   * - both resets together, 600 cycles into a new run
     - As for the first row.
   * - ``rst_n`` over the failing result, no run after it
     - ``STATUS`` reads 0x1 in bits [3:0], ``IRQ_STATUS`` and ``IRQ_ENABLE``
       read 0, ``csr_irq`` is 0 and all 64 ``BIST_RESULT`` read 0.

A run in progress ignores ``BIST_START``, so a run that ``rst_n`` failed to
stop would end early and fail the 2,560-cycle bound. That ``rst_n`` does not
start a run again by itself is checked by ``mbist``, which reads ``STATUS``
ten times after its reset with no write in between.


Slice bench
-----------

The top's register file never reads ``BIST_CONTROL`` or a slice word outside
the slice register map, so no run of the main bench can see what a slice
returns for them. ``tb/bank_slice_tb.sv`` therefore drives one
``bank_slice`` at its ports, as the register file and the neighbours on both
buses would, with ``slice_id`` taken from ``+slice``. It sends one register
access at a time and waits up to 200 cycles for the response. Its runs are
the ``[[extra_bench]]`` entry of ``signoff/bank_slice.toml``. Sign-off plays
them in the slice's ``coverage`` and ``mutants`` checks but not in
``bench``, and at a release only the main bench counts in either check.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it checks
   * - ``registers``, slices 0 and 3
     - Every word of the slice register map is read after reset against its
       reset value, and every other word must read 0. Random writes to every
       word are read back, in which words and bits outside the map must stay
       0. Accesses for other slices must show at ``req_out_reg_*`` one cycle
       later, unchanged, and are neither answered nor applied. Responses on
       ``ret_in_reg_*`` must show at ``ret_out_reg_*`` one cycle later, also
       back to back. Broadcast writes, with ``reg_slice`` at random, must be
       applied by every slice, answered only by slices 0 and 7 and passed on
       by the others. Random lookups and record writes for other slices are
       sent alongside and must be passed on unchanged, with
       ``ret_out_credit`` equal to ``ret_in_credit``. A second reset must
       bring every word back to its reset value.
   * - ``bist``, slices 7 and 3
     - Four BIST runs. The first is started by a write addressed to the
       slice and the second by a broadcast, and ``BIST_CONTROL`` is read
       about 650 times through each. A read taken while
       ``ret_out_bist_busy`` is 1, with 4 cycles of margin on each side,
       must return 1, and one taken while it is 0 must return 0. The first
       read after an answered start must return 1, and at least 100 reads
       must. Busy must rise within 20 cycles of the start and stay high for
       2,560 to 2,600 cycles (2,563 in every run), and every
       ``BIST_RESULT`` must read 0 afterwards. The neighbour's busy and fail
       must reach ``ret_out_bist_busy`` and ``ret_out_bist_fail`` one cycle
       later, and ``BIST_CONTROL`` must read 0 while only the neighbour is
       busy. The third run is made with the neighbour's busy held at 1, and
       its reads must follow the slice's own window from the first run. The
       fourth is stopped by ``rst_n`` after 700 cycles, and busy must then
       stay 0 past the end of the march.

``make sim-slice`` builds the bench and plays every run at ``QUEUE_DEPTH``
14, and again on a copy of the RTL with the default set to 24, because the
plan allows 14 to 24 and a bench may not override a parameter. Every run
passes at both depths in about 0.1 s. ``make sim-slice-faults`` plays them
on copies at both depths in which ``slice_registers.v`` no longer sets
bit 0 of the ``BIST_CONTROL`` read data from the busy flag, and both
``bist`` runs must fail with a ``BIST_CONTROL read`` error. CI runs both
targets.

The slice bench does not send lookups or record writes to the slice itself,
so bank results, their order, ``ret_in_ready`` and the slice's own credits
are not checked at its ports. It runs no BIST with a failing macro, writes
no start while a run is busy, leaves scan and test mode at 0, and applies
no ``rst_n`` during a register access. An access taken at the first clock
edge that sees ``rst_n`` high is lost, because the slice registers ``rst_n``
at its port, so the bench sends its first access one cycle later. The main bench plays
lookups, loads and failing BIST runs through all eight copies in the top.


BIST on the netlists
--------------------

``make netlist-bist`` runs the BIST through the netlists of both levels,
which no sign-off run does, because the top's gate simulation reads the slice
as RTL. It builds one Verilator model of the top's final netlist
(``NETLIST_BIST_TOP``) with the slice's final netlist (``NETLIST_BIST_SLICE``)
in all eight places, the macro model ``tb/models/fakeram_256x64.v``, the
kit's standard-cell models, the testbench and a monitor on the ``csr_`` port.
It then plays ``mbist`` and ``mbist_fault_all`` at 1.0 ns with their plusargs
from ``designs/casper_jpu.json``. ``NETLIST_BIST_TOP`` defaults to the ECO 1
top. For the ECO's patched bench, set ``NETLIST_BIST_BENCH`` and
``NETLIST_BIST_CASES`` to the copy in ``build/eco1/src``, and keep the design
file, because the ECO's list has no ``mbist_fault_all``.

The kit has Verilog models of the RVT cells only, so the L and SL cells are
mapped onto the RVT models of the same function, and tap, fill and decap
cells are dropped. The kit's ICG model is used. Every flop and latch output
is delayed by 50 ps, because Verilator changes a UDP flop's output in the
time step of its clock edge and the bench would sample it after the edge.

``tests/bist/check_bist.py`` reads the monitor's log as the bench reads the
port. A run lasts from the address handshake of its first ``BIST_START``
write to the ``STATUS`` read with ``BIST_BUSY`` at 0, and its results are the
64 ``BIST_RESULT(s,m)`` reads that follow. The check prints every macro with
its first failing address and table row, decoded as in the interface
specification (section Memory BIST), and fails unless all of these hold:

- The bench passes, and the monitor measured a 1.0 ns clock.
- The first run of each test, which starts from an idle engine, takes at
  most 3,000 cycles, and no run takes fewer than 2,560 (March C- makes 10
  operations on each of 256 addresses).
- In ``mbist`` every macro passes.
- In ``mbist_fault_all`` every macro that the macro model reports armed
  fails at the fault's address (200), and the run after the fault has gone
  (cycle 4,000) finds no failure.
- ``STATUS.BIST_FAIL`` agrees with the results, and every line of the log
  that names the monitor or the macro model can be read.

The run is zero-delay, so it does not judge at-speed timing. That is left to
sign-off's setup and hold checks in mode ``mbist`` at both corners and to the
flat timing of both levels.

.. list-table:: Netlist BIST of release 1.2 (run of 26 December 2026 on
   ``build/casper_jpu/results/asap7/casper_jpu/eco/6_final.v`` and
   ``build/bank_slice/results/asap7/bank_slice/eco/6_final.v``)
   :header-rows: 1
   :widths: 22 14 28 36

   * - Run
     - Cycles
     - Results
     - Time
   * - build
     -
     -
     - 1,529 s on 4 threads
   * - ``mbist``
     - 2,594
     - 64 of 64 pass
     - 277 s
   * - ``mbist_fault_all``
     - 2,594, 2,594
     - 64 of 64 fail at address 200, then 64 of 64 pass
     - 281 s

Timed run
~~~~~~~~~

Verilator ignores specify blocks and has no ``$sdf_annotate``, so a run with
delays needs Icarus. Icarus cannot compile ``tb/casper_jpu_tb.sv`` (unpacked
structs at line 168, ``foreach`` over two indices at line 1381), so
``make netlist-bist-sdf`` uses a small bench of its own,
``tests/bist/bist_timed_tb.v``. It resets the engine, starts one run, polls
``STATUS`` and reads the 64 results, and the same check reads its log.
OpenSTA writes the slow corner's delays of both levels in mode ``mbist`` from
the routed netlists and their SPEF (``NETLIST_BIST_TOP_SPEF`` and
``NETLIST_BIST_SLICE_SPEF``), and Icarus annotates the late values. The run
must pass at 1.0 ns, and the same run at 0.5 ns must fail, which shows that
the delays are applied.

The kit's models have a specify block in every cell, with zero delays that
SDF can replace, but Icarus takes only part of the file. You should read the
timed run as cell delays with the clock tree, without the rest below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Left out
     - Reason
   * - wire delays (INTERCONNECT)
     - With ``-ginterconnect`` and the cells in place, Icarus read about 1 MB
       of the 274 MB file a minute and could not place 1,135 wire delays
       that cross a slice port. It was not tried with the submodules below.
   * - conditional delays (COND)
     - Icarus rejects the ``~`` and ``&`` that OpenSTA writes in a condition.
       The unconditional delay of each arc is kept.
   * - timing checks
     - Icarus runs no ``$setuphold``. A late signal shows only as a wrong
       value.
   * - macro access time (218 ps)
     - ``tb/models/fakeram_256x64.v`` has no specify block.

Icarus also splits an SDF path at every dot and slash, escaped or not, and
reads the values in the cells' unit (ns) whatever the ``TIMESCALE``. It finds
each cell by a linear search of its scope, and with 28,000 cells in a slice
it had read 10 MB of the 56 MB of cell delays after 10 minutes, slowing down.
``tests/bist/icarus_sdf.py`` therefore gives the escaped names plain ones,
writes the values in ns and puts the cells into submodules of 256. The kit's ``DFFASRHQNx1`` model has an ``ifnone`` on an
edge path, which Icarus refuses, so that line is dropped from a copy. No
netlist uses the cell.

On the netlists of release 1.2 named above (run of 26 December 2026), all 64
macros passed in 2,594 cycles at 1.0 ns, in 351 s of simulation and 12 min
45 s for the whole target. At 0.5 ns the ``BIST_START`` write got no
response, and the check failed.


Protocol cases
--------------

The ``protocol`` run turns each fault that the Murphi models found into a
case at full size. It enables dimension 0 alone, so the other dimensions pass
and project code 0. The models have two north slices and one south slice. The
near north slice of the model is slice 3 of the design, the far north slice
is one of slices 0 to 2, and the south slice is slice 4. Every ``out_`` beat is
checked against the bench's prediction, and the run adds the checks in the
table.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Model fault
     - Case
     - Checks
   * - ``model-fault-order``
     - beat A with row 0 to slice 3 and row 1 to slice 0, then beat B with
       row 0 to slice 3 and row 1 to slice 4, 4 to 8 cycles after A
     - A leaves after 15 cycles, as it does alone, and B leaves after A
   * - ``model-fault-ready``
     - 7 beats with both rows to slice 3, then 4 to slice 2 and 4 to slice 4,
       back to back, once in blocks and once alternating between slices 2
       and 4
     - 15 beats with both survivors, in order, with their codes
   * - ``model-fault-read``
     - 4 beats with both rows to slice 3, then 8 with row 0 to slice 2 and
       row 1 to slice 1
     - exactly 12 beats, then ``STATUS.IDLE``, which needs every credit back
   * - ``model-fault-bypass``
     - one beat whose last result comes from slice 0
     - it leaves after exactly 15 cycles
   * - ``model-fault-bypass-data``
     - a failing row in slice 0 beside a passing row in slice 3, and a
       passing row in slice 0 beside a failing one
     - ``out_tkeep`` is 16'h00FF, and the code of the last-arriving pass is in
       lane 0
   * - ``model-fault-drain``
     - a ``FIELD_LOW`` write and then a ``DIM_ENABLE`` write, each after 6 of
       16 beats with the other 10 still offered
     - beats taken before the response use the old setting, and the others
       the new

The run ends with every bank out of credits in turn. Seven two-row beats to
one bank spend its 14 credits, a one-row beat must then wait for a credit to
return, and twelve more two-row beats keep the bank hot. The bank starts
with all its credits, so the first seven beats must be taken in seven
consecutive cycles.

Latency is counted from the ``in_`` handshake to the ``out_`` handshake with
``out_tready`` high.


White-box runs
--------------

Some checks need values that the ports do not show. The sign-off bench must
not reach inside the design, because it also runs on netlists, so these
checks are compiled only when ``BENCH_WHITEBOX`` is defined. ``make sim``
builds the bench a second time with it and runs ``protocol``,
``range_preload`` and ``backpressure`` (with the plusargs of the design
file) in that build. ``make eco1-sim`` adds ``survivors_preload``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What the white-box build adds
   * - ``protocol``
     - In the ready case, the merge must refuse dimension 0 on one of its
       buses for at least two cycles in a row, which shows that the case
       reaches the stall. After the read case, every router credit counter
       must be back at 14, and in the last case the banks of slices 0 and 7
       must reach 0 credits.
   * - ``range_preload``
     - Writes 0xFFFF_FFF0 into the ``RANGE_ERRORS`` counter of the register
       file while the engine is idle. Out-of-range IDs then take it to
       0xFFFF_FFFF, further errors must hold it there, and a clear must
       restart it at 0. Every value is read through the register port.
   * - ``backpressure``
     - Counts the coverage point ``return_stage_full`` during the stage fill
       and fails when it is 0.
   * - ``survivors_preload``
     - Writes 0xFFFF_FFF0 and later 0xFFFF_FFFD into ``survivor_count`` of
       the register file while the engine is idle, with every dimension
       disabled so that every row survives. Two-lane and one-lane beats take
       it to 0xFFFF_FFFF, beats that would pass the top must leave it there,
       and a clear must restart it at 0. A clear written while two lanes
       leave in every cycle must then take the count straight to 2, the lanes
       of its own cycle, and never to 0.


Stage fill
~~~~~~~~~~

The last part of ``backpressure`` fills the return stage next to the merge.
For each dimension and each bus it enables that dimension alone and queues
old lookups in the four banks of the other bus, far bank first, with two
rows a beat. Fourteen beats of young lookups follow, row 0 to the near slice
of this bus (3 or 4) and row 1 to the next (2 or 5). The young results reach
the merge first, because their path is up to six stages shorter, but the
merge takes the two oldest heads of its four lanes, so it keeps taking the
other bus and refuses this one. The old backlog is played with 1 to 7 beats
a bank in turn (``+fill_beats`` sets the largest), because each length lines
the two buses up differently at the merge. Seven beats spend the 14 credits
of a bank. Every beat is checked at ``out_`` as in the rest of the run. The
stage fill adds 2,512 cycles to the run (10,951 in all with ``+seed=5``),
which then takes 1.6 s in the build of ``make sim`` and 4.5 s in a build
without C++ optimization. Its time on the netlists of the sign-off's
``gatesim`` check has not been measured.

The coverage point ``return_stage_full`` counts, for every slice and
dimension, the cycles in which the return stage holds four entries
(``held_valid[3]``) while its ``ret_out_ready`` is 0. The white-box build
prints it as in this line of ``make sim``::

   COVER return_stage_full hits=64 (slice 3: 32, slice 4: 32)

The count covers the stage fill alone. The run prints the count before it as
well, which is 4 with ``+seed=5`` (slices 2, 4 and 5). With
``+fill_beats=1`` the stage fill reaches the state in no cycle, and the run
fails with ``no return stage held four entries while refused, so the stage
fill missed its aim``.

The state needs two refused cycles in a row. A stage that kept ``n``
entries in a cycle takes two results from its neighbour in the next cycle
only when ``n`` is at most 2, and one from its bank only when ``n`` is at most
1 or exactly 3. It can therefore hold at most four candidates in the next
cycle, and when it sends, two of its held entries leave, so it keeps at most
three. Four entries are kept only in a refused cycle, and the state is the
next refused cycle. The merge refuses a bus while one of its lanes holds two
results, and a full lane stays full in a refused cycle only when two older
heads are taken from the other lanes. In the stage fill this happens with one
result in north lane 0, two in north lane 1 and an older result on the south
bus. The credits do not prevent it. The state needs four results of one
dimension in the stage and three in the merge lanes, against 14 credits a
bank and 40 rows of the reorder buffer.

Egress backpressure alone does not reach the state. The merge writes two
results per dimension into their reserved reorder-buffer rows in every
cycle, so a low ``out_tready`` stops the router when the 20 pairs are in use
and never holds the return buses.


Mutants that survive
--------------------

The mutants below survive the bench in the sign-off runs of ``bank_slice``
(draws 1 and 2). Most cannot change what the ports show, because the return
stage keeps three invariants that no input breaks:

- The held entries are packed and sorted by age, so held entry 0 is the
  oldest and held entry 1 is valid only with held entry 0. Candidates 0 and 1
  are masked together while the stage sends.
- A stage that kept three or four entries drops ``upstream_ready`` for the
  next cycle, and one that kept four also drops ``local_room``. Held entries 2
  and 3 are therefore never valid together with a result from the neighbour,
  and held entry 3 never together with the local bank's result.
- The neighbour sends its older result on lane 0, so candidate 6 is never
  older than candidate 5.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Mutant
     - Effect at the ports
   * - ``seq_older.v`` line 15, compare of candidate 6 with candidate 3
       (draw 2)
     - None. Both candidates are never valid in one cycle, and the compare
       only counts for valid candidates.
   * - ``slice_return_stage.v`` line 136, ``ahead[19]`` (candidate 2 ahead
       of candidate 5) stuck at 0 (draw 2)
     - None, for the same reason.
   * - ``slice_return_stage.v`` line 75, ``!bits[1]`` stuck at 1 in the rank
       of candidate 2 (draw 2)
     - None. The term differs only when candidate 1 is ahead of candidate 2
       and candidate 0 is not, and candidate 0 is valid and older whenever
       candidate 1 is.
   * - ``slice_return_stage.v`` line 77, ``ahead_mask[5]`` stuck at 0 in
       the rank of candidate 3 (draw 1)
     - None. The term differs only when candidate 3 is valid together with
       candidates 4 and 6.
   * - ``seq_older.v`` line 15, ``pair_a > pair_b`` stuck at 0 for
       candidate 6 against candidate 5 (draw 1)
     - None. Candidate 6 is never older than candidate 5, so the compare is
       always 0.
   * - ``bank.v`` line 109, ``head_row[8]`` stuck at 1, which also reads the
       high macro on a low read (draw 2)
     - None. The result takes its data from the macro that ``read_high``
       selects, and the next read of the high macro replaces the extra one.
       In test mode the collar loads its bypass register in every cycle, so
       the extra read is gone before a high read can return it. BIST owns the
       macros while it runs, and no lookup reads then.
   * - ``slice_request_stage.v`` line 84, ``req_in_reg_broadcast`` stuck at
       0 (draw 2)
     - None. The register file sends every broadcast write with
       ``reg_slice`` at 0, so only slice 0 takes it as its own, and slice 0
       is the end of the north bus. At the slice's own ports an inner slice
       whose ``slice_id`` equals ``reg_slice`` no longer passes the
       broadcast on, and the slice bench's ``registers`` run at slice 3
       fails on a copy with the mutation.
   * - ``slice_return_stage.v`` line 136, candidate 0 against candidate 3
       inverted (draw 2)
     - None. Candidate 0 is valid only while the stage does not send, and
       candidate 3 only while it holds four entries, so both are valid only
       in the state of the stage fill. There ``upstream_ready`` and
       ``local_room`` are 0, nothing arrives and nothing leaves, and the
       clock gate of the held entries stays shut, so the wrong slot order is
       never stored. The stage fill of ``backpressure`` reaches the state in
       64 cycles, and a copy of the RTL with the mutation passed it with the
       same count. It is not in ``make sim-faults``, because no run can fail
       on it. ``make sim-proof`` shows it equal to the stage instead (Return
       stage proof, below). With ``scan_en`` at 1 the gate opens and the
       mutant loses a result, so only a state loaded through scan could show
       it.

The top's own draw in release 1.0 (28 of 30, and 19 of 20 in control)
leaves the three mutants in the next table, each as the mutants check names
it in its notes. A copy of the RTL with each mutation, made with ``sed``, was
run through every run of the top's list. The slice's own draw (28 of 30)
leaves ``seq_older.v`` line 15 and ``slice_return_stage.v`` line 77, both in
the table above.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Mutant
     - Effect at the ports
   * - ``router.v`` line 124, ``base_ge3`` inverted in the ``ge1`` update of
       bank 29 (dimension 1 of slice 7) in a cycle in which two of its
       lookups issue
     - After such a cycle ``ge1`` is inverted, 0 while credits are left and 1
       when none is, so from full credits the router issues a two-row beat to
       that bank only every other cycle. The ``protocol`` run fails on it,
       because its first seven beats to the bank take 11 cycles instead of 7
       (``make sim-faults``). The other runs pass on it.
   * - ``slice_return_stage.v`` line 189, the reset term of the clock gate
       enable of dimension 3 in ``u_slice4`` stuck at 1
     - None. The gate then opens in every cycle. In a cycle in which it
       would stay shut, nothing arrives and nothing is sent, so the sorted
       slots equal the held entries, which are packed and sorted. The valid
       bits and the valid entries load the same values, and only entries that
       are not valid take zeros in place of old data. Those entries reach the
       return merge of the top, which uses an entry only with its valid bit.
       The copy passed every run.
   * - ``slice_return_stage.v`` line 244, the BIST busy of ``u_slice7``
       stuck at 0 in ``ret_out_bist_busy``
     - None. Slice 7 never reports busy, but ``STATUS.BIST_BUSY`` follows
       the OR of the busy chains of both buses. Slice 0 receives the
       broadcast start in the same cycle as slice 7, runs the same march of
       2,560 cycles, and reports through the same number of return stages
       (four), so its busy covers that of slice 7 in every cycle, also
       after a reset. In a scratch copy of the design with probes, the busy
       of slices 0 and 7 rose and fell in the same cycles in ``mbist``, and
       so did the chain outputs of slices 3 and 4. The mutant copy passed
       every run, and ``mbist`` measured 2,594 cycles as on the design. A fault in slice 7 still reaches
       ``BIST_FAIL``, which has its own chain, in ``mbist_resets``.

Coverage
--------

Sign-off's coverage does not run the white-box build, because its probes
do not compile against the mutated flat netlist of the mutants check. The
saturating branch of ``RANGE_ERRORS`` (``register_file.v``, line 427)
therefore stays uncovered there, 297 of 298 branches, and is exercised by
``range_preload`` in ``make sim``. No run of the ECO's design file can reach
the saturation of ``SURVIVORS`` either, which ``survivors_preload`` exercises
in ``make eco1-sim``.

The slice's configuration excludes the two ``else`` arms of
``slice_registers.v`` that only words outside the slice register map take.
The top's register file never sends those words, and a release counts the
main bench alone. The slice bench takes both arms.


Return stage proof
------------------

``make sim-proof`` runs a bounded proof with SymbiYosys on
``slice_return_stage`` against a copy with the mutation of line 136, made
with ``sed``. The files are in ``tests/formal``. Both copies take the same
inputs, which are free except for these assumptions:

- ``scan_en`` is 0, and ``reset`` is 1 in the first cycle.
- Inputs change only with the rising edge of ``clk``, as from a flop of the
  neighbour. The clock gate's latch is modelled, so the proof runs two
  solver steps a cycle (``multiclock``).
- Every valid sequence number, at the inputs and in the held entries, lies
  in a window of 20 pairs that may move, because at most 20 pairs are in
  flight.
- Only dimension 0 carries results, and only bit 0 of each code is free.
  The four dimensions come from one generate loop, and no code bit steers the
  stage.

The proof checks the outputs of both copies, the valid held entries, the
packing of ``held_valid``, that a stage holding four entries has both readies
at 0, and that candidates 0 and 3 are never valid together in a cycle that
opens the clock gate. The ``cover`` task must reach four entries with
``ret_out_ready`` at 0 inside the bound, so that the proof is known to pass
through the state. An unbounded proof did not finish (k-induction at depth 8
in 10 minutes with every dimension free, PDR in 5 minutes with the
assumptions above), so the proof is bounded. The last two rows of the table
were run by hand on the same files, with the depth or the assumption changed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Task
     - Result
   * - ``bmc``, depth 20 (10 cycles from reset)
     - PASS in about 2 minutes
   * - ``cover``, depth 20
     - PASS, the state is reached in step 9
   * - ``cover``, depth 6
     - FAIL, the state is not reached in 3 cycles
   * - ``bmc`` without the ``scan_en`` assumption
     - FAIL in step 11, the held entries differ


Checks of the checks
--------------------

Each project check is shown failing on a bad input by a target of its own.
Each target passes only when the check fails.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Bad input
   * - ``sim-faults``
     - four RTL copies, built without C++ optimization. ``resets`` must
       fail on a core reset that is not delayed behind the AXI4-Lite
       engine's (AXI4-Lite ready check) and on ``in_`` and ``ld_`` that
       reopen at R6 after ``rst_n`` (reopening check). ``protocol`` must fail
       on the router mutant of bank 29 (credit check), and ``mbist_resets``
       on collars that keep their BIST results through ``rst_n``.
   * - ``sim-slice-faults``
     - an RTL copy at each end of the ``QUEUE_DEPTH`` range whose
       ``BIST_CONTROL`` reads 0 during a run, which both ``bist`` runs of
       the slice bench must fail
   * - ``cases-faults``
     - a copy of the interface specification with a wrong reset value, and an
       RTL copy with a wrong ``FIELD_HIGH`` reset, which ``registers`` must fail
   * - ``dft-faults``
     - a chain that skips a flop, a bypass bit read from its neighbour, and an
       RTL copy whose ingress skid keeps no reset
   * - ``dft-map-faults``
     - a chain left open (the chain map must stop) and a map with two flops
       swapped (the top's shift must fail)
   * - ``flat-faults``
     - a missing SPEF and a broken slice netlist
   * - ``netlist-bist-faults``
     - a slice netlist for ``u_slice3`` alone with address bit 7 of macro 5
       tied to 0, which ``netlist-bist`` must report as the only failing
       macro, at address 128
   * - ``checks-faults``
     - a slice with every cell swapped to SLVT
   * - ``views-faults``
     - a missing sign-off run, a sign-off run of another layout, and a
       constraint file without a time unit
   * - ``model-fault-*``
     - one fault switch of the protocol models each
   * - ``sim-proof-faults``
     - a copy of the return stage with candidate 0 against candidate 2
       inverted, which the proof of ``make sim-proof`` must fail (it fails
       in step 9)
   * - ``eco1-sim-faults``
     - seven copies of the patched RTL, each failing ``survivors`` or
       ``survivors_preload``: a count that wraps, a clear that does nothing,
       a clear that drops the lanes of its own cycle, a count that ``rst_n``
       keeps, one that stops during ``ctl_rst_n``, one that adds beats
       offered but not taken, and one that misses lane 1. Also two interface
       copies that the patched generator must refuse (a wrong ``SURVIVORS``
       reset and no table of release 1.3), and the cases of the release 1.2
       generator, which differ from the patched ones

