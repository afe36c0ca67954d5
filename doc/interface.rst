Casper-JPU interface
====================

Casper-JPU takes fact rows on a 128-bit AXI4-Stream (``in_``), looks up
their four IDs in the dimension tables, and sends the rows that pass every
dimension on a second 128-bit AXI4-Stream (``out_``). You load the tables
through a 64-bit AXI4-Stream (``ld_``) and set the predicates through an
AXI4-Lite register port (``csr_``). This page gives what you see at these
ports and in the registers. The structure and timing behind it are in the
plan.


Ports
-----

Streams follow AXI4-Stream and the register port follows AXI4-Lite. A
transfer takes place in a cycle in which valid and ready are both 1.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 11 54

   * - Port
     - Dir
     - Bits
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 ns
   * - ``ctl_clk``
     - in
     - 1
     -
     - control clock, 2.0 ns, rising with every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - control reset, active low
   * - ``in_tvalid``, ``in_tready``
     - in, out
     - 1, 1
     - ``clk``
     - probe ingress handshake
   * - ``in_tdata``
     - in
     - 128
     - ``clk``
     - two fact rows, row ``r`` in [64r+63:64r]
   * - ``in_tkeep``
     - in
     - 16
     - ``clk``
     - bit ``8r`` marks row ``r`` present, other bits ignored
   * - ``in_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a query
   * - ``ld_tvalid``, ``ld_tready``
     - in, out
     - 1, 1
     - ``clk``
     - record load handshake
   * - ``ld_tdata``
     - in
     - 64
     - ``clk``
     - record, code ``f`` in [16f+15:16f]
   * - ``ld_tuser``
     - in
     - 14
     - ``clk``
     - {dimension[1:0], row ID[11:0]}
   * - ``out_tvalid``, ``out_tready``
     - out, in
     - 1, 1
     - ``clk``
     - egress handshake
   * - ``out_tdata``
     - out
     - 128
     - ``clk``
     - up to two survivors, lane ``j`` in [64j+63:64j]
   * - ``out_tkeep``
     - out
     - 16
     - ``clk``
     - 8'hFF for each survivor lane, 0 otherwise
   * - ``out_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a query
   * - ``csr_awvalid``, ``csr_awready``
     - in, out
     - 1, 1
     - ``ctl_clk``
     - write address handshake
   * - ``csr_awaddr``
     - in
     - 12
     - ``ctl_clk``
     - write byte address
   * - ``csr_wvalid``, ``csr_wready``
     - in, out
     - 1, 1
     - ``ctl_clk``
     - write data handshake
   * - ``csr_wdata``
     - in
     - 32
     - ``ctl_clk``
     - write data, always a whole word
   * - ``csr_bvalid``, ``csr_bready``
     - out, in
     - 1, 1
     - ``ctl_clk``
     - write response handshake
   * - ``csr_bresp``
     - out
     - 2
     - ``ctl_clk``
     - ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``csr_arvalid``, ``csr_arready``
     - in, out
     - 1, 1
     - ``ctl_clk``
     - read address handshake
   * - ``csr_araddr``
     - in
     - 12
     - ``ctl_clk``
     - read byte address
   * - ``csr_rvalid``, ``csr_rready``
     - out, in
     - 1, 1
     - ``ctl_clk``
     - read data handshake
   * - ``csr_rdata``
     - out
     - 32
     - ``ctl_clk``
     - read data
   * - ``csr_rresp``
     - out
     - 2
     - ``ctl_clk``
     - ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``csr_irq``
     - out
     - 1
     - ``ctl_clk``
     - interrupt, high while ``IRQ_STATUS & IRQ_ENABLE`` is not 0,
       outside a control reset (section Resets)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in normal use
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in normal use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - shift
     - scan chains, mapped in the plan (section Scan)

``in_`` and ``ld_`` are on the central third of the west edge and ``out_`` on
the central third of the east edge. Every other port is on the south edge,
except ``clk``, which enters in the middle of the west edge. The write
channel has no strobes and the address channels no protection bits, so
every write replaces a whole register.


