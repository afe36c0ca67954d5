Casper-JPU
==========

Casper-JPU is the join-index star-probe engine of the columnar analytics
accelerator. A fact row arrives as four 16-bit row IDs, one for each
dimension table. The engine looks up every ID in its dimension table, tests
the record against that dimension's range predicates, and passes the row on
only when all four dimensions pass. It takes two fact rows per cycle at
1.0 GHz in ASAP7.

The top level, ``casper_jpu``, places one hardened partition, ``bank_slice``,
eight times (``u_slice0`` to ``u_slice7``). Each slice holds a 512-row shard of
the four tables in eight ``fakeram_256x64`` macros (16.72 x 42.0 um, 218 ps
clock to output, pins on one long edge on M4), so the engine holds 64 macros.
The design is about 193,000 cells as placed (estimate).

The ports and registers, as you see them from outside, are specified in the
interface specification.


Function
--------

The ingress port (``in_``) carries two fact rows per beat. The router decodes
the eight IDs of a beat, sends each one to the bank that holds its row, and
gives the beat one pair of rows in the reorder buffer. Each bank reads the
record, evaluates the predicates, and returns a pass bit and one projected
code. The return merge writes the results into the reserved rows, and the
retire stage frees the head pair in order, packs its survivors into lane 0
first and sends them on the egress port (``out_``). The load port (``ld_``)
writes records into the tables, and software reaches the registers over
AXI4-Lite at 500 MHz.

.. list-table:: Top units
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Job
   * - ingress
     - skid buffer on ``in_``, with ``in_tready`` from a flop
   * - load
     - skid buffer on ``ld_``, and record writes onto the request buses
   * - router
     - decodes the IDs of a beat, checks the credit counter of each addressed
       bank and a free reorder-buffer pair, then issues the whole beat in one
       cycle or stalls it
   * - request drivers
     - one register stage onto the north bus (slices 3 to 0) and one onto the
       south bus (slices 4 to 7)
   * - return merge
     - takes up to two results per dimension from each bus and writes at most
       two per dimension per cycle into the reorder buffer, oldest first
   * - reorder buffer
     - 20 pairs of rows in flops, each row holding its expected-dimension
       mask, and done, pass and code for every dimension
   * - retire and egress
     - frees the head pair in one cycle, compacts its survivors, counts row
       positions, and drives the ``out_`` register and skid buffer
   * - control
     - AXI4-Lite engine on ``ctl_clk``, the register file on ``clk``, and
       access to slice registers over the buses
   * - reset and test
     - reset synchronizers, the reset pipeline to the slices, scan and test
       mode control

A slice contains one bank per dimension, one register stage of each bus, the
slice registers and a BIST controller. A bank contains a queue of
``QUEUE_DEPTH`` entries, two macros (``u_ram_lo`` and ``u_ram_hi``), each
behind a ``macro_collar``, and the predicate unit.


Data layout
-----------

A dimension table has 4,096 rows spread over the eight slices. The bits of
an ID are used as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ID bits
     - Use
   * - [2:0]
     - slice
   * - [11:3]
     - row in the slice's 512-row shard
   * - [11]
     - macro of the bank (0 selects ``u_ram_lo``, 1 selects ``u_ram_hi``)
   * - [10:3]
     - macro address
   * - [15:12]
     - must be 0, otherwise the ID is out of range

Interleaving on the low bits spreads sequential IDs over every slice. A
record is 64 bits and holds four 16-bit codes, code ``f`` in bits
[16f+15:16f]. For each dimension and field there is an enable, an inclusive
unsigned low and high bound, and for each dimension a projection select. A
lookup passes when every enabled field lies within its bounds, and it returns
the pass bit and the selected code.

The range check applies only to enabled dimensions. A disabled dimension
issues no lookup, passes, returns code 0 and counts no error, whatever its ID.
An enabled dimension with an out-of-range ID issues no lookup, fails and is
counted in ``RANGE_ERRORS``. The router writes each row's expected-dimension
mask into the reorder buffer at issue, with done already set for a disabled
dimension or an out-of-range ID. Retirement never reads the live enables.


Pipeline and latency
--------------------

Every step below ends in a register. The count is for a row whose IDs go to
a far slice (slice 0 or 7) with no contention.

.. list-table:: Far-slice latency
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - handshake at ``in_``, beat into the ingress skid register
   * - 1
     - router decides and issues, request driver register
   * - 2 to 5
     - request stage in slices 3, 2, 1, 0 (south bus: 4, 5, 6, 7)
   * - 6
     - bank queue into the head register (bypassed into the head when the
       queue is empty)
   * - 7
     - head register through the write-or-read select and the collar mux to
       the macro pins, macro captures the address
   * - 8
     - macro read (218 ps), predicate, bank result register
   * - 9 to 12
     - return stage in slices 0, 1, 2, 3
   * - 13
     - return merge, reorder-buffer write
   * - 14
     - retire, egress register
   * - 15
     - ``out_tvalid`` is high with the beat

