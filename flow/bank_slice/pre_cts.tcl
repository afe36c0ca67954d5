# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock wire estimate is 51 ohm/um, against 19 on M5. With it
# the register tree came out long and wire-bound, so it ran 80 ps later than
# the gated branches at the fast corner while the slow corner was balanced.
set_wire_rc -clock -layer M5

# Take the macros off the clock net
# The tree builder puts macros and clock gates on one tree and the ungated
# registers on a second one behind delay buffers. The macros are hung on the
# register tree once it is built, so that they are clocked with the flops
# that drive and read them.
set ::slice_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend ::slice_macro_clocks [list $inst [$pin getNet]]
    $pin disconnect
}
puts "cts: [llength $::slice_macro_clocks] macro clock pins taken off the clock net"