Probe stream
------------

Each ``in_`` beat carries two fact rows. Row ``r`` (0 or 1) is present when
``in_tkeep[8r]`` is 1, and the ID of dimension ``d`` is in
``in_tdata[64r+16d+15:64r+16d]``. The data of an absent row is ignored. A
beat with no row present is still taken, keeps its place in the order and
carries its ``in_tlast``.

A row survives when it is present and every dimension passes. A disabled
dimension (``DIM_ENABLE``) always passes. An enabled dimension passes when
its ID is in range (bits [15:12] are 0) and the record that the ID selects
satisfies the dimension's predicates. The predicates of a dimension pass when
every enabled field ``f`` of the record satisfies
``FIELD_LOW(d,f) <= code <= FIELD_HIGH(d,f)``, unsigned. A dimension with no
field enabled passes every in-range ID. The range check applies only to
enabled dimensions, so a disabled dimension with an out-of-range ID passes
and counts no error. Each out-of-range ID of an enabled dimension in a
present row fails its row and adds one to ``RANGE_ERRORS``.

Every present row gets a row position. Positions count present rows from 0
after reset, row 0 of a beat before row 1, and restart at 0 with the first
row after a beat with ``in_tlast``. The count wraps at 2\ :sup:`32`.

Output stream
-------------

Survivors leave in the order in which their rows were accepted. The
survivors of one beat leave together in one ``out_`` beat, packed into lane 0
first. A survivor lane holds the following fields.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits of the lane
     - Content
   * - [31:0]
     - row position
   * - [47:32]
     - projected code of the dimension in ``OUTPUT_SELECT[1:0]``
   * - [63:48]
     - projected code of the dimension in ``OUTPUT_SELECT[5:4]``

The projected code of a dimension is field ``PROJECT_FIELD(d)`` of the
record, or 0 when the dimension is disabled. ``out_tkeep[8j+7:8j]`` is
8'hFF for each survivor lane and 0 for an empty lane, so a beat with one
survivor has ``out_tkeep`` at 16'h00FF. An input beat with no survivor sends
nothing, unless it carries ``in_tlast``. Then it sends one beat with
``out_tkeep`` at 0 and ``out_tlast`` at 1. A beat with survivors and
``in_tlast`` sends its survivors with ``out_tlast`` at 1. Unused lanes of
``out_tdata`` carry no meaning.

When ``out_tready`` is low, the engine holds ``out_`` and then fills its
reorder buffer, and ``in_tready`` falls. No row is dropped.

Load stream
-----------

Each ``ld_`` beat writes the record in ``ld_tdata`` to row ``ld_tuser[11:0]``
of dimension ``ld_tuser[13:12]``. The port takes at most one record per cycle,
and loads are applied in order, so of two loads to one row the later wins.
The tables are not cleared by reset and hold no defined value after power-up,
so you must load every row that a query can reach.


Registers
---------

Addresses are byte addresses of 32-bit words. Bits [1:0] of the address are
ignored. Bits not listed read 0 and ignore writes. Any address not in the
table answers ``OKAY``, reads 0 and ignores writes. The register added
in release 1.3 (``SURVIVORS``) is listed after the main map. The AXI4-Lite port serves
one transfer at a time, and a transfer waits for the one before it to
respond. A write is accepted at the later of its AW and W handshakes.

Each row of the map is one field. The reset value of a field is the value
that you read in its bits after ``rst_n``, so the word read after reset is
the OR of its fields' reset values shifted into place (``STATUS`` reads 0x1
and ``OUTPUT_SELECT`` reads 0x10). The access codes are RW (read and write),
RO (read only), WO (write only, reads 0), W1C (cleared by writing 1) and WC
(read only, cleared by a write of any value).

