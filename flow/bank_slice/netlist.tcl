# Netlist edits ahead of the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Return every SLVT cell to LVT
# ABC maps about 40% of the cells to SLVT, which is over the 25% limit. The
# floorplan's repair_timing swaps back only the cells that its paths need.
set relaxed 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)SL$} $name -> stem]} {
        continue
    }
    set master [$db findMaster ${stem}L]
    if {$master eq "NULL"} {
        error "netlist: no LVT twin for $name"
    }
    $inst swapMaster $master
    incr relaxed
}
puts "netlist: $relaxed SLVT cells returned to LVT"

# Swap every flop for its scan twin
# scan_replace crashes on ASAP7, and swapMaster refuses a master with more
# pins, so each flop is rebuilt under its own name. SDFHx has only QN like
# DFFHQNx, so the function is unchanged. SE and SI stay open until the chains
# are stitched after global placement, so that scan_en is buffered once the
# flops have places.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
            error "netlist: [$inst getName] is a $name, which has no scan twin"
        }
        continue
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$master eq "NULL"} {
        error "netlist: no SDFHx${drive} for [$inst getName]"
    }
    set register [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $register]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    incr swapped
}
puts "netlist: $swapped flops swapped for scan flops"
