# Scan tracing procedures

# Return the input port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
        return ""
      }
      foreach input [$inst getITerms] {
        if {[[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Return the output ports that a net reaches through buffers and inverters
proc sink_ports {net} {
  set ports {}
  if {$net eq "NULL"} {
    return $ports
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend ports {*}[sink_ports [$output getNet]]
        }
      }
    }
  }
  return [lsort $ports]
}

# Order flops in a snake, south to north in bands of eight rows, alternating west and east
proc snake_order {flops} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set band [expr {int(2.16 * $dbu)}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Tell whether a flop is the first stage of a reset synchronizer
proc synchronizer_first_stage {flop} {
  expr {[source_port [[$flop findITerm D] getNet]] in {rst_n ctl_rst_n}}
}

# Move a synchronizer's first stage off the end of a chain
proc keep_synchronizer_inside {flops} {
  for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
    if {![synchronizer_first_stage [lindex $flops $i]]} {
      break
    }
  }
  set last [lindex $flops $i]
  return [concat [lreplace $flops $i $i] [list $last]]
}

# Return a port's net, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Return the net on an output pin, made if the pin has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Move an output port onto a net, removing the tie cell that held it
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Return the scan inputs that a net reaches through buffers: flop SI pins and slice scan_in pins
proc chain_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDF* $master] && $pin eq "SI") || ($master eq "bank_slice" && [string match scan_in* $pin])} {
      lappend sinks $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[chain_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}