.. list-table:: Register map
   :header-rows: 1
   :widths: 22 18 8 7 8 37

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``CONTROL``
     - [0]
     - WO
     - 0
     - ``BIST_START``, write 1 to start a run
   * - 0x004
     - ``STATUS``
     - [0]
     - RO
     - 1
     - ``IDLE``
   * -
     -
     - [1]
     - RO
     - 0
     - ``BIST_BUSY``
   * -
     -
     - [2]
     - RO
     - 0
     - ``BIST_FAIL``
   * -
     -
     - [3]
     - RO
     - 0
     - ``BIST_DONE``
   * - 0x008
     - ``DIM_ENABLE``
     - [3:0]
     - RW
     - 0xF
     - one enable for each dimension
   * - 0x00C
     - ``OUTPUT_SELECT``
     - [1:0]
     - RW
     - 0
     - dimension projected into lane bits [47:32]
   * -
     -
     - [5:4]
     - RW
     - 1
     - dimension projected into lane bits [63:48]
   * - 0x010
     - ``RANGE_ERRORS``
     - [31:0]
     - WC
     - 0
     - out-of-range IDs of enabled dimensions, saturating
   * - 0x014
     - ``IRQ_STATUS``
     - [0]
     - W1C
     - 0
     - a BIST run has finished
   * - 0x018
     - ``IRQ_ENABLE``
     - [0]
     - RW
     - 0
     - enables ``csr_irq`` for ``IRQ_STATUS[0]``
   * - 0x100 + 0x40*d + 8*f
     - ``FIELD_LOW(d,f)``
     - [15:0]
     - RW
     - 0
     - low bound of field ``f`` of dimension ``d``
   * - 0x104 + 0x40*d + 8*f
     - ``FIELD_HIGH(d,f)``
     - [15:0]
     - RW
     - 0xFFFF
     - high bound of field ``f`` of dimension ``d``
   * - 0x120 + 0x40*d
     - ``FIELD_ENABLE(d)``
     - [3:0]
     - RW
     - 0
     - one enable for each field of dimension ``d``
   * - 0x124 + 0x40*d
     - ``PROJECT_FIELD(d)``
     - [1:0]
     - RW
     - 0
     - field projected by dimension ``d``
   * - 0x800 + 0x40*s + 4*m
     - ``BIST_RESULT(s,m)``
     - [31]
     - RO
     - 0
     - macro ``m`` of slice ``s`` failed in the last run
   * -
     -
     - [7:0]
     - RO
     - 0
     - first failing macro address of that macro

``d`` and ``f`` run from 0 to 3, ``s`` and ``m`` from 0 to 7. The addresses
of the per-dimension registers and of ``BIST_RESULT`` are listed in full in
the next two tables. The register cases of the testbench are generated from these three
tables and, for release 1.3, from the table of registers added in that release, so a
change to an address or a reset value here must be followed by ``make cases`` (for the
release 1.3 table, by a new ``eco/1/cases.patch``, which ``make eco1-cases-check`` checks).

.. list-table:: Per-dimension register addresses
   :header-rows: 1
   :widths: 6 30 30 17 17

   * - d
     - ``FIELD_LOW(d,f)``, f = 0 to 3
     - ``FIELD_HIGH(d,f)``, f = 0 to 3
     - ``FIELD_ENABLE(d)``
     - ``PROJECT_FIELD(d)``
   * - 0
     - 0x100, 0x108, 0x110, 0x118
     - 0x104, 0x10C, 0x114, 0x11C
     - 0x120
     - 0x124
   * - 1
     - 0x140, 0x148, 0x150, 0x158
     - 0x144, 0x14C, 0x154, 0x15C
     - 0x160
     - 0x164
   * - 2
     - 0x180, 0x188, 0x190, 0x198
     - 0x184, 0x18C, 0x194, 0x19C
     - 0x1A0
     - 0x1A4
   * - 3
     - 0x1C0, 0x1C8, 0x1D0, 0x1D8
     - 0x1C4, 0x1CC, 0x1D4, 0x1DC
     - 0x1E0
     - 0x1E4