The far-slice latency (``far_latency_cycles``) is 15 cycles against the limit
of 18. A nearer slice skips the stages that it does not pass through (slice 3
has its request stage in cycle 2 and its return stage in cycle 9). At most
three stages may be added on this path, and a bus stage counts twice because
the request and return buses both cross it.


Request and return buses
------------------------

Each half of the die has a request bus running out from the center and a
return bus running back. Every slice holds exactly one register stage of
each. A slice takes what is addressed to it and passes the rest on. The lane
index is ``2*d + k`` for dimension ``d`` and lane ``k``, and lane ``k`` of a
dimension always carries row ``k`` of its beat.

.. list-table:: Request bus (``req_in_*`` and ``req_out_*``, never stalls)
   :header-rows: 1
   :widths: 35 10 55

   * - Field
     - Bits
     - Meaning
   * - ``lookup_valid``
     - 8
     - lookup lane valid
   * - ``lookup_slice``
     - 24
     - target slice, 3 bits per lane
   * - ``lookup_row``
     - 72
     - ID[11:3], 9 bits per lane
   * - ``lookup_tag``
     - 56
     - 7 bits per lane: wrap, pair (0 to 19), row
   * - ``write_valid``, ``write_slice``, ``write_dim``
     - 1, 3, 2
     - record write and its target bank
   * - ``write_row``, ``write_data``
     - 9, 64
     - row and record
   * - ``reg_valid``, ``reg_write``, ``reg_broadcast``
     - 1, 1, 1
     - register access, write or read, write to every slice
   * - ``reg_slice``, ``reg_addr``, ``reg_wdata``
     - 3, 7, 32
     - target slice, slice register word address, write data

The request bus is 284 bits wide.

.. list-table:: Return bus (``ret_in_*`` and ``ret_out_*``)
   :header-rows: 1
   :widths: 35 10 55

   * - Field
     - Bits
     - Meaning
   * - ``result_valid``
     - 8
     - result lane valid (stalls)
   * - ``result_tag``
     - 56
     - 7-bit tag per lane
   * - ``result_pass``
     - 8
     - pass bit per lane
   * - ``result_code``
     - 128
     - projected code per lane
   * - ``credit``
     - 16
     - one bit per bank of the half, bit ``4*slice_id[1:0] + d``
   * - ``reg_valid``, ``reg_rdata``
     - 1, 32
     - register response, read data (0 for a write)
   * - ``bist_busy``, ``bist_fail``
     - 1, 1
     - OR of every slice's BIST busy and fail flags
   * - ``ret_in_ready`` (out), ``ret_out_ready`` (in)
     - 4
     - one ready per dimension, running against the results

The return bus is 251 bits wide plus the four ready bits, so each bus edge of
a slice has 539 pins. Credits, register responses and BIST status never
stall. The top ties the ``ret_in_*`` inputs of slices 0 and 7 to 0 and leaves
their ``req_out_*`` and ``ret_in_ready`` outputs open. A slice merges its
own register response into its neighbour's lane by OR, so ``reg_rdata`` must
be 0 while ``reg_valid`` is 0, as every slice drives it.


Flow control
------------

Lookups are sent against credits. The router holds a counter for each of
the 32 banks, set to ``QUEUE_DEPTH`` at reset and decremented for each lookup
it sends. A bank returns a credit on the return bus when it issues a read. A
bank issues a read only when its result has a reserved place in the result
register or the return stage, and results always drain into their own
reorder-buffer rows, so no bus can deadlock. Record writes need no credit,
because a write takes the macro ahead of the queued read.

Queue depth
~~~~~~~~~~~

A credit for slice 0 is spent in cycle 1, the read issues in cycle 7, and the
credit passes through the return stages of slices 0 to 3 to reach the router
again, about 12 cycles in all. When every ID of a dimension hits one bank,
the router spends that bank's credits two at a time, one for each row of a
beat, and must wait until two are free. The queue therefore needs the 12
credits of the loop plus two, which makes the floor 14. Below it the hot
far bank loses throughput.

