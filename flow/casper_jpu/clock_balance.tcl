# Top clock balance: slice pins, top registers and ctl_clk
#
# Sourced after the tree is built (post_cts.tcl, on placement estimates) and
# again after global routing (post_global_route.tcl, on the router's layers).
#   - a slice pin ahead of the latest gets delay buffers ahead of its tap driver,
#     then its tap driver and nearest delay buffer are sized to come closest;
#   - the top's registers are held the slices' own latency (TOP_SLICE_LATENCY_PS) after
#     the mean slice pin, by delay buffers ahead of the register trees' root (clkroot_top);
#   - ctl_clk is matched to clk at the crossing registers, by delay buffers ahead of the
#     ctl_clk tree's root, the one nearest the port sized last.
# The caller names the estimate to use (::balance_estimate) and what to do after each
# round of insertions (::balance_commit), such as legalizing and routing the new nets.

set ::balance_count 0
set ::balance_commit {}
set ::balance_can_remove 1
set ::balance_can_resize 1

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
      # Leave out scan connections, which the flow's constraints leave timed
      if {[regexp {/(SI|SE)$} [get_full_name [$path_end pin]]]} {
        continue
      }
      # Leave out the slices' own pins, which the trunk balance covers
      set cell [get_full_name [[$path_end pin] instance]]
      set clock_pin [get_pins -quiet $cell/CLK]
      if {[llength $clock_pin] != 1} {
        continue
      }
      if {$to eq "clk"} {
        dict set core_crossing $cell $clock_pin
      } else {
        dict set control_crossing $cell $clock_pin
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

# Remove one delay buffer of the balance, joining its loads to its input net
proc remove_delay {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock balance: no delay buffer $name"
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Tell the balance's own delay buffers, from either pass, from the trunk
proc is_delay {name} {
  return [regexp {^clk(delay|grt)_} $name]
}

# Return the delay buffers ahead of a driver, nearest first
proc delay_chain {driver} {
  set block [ord::get_db_block]
  set chain {}
  set inst [$block findInst $driver]
  while {1} {
    set feed [[[$inst findITerm A] getNet] getFirstOutput]
    if {$feed eq "NULL"} {
      break
    }
    set inst [$feed getInst]
    if {![is_delay [$inst getName]]} {
      break
    }
    lappend chain [$inst getName]
  }
  return $chain
}

# Resize an instance in place and return its arrival at a pin
# The wires stay as estimated, since a resized cell keeps its place until the
# next legalization, so the timer takes the new cell without a new estimate.
proc arrival_with_master {inst_name master_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  return [clock_arrival $pin]
}

# Bring every slice pin to the latest, first by whole delay buffers, then by sizing
# A slice is padded only by the buffers that keep it under the latest by at
# least 0.3 of a step. Rounding to the nearest made the padded pins overshoot,
# and the balance chased itself up by 150 ps over three passes on the second route.
# The rest is trimmed by sizing the tap driver and the last delay buffer.
set ::tap_masters {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L}
set ::trim_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
proc balance_slice_pins {slice_drivers master} {
  set arrivals [slice_arrivals]
  pad_slice_pins $slice_drivers $master 25.0
  if {$::balance_can_resize} {
    trim_slice_pins $slice_drivers
  } else {
    pad_slice_pins $slice_drivers [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] 15.0
  }
  set arrivals [slice_arrivals]
  dict for {pin arrival} $arrivals {
    set slice [lindex [split $pin /] 0]
    set driver [dict get $slice_drivers $slice]
    puts [format "clock balance: %s at %.1f ps, tap %s, %d delay buffers" $pin $arrival \
      [[[[ord::get_db_block] findInst $driver] getMaster] getName] [llength [delay_chain $driver]]]
  }
  puts [format "clock balance: slice pins spread %.1f ps" \
    [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]]
}

# Pad each slice pin toward the latest by whole buffers of one size
proc pad_slice_pins {slice_drivers master step} {
  set arrivals [slice_arrivals]
  for {set round 0} {$round < 6} {incr round} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set added 0
    set padded {}
    dict for {pin arrival} $arrivals {
      set count [expr {int(floor(($latest - $arrival) / $step + 0.3))}]
      if {$count > 0} {
        set slice [lindex [split $pin /] 0]
        for {set index 0} {$index < $count} {incr index} {
          delay_ahead [dict get $slice_drivers $slice]/A $master
        }
        dict set padded $pin $count
        incr added $count
      }
    }
    puts [format "clock balance: slice pins %.1f to %.1f ps, %d delay buffers added, step %.1f ps" \
      [tcl::mathfunc::min {*}[dict values $arrivals]] $latest $added $step]
    if {$added == 0} {
      break
    }
    balance_commit
    set previous $arrivals
    set arrivals [slice_arrivals]
    set total 0.0
    set buffers 0
    dict for {pin count} $padded {
      set total [expr {$total + [dict get $arrivals $pin] - [dict get $previous $pin]}]
      incr buffers $count
    }
    set step [expr {max(10.0, $total / $buffers)}]
  }
}

# Trim each slice toward the latest by sizing its tap driver and nearest delay buffers
proc trim_slice_pins {slice_drivers} {
  set arrivals [slice_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  dict for {pin arrival} $arrivals {
    set slice [lindex [split $pin /] 0]
    set driver [dict get $slice_drivers $slice]
    set chain [delay_chain $driver]
    set trims [list [list $driver $::tap_masters]]
    foreach delay [lrange $chain 0 2] {
      lappend trims [list $delay $::trim_masters]
    }
    foreach trim $trims {
      lassign $trim inst_name masters
      set inst [[ord::get_db_block] findInst $inst_name]
      set best [[$inst getMaster] getName]
      set best_error [expr {abs($latest - [clock_arrival $pin])}]
      foreach candidate $masters {
        set arrival [arrival_with_master $inst_name $candidate $pin]
        set error [expr {abs($latest - $arrival)}]
        if {$arrival <= $latest + 2.0 && $error < $best_error} {
          set best $candidate
          set best_error $error
        }
      }
      arrival_with_master $inst_name $best $pin
    }
  }
  balance_commit
}

# Clock the top's registers after the slice pins by the slices' own latency
# The slices' port budgets count from the mean arrival at their registers, so
# a top register that talks to a slice is timed as the budgets assume when it
# is clocked that much after the slice's pin. The trunk and the register
# trees share the root buffer, so a late slice side is mended by taking a
# delay buffer off the register side, and only then by delaying both spines.
# The mirrored trunk's tree step passes the slice pins' mean as read with
# clock wires on M7, since the M5 estimate of the register trees put that
# trunk's pins 77 ps late and the registers with them. Without it the mean is
# read again every round.
proc balance_top_registers {core_pins slice_latency master {slice_mean ""}} {
  set slice_given [expr {$slice_mean ne ""}]
  for {set round 0} {$round < 40} {incr round} {
    balance_estimate
    if {!$slice_given} {
      set slice_mean [mean_arrival [get_pins u_slice*/clk]]
    }
    set core_mean [mean_arrival $core_pins]
    set shortfall [expr {$slice_mean + $slice_latency - $core_mean}]
    puts [format "clock balance: slice pins %.1f ps, top registers %.1f ps, short by %.1f ps" \
      $slice_mean $core_mean $shortfall]
    # Stop within about half a delay buffer either way
    if {$shortfall > 12.5} {
      delay_ahead clkroot_top/A $master
    } elseif {$shortfall < -15.0} {
      set chain [delay_chain clkroot_top]
      if {!$::balance_can_remove} {
        puts "clock balance: top registers left late, since buffers are not removed on this estimate"
        break
      } elseif {[llength $chain] > 0} {
        remove_delay [lindex $chain 0]
      } else {
        delay_ahead clktrunk_north_0/A $master
        delay_ahead clktrunk_south_0/A $master
      }
    } else {
      break
    }
    balance_commit
  }
}

# Match ctl_clk to clk at the crossing registers
# Whole delay buffers ahead of the ctl_clk tree come first, and the buffer
# nearest the port is then sized to bring the means closest. An overshoot
# takes a ctl_clk buffer off rather than delaying clk.
proc control_offset {core_crossing control_crossing {estimate 1}} {
  if {$estimate} {
    balance_estimate
  }
  return [expr {[mean_arrival $control_crossing] - [mean_arrival $core_crossing]}]
}

proc balance_control_clock {core_crossing control_crossing master} {
  for {set round 0} {$round < 40} {incr round} {
    set offset [control_offset $core_crossing $control_crossing]
    puts [format "clock balance: ctl_clk registers %.1f ps after the crossing clk registers" $offset]
    if {$offset < -15.0} {
      delay_ahead [control_root] $master
    } elseif {$offset > 15.0} {
      set root [lindex [split [control_root] /] 0]
      if {!$::balance_can_remove} {
        puts "clock balance: ctl_clk left late, since buffers are not removed on this estimate"
        break
      } elseif {[is_delay $root]} {
        remove_delay $root
      } else {
        delay_ahead clktrunk_root/A $master
      }
    } else {
      break
    }
    balance_commit
  }

  # Size the buffer nearest the port
  set root [lindex [split [control_root] /] 0]
  if {$::balance_can_resize && [is_delay $root]} {
    set inst [[ord::get_db_block] findInst $root]
    set best [[$inst getMaster] getName]
    set best_error [expr {abs([control_offset $core_crossing $control_crossing])}]
    foreach candidate $::trim_masters {
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      set error [expr {abs([control_offset $core_crossing $control_crossing 0])}]
      if {$error < $best_error} {
        set best $candidate
        set best_error $error
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    balance_commit
  }
  puts [format "clock balance: ctl_clk registers %.1f ps after the crossing clk registers, after sizing" \
    [control_offset $core_crossing $control_crossing]]
}