.. list-table:: BIST_RESULT(s,m) addresses
   :header-rows: 1
   :widths: 12 11 11 11 11 11 11 11 11

   * - Slice
     - m = 0
     - m = 1
     - m = 2
     - m = 3
     - m = 4
     - m = 5
     - m = 6
     - m = 7
   * - 0
     - 0x800
     - 0x804
     - 0x808
     - 0x80C
     - 0x810
     - 0x814
     - 0x818
     - 0x81C
   * - 1
     - 0x840
     - 0x844
     - 0x848
     - 0x84C
     - 0x850
     - 0x854
     - 0x858
     - 0x85C
   * - 2
     - 0x880
     - 0x884
     - 0x888
     - 0x88C
     - 0x890
     - 0x894
     - 0x898
     - 0x89C
   * - 3
     - 0x8C0
     - 0x8C4
     - 0x8C8
     - 0x8CC
     - 0x8D0
     - 0x8D4
     - 0x8D8
     - 0x8DC
   * - 4
     - 0x900
     - 0x904
     - 0x908
     - 0x90C
     - 0x910
     - 0x914
     - 0x918
     - 0x91C
   * - 5
     - 0x940
     - 0x944
     - 0x948
     - 0x94C
     - 0x950
     - 0x954
     - 0x958
     - 0x95C
   * - 6
     - 0x980
     - 0x984
     - 0x988
     - 0x98C
     - 0x990
     - 0x994
     - 0x998
     - 0x99C
   * - 7
     - 0x9C0
     - 0x9C4
     - 0x9C8
     - 0x9CC
     - 0x9D0
     - 0x9D4
     - 0x9D8
     - 0x9DC

The predicate and projection registers (``FIELD_*`` and ``PROJECT_FIELD``)
are held in every slice. A write goes to all eight slices, and a read returns
the value held in slice 0. ``STATUS`` bits have the following meaning.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Meaning
   * - ``IDLE``
     - 1 when no row or record is in the engine: skid buffers, router,
       request drivers, bank queues, record-write lanes and reorder buffer are
       all empty. Up to two formed beats waiting at ``out_`` (the ``out_``
       register and its skid buffer) do not count.
   * - ``BIST_BUSY``
     - 1 from the response of a ``BIST_START`` write until every slice's
       controller has finished
   * - ``BIST_FAIL``
     - 1 when some macro failed in the last run. Read it once
       ``BIST_BUSY`` is 0.
   * - ``BIST_DONE``
     - 1 once a run has finished since reset

``RANGE_ERRORS`` is cleared by a write of any value. ``IRQ_STATUS[0]`` is set
when a run finishes and cleared by writing 1 to it. ``csr_irq`` follows
``IRQ_STATUS[0] & IRQ_ENABLE[0]`` within one ``ctl_clk`` cycle.

Release 1.3 adds one register, given in a table of its own. Release 1.2
reads 0 at this address and ignores writes to it.

.. list-table:: Registers added in release 1.3
   :header-rows: 1
   :widths: 22 18 8 7 8 37

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x01C
     - ``SURVIVORS``
     - [31:0]
     - WC
     - 0
     - survivors sent on ``out_``, saturating

``SURVIVORS`` counts the survivors that have left the engine. Each ``out_``
transfer (``out_tvalid`` and ``out_tready`` both 1 at a ``clk`` edge) adds
the number of lanes whose ``out_tkeep`` byte is 8'hFF, which is 0, 1 or 2.
A beat with ``out_tkeep`` at 0 adds nothing, and neither does a beat that
is offered but not taken. The count stops at 0xFFFF_FFFF, as
``RANGE_ERRORS`` does, and a transfer that would pass it leaves it there.

``SURVIVORS`` is cleared by a write of any value and by ``rst_n``. A write
does not drain the engine. After ``rst_n`` the register reads 0, and a
transfer taken at E4 or earlier is not counted. A ``ctl_rst_n`` alone leaves
it unchanged. A transfer is counted within two
``clk`` cycles of its edge, so a read returns the survivors of every
transfer that ended before the read was accepted, and may or may not include
those that ended while the read was in progress.

Inside the core a clear takes effect in one ``clk`` cycle. When the clear
and a count fall in the same cycle, the clear applies to the count held so
far and the lanes of that cycle's transfer are added to the cleared value,
so the register then reads 1 or 2, not 0. At the ports, every transfer that
ended before the write was accepted is cleared, and every transfer after
``csr_bvalid`` rises is counted. A transfer in between may or may not be
counted.

