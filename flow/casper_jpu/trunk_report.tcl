# Slice clock trunk wiring

set odb_file $::env(TRUNK_ODB)
set spef_file [expr {[info exists ::env(TRUNK_SPEF)] ? $::env(TRUNK_SPEF) : ""}]
read_db $odb_file
set block [ord::get_db_block]
puts "trunk: $odb_file"

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find the trunk nets
set trunk_nets {}
foreach net [$block getNets] {
  if {[regexp {^clk(trunk|tap|pad|pin)_} [$net getName]]} {
    lappend trunk_nets $net
  }
}
set trunk_nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunk_nets]
puts "trunk: [llength $trunk_nets] nets"
if {[llength $trunk_nets] == 0} {
  error "trunk: no clktrunk_, clktap_, clkpad_ or clkpin_ nets"
}

# Return the routed length per layer and the via count per cut layer of a net
# A routed net is read from its wire, a globally routed one from its guides.
proc wire_figures {net} {
  set lengths {}
  set vias {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::new_dbWirePathItr]
    $paths begin $wire
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [[$shape getVia] getTechVia]
          }
          set cut [[$via getBottomLayer] getUpperLayer]
          dict incr vias [$cut getName]
        } else {
          set layer [$shape getTechLayer]
          set width [expr {min([$shape getDX], [$shape getDY])}]
          set length [expr {max([$shape getDX], [$shape getDY]) - $width}]
          dict set lengths [$layer getName] \
            [expr {[dict_get $lengths [$layer getName]] + [microns $length]}]
        }
      }
    }
    return [list routed $lengths $vias]
  }
  set guides [$net getGuides]
  foreach guide $guides {
    set box [$guide getBox]
    set layer [$guide getLayer]
    set extent [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box dx] : [$box dy]}]
    # Count a guide by its extent less one cell, its GCell's own width
    set cell [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box dy] : [$box dx]}]
    dict set lengths [$layer getName] \
      [expr {[dict_get $lengths [$layer getName]] + [microns [expr {max(0, $extent - $cell)}]]}]
  }
  if {[llength $guides] > 0} {
    return [list guides $lengths {}]
  }
  return [list none {} {}]
}

proc dict_get {values key} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return 0.0
}

# Return the net's pins as driver, loads and the half perimeter of their box
proc net_pins {net} {
  set driver ""
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $name
    } else {
      lappend loads $name
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $driver $loads [microns $span]]
}

# Read each trunk net's capacitance and coupling from the SPEF
proc read_spef_figures {file names} {
  set figures {}
  if {$file eq "" || ![file exists $file]} {
    return $figures
  }
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set channel [open $file]
  set name_map {}
  set current ""
  set section ""
  while {[gets $channel line] >= 0} {
    if {[string match {\**} $line] && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set name_map *$index [string map {\\ {}} $name]
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      lassign $line - id total
      set name [expr {[dict exists $name_map $id] ? [dict get $name_map $id] : $id}]
      set current [expr {[dict exists $wanted $name] ? $name : ""}]
      if {$current ne ""} {
        dict set figures $current total [expr {$total * 1000.0}]
        dict set figures $current ground 0.0
        dict set figures $current coupling {}
        dict set figures $current id [string range $id 1 end]
      }
      continue
    }
    if {$current eq ""} {
      continue
    }
    if {[string match {\*CAP*} $line] || [string match {\*RES*} $line] || [string match {\*CONN*} $line]} {
      set section $line
      continue
    }
    if {[string match {\*END*} $line]} {
      set current ""
      continue
    }
    if {$section eq "*CAP" && [llength $line] == 3} {
      dict set figures $current ground [expr {[dict get $figures $current ground] + [lindex $line 2] * 1000.0}]
    } elseif {$section eq "*CAP" && [llength $line] == 4} {
      lassign $line - node_a node_b value
      set own "*[dict get $figures $current id]:"
      set other [expr {[string match $own* $node_a] ? $node_b : $node_a}]
      lassign [split $other :] other_id suffix
      set other_name [expr {[dict exists $name_map $other_id] ? [dict get $name_map $other_id] : $other_id}]
      # Name a coupling to a pin by the pin, since its node carries an instance
      if {![string is digit -strict $suffix]} {
        set other_name "$other_name/$suffix"
      }
      set coupling [dict get $figures $current coupling]
      dict set coupling $other_name [expr {[dict_get $coupling $other_name] + $value * 1000.0}]
      dict set figures $current coupling $coupling
    }
  }
  close $channel
  return $figures
}

