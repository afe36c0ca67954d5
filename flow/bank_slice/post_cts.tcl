# Timing repair after the clock tree

set block [ord::get_db_block]

# Find the flops on ungated leaf nets
set leaf_flops {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    if {![string match *_regs [$net getName]]} {
        continue
    }
    lappend leaf_flops $inst
}
puts "cts: [llength $leaf_flops] flops on the register tree"
if {[llength $leaf_flops] == 0} {
    error "cts: no register tree to hang the macros on"
}

# Hang each macro on the leaf net of its nearest ungated flop
foreach entry $::slice_macro_clocks {
    lassign $entry macro old_net
    set pin [$macro findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance -1
    foreach flop $leaf_flops {
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    set net [[$best findITerm CLK] getNet]
    $pin connect $net
    puts [format "cts: %s clk on %s, %.1f um from %s" [$macro getName] [$net getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [$best getName]]
}

# Buffer flops that hang on branch nets of the tree
# The builder left a lone flop on a branch net 45 um from its driver, with
# 75 ps of clock slew against the 60 ps that sign-off allows. A buffer of the
# tree's own type beside each such flop mends the slew and brings its
# latency to that of the leaf nets. Clock gates stay on branch nets, since
# the builder counts the tree behind each as its insertion delay.
set branch_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    set feeds_buffers 0
    set flops {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]} {
            set feeds_buffers 1
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
            lappend flops $iterm
        }
    }
    if {$feeds_buffers} {
        lappend branch_pins {*}$flops
    }
}
set dbu [$block getDbUnitsPerMicron]
set count 0
estimate_parasitics -placement
foreach iterm $branch_pins {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/CLK"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_branch_$count -net_name clknet_branch_$count
    puts "cts: [$inst getName] clocked through clkbuf_branch_$count"
    incr count
}

# Read the constraints again with the tree built
# Port budgets count from the mean clock arrival at the registers, which only
# the built tree gives, so the SDC is sourced again before repair.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