Slice registers
~~~~~~~~~~~~~~~

Each slice has its own registers at 7-bit word addresses, which the register
file reaches over the buses. You do not address them directly. The table is
given for debug. Every slice register except ``BIST_CONTROL`` is seen at one
top address. ``FIELD_*`` and ``PROJECT_FIELD`` of slice 0 are at 0x100 plus
four times the word address, and ``BIST_RESULT(m)`` of slice ``s`` is
``BIST_RESULT(s,m)``. ``BIST_CONTROL`` is written only by the broadcast of
``CONTROL.BIST_START``, and its busy bit reaches you as ``STATUS.BIST_BUSY``.

.. list-table:: Slice register map
   :header-rows: 1
   :widths: 20 20 8 10 8 34

   * - Word address
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - 16*d + 2*f
     - ``FIELD_LOW(d,f)``
     - [15:0]
     - RW
     - 0
     - low bound
   * - 16*d + 2*f + 1
     - ``FIELD_HIGH(d,f)``
     - [15:0]
     - RW
     - 0xFFFF
     - high bound
   * - 16*d + 8
     - ``FIELD_ENABLE(d)``
     - [3:0]
     - RW
     - 0
     - field enables
   * - 16*d + 9
     - ``PROJECT_FIELD(d)``
     - [1:0]
     - RW
     - 0
     - projected field
   * - 0x40 + m
     - ``BIST_RESULT(m)``
     - [31]
     - RO
     - 0
     - macro ``m`` failed in the last run
   * -
     -
     - [7:0]
     - RO
     - 0
     - first failing macro address
   * - 0x48
     - ``BIST_CONTROL``
     - [0]
     - WO, RO
     - 0
     - a write of 1 starts a run, reads 1 while the run is busy

Slice words not in the table read 0 and ignore writes. A slice answers every
access addressed to it. A broadcast write is answered only by slices 0 and 7.


Memory BIST
-----------

Every slice tests its eight macros in parallel with March C- at the core
clock, and the eight slices run together, so one run covers all 64 macros.
Macro ``m`` of a slice is ``2*d + h``, where ``d`` is the dimension and ``h``
is 0 for ``u_ram_lo`` and 1 for ``u_ram_hi``. A run overwrites the tables
(all zeros in a good macro), so you must load them again before the next
query.

.. list-table:: Running the BIST
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Action
     - Result
   * - 1
     - Write 1 to ``IRQ_ENABLE`` if you want an interrupt.
     - ``csr_irq`` will rise when the run finishes.
   * - 2
     - Write 1 to ``CONTROL``.
     - The write drains the engine, holds ``in_`` and ``ld_``, clears every
       ``BIST_RESULT``, and responds once every slice has started.
       ``STATUS.BIST_BUSY`` reads 1 from the response.
   * - 3
     - Read ``STATUS`` until ``BIST_BUSY`` is 0, or wait for ``csr_irq``.
     - ``BIST_DONE`` and ``IRQ_STATUS[0]`` are 1, and the stream ports open.
   * - 4
     - Read ``STATUS.BIST_FAIL``.
     - 0 means that every macro passed.
   * - 5
     - If ``BIST_FAIL`` is 1, read the 64 ``BIST_RESULT(s,m)``.
     - Each word with bit 31 set names a failing macro.
   * - 6
     - Write 1 to ``IRQ_STATUS`` and load the tables again.
     - ``csr_irq`` falls, and the engine is ready for queries.

From an idle engine, a run takes 2,594 ``clk`` cycles, against the limit of
3,000. The count starts at the ``CONTROL`` write's AW and W handshakes,
taken together, and ends at the R handshake of the first read of ``STATUS``
that returns ``BIST_BUSY`` at 0. Each read's address handshake comes two
``ctl_clk`` edges after the previous response, which leaves one idle
``ctl_clk`` cycle between them. A read whose address is taken 2,582 cycles
or more after the write returns ``BIST_BUSY`` at 0. The figure is
``mbist_cycles`` of the testbench run ``mbist`` (``+test=mbist``). Started
behind traffic, a run also waits for the drain.

