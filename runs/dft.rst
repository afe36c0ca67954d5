Scan and four-state simulation
==============================

Three simulation checks cover what sign-off does not trace: a shift through
every scan chain of the placed netlists, one capture through the collar
bypasses of the placed slice, and a four-state run of the RTL in which no
control output may be unknown after reset. Each prints its progress and ends
in one ``PASS`` or ``FAIL`` line, with a nonzero exit on failure or when it
cannot run.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Command
     - What it runs
     - Time
   * - ``make dft-xstate``
     - Icarus on the RTL of ``designs/casper_jpu.json`` and ``tb/models``
     - 4 s
   * - ``make dft-scan-slice``
     - shift through both chains of the placed slice
     - 69 s
   * - ``make dft-capture``
     - shift in, one capture, shift out, on the placed slice
     - 158 s
   * - ``make dft-scan-top``
     - shift through all 24 chains of the placed top, with the placed slice
       netlist linked into every ``bank_slice`` instance
     - 15 min 45 s
   * - ``make dft-faults``
     - the first three checks on bad inputs, each of which must fail
     - 4 min

``make -j4 dft`` runs the four checks at once. Each is a single Icarus
process. The scan checks read ``3_place.odb`` of both levels and the slice's
``scan_chains.tsv``, so you run ``make slice-place top-place`` first. They
do not rebuild either database.

How the scan checks work
------------------------

``tests/dft/netlist.tcl`` writes a Verilog netlist from each placed database
with ``write_verilog``, leaving out taps and fill. Before it writes, it
follows every chain in the database from ``scan_in[k]`` to ``scan_out[k]``
through buffers, and it fails if a net feeds no scan input or more than one.
The slice's trace must equal its listing flop for flop. The top writes no
listing, so its own chains take their lengths from this trace, and a slice
on a top chain counts as the length of its chain in the slice listing. Every
scan flop must lie on a chain (3,468 of 3,468 in the slice and 4,431 of
4,431 in the top).

The netlists run in Icarus on the kit's own cell models. L and SL cells are
mapped onto the RVT models, which have the same functions. The sequential
models are copied into the build folder with a 50 ps delay on their outputs,
because with zero delay a flop behind a clock gate sees its neighbour's new
value in the same time step and a chain skips a bit. ``fakeram_256x64`` is
``tb/models/fakeram_256x64.v``.

The shift check holds ``scan_en`` and ``test_mode`` at 1, clocks ``clk`` and
``ctl_clk`` together at 10 ns, and drives a pseudo-random bit into every
chain for the longest chain plus 64 cycles. For each chain it looks for the
delay and inversion at which ``scan_out`` repeats ``scan_in`` with no unknown
bit after it. A chain passes when the delay equals its length and the
inversion equals the parity of its length, since every SDFH stage inverts.

The capture check loads the whole slice by shift with random values, except
for the registers that set up two cases. It then gives one clock with
``scan_en`` at 0 and ``test_mode`` at 1 and shifts everything out. Both
cases keep ``bist_select`` at 0 and the slice out of reset, and set
``read_pending``, ``write_pending`` and the write row, data and tag of their
bank, so that every input of the macros comes from scan-loaded registers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Set-up and expectation
   * - bank 0, low collar
     - ``read_high`` 0, fields 0, 1 and 3 enabled with both bounds equal to
       the bypass word's field, field 2 projected. Expects pass 1, the code
       equal to bits [47:32] of the low collar's bypass word and the tag
       from ``read_tag``.
   * - bank 1, high collar
     - ``read_high`` 1, all fields enabled and field 3 out of range by one,
       field 3 projected. Expects pass 0 and the code from bits [63:48] of
       the high collar's bypass word.

Each of the four collars of banks 0 and 1 must also capture its folded macro
inputs, the write data XORed with the address in bits [7:0], chip enable in
bit 8 and write enable in bit 9. The check reads the register names of the
placed netlist from the chain listing and assumes that every flop stores its
RTL value, as synthesis maps each register to DFFHQN with the data
unchanged. All six comparisons passing is evidence that this holds for the
registers used.

Results
-------

All chains shift at their listed lengths and parities.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - Chains
     - Contents
     - Length
     - Inversion
     - Result
   * - slice 0 and 1
     - slice flops
     - 1,734
     - even
     - pass
   * - top 0 to 15
     - slice s chain k at 2s + k
     - 1,734
     - even
     - pass
   * - top 16 to 21
     - ``clk`` flops
     - 613
     - odd
     - pass
   * - top 22
     - ``clk`` flops
     - 607
     - odd
     - pass
   * - top 23
     - ``ctl_clk`` flops
     - 146
     - even
     - pass

