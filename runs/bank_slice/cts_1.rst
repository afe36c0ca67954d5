Bank slice, clock tree
======================

The placed slice of ``place_1.rst`` was taken through clock tree synthesis
and post-tree repair with ``make slice-cts``. Timing is at the slow corner for
setup and the fast corner for hold, with the 5% derates, placement
parasitics and propagated clocks. The macro paths rest on the typical-only
view of fakeram_256x64 with a 10% derate, so their figures are estimates.

Port budgets
------------

Every bus port is registered at both ends, and a hop between two slices
shares one period between the sender's output, a 5 um channel and the
receiver's input. The request bus keeps its first split. The return bus was
moved by 10 points towards its inputs, because the return stage compares,
ranks and selects between each ``ret_in`` port and its held entries, and
``ret_out_ready`` is used without a register, while every bus output comes
straight from a flop and needs only its clock to output and a buffer.

=====================================  ==========  ==============  =============
ports                                  inside      outside (SDC)   sign-off key
=====================================  ==========  ==============  =============
``req_in_*``                           550 ps      450 ps          ``req_*``
``req_out_*``                          350 ps      650 ps          ``req_*``
``ret_in_*``, ``ret_out_ready``        650 ps      350 ps          ``ret_*``
``ret_out_*``, ``ret_in_ready``        250 ps      750 ps          ``ret_*``
channel, each hop                      100 ps
``rst_n``                              550 ps      450 ps          ``rst_n``
``slice_id*``                          900 ps      100 ps          ``slice_id*``
``scan_in*``, ``scan_out*`` (10 ns)    50%         50%             ``scan_*``
=====================================  ==========  ==============  =============

The top must deliver the return bus to each slice within 350 ps of its mean
clock arrival and may take 750 ps from a slice's ``ret_out`` pins.

Trial run
---------

A first tree was built with the stock settings. The builder put the eight
macros and the 126 clock gates on one tree and the 382 ungated flops on a
second one behind delay buffers, and it estimated the clock wires at the
platform's 51 ohm/um::

    [INFO CTS-0011]  Clock net "clk" for macros has 134 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 382 sinks.
    Clock clk
     173.98 source latency u_registers/dimension[1].field[1].high[2]$_DFF_P_/CLK ^
    -272.19 target latency u_return_stage/ret_out_reg_rdata[2]$_SDFF_PP0_/CLK ^
    -106.21 hold skew

The register tree is long and bound by its wires, whose delay does not
scale with the corner. It was balanced with the gated branches at the slow
corner (370 against 360 ps) but ran 80 to 100 ps behind them at the fast
corner. Hold repair then met 2,568 endpoints at -93.8 ps and inserted 3,945
buffers, and setup repair stopped at -43.0 ps on the ``ret_in`` paths into
``u_return_stage`` held entries, which started at -111.1 ps.

Fixes
-----

1. The return-bus budgets above gave the ``ret_in`` paths 100 ps.
2. ``pre_cts.tcl`` sets the clock wire estimate to M5 (19 ohm/um) before the
   tree is built, and the tree is made of BUFx12 only.
3. ``pre_cts.tcl`` takes the macros' clock pins off the clock net, and
   ``post_cts.tcl`` hangs each macro on the leaf net of the nearest flop of
   the ungated register tree, so that the macros are clocked with the flops
   and never behind a clock gate.
4. ``post_cts.tcl`` then sets ``::clock_tree_built``, reads the SDC again so
   that the port budgets count from the built tree's mean arrival, repairs
   setup and hold with a hold margin of 10 ps, and legalizes.

Results
-------

Mean clock arrival by group, measured on the repaired tree::

    fast gated   n=3086 mean 154.0 min 141.6 max 163.5 ps
    fast ungated n=382  mean 155.5 min 138.1 max 169.2 ps
    fast macro   n=8    mean 172.2 min 160.4 max 191.6 ps
    slow gated   n=3086 mean 277.5 min 255.7 max 293.3 ps
    slow ungated n=382  mean 273.8 min 238.1 max 294.7 ps
    slow macro   n=8    mean 298.0 min 282.7 max 324.5 ps

==============================  ==============  ==============
figure                          trial           this run
==============================  ==============  ==============
tree step (wall)                5 min 41 s      1 min 32 s
gated against ungated (fast)    about -100 ps   -1.5 ps
setup WNS before repair         -111.1 ps       -19.6 ps
setup endpoints before repair   423             2
hold WNS before repair          -93.8 ps        -56.0 ps
hold endpoints before repair    2,568           2,542
hold buffers                    3,945           3,752
setup WNS after repair          -43.0 ps        +2.8 ps
hold WNS after repair           +10.0 ps        +10.0 ps
==============================  ==============  ==============

Most of the remaining hold buffers sit on scan inputs. A chain hop from
``QN`` to the next ``SI`` has about 27 ps of clock to output at the fast
corner and no logic, so any skew above about 4 ps between the two flops,
with the 8 ps uncertainty and the 10 ps margin, needs one buffer. The worst
hold paths before repair are the macro inputs, whose 50 ps hold is met by
buffers after the head registers.

Open
----

The macro in ``u_bank3/u_ram_hi`` is hung on a leaf 41.5 um away, the
nearest ungated flop, and is clocked about 20 ps after the mean. Hold in
flat timing with the top is not covered here.