Locating a failure
~~~~~~~~~~~~~~~~~~

The fail bit of ``BIST_RESULT(s,m)`` is 1 when any read of the run
mismatched in that macro, and bits [7:0] hold the macro address ``a`` of the
first mismatching read in time, which may lie in any March element. Bits
[30:8] read 0. The failing word is row ``256*h + a`` of the slice's 512-row
shard, which holds table row ``ID = 2048*h + 8*a + s`` of dimension ``d``.

.. list-table:: Decoding a BIST result
   :header-rows: 1
   :widths: 30 30 40

   * - Taken from
     - Gives
     - Table row ID bits
   * - slice ``s`` of the address
     - slice
     - [2:0]
   * - ``m / 2`` (integer part)
     - dimension ``d`` and its bank
     -
   * - ``m mod 2``
     - macro of the bank ``h``
     - [11]
   * - bits [7:0]
     - macro address ``a``
     - [10:3]

For example, the testbench run ``mbist_fault`` places a stuck bit at address
77 of ``u_ram_hi`` in bank 2 of slice 5 and reads ``BIST_RESULT(5,5)`` as
0x8000004D. That is dimension 2, shard row 333 and table row 0xA6D. The
mapping from address to table row is derived from the ID bits of the data
layout in the plan (section Data layout). The testbench checks the slice,
macro and address of a result, but no run looks up the table row behind it.

Resets during a run
~~~~~~~~~~~~~~~~~~~

.. list-table:: Effect of a reset on a BIST run
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Run
     - ``STATUS`` and ``IRQ_STATUS``
     - ``BIST_RESULT``
   * - ``rst_n``
     - Stops at once and is not started again when the reset ends.
     - Return to reset values (``STATUS`` reads 0x1).
     - Cleared to 0.
   * - ``ctl_rst_n`` alone
     - Goes on and finishes.
     - Kept, and set at the end of the run as usual.
     - Kept.
   * - both
     - As for ``rst_n``.
     - As for ``rst_n``.
     - As for ``rst_n``.

The testbench run ``mbist`` asserts ``rst_n`` 700 cycles into a passing run,
then reads ``STATUS`` as 0x1 ten times and ``BIST_RESULT(0,0)`` as 0. The
run ``mbist_resets`` applies every row of the table to runs that find a stuck
bit in macro 5 of slice 7: ``rst_n`` while the failing result is held, and
``ctl_rst_n`` alone, ``rst_n`` alone and both resets 600 cycles into a run.
After each reset it writes ``BIST_START`` from the cycle in which the reset
ends, which the port takes in its first open cycle (Resets below), and checks
that the run completes with the stuck bit as its only failure. Its checks
are listed in Verification, section Resets during BIST.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - load and lookup of the same row
     - A lookup accepted in a later cycle than the load's ``ld_`` transfer
       sees the new record. A lookup accepted in the same cycle or earlier
       may see the old or the new record.
   * - two lookups of one bank
     - Both are served, in order, row 0 before row 1 and an older beat
       first. The second reads one cycle after the first. A bank holds 14
       credits, one for each lookup sent to it and not yet read, so from an
       idle engine seven beats whose two rows go to one bank are taken in
       seven consecutive cycles. When the bank's credits run out, the router
       stalls the beat and ``in_tready`` falls. Results still retire in
       acceptance order.
   * - loads and lookups of one bank
     - A record write takes the macro ahead of queued lookups, so the
       lookups of a bank wait for as long as loads to that bank continue,
       and ``in_tready`` can stay low for the whole burst.
   * - two loads of one row
     - Applied in order, the later wins.
   * - register write during traffic
     - See Draining writes below.
   * - register read during traffic
     - Served without stopping traffic. With no transfer ahead of it, a read
       raises ``csr_rvalid`` 6 ``clk`` cycles after its address handshake for
       a top register and at most 18 for a slice register (12 for slices 3
       and 4, 18 for slices 0 and 7, and for ``FIELD_*`` and
       ``PROJECT_FIELD``, which are read from slice 0). ``RANGE_ERRORS``
       counts an ID when the router issues its beat, so the IDs of beats
       still waiting in the ingress skid buffer are not yet counted.
   * - read and write presented in the same cycle
     - Served one after the other in either order. A read of the written
       register returns the old or the new value.
   * - ``RANGE_ERRORS`` clear while IDs are counted
     - The out-of-range IDs of a beat issued in the cycle of the clear may
       be counted or not. Later beats are counted.
   * - ``SURVIVORS`` clear while survivors leave
     - Transfers that ended before the write was accepted are cleared, and
       transfers after ``csr_bvalid`` are counted. A transfer in between
       may be counted or not (release 1.3).
   * - ``IRQ_STATUS`` clear as a run finishes
     - The set wins, and the bit stays 1.
   * - BIST against traffic
     - ``BIST_START`` drains like the other draining writes, and both stream
       ports stay held until every slice's BIST has finished. The run leaves
       the tables overwritten.
   * - ``BIST_START`` while a run is in progress
     - The running test goes on and its results stand. The write responds,
       and the stream ports stay held until that run has finished.
   * - draining write with ``out_tready`` held low
     - The write does not respond until the rows in the reorder buffer have
       retired. Up to two formed beats may still wait on ``out_``, and they
       carry the old setting.

