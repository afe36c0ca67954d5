# Casper-JPU top ECO procedures

# Print a line with the minutes spent so far
proc progress {text} {
    puts [format "eco: %5.1f min  %s" [expr {([clock seconds] - $::start_time) / 60.0}] $text]
}

# Print a path's start, end and slack, and its slowest gates
proc describe_path {path_end gates} {
    set path [$path_end path]
    puts [format "eco:   %s to %s, slack %+.2f ps" [get_full_name [lindex [path_pins $path] 0]] \
        [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
    foreach entry [lrange [gate_delays $path] 0 [expr {$gates - 1}]] {
        lassign $entry inst delay
        puts [format "eco:     %s (%s) %.1f ps" [get_full_name $inst] [get_property $inst ref_name] $delay]
    }
}

# Return a path's pins from its start
proc path_pins {path} {
    set pins [$path pins]
    if {[lindex $pins 0] eq [$path pin]} {
        return [lreverse $pins]
    }
    return $pins
}

# Return the gates of a path with their delay, slowest first
proc gate_delays {path} {
    set delays {}
    set previous {}
    foreach pin [path_pins $path] {
        set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
        if {$previous ne "" && [$pin instance] eq [$previous instance] && [$pin is_driver]} {
            lappend delays [list [$pin instance] [expr {$arrival - $previous_arrival}]]
        }
        set previous $pin
        set previous_arrival $arrival
    }
    return [lsort -real -decreasing -index 1 $delays]
}

# Insert a buffer ahead of some load pins and give it and its net plain names
# insert_buffer appends a counter to the names that it is given.
proc insert_named_buffer {master pins location name} {
    insert_buffer -buffer_cell $master -load_pins $pins -location $location \
        -buffer_name ${name}_ -net_name ${name}_net_
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set buffer [[$net getFirstOutput] getInst]
    $buffer rename $name
    $net rename ${name}_net
    lappend ::new_insts $buffer
    lappend ::touched_nets $net [[$buffer findITerm A] getNet]
    return $buffer
}

# Return an instance's location in um
proc location_of {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Return a pin's location in um
proc pin_location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Return the signal nets that the router's markers name, and count the markers
proc marker_nets {report} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    set markers [regexp -all {violation type:} $text]
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            set net [$::block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "eco: $report names a net $name that the database lacks"
        }
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend nets [$net getName]
    }
    return [list $markers [lsort -unique $nets]]
}

# Print a router report's markers by type and layer
proc summarize_markers {report} {
    set stream [open $report]
    set counts [dict create]
    set type {}
    foreach line [split [read $stream] "\n"] {
        regexp {violation type: (.*)$} $line -> type
        if {[regexp {on Layer (\S+)} $line -> layer]} {
            dict incr counts "$type on $layer"
        }
    }
    close $stream
    dict for {kind count} $counts {
        puts "eco:   $count $kind"
    }
}

# Return the Liberty files with the clock gates' when conditions taken out
# OpenSTA passes no clock edge through an ICG whose SE is held at 1 while its
# clock arc carries that condition, so in shift mode the gated registers would
# drop out of the mean clock arrival that the port budgets refer to. Sign-off
# times them, so the ECO reads run-time copies without the condition.
proc eco_liberty_files {files} {
    set folder [file join $::env(OBJECTS_DIR) eco_liberty]
    file mkdir $folder
    set result {}
    foreach file $files {
        if {![string match *_SEQ_* [file tail $file]]} {
            lappend result $file
            continue
        }
        set copy [file join $folder [file rootname [file tail [string map {.gz {}} $file]]].lib]
        if {![file exists $copy]} {
            if {[string match *.gz $file]} {
                set text [exec gzip -dc $file]
            } else {
                set stream [open $file]
                set text [read $stream]
                close $stream
            }
            set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
            if {!$count} {
                error "eco: $file has no clock gate condition to take out"
            }
            set partial $copy.[pid]
            set stream [open $partial w]
            puts -nonewline $stream $text
            close $stream
            file rename -force $partial $copy
            puts "eco: $copy without $count clock gate conditions"
        }
        lappend result $copy
    }
    return $result
}

# Lift the clock root rules of the nets that keep their wires, and return them
# CTS gives each clock root a soft rule of double spacing (CTS_NDR_*), and
# the router holds reloaded wires to it. The clock gate and root buffer pins
# and their first vias sit 18 to 27 nm from the rails, which meets the 18 nm
# LEF spacing, yet the routed slice read 935 such markers before a rip-up pass.
# The trunk's own spacing rule stays, so that rerouted nets keep off its tracks.
proc lift_kept_rules {reroute} {
    set lifted {}
    foreach net [$::block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [string match CTS_NDR* [$rule getName]] && [lsearch -exact $reroute $net] < 0} {
            lappend lifted $net $rule
            $net setNonDefaultRule NULL
        }
    }
    puts "eco: [expr {[llength $lifted] / 2}] nets keep their wires without their non-default rule"
    return $lifted
}

# Give the nets back the rules that lift_kept_rules took
proc restore_rules {lifted} {
    foreach {net rule} $lifted {
        $net setNonDefaultRule $rule
    }
}

# Return the net whose pin the detailed router found without an access point, from the run's log
# The router's message reaches the log through a pipe, so the log is read
# again for a while until the message is there.
proc access_point_net {} {
    set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
    flush stdout
    set found {}
    for {set wait 0} {$wait < 12 && ![llength $found]} {incr wait} {
        after 5000
        set stream [open $log]
        set text [read $stream]
        close $stream
        set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    }
    if {![llength $found]} {
        return NULL
    }
    # The log gives the database's own name, brackets escaped as they are stored
    set name [lindex $found end]
    set split [string last / $name]
    set inst [$::block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        return NULL
    }
    puts "eco: the router found no access point at $name"
    return [$iterm getNet]
}

# Return the scan nets of the registers near some new cells
# A detailed route of a few nets on a routed die may rip up a neighbour's
# net to clear a marker, and it stopped twice with DRT-1231 on the scan pin
# of a register 1.2 um from a new hold buffer (u_return_merge.g_lane[8].tail[3]
# /SI), whose net it had not been asked to route. The scan nets of the
# registers within a margin of a new cell are routed from the start. A scan
# input is often fed by a register's functional output, so these routes move
# some functional arrivals too, and every mode is timed again afterwards.
proc nearby_scan_nets {new_insts margin} {
    set margin [expr {round($margin * $::dbu)}]
    set boxes {}
    foreach inst $new_insts {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set nets {}
    foreach inst [$::block getInsts] {
        set iterm [$inst findITerm SI]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend nets [$iterm getNet]
                break
            }
        }
    }
    return [lsort -unique $nets]
}