# Return a neighbour's run beside a net on the net's vertical layer: overlap and edge gap
proc beside {net neighbour layer_name} {
  set runs {}
  foreach candidate [list $net $neighbour] {
    set boxes {}
    set wire [$candidate getWire]
    if {$wire eq "NULL"} {
      return ""
    }
    set paths [odb::new_dbWirePathItr]
    $paths begin $wire
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer_name && [$shape getDY] > [$shape getDX]} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    lappend runs $boxes
  }
  lassign $runs own other
  set overlap 0
  set gap ""
  foreach a $own {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $other {
      lassign $b bx0 by0 bx1 by1
      set shared [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$shared <= 0} {
        continue
      }
      set distance [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      if {$distance > 1000} {
        continue
      }
      incr overlap $shared
      if {$gap eq "" || $distance < $gap} {
        set gap $distance
      }
    }
  }
  if {$overlap == 0} {
    return ""
  }
  return [format "%.1f um beside on %s, %.3f um apart" [microns $overlap] $layer_name [microns $gap]]
}

# Tell what a neighbour carries, by following its buffers back to the source and on to the loads
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc net_role {net} {
  set source $net
  for {set step 0} {$step < 40} {incr step} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set source [[[$driver getInst] findITerm A] getNet]
  }
  set driver [$source getFirstOutput]
  if {$driver ne "NULL"} {
    set from "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  } elseif {[llength [$source getBTerms]] > 0} {
    set from "port [[lindex [$source getBTerms] 0] getName]"
  } else {
    set from [$source getName]
  }
  set sink $net
  for {set step 0} {$step < 40} {incr step} {
    set loads {}
    foreach iterm [$sink getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      break
    }
    set sink [[[lindex $loads 0] getInst] findITerm Y]
    set sink [$sink getNet]
  }
  set names {}
  foreach iterm [$sink getITerms] {
    if {[$iterm isInputSignal]} {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$sink getBTerms] {
    lappend names "port [$bterm getName]"
  }
  set to [lindex $names 0]
  if {[llength $names] > 1} {
    append to " and [expr {[llength $names] - 1}] more"
  }
  return "from $from to $to"
}

# Gather and print the figures
set names {}
foreach net $trunk_nets {
  lappend names [$net getName]
}
set spef [read_spef_figures $spef_file $names]
if {[dict size $spef] > 0} {
  puts "trunk: capacitance from $spef_file"
}
set layers {M2 M3 M4 M5 M6 M7}
set cuts {V1 V2 V3 V4 V5 V6}
puts [format "%-24s %-6s %6s %6s %6s %6s %6s %6s %7s %7s %6s  %-23s %6s %6s %6s" net source \
  {*}$layers total span detour "vias V1-V6" "C fF" ground couple]
foreach net $trunk_nets {
  set name [$net getName]
  lassign [wire_figures $net] source lengths vias
  lassign [net_pins $net] driver loads span
  set total 0.0
  set row {}
  foreach layer $layers {
    set length [dict_get $lengths $layer]
    set total [expr {$total + $length}]
    lappend row [format %.1f $length]
  }
  set via_row {}
  foreach cut $cuts {
    lappend via_row [expr {$source eq "routed" ? int([dict_get $vias $cut]) : "-"}]
  }
  set capacitance {- - -}
  if {[dict exists $spef $name]} {
    set coupled 0.0
    dict for {other value} [dict get $spef $name coupling] {
      set coupled [expr {$coupled + $value}]
    }
    set capacitance [list [format %.1f [dict get $spef $name total]] \
      [format %.1f [dict get $spef $name ground]] [format %.1f $coupled]]
  }
  puts [format "%-24s %-6s %6s %6s %6s %6s %6s %6s %7.1f %7.1f %6.1f  %-23s %6s %6s %6s" $name $source \
    {*}$row $total $span [expr {$total - $span}] [join $via_row /] {*}$capacitance]
}

# Name each trunk net's largest neighbours and where they run beside it
foreach net $trunk_nets {
  set name [$net getName]
  if {![dict exists $spef $name]} {
    continue
  }
  set coupling [dict get $spef $name coupling]
  set ranked [lsort -real -decreasing -stride 2 -index 1 $coupling]
  foreach {other value} [lrange $ranked 0 5] {
    if {$value < 0.5} {
      break
    }
    set other_net [$block findNet $other]
    if {$other_net eq "NULL" && [string first / $other] > 0} {
      set iterm [$block findITerm $other]
      if {$iterm ne "NULL"} {
        set other_net [$iterm getNet]
      }
    }
    set where ""
    set role ""
    if {$other_net ne "NULL"} {
      set where [beside $net $other_net M7]
      set role [net_role $other_net]
    }
    puts [format "trunk: %-22s neighbour %-26s %5.2f fF  %s  (%s)" $name $other $value $where $role]
  }
}
# Count the signal nets that cross each slice on M7, the only layer open over it
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set slices [$inst getName] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set paths [odb::new_dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set crossed {}
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} {
        continue
      }
      dict for {slice middle} $slices {
        if {[$shape yMin] < $middle && [$shape yMax] > $middle} {
          dict set crossed $slice 1
        }
      }
    }
  }
  foreach slice [dict keys $crossed] {
    dict incr crossings $slice
  }
}
if {[dict size $crossings] > 0} {
  foreach slice [lsort [dict keys $slices]] {
    puts [format "trunk: %s crossed on M7 by %d signal nets" $slice [dict_get $crossings $slice]]
  }
}
puts "trunk: done"