Draining writes
~~~~~~~~~~~~~~~

Writes to ``DIM_ENABLE``, ``OUTPUT_SELECT``, ``FIELD_*``, ``PROJECT_FIELD``
and a write of 1 to ``CONTROL.BIST_START`` drain the engine. The register
file drops ``in_tready`` and ``ld_tready``, waits one more cycle, so that a
beat taken into a skid buffer in the cycle of the drop is counted, and then
waits until no row or record is left in the engine. It then applies the
write and responds.

At the ports, ``in_tready`` and ``ld_tready`` fall within 8 ``clk`` cycles
after the write is accepted, or after the response of a transfer taken before
or with it, and stay low until ``csr_bvalid`` rises. Every beat accepted
before the write response uses the old setting, and the new setting applies
exactly to the beats accepted after it. Reads and other writes never drain.
A write of 0 to ``CONTROL`` has no effect and does not drain.


Resets
------

Each reset must be held for at least its minimum length (plan, section
Resets), and the two may be asserted in any order or together. No port
accepts a transfer while the logic behind it is in reset.

Both resets are synchronized by two flops in their own clock domain. For
``rst_n``, call E0 the first ``clk`` rising edge at which ``rst_n`` is low.
The synchronized reset reaches the AXI4-Lite engine from E1, and the core's
own reset follows two ``clk`` cycles later, from E3. The core's logic is
therefore in reset in the cycle that ends at E4 and takes its reset values at
E4. For ``ctl_rst_n``, C0 is the first ``ctl_clk`` rising edge at which
``ctl_rst_n`` is low, and the AXI4-Lite engine is in reset from C1 and takes
its reset values at C2. A port accepts a transfer at an edge only when its
logic was out of reset in the cycle before that edge, so no port may accept
at E4 (or C2) or later until its reset ends. The edges in the table are the
first at which the port shows the value, and they hold until the reset ends.

.. list-table:: Port behavior at the start of a reset
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port
     - ``rst_n`` alone
     - ``ctl_rst_n`` alone
     - both
   * - ``in_tready``, ``ld_tready``
     - 0 at E4 and later
     - not affected
     - 0 at E4 and later
   * - ``out_tvalid``
     - 0 at E5 and later
     - not affected
     - 0 at E5 and later
   * - ``csr_awready``, ``csr_wready``, ``csr_arready``
     - 0 at the first ``ctl_clk`` edge at E4 or later
     - 0 at C2 and later
     - 0 from the earlier of the two
   * - ``csr_bvalid``, ``csr_rvalid``
     - a transfer that the core had not finished answers ``SLVERR``
     - 0 at C3 and later
     - 0 at C3 and later
   * - ``csr_irq``
     - follows ``IRQ_STATUS`` and ``IRQ_ENABLE``, which return to 0 at E4
     - 0 at C3 and later
     - 0 from the earlier of the two

