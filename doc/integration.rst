Integration notes
=================

Casper-JPU is delivered as one hard block, ``casper_jpu``, a 150 x 900 um
strip that contains eight copies of the hardened ``bank_slice``. It sits
between the column-scan units on its west edge and the aggregation units on
its east edge, and the chip has 16 of them. This page covers what you need to
place it, feed it and bring it up.


Views
-----

Both levels are delivered with the same set of views, built by ``make views``
from the routed databases.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Use
   * - GDS
     - layout, with the eight slices and 64 ``fakeram_256x64`` macros placed
   * - LEF
     - abstract with pins and blockages
   * - Liberty
     - timing model for each corner, written with one corner loaded
   * - netlist
     - Verilog after routing
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - constraints for each mode (``func``, ``mbist``, ``shift``, ``capture``)

The macros have a typical view only, so the Liberty figures that include them
are estimates with a 10% derate on the macros.


Clocks and port budgets
-----------------------

``clk`` enters in the middle of the west edge and ``ctl_clk`` on the south
edge. You must deliver ``ctl_clk`` at half the frequency of ``clk``, rising
with every other ``clk`` rising edge at the ports, because the block times
the two clocks together and has no synchronizer between them. Inside the
block, the two trees agree within a few tens of picoseconds at every crossing
register. Port budgets count from the mean arrival of the port's clock at the
port registers, so you must budget your side of each port against that
arrival and not against the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Budget outside the block
   * - ``in_*``, ``ld_*``, ``out_*``
     - ``clk``
     - 400 ps input and output delay
   * - ``csr_*``
     - ``ctl_clk``
     - 1.1 ns input and output delay
   * - ``scan_*``
     - shift clock (10 ns)
     - 5 ns input and output delay

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.
``rst_n`` and ``ctl_rst_n`` are asynchronous and need no budget in normal
operation.


Power
-----

The block is fed on M9. The IR-drop limit of 3% per rail is split as 1.0%
inside each slice and 2.0% in the top. The top's analysis assumes bump pads
about 16 um wide, 50 um apart for each rail, each modelled as the set of M9
strap points under the pad. This bump model is an assumption. If your bump
map is coarser, the drop in the top rises (a single point for each bump
gave close to 3% in the top alone), and the analysis must be repeated with
your map. Power is about 210 mW (estimate), using 2.0 mW for each active
macro. In ``mbist`` all 64 macros are active at once.


Bring-up
--------

Hold ``scan_en`` and ``test_mode`` at 0 in normal operation. Assert
``rst_n`` and ``ctl_rst_n`` for at least their minimum lengths (plan,
section Resets). The streams and the register port open once
both resets have ended.

To test the memories, follow these steps:

#. Write 1 to ``CONTROL`` (0x000). The block drains, holds both stream ports
   and starts a March C- run in every slice.
#. Wait for ``STATUS.BIST_BUSY`` (0x004, bit 1) to read 0, or enable
   ``IRQ_ENABLE[0]`` beforehand and wait for ``csr_irq``. A run takes about
   2,600 ``clk`` cycles.
#. Read ``STATUS.BIST_FAIL`` (bit 2). If it is 1, read ``BIST_RESULT(s,m)``
   at 0x800 + 0x40s + 4m for each slice ``s`` and macro ``m``. Bit 31 is the
   fail flag and bits [7:0] the first failing address.
#. Load the tables again, because the run overwrites them.

The register map and the full BIST result layout are in the interface
specification.