``QUEUE_DEPTH`` counts the head register and may be set from 14 to 24. It is
set to 14. The first flow synthesis at 16 gave 23,467 cells, and placement
with scan flops 24,995, so every depth in the range lands above the planned
22,000 and the smallest is the nearest. Placed at 14, the slice has 24,840
cells, of which 2,058 are tap cells, so 22,782 cells of logic, flops,
buffers and clock gates (run record Bank slice, first placements). The planned size of
the slice is corrected to that figure. The part above the plan comes from
the per-bank write register, a spare result entry per bank and the collar
bypass registers, not from padding.

The loop in the RTL is a little shorter than the estimate above. The
``hot_bank`` bench run, repeated in a scratch copy with ``QUEUE_DEPTH`` at 12
and 13, still gave 1.000 rows per cycle, so 14 keeps two credits of margin
over the measured loop.

Reorder buffer
~~~~~~~~~~~~~~

A pair is allocated in cycle 1 and freed in cycle 14, so it is held for
about 14 cycles. At one beat per cycle 14 of the 20 pairs are in use, and
the other six give six cycles of slack for bank queueing before the router
stalls. Every beat takes one pair, whatever its row count.

Return stages
~~~~~~~~~~~~~

Each return stage holds two entries per lane, four results per dimension.
Its ready output (``ret_in_ready``) comes from a flop and is 1 only when the
stage is sure to have room for two more results of that dimension in the
next cycle. Its ready input (``ret_out_ready``) is used directly, without a
register, and is the one bus input that is not registered in the slice.

The sender sees a ready that is exactly one cycle old. Because the stage
knows in the same cycle whether its own results leave, it can keep its ready
high while it holds two results or fewer per dimension, and two entries per
lane cover the one cycle of delay. A stage then passes one result per lane
per cycle under a steady flow and never overflows. With one entry per lane a
stage could only signal ready when empty and would pass one result every two
cycles. Had the ready input also been registered, the delay would have been
two cycles, and a two-entry stage would overflow when the merge stalls.

Ordering
~~~~~~~~

Each lookup carries a tag, ``{wrap, pair[4:0], row}``, whose upper six bits
are the sequence number. Result ``a`` is older than ``b`` when
``a.wrap == b.wrap ? a.pair < b.pair : a.pair > b.pair``, which holds because
at most 20 pairs are in flight. Every return stage and the merge send the two
oldest results that they hold, because the reorder buffer retires in order and
a young result that overtakes an old one only delays the head. A bank queues
lane 0 before lane 1, and an older cycle first. The lane on which a result
travels on the return bus has no meaning. A return stage with only two
entries left refuses its own bank's result (``local_room`` is 0) while it
still takes its far neighbour's, so there a younger result from farther out
can pass an older local one. The protocol model found no wait beyond the
pipeline depth from it at its size.


Throughput
----------

With evenly spread IDs each bank receives a quarter of a lookup per cycle,
so the engine takes two rows per cycle (``spread_rows_per_cycle``). When every
ID of a dimension hits one bank, that bank's single read per cycle limits the
engine to one row per cycle (``hot_rows_per_cycle``), at any slice. Both are
measured at ``in_`` over a sustained run with ``out_tready`` held high.
Evenly spread IDs send, in every four consecutive beats, one ID of each
dimension to each slice. Uniformly random IDs take about 1.99 rows per cycle
(1.993 to 1.998 over three seeds of the ``workload`` case with random IDs in
its measured beats, a variant that the testbench does not keep).


Control and registers
---------------------

The AXI4-Lite engine runs on ``ctl_clk`` and handles one transfer at a time.
It hands each transfer to the register file on ``clk`` with a request
toggle, and the core answers with its acknowledge toggle. The two clocks are
synchronous and timed together, so the crossing has no synchronizer. Slice
registers are reached over the register lane of the request bus and the
response lane of the return bus. A broadcast write is answered only by slices
0 and 7, and because each bus is in order, a response from both halves means
that every slice has applied it.

A write to an enable, predicate, projection or output-select register, or a
BIST start, completes only when the engine has drained. The register file
drops ``in_tready`` and ``ld_tready``, waits one cycle so that a beat taken
into a skid buffer in the cycle of the drop is seen, and then waits until the
skid buffers, the router's issue register, the request drivers, every bank
queue (every credit counter full), the record-write lanes and the reorder
buffer are empty. It then applies the write and responds. The register map
and what the user sees are in the interface specification.


Test
----

Memory BIST
~~~~~~~~~~~

Each slice has a BIST controller that tests its eight macros in parallel with
March C-: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0),
up(r0), with data all zeros and all ones. That is 10 operations for each of
256 words, or 2,560 cycles. A write of ``BIST_START`` is broadcast to every
slice and drains the engine first. The bus trips, the drain of an idle engine
and the status read add a few tens of cycles, so a whole run takes about
2,600 cycles against the limit of 3,000 (``mbist_cycles``, counted from the
handshake of the ``CONTROL`` write to the first read of ``STATUS`` that
returns ``BIST_BUSY`` at 0). Both stream ports stay held until every slice's
controller has finished, and the run leaves the tables overwritten.