The capture passes on all six comparisons::

    check                            expected             captured             result
    bank 0 collar lo read path       0x0000000000b75555  0x0000000000b75555   pass
    bank 0 collar lo observe         0x493e98e6f03ab9b7  0x493e98e6f03ab9b7   pass
    bank 0 collar hi observe         0x493e98e6f03ab8b7  0x493e98e6f03ab8b7   pass
    bank 1 collar hi read path       0x0000000000b85365  0x0000000000b85365   pass
    bank 1 collar lo observe         0x08426379b8fbb775  0x08426379b8fbb775   pass
    bank 1 collar hi observe         0x08426379b8fbb675  0x08426379b8fbb675   pass
    SCAN CAPTURE SLICE PASS (157 s)

The four-state run holds ``rst_n`` low for 8 ``clk`` edges and ``ctl_rst_n``
for 4 ``ctl_clk`` edges from time 0 with every other input driven. It then
checks every control output at every ``clk`` cycle through 300 idle cycles,
a register read, two draining register writes, four record loads and eight
probe beats::

    xstate: 8 egress beats, 491 cycles checked
    XSTATE PASS (4 s)

Final netlists
--------------

The same checks run on the final database when you point them at it. On the
ECO slice (``6_final.odb`` of variant ``eco``, with hold buffers in the
scan paths) both chains shift at 1,734, even, and the capture passes all six
comparisons::

    make dft-scan-slice dft-capture DFT_SLICE_ODB=build/bank_slice/results/asap7/bank_slice/eco/6_final.odb
    SCAN SHIFT SLICE PASS (71 s)
    SCAN CAPTURE SLICE PASS (172 s)

On the first routed top (variant ``base``, with the ECO slice linked into
each of the eight instances) all 24 chains shift at their listed lengths,
1,734 for each slice chain, 614 for the top's chains 16 to 21, 608 for
chain 22 and 146 for the ``ctl_clk`` chain::

    make dft-scan-top DFT_TOP_ODB=build/casper_jpu/results/asap7/casper_jpu/base/6_final.odb \
        DFT_SLICE_ODB=build/bank_slice/results/asap7/bank_slice/eco/6_final.odb
    SCAN SHIFT TOP PASS (749 s)

The signed-off top (variant ``eco``, after its Vt swaps) shifts the same way,
all 24 chains at their listed lengths::

    make dft-scan-top DFT_TOP_ODB=build/casper_jpu/results/asap7/casper_jpu/eco/6_final.odb \
        DFT_SLICE_ODB=build/bank_slice/results/asap7/bank_slice/eco/6_final.odb
    SCAN SHIFT TOP PASS (969 s)

Bad inputs
----------

Each check was run once on a bad input, and each failed.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Bad input
     - Change
     - Outcome
   * - slice chain broken
     - ``--break-chain "0 100"`` moves the SI of chain 0's flop 100 onto
       the net that feeds flop 99, so flop 99 leaves the chain
     - chain 0 measured 1,733, odd, ``SCAN SHIFT SLICE FAIL``
   * - top chain broken
     - ``--break-chain "23 50"`` in the top database, the same move on the
       ``ctl_clk`` chain
     - chain 23 measured 145, odd, ``SCAN SHIFT TOP FAIL``
   * - bypass bit crossed
     - ``--move-loads`` moves the read-path load of the low collar's
       ``bypass_data[37]`` in bank 0 onto ``bypass_data[38]``
     - read path captured ``0xb75575`` for ``0xb75555``,
       ``SCAN CAPTURE SLICE FAIL``
   * - reset removed
     - an RTL copy without ``skid_valid <= 1'b0`` in ``stream_skid.v``
     - ``out_tvalid``, ``out_tlast`` and ``out_tkeep`` unknown 7 cycles after
       reset, ``XSTATE FAIL``

The lines of the broken slice chain and of the RTL copy were::

    fault: SI of u_registers/dimension[0].field[3].high[0]$_DFF_P_ moved to _02268_, so u_bank0/write_data_q[45]$_DFF_P_ leaves chain 0
        0      1734      1733        odd  FAIL
    SCAN SHIFT SLICE FAIL (66 s)

    xstate: ERROR out_tvalid is X or Z at 14000 ps, cycle 7 after reset
    xstate: ERROR no write response within 2000 cycles
    XSTATE FAIL (6918 unknown output cycles, stuck handshake) (7 s)

``make dft-faults`` repeats the slice chain, bypass and reset cases and
passes only when all three checks fail.

What is not checked
-------------------

The scan checks run on the placed databases, before the clock tree and hold
repair, and with zero cell delay, so they prove connection and order, not
shift timing. The capture covers two read paths and four observe registers
of the slice's eight collar bypasses. It runs neither at the top
nor through the reset synchronizer's test bypass. The four-state run covers
one reset sequence at the minimum lengths, not each reset alone or in
mid-traffic, which the testbench covers in two-state simulation. The top
check takes about 16 minutes, so it stays out of CI. ``make dft-xstate``
takes 4 s.
