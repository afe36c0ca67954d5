# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Return the net behind an input port's buffer, or the port's own net
proc inside_net {port_name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port_name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set output [[lindex $loads 0] getInst]
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getNet]
            }
        }
    }
    return $net
}

# Return the output net of a flop, making one if the output is open
proc output_net {flop} {
    set iterm [$flop findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_out"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# Add a buffer at a port, placed at its pin
proc port_buffer {port_name input_net output_net} {
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set buffer [odb::dbInst_create $block $buffer_master "scan_buffer_[string map {[ _ ] {}} $port_name]"]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    set pin [[$block findBTerm $port_name] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set total [llength $flops]
if {$total == 0} {
    error "scan: no scan flops"
}

# Enable scan on every flop
set scan_enable [inside_net scan_en]
foreach flop $flops {
    [[lindex $flop 0] findITerm SE] connect $scan_enable
}

# Split the flops into a west and an east chain of equal length
set flops [lsort -integer -index 1 $flops]
set half [expr {($total + 1) / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

# Order each chain as a U from the center of the south edge
# A chain runs out through the south half in columns, away from the center,
# and back through the north half toward it, so that it starts and ends near
# the middle of the slice, not far from scan_in[k] and scan_out[k] in the
# middle of the south edge.
set column_width [expr {round(5.4 * $dbu)}]
set center [expr {([$core xMin] + [$core xMax]) / 2}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set ordered {}
foreach chain $chains {
    set keyed {}
    foreach flop $chain {
        lassign $flop inst x y
        set column [expr {abs($x - $center) / $column_width}]
        if {$y < $middle} {
            set rise [expr {$column % 2 == 0 ? $y : -$y}]
            lappend keyed [list 0 $column $rise $flop]
        } else {
            set rise [expr {$column % 2 == 0 ? -$y : $y}]
            lappend keyed [list 1 [expr {-$column}] $rise $flop]
        }
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set order {}
    foreach item $keyed {
        lappend order [lindex $item 3 0]
    }
    lappend ordered $order
}

# Keep a chain from ending on a flop that samples a port directly
# Such a flop is the first stage of a synchronizer in the top's view, and a
# chain that ends there fails the crossing check after layout.
proc samples_port {flop} {
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set input [[[$iterm getInst] findITerm A] getNet]
            return [expr {$input ne "NULL" && [llength [$input getBTerms]] > 0}]
        }
    }
    return 0
}
set adjusted {}
foreach order $ordered {
    set last [expr {[llength $order] - 1}]
    set tail $last
    while {$tail > 0 && [samples_port [lindex $order $tail]]} {
        incr tail -1
    }
    set kept [lindex $order $tail]
    lset order $tail [lindex $order $last]
    lset order $last $kept
    lappend adjusted $order
}
set ordered $adjusted

# Remove a tie cell whose net drives nothing any more
proc remove_dead_tie {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            puts "scan: removing [$inst getName]"
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# Stitch each chain from scan_in[k] to scan_out[k]
set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $listing "# chain\tposition\tinstance\tx_um\ty_um"
puts $listing "# Names are flat netlist names without escapes. Each SDFH stores SI and drives"
puts $listing "# QN inverted, so a bit is inverted once for every flop that it passes."
for {set k 0} {$k < 2} {incr k} {
    set order [lindex $ordered $k]

    # Feed the first flop from scan_in[k]
    set port_net [[$block findBTerm "scan_in\[$k\]"] getNet]
    if {[llength [$port_net getITerms]] == 0} {
        set feed [odb::dbNet_create $block "scan_in_${k}_buffered"]
        port_buffer "scan_in\[$k\]" $port_net $feed
    } else {
        set feed [inside_net "scan_in\[$k\]"]
    }
    [[lindex $order 0] findITerm SI] connect $feed

    # Chain each flop to the one before
    for {set position 1} {$position < [llength $order]} {incr position} {
        set previous [lindex $order [expr {$position - 1}]]
        [[lindex $order $position] findITerm SI] connect [output_net $previous]
    }

    # Drive scan_out[k] from the last flop, in place of the RTL's tie
    set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    set last_net [output_net [lindex $order end]]
    set driver {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne {} && [string match BUF* [[$driver getMaster] getName]]} {
        set tie_net [[$driver findITerm A] getNet]
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $last_net
        remove_dead_tie $tie_net
    } else {
        if {$driver ne {}} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm disconnect
                }
            }
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        port_buffer "scan_out\[$k\]" $last_net $port_net
    }

    # Write the chain
    set position 0
    foreach flop $order {
        set box [$flop getBBox]
        puts $listing [format "%d\t%d\t%s\t%.2f\t%.2f" $k $position [string map {\\ {}} [$flop getName]] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        incr position
    }
    puts "scan: chain $k has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $listing

puts "scan: $total flops stitched into 2 chains, listed in $::env(RESULTS_DIR)/scan_chains.tsv"