Each collar muxes the macro's inputs to the BIST controller while the BIST
select is 1. One cycle after each read it compares ``rd_out`` with the
expected data, sets its fail flag on a mismatch, and keeps the address of the
first mismatch of the run. For scan, the collar also has a test bypass. A
64-bit register captures the macro inputs folded by XOR, and with
``test_mode`` at 1 it drives the read path in place of ``rd_out``. Scan can
therefore load and observe the logic on both sides of every macro.

Scan
~~~~

Every flop is a scan flop, and registers with a common enable are gated
through the ``clock_gate`` wrapper, whose test enable is ``scan_en``. There
are 24 chains at the boundary, none longer than 2,000 flops.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 25 25 50

   * - Top ports
     - Chain
     - Length
   * - ``scan_in[2s+c]``, ``scan_out[2s+c]``
     - chain ``c`` (0, 1) of slice ``s``
     - 1,734 (3,468 flops for each slice)
   * - ``scan_in[21:16]``, ``scan_out[21:16]``
     - top chains, ``clk`` flops
     - 614
   * - ``scan_in[22]``, ``scan_out[22]``
     - top chain, ``clk`` flops
     - 610
   * - ``scan_in[23]``, ``scan_out[23]``
     - top chain holding every ``ctl_clk`` flop
     - 146

The lengths are those of the signed-off netlists of release 1.0 (chain maps
of ``make views`` in ``make signoff`` on commit ``3b84c2e``), 32,184 flops in
all, of which 4,440 are in the top. They include the return stage entries and
the collar bypass. Each SDFH flop passes the complement of its bit
to the next, and every chain has an even length, so each ``scan_out`` shows
its ``scan_in`` bits with their own polarity. The chain map gives the polarity
at every flop. The chains of a
slice enter and leave on its center-facing edge, and no chain ends on the
first stage of a synchronizer.


Clocks and modes
----------------

``clk`` (1.0 ns) enters in the middle of the west edge, and its tree runs
north and south on M7 with buffers in the channels, to each slice's clock pin
and to the top's flops. ``ctl_clk`` (2.0 ns) is synchronous to ``clk``, with a
rising edge on every other ``clk`` rising edge. It enters on the south edge
and reaches the control logic in the center band. Its insertion delay is
matched to the core tree's at the crossing registers, within a few tens of
picoseconds. Only flat timing of both levels shows that, so the trees are
balanced against it and not against the slice abstract alone. Uncertainty is
30 ps for setup and 8 ps for hold, with 5% OCV, and the macros, which have a
typical view only, get a 10% derate.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 18 12 14 18 24

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
     - BIST select
     - Purpose
   * - ``func``
     - ``clk`` 1.0 ns, ``ctl_clk`` 2.0 ns
     - 0
     - 0
     - free
     - normal operation
   * - ``mbist``
     - ``clk`` 1.0 ns, ``ctl_clk`` 2.0 ns
     - 0
     - 0
     - held at 1
     - at-speed memory test
   * - ``shift``
     - every clock 10 ns
     - 1
     - 1
     - free
     - scan load and unload
   * - ``capture``
     - every clock 10 ns
     - 0
     - 1
     - free
     - scan capture through the test bypasses

The values are set by case analysis. The BIST select is left free in
``func``, so that the select register's own paths and both legs of every
collar mux are timed there. Every mode is timed for setup and hold at the
slow and the fast corner. The ``capture`` mode exists because no other mode
times the collar bypass and the reset bypass with ``scan_en`` at 0. Its short
paths (the projected-code path, for example) need hold repair at the fast
corner, so the flow repairs hold in it and flat timing covers it at both
levels.


Resets
------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both
are active low and asynchronous at the ports. Each passes through its own
``reset_sync`` (two flops, bypassed in test mode) in its own domain. Every
flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous
one, and every clock gate's enable includes the reset so that a gated
register takes its reset value even when its functional enable is low.

