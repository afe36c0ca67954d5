# Slice pin placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [$tech findLayer M5]

# Collect the port bits by bus
set buses [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict set buses $bus $bit $name
    } else {
        dict set buses $name 0 $name
    }
}

# List one bus in bit order, optionally only the bits of some dimensions
# Lane l of a lane bus belongs to dimension l/2, credit bit b to dimension
# b%4 and ready bit d to dimension d.
proc bus_bits {buses bus {dimensions {}} {rule lane}} {
    if {![dict exists $buses $bus]} {
        error "pins: no port $bus"
    }
    set bits [lsort -integer [dict keys [dict get $buses $bus]]]
    set per_lane [expr {[llength $bits] / 8}]
    set names {}
    foreach bit $bits {
        if {$dimensions ne {}} {
            switch $rule {
                lane {set dimension [expr {$bit / $per_lane / 2}]}
                credit {set dimension [expr {$bit % 4}]}
                ready {set dimension $bit}
            }
            if {$dimension ni $dimensions} {
                continue
            }
        }
        lappend names [dict get $buses $bus $bit]
    }
    return $names
}

# Order the south edge from west to east
# Lanes of dimensions 0 and 2 go west above their banks and those of 1 and 3
# east. The shared write, register and BIST lanes and the service pins take
# the middle, with clk near the center.
proc dimension_group {buses dimensions} {
    set names {}
    foreach bus {req_in_lookup_valid req_in_lookup_slice req_in_lookup_row req_in_lookup_tag
                 ret_out_result_valid ret_out_result_tag ret_out_result_pass ret_out_result_code} {
        lappend names {*}[bus_bits $buses $bus $dimensions]
    }
    lappend names {*}[bus_bits $buses ret_out_ready $dimensions ready]
    lappend names {*}[bus_bits $buses ret_out_credit $dimensions credit]
    return $names
}
set south [dimension_group $buses {0 2}]
foreach bus {req_in_write_valid req_in_write_slice req_in_write_dim req_in_write_row
             req_in_write_data ret_out_bist_busy ret_out_bist_fail} {
    lappend south {*}[bus_bits $buses $bus]
}
set service [list scan_in\[0\] scan_out\[0\] slice_id\[0\] slice_id\[1\] slice_id\[2\] \
    rst_n clk scan_en test_mode scan_out\[1\] scan_in\[1\]]
lappend south {*}$service
foreach bus {req_in_reg_valid req_in_reg_write req_in_reg_broadcast req_in_reg_slice
             req_in_reg_addr req_in_reg_wdata ret_out_reg_valid ret_out_reg_rdata} {
    lappend south {*}[bus_bits $buses $bus]
}
lappend south {*}[dimension_group $buses {1 3}]

# Check that every port is placed exactly once
set placed [dict create]
foreach name $south {
    dict set placed $name 1
    if {[regsub {^req_in_} $name req_out_ twin] || [regsub {^ret_out_} $name ret_in_ twin]} {
        dict set placed $twin 1
    }
}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    if {![dict exists $placed [$bterm getName]]} {
        error "pins: [$bterm getName] has no place"
    }
}
if {[dict size $placed] != $ports} {
    error "pins: [dict size $placed] places for $ports ports"
}

# Find the free M5 tracks
# A pin keeps the layer's spacing from the power straps, so that the top can
# join it with a straight M5 wire.
set spacing [expr {round(0.040 * $dbu) + [$layer getWidth] / 2}]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend straps [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
            }
        }
    }
}
set margin [expr {round(1.0 * $dbu)}]
set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x < [$die xMin] + $margin || $x > [$die xMax] - $margin} {
        continue
    }
    set free 1
    foreach strap $straps {
        if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
            set free 0
            break
        }
    }
    if {$free} {
        lappend tracks $x
    }
}
set count [llength $south]
puts "pins: $count columns on [llength $tracks] free M5 tracks"
if {[llength $tracks] < 2 * $count} {
    error "pins: too few free M5 tracks for $count columns"
}

# Place each column, the north twin straight above its south pin
set pin_length 0.4
set north_y [expr {[$die yMax] / double($dbu)}]
for {set index 0} {$index < $count} {incr index} {
    set track [expr {int(($index + 0.5) * [llength $tracks] / $count)}]
    set x [expr {[lindex $tracks $track] / double($dbu)}]
    set name [lindex $south $index]
    place_pin -pin_name $name -layer M5 -location [list $x 0] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    if {[regsub {^req_in_} $name req_out_ twin] || [regsub {^ret_out_} $name ret_in_ twin]} {
        place_pin -pin_name $twin -layer M5 -location [list $x $north_y] \
            -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    }
}
puts "pins: [dict size $placed] pins placed on the north and south edges"
