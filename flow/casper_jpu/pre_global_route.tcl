# Global route layers

# Keep the mirrored trunk's clock wires on M4 and above
# The global router put that trunk's runs across the band and channels on M2
# (46 ohm a micron, 3.7 times M7), and those slices reached their pins 60 to
# 80 ps late.
source $::env(TOP_FLOW)/trunk_kind.tcl
set clock_layers M2-M7
if {[trunk_kind] eq "mirror"} {
  set clock_layers M4-M7
}

# Name M8 as the top signal layer and give it no capacity
# The global router closes the top routing layer over a macro whose
# obstructions reach the layer below it. With M7 on top, every slice (M1 to
# M6 obstructed) closed M7 as well and no signal could cross a slice. With M8
# named and closed, M7 stays open over the slices and no signal uses M8.
set_routing_layers -signal M2-M8 -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