The AXI4-Lite readies are ``ctl_clk`` flops, so they can fall only on a
``ctl_clk`` edge, one or two ``clk`` cycles after the synchronized core reset
is seen. The AXI4-Lite engine therefore takes the synchronizer's output
directly, and the core's own reset passes two more ``clk`` flops first (also
bypassed in test mode). The readies are then low before the core's logic
enters reset, whichever ``clk`` edge carries the ``ctl_clk`` edge. Gating the
readies at the ports by the core reset instead would make a one-cycle path
from a ``clk`` register to a ``ctl_clk`` output, against the 1.1 ns budget
outside the port, which no layout can meet. The core reset reaches each slice
through its registered ``rst_n`` port. The path from the delayed core reset
to the flops of every slice has at most three registers (the top's stages
and the slice's own input register), and the same number for every slice.
The ingress and load readies are gated by the core reset itself, so that
they are 0 in the first cycle in which their logic is in reset (interface,
section Resets).

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears the ingress and load skid buffers, the router and its credits,
       both buses, every bank queue and BIST controller, the reorder buffer,
       egress, the row position count and every register (top and slice) to
       its reset value. Rows and records in flight are lost. The tables in
       the macros keep their contents. ``in_tready``, ``ld_tready`` and every
       AXI4-Lite ready are low until every slice has left reset. A register
       transfer that the core had not finished answers ``SLVERR``.
   * - ``ctl_rst_n``
     - Clears the AXI4-Lite engine. A transfer in progress gets no response,
       although a transfer already handed to the core still completes there.
       Traffic and register contents are not affected. The AXI4-Lite port
       accepts nothing until the reset has ended and the core is not busy.

Toggle handshake after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control side holds ``req_toggle`` with the request fields, and the core
holds ``ack_toggle``. The core executes a request only when the two differ
and the control side reports that it is out of reset and synchronized. Two
rules keep a reset of one side from replaying or losing a transfer:

* After a core reset, the core sets ``ack_toggle`` to ``req_toggle`` without
  executing anything. A transfer that was pending when the core reset took
  effect answers ``SLVERR``.
* After a control reset, the control side waits until the core is not busy,
  sets ``req_toggle`` to ``ack_toggle``, and only then raises its readies.

A stale acknowledge from before a control reset is therefore never taken for
a new transfer, and an old request is never executed again after a core
reset.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be held low for at least 8 ``clk`` cycles, and ``ctl_rst_n`` for
at least 4 ``ctl_clk`` cycles (also 8 ``clk`` cycles). The lengths are derived
as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Need
     - ``rst_n`` (``clk``)
     - ``ctl_rst_n`` (``ctl_clk``)
   * - cycle lost in the two-flop synchronizer to metastability
     - 1
     - 1
   * - reset pipeline to the slices, during which the top is already in reset
     - 3
     -
   * - top and every slice in reset together for one ``ctl_clk`` cycle, so
       that the control side sees the core in reset on one of its edges and a
       result or credit sent by a slice just before its own reset lands in a
       top that is still in reset
     - 2
     -
   * - one edge that clears every flop of the domain
     -
     - 1
   * - control side held one more cycle, so that the core sees its
       synchronized flag low before the control side leaves reset
     -
     - 1
   * - margin
     - 2
     - 1
   * - minimum length
     - 8
     - 4

Both resets may be asserted together, in any order and overlap. The engine
then behaves as after each reset alone. ``in_`` and ``ld_`` open at R7 after
``rst_n`` ends, and the register port once both have ended and the handshake
has been adopted.


Power and IR drop
-----------------

The IR-drop limit of 3% per rail is split as 1.0% in the slice and 2.0% in
the top, because the drops of the two levels add. It holds in ``func`` and
``mbist``. Power uses 2.0 mW per active macro (estimate), which gives about
25 mW per slice and 210 mW in all (planning estimates; the workload run of
release 1.0 reads 41.5 mW per slice and 340.8 mW in all, see the integration
notes). In ``mbist`` all 64 macros are
active.

The slice grid uses M1 and M2 rails with M5 and M6 straps, joined to each
macro's M4 rails, and its supply pins are on M6. The top adds M7 straps over
everything and M8 and M9 straps above, with M1, M2, M5 and M6 in its own
regions. The top is fed on M9 from bump pads about 16 um wide, 50 um apart
for each rail. Each pad is modelled as the set of M9 strap points under it,
because a single point for each bump gave close to 3% in the top alone at
this power density.
About 1.35% is expected in the top with the pad model (estimate). The bump
model is an assumption, stated again in the integration notes.


Floorplan
---------

The die is a 6:1 strip of 161.62 x 969.72 um, between the column-scan units on
the west long edge and the aggregation units on the east long edge. Slices 0 to 3
stack north of a center band and slices 4 to 7 south of it. Slices 4 to 7 are
mirrored about the x axis (MX), so a slice's center-facing edge is always its
logical south edge. Slices 0 and 7 are the far slices.

.. list-table:: Vertical budget
   :header-rows: 1
   :widths: 30 20 50

   * - Region
     - Height (um)
     - Contents
   * - north margin
     - 1.2
     -
   * - slices
     - 8 x 111.24
     - 159.62 um wide, 1 um from the west and east edges
   * - channels
     - 6 x 5
     - repeaters, clock buffers, slice ID ties
   * - center band
     - 40.6
     - router, reorder buffer and control, about 3,000 um2 of cells at about
       50% density (estimate), grown by 0.6 um to keep the strip at 6:1
   * - south band
     - 8
     - buffers of the south-edge pins
   * - total
     - 969.72
     -

Adjacent slices are 5 um apart, and every gap between two slices is at most
12 um wide. The center band is not a channel. It is the top's own placement
region and lies between slices 3 and 4, which abut it.

.. list-table:: Slice positions (lower-left corner of the placed outline)
   :header-rows: 1
   :widths: 30 25 25 20

   * - Instance
     - x (um)
     - y (um)
     - Orientation
   * - ``u_slice0``
     - 1.0
     - 857.28
     - R0
   * - ``u_slice1``
     - 1.0
     - 741.04
     - R0
   * - ``u_slice2``
     - 1.0
     - 624.80
     - R0
   * - ``u_slice3``
     - 1.0
     - 508.56
     - R0
   * - center band
     - 1.0
     - 467.96
     -
   * - ``u_slice4``
     - 1.0
     - 356.72
     - MX
   * - ``u_slice5``
     - 1.0
     - 240.48
     - MX
   * - ``u_slice6``
     - 1.0
     - 124.24
     - MX
   * - ``u_slice7``
     - 1.0
     - 8.0
     - MX

Slices stand 116.24 um apart (slice pitch), and this pitch sets the lengths of
the mirrored trunk's stages.

Slice
~~~~~

A slice was planned at 148 x 102.6 um and is placed at 159.62 x 111.24 um
(run record Bank slice, first placements). In the planned layout, two rows of banks, each 42 um tall, hold two
banks side by side. A bank places its two macros at the ends of its 40.5 um
logic region with their pin edges facing it (MY on the west, R0 on the east),
so a row is 4 x 16.72 + 2 x 40.5 = 147.9 um wide. The middle band between the
rows (148 x 18.6 um) holds the bus stages, the slice registers and the BIST
controller.

The eight macros take 5,618 um2, and the cells about 2,400 um2 (estimate),
which puts the slice at 53% with the macros counted. These figures are the
plan's. The outline is set after the first placement with scan flops, from
the measured cell area plus the growth expected up to routing (10 to 20%), so
that the routed slice is at 53%. The measured figures will replace these, and
if a slice or the band must grow, the die grows in both directions to stay
at 6:1.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Place
   * - slice bus pins
     - M5, on the north and south edges. Each ``req_out`` and ``ret_in`` pin
       lies directly above its ``req_in`` or ``ret_out`` twin, so the top
       joins neighbours with straight vertical wires.
   * - slice service pins
     - ``clk``, ``rst_n``, ``slice_id``, ``scan_en``, ``test_mode``, ``scan_in``
       and ``scan_out`` on the center-facing edge
   * - slice supply pins
     - M6
   * - top ``in_`` and ``ld_``
     - central third of the west edge
   * - top ``clk``
     - middle of the west edge
   * - top ``out_``
     - central third of the east edge
   * - top control and test
     - ``ctl_clk``, ``rst_n``, ``ctl_rst_n``, ``csr_*``, ``scan_*`` and
       ``test_mode`` on the south edge

Layers and cells
~~~~~~~~~~~~~~~~

The slice routes on M1 to M6. The top routes up to M7, over the slices on M7
and with buffers in the channels. M8 and M9 carry power only. At most 25% of
the cells at each level are SLVT.


Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Budget
     - Figure
   * - cells
     - 22,000 for each slice (estimate) and 26,400 in the top. The limits
       set 44,000 and 34,000, and sign-off allows synthesis 1.5 times that.
   * - flops
     - 3,468 for each slice and 4,440 in the top (release 1.0), so chains
       of 1,734 at most
   * - latency
     - 15 of 18 cycles, far slice
   * - BIST
     - about 2,600 of 3,000 cycles
   * - request bus ports
     - registered at both ends, 550 ps inside the slice on ``req_in_*`` and
       350 ps on ``req_out_*``, 100 ps for the channel
   * - return bus ports
     - 650 ps inside on ``ret_in_*`` and ``ret_out_ready`` (used directly, so
       the stage's compare and select lie behind the pin), 250 ps on
       ``ret_out_*`` and ``ret_in_ready`` (straight from flops), 100 ps for the
       channel
   * - clock-gate enables
     - timed to the gate's own clock, which leads the registers that it
       gates by the depth of their subtree (about 200 ps for
       ``u_reorder_buffer.u_result_gate``, 120 registers). An enable reached
       from slice ports therefore has about 450 ps of the top's 650 ps, and
       carries no age compare. The result gate's enable is the OR of the
       merge candidates' valid terms (``write_any``).
   * - top ports
     - 400 ps input on ``in_`` and ``ld_``, 400 ps output on ``out_``, 1.1 ns on
       ``csr_*``, 5 ns on scan ports
   * - AXI4-Lite
     - 0.9 ns inside the die, for about 470 um of buffered wire from the
       south edge to the control logic
   * - macro read path
     - 218 ps plus 10% derate, then predicate and result register
   * - macro input path
     - head register through select and collar mux to the pin, 50 ps setup
   * - IR drop
     - 1.0% slice plus 2.0% top, against 3% per rail
   * - SLVT
     - at most 25% of cells

Top size
~~~~~~~~

The top was first planned at 17,000 cells. Release 1.0 synthesized it to
20,564 cells, and the routed top after repair and the ECO holds 26,357, so the
planned size of the top is now 26,400. The growth comes from the physical
flow rather than the logic, as the cell names of the release database show.
The logic counts fewer cells there than after synthesis, because the flow
takes out synthesis buffers before placement.

.. list-table:: Top cells in release 1.0 (routed database after the ECO)
   :header-rows: 1
   :widths: 60 20

   * - Cells
     - Count
   * - synthesized logic with its flops and clock gates
     - 18,471
   * - hold buffers, mostly on scan and port paths
     - 4,007
   * - repair buffers along the 970 um strip (``place``, ``wire``,
       ``rebuffer``, ``clone``, ``split``)
     - 1,910
   * - port buffers
     - 366
   * - clock trees, slice trunk, taps and delay buffers
     - 1,059
   * - tie cells
     - 544
   * - total
     - 26,357

Most of the growth is hold repair. Scan paths between neighbouring flops
and port paths against their budgets have little delay of their own, and the
fast corner needs a buffer or two on each. Long nets between the center band
and the far slices take repeaters.

Clock balance
~~~~~~~~~~~~~

The top's clock is balanced to three bounds, which ``make top-clocks``
checks at both corners on the extracted ECO database and fails on a miss.
A figure at global route only tracks progress, because detailed routing adds
detours and coupling that no later balance sees. On the spine the slice pin
spread grew from 14.1 ps at global route to 58.2 ps on extraction (run
record Top clock balance and the rebuilt top, Third route).

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Figure
     - Bound
     - Derived from
   * - spread of the eight slice clock pins
     - 20 ps
     - the 100 ps channel share of a bus hop
   * - ``ctl_clk`` after ``clk`` at the crossing registers (means)
     - within 25 ps
     - hold of a direct crossing path
   * - clock arrival of a port register from the mean of its clock
     - 50 ps
     - the port budgets, as the limits give it

Every bus hop is budgeted to exactly one cycle, 350 + 100 + 550 ps on the
request bus and 250 + 100 + 650 ps on the return bus, and each slice meets
its share against the mean arrival at its own registers. The 100 ps of the
channel must therefore hold everything that the two slices' budgets leave
out. The wire across the 5 um channel with one repeater takes about 30 ps at
SS. The 5% OCV derate acts on the two clock paths below their last shared
buffer, the slice's own tree (177 to 286 ps at SS) and its tap and delay
buffers, about 2 x 0.05 x 500 ps = 50 ps. That leaves 20 ps for the
offset between the two slices' registers, which is the spread of their clock
pins. The same bound is meant to serve a hop between a slice and the top's
registers, since the top's registers are held the slices' own latency after
the mean slice pin (``TOP_SLICE_LATENCY_PS``, 255 ps). That figure is the
slow corner's. The trunk and the register trees scale differently between
the corners, so at FF the slices' registers stand up to about 60 ps after
the top's (``make top-clocks`` prints the range at each corner), and the
request hops into slices 3 and 4 need hold buffers that the slow-corner
figure does not foresee. Holding the top's registers by a figure for each
corner is not built.

``ctl_clk`` and ``clk`` meet at the register handshake and the response
registers, in both directions. An offset between the two trees shortens one
direction's setup and the other's hold by the same amount, and hold binds
first. The fastest clock-to-output of a scan flop at FF is about 40 ps
(``SDFHx1``, flat timing of the signed-off top), its hold time about 5 ps and
the hold uncertainty 8 ps, so an offset within 25 ps keeps a direct
register-to-register crossing path free of hold buffers.

The stream and register ports are budgeted from the mean clock arrival at
the registers of each clock (400 ps outside on ``in_``, ``ld_`` and
``out_``, 1.1 ns on ``csr_*``). A port register whose clock arrives early or
late moves its own path against that budget, and the limits allow 50 ps.

Insertion delay costs margin where it is not shared. The trunk and the
register trees hang on one root buffer next to the ``clk`` port, so that
the port net and root are common to every path, and the inner slices' pins
are padded only up to the latest outer one.

Mirrored slice clock trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow builds one of two slice trunks, chosen by ``TOP_TRUNK`` in the
top's flow configuration. The default is the mirrored trunk described below.
The spine, which releases 1.0 and 1.1 build, stays selectable. It runs from
the center outward with one BUFx12 stage in front of each slice and a tap
per slice, and the inner slices get delay stages ahead of their taps, so
that all eight see the same count. You select it with ``TOP_TRUNK=spine`` on
the make command line (for example ``make top-grt TOP_TRUNK=spine``). Give
every later target on that build the same setting, because the routing hooks
and ``make top-clocks`` read it too. Both trunks build into the same results
folder, so those scripts tell the trunk from the database (the ``clkpad_``
cells) and stop when ``TOP_TRUNK`` names the other.

Each half of the mirrored trunk is the mirror image of the other about the
center band. A slice's clock pin stands on its center-facing edge, so the
four pins of a half lie on four levels one slice pitch apart (116.24 um):
the band for the inner slice and the three channels beyond it. Every slice
pin is reached through the same cells and nearly the same wire: the root,
three BUFx12 stages that each carry the wire delay of one pitch on M7, a
BUFx12 tap that drives about 40 um across its channel, and a BUFx12 beside
the pin. The global router holds only clock nets that drive no register
clock pin to the clock layers, and a slice's ``clk`` pin counts as one, so
without the pin buffer the tap's run was a leaf net and took 37 um of M2 on
one slice and none on its twin. Where a
path must end on the level where a stage started, that stage runs across the
band or its channel on M4 for 0.69 of a pitch (80.2 um), since M4 has 2.1
times the resistance and capacitance product of M7 a micron.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Level
     - Slices
     - Stages after the root
   * - 3
     - 0 and 7
     - spine 0 up, spine 1 up, spine 2 up, tap from the east
   * - 2
     - 1 and 6
     - spine 0 up, spine 1 up, across the channel, tap from the west
   * - 1
     - 2 and 5
     - spine 0 up, up, down, tap from the east
   * - 0
     - 3 and 4
     - spine 0 up, down, across the band, tap from the west

Every trunk cell stands in the band or a channel and is held there once
legalized. Each vertical run has a column of its own, in the middle of a gap
between the M7 power straps (5.4 um apart), so that no two runs share a
column and none starts under a strap. Because every path carries the same
share of cell and wire delay, a balance made at SS holds at FF, where cells
speed up and wires do not, and delay cells are added only for what routing
leaves, ahead of the taps. Clock nets that drive clock buffers route on M4
to M7, and leaf nets (the register trees' last level and the 2 um stubs from
the pin buffers) on M2 to M7. The trunk nets carry a spacing-only rule of
twice the default on M4, M6 and M7, so that no signal runs on the track next
to them. The control and test nets of the south edge cross slices 4 to 7 on
M7, and on the next track such a net added 13.5 fF to a 14 fF spine net of
release 1.0. A wider rule, with M5 added and two clear tracks on M7, sent
eight vertical stages to M5 with 70 to 86 um of detour at global route, and
the slice pins arrived 60 to 150 ps later, so it is not used.

The mirrored trunk was routed in detail, extracted, mended by the ECO and
signed off (run record Mirrored trunk through detailed routing). The ECO's
Vt trim of the tap drivers and delay buffers brings it inside every bound of
``make top-clocks``: the slice pins spread 3.6 ps at SS and 6.5 ps at FF,
``ctl_clk`` stands 1.2 and 7.8 ps from ``clk`` at the crossing registers, and
the port registers lie within 40.7 and 26.8 ps of their mean. Routed, before
the trim, the pins spread 25.3 ps at SS, because the router gave the north
spine 29 to 40 um of detour and the south one 2 um. The spacing rule kept
every M7 stage's coupling under 1.2 fF. These items are open:

- the north and south routes, which are still not mirror images,
- the top's registers, which stand 290 ps after the slice pins on the routed
  base against the planned 255 ps, so that return paths from slice outputs
  into merge registers needed 172 hold buffers in the ECO,
- the offset of the slices' registers from the top's at FF (up to 46.7 ps
  after them).

The router's issue decision and the retire-and-compact step are the two
hardest single-cycle paths in the top. The collar mux adds a gate to the
macro address and enable paths, and the test bypass adds one to the read
path.