A beat on ``in_`` or ``ld_`` accepted at E3 or earlier has been taken before
the reset. Rows still in the engine are lost with the rest of the traffic,
and a load lands as the table Effect of each reset gives. ``out_tvalid`` is a
registered output, and a beat that the egress still offers at E4 is whole,
so it may be taken at E4. ``ctl_clk`` rises with every other ``clk`` edge,
so the AXI4-Lite readies, which are ``ctl_clk`` flops, take the synchronized
reset at E2 or E3 and are 0 at the next ``ctl_clk`` edge (E4 or E5). The
core's reset is delayed to E3 so that it never starts before that ``ctl_clk``
edge. A register transfer accepted at E2 or E3 has been taken before the
core's reset and is answered like any other transfer in progress (next table).

When a reset ends, call R0 the first ``clk`` rising edge at which ``rst_n``
is high again, and D0 the first ``ctl_clk`` rising edge at which
``ctl_rst_n`` is high again. With ``test_mode`` at 0 and no transfer
outstanding on the port, each port opens exactly at the edge in the next
table, which is the first edge at which it shows 1. A transfer that you offer
from the end of the reset is therefore taken at that edge. ``in_`` and
``ld_`` open after every slice has left reset, and the AXI4-Lite port after
the toggle handshake has been set up again (plan, section Toggle handshake
after a reset). ``out_tvalid`` stays 0 until a beat taken after the reset
leaves.

.. list-table:: Port behavior at the end of a reset
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port
     - ``rst_n`` alone
     - ``ctl_rst_n`` alone
     - both
   * - ``in_tready``, ``ld_tready``
     - 1 at R7
     - not affected
     - 1 at R7
   * - ``csr_awready``, ``csr_wready``, ``csr_arready``
     - 1 at the first ``ctl_clk`` edge at R9 or later
     - 1 at D4, or once the core has finished a transfer that it took before
       the reset. A BIST run in progress does not hold the port.
     - 1 at the later of the two
   * - ``csr_irq``
     - 0 until a run finishes with ``IRQ_ENABLE`` at 1
     - follows ``IRQ_STATUS & IRQ_ENABLE`` again from D3
     - as for ``rst_n``

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What you see
   * - ``rst_n`` alone
     - Beats accepted before E4, rows in flight and a beat waiting on
       ``out_`` are lost. A load accepted before E0 has reached its table,
       and one accepted at E3 is lost. From E0 to E2 a load lands only in
       the slices nearer the center band: slices 3 and 4 up to E2, 2 and 5
       up to E1, and 1 and 6 at E0. The tables keep their other contents.
       Every register returns to its reset value, a BIST run stops, and the
       row position restarts at 0. A register transfer that the core had not
       finished answers ``SLVERR`` (a read with data 0). One that it had
       finished answers ``OKAY``. A write whose address was taken before the
       port closed and whose data is taken after it reopens is executed after
       the reset and answers ``OKAY``. ``in_tready`` and ``ld_tready`` rise
       at R7, after every slice has left reset, and a beat may be accepted at
       R7.
   * - ``ctl_rst_n`` alone
     - The AXI4-Lite port drops its readies and its responses. A transfer in
       progress gets no response. If the core had already taken it, the
       core still completes it, including the drain of a draining write.
       Traffic and register contents are not affected. After the reset ends,
       the port accepts nothing until the core has finished, and then
       accepts a transfer in its first ready cycle.
   * - both
     - As for ``rst_n``, except that a register transfer in progress gets no
       response. The AXI4-Lite port opens once both resets have ended and
       every slice has left reset.

The register handshake between the two clocks is never replayed or lost by a
reset of one side. After a core reset, the core takes the control side's
request as already answered, without executing it. After a control reset,
the control side takes the core's last acknowledge as its own request state
before it accepts anything. An old write is therefore never executed again,
and no response is given for a write that was not done.
