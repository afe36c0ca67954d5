# Top clock balance: slice pins, top registers and ctl_clk
#
# Sourced after the tree is built (post_cts.tcl, on placement estimates) and
# again after global routing (post_global_route.tcl, on the router's layers).
# Every move adds a delay buffer, so each balance only makes the early side
# later:
#   - a slice pin well ahead of the latest gets a buffer ahead of its tap driver;
#   - the top's registers are held the slices' own latency (TOP_SLICE_LATENCY_PS) after
#     the mean slice pin, by a buffer ahead of the register trees' root (clkroot_top) or
#     ahead of the trunk root (clktrunk_root);
#   - ctl_clk is matched to clk at the crossing registers, by a buffer ahead of the ctl_clk
#     tree's root, or ahead of both clk roots.
# The caller names the estimate to use (::balance_estimate) and what to do after each
# round of insertions (::balance_commit), such as legalizing and routing the new nets.

set ::balance_count 0
set ::balance_commit {}

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc balance_estimate {} {
  eval $::balance_estimate
}

proc balance_commit {} {
  eval $::balance_commit
}

# Insert one buffer ahead of a load pin, beside the pin's cell
proc delay_ahead {load_pin master} {
  if {[llength [get_pins -quiet $load_pin]] != 1} {
    error "clock balance: no pin $load_pin"
  }
  set inst [[get_pins $load_pin] instance]
  set odb_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  lassign [$odb_inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set name $::balance_prefix$::balance_count
  incr ::balance_count
  insert_buffer -buffer_cell [$master getName] -load_pins [get_pins $load_pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  return $name
}

proc slice_arrivals {} {
  balance_estimate
  set arrivals {}
  foreach pin [get_pins u_slice*/clk] {
    dict set arrivals [get_full_name $pin] [clock_arrival $pin]
  }
  return $arrivals
}

proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match u_slice* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Return the clk registers and the ctl_clk registers where the two clocks meet
proc crossing_registers {} {
  set core_crossing {}
  set control_crossing {}
  foreach {from to} {clk ctl_clk ctl_clk clk} {
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 2000 -endpoint_path_count 1] {
      set cell [get_full_name [[$path_end pin] instance]]
      if {$to eq "clk"} {
        dict set core_crossing $cell [get_pins $cell/CLK]
      } else {
        dict set control_crossing $cell [get_pins $cell/CLK]
      }
    }
  }
  puts "clock balance: [dict size $core_crossing] clk and [dict size $control_crossing] ctl_clk crossing registers"
  if {[dict size $core_crossing] == 0 || [dict size $control_crossing] == 0} {
    error "clock balance: no crossing registers found"
  }
  return [list [dict values $core_crossing] [dict values $control_crossing]]
}

# Return the one input pin on the ctl_clk port net: the root of its tree
proc control_root {} {
  set roots {}
  foreach iterm [[[ord::get_db_block] findNet ctl_clk] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $roots] != 1} {
    error "clock balance: expected one tree root on ctl_clk, found [llength $roots]"
  }
  return [lindex $roots 0]
}

# Bring every slice pin near the latest
# A delay buffer adds 20 to 25 ps, so a pin is padded only while it is early
# by more than 12 ps and by more than 0.6 of the smallest step seen so far.
# With a fixed 12 ps the padded pins overshot the latest, and the balance
# chased itself up by 70 ps in twelve rounds.
proc balance_slice_pins {slice_drivers master} {
  set step 0.0
  set arrivals [slice_arrivals]
  for {set round 0} {$round < 12} {incr round} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set threshold [expr {max(12.0, 0.6 * $step)}]
    set early {}
    dict for {pin arrival} $arrivals {
      if {$latest - $arrival > $threshold} {
        lappend early $pin
      }
    }
    puts [format "clock balance: slice pins %.1f to %.1f ps, %d more than %.1f ps early" \
      [tcl::mathfunc::min {*}[dict values $arrivals]] $latest [llength $early] $threshold]
    if {[llength $early] == 0} {
      break
    }
    foreach pin $early {
      set slice [lindex [split $pin /] 0]
      delay_ahead [dict get $slice_drivers $slice]/A $master
    }
    balance_commit
    set previous $arrivals
    set arrivals [slice_arrivals]
    foreach pin $early {
      set added [expr {[dict get $arrivals $pin] - [dict get $previous $pin]}]
      if {$added > 0.0 && ($step == 0.0 || $added < $step)} {
        set step $added
      }
    }
  }
  dict for {pin arrival} $arrivals {
    puts [format "clock balance: %s at %.1f ps" $pin $arrival]
  }
}

# Clock the top's registers after the slice pins by the slices' own latency
# The slices' port budgets count from the mean arrival at their registers, so
# a top register that talks to a slice is timed as the budgets assume when it
# is clocked that much after the slice's pin.
proc balance_top_registers {core_pins slice_latency master} {
  for {set round 0} {$round < 40} {incr round} {
    balance_estimate
    set slice_mean [mean_arrival [get_pins u_slice*/clk]]
    set core_mean [mean_arrival $core_pins]
    set shortfall [expr {$slice_mean + $slice_latency - $core_mean}]
    puts [format "clock balance: slice pins %.1f ps, top registers %.1f ps, short by %.1f ps" \
      $slice_mean $core_mean $shortfall]
    # Stop within about half a delay buffer either way
    if {$shortfall > 12.5} {
      delay_ahead clkroot_top/A $master
    } elseif {$shortfall < -15.0} {
      delay_ahead clktrunk_root/A $master
    } else {
      break
    }
    balance_commit
  }
}

# Match ctl_clk to clk at the crossing registers
proc balance_control_clock {core_crossing control_crossing master} {
  for {set round 0} {$round < 40} {incr round} {
    balance_estimate
    set core_mean [mean_arrival $core_crossing]
    set control_mean [mean_arrival $control_crossing]
    set shortfall [expr {$core_mean - $control_mean}]
    puts [format "clock balance: crossing clk registers %.1f ps, ctl_clk registers %.1f ps, ctl_clk short by %.1f ps" \
      $core_mean $control_mean $shortfall]
    if {$shortfall > 12.5} {
      delay_ahead [control_root] $master
    } elseif {$shortfall < -15.0} {
      delay_ahead clkroot_top/A $master
      delay_ahead clktrunk_root/A $master
    } else {
      break
    }
    balance_commit
  }
}
