# Scan netlist and chain trace

source [file join [file dirname [info script]] chain_trace.tcl]

# Skip one flop of a chain when asked, by moving its successor's SI back
if {[info exists ::env(DFT_BREAK)] && $::env(DFT_BREAK) ne ""} {
  lassign $::env(DFT_BREAK) chain position
  set stages [lindex $trace $chain]
  set moved [lindex $stages $position]
  set skipped [lindex $stages [expr {$position - 1}]]
  set feed [[$skipped findITerm SI] getNet]
  [$moved findITerm SI] disconnect
  [$moved findITerm SI] connect $feed
  puts [string map {\\ {}} "fault: SI of [$moved getName] moved to [$feed getName], so [$skipped getName] leaves chain $chain"]
}

# Move the functional loads of one flop's output onto another's when asked
if {[info exists ::env(DFT_MOVE_LOADS)] && $::env(DFT_MOVE_LOADS) ne ""} {
  lassign $::env(DFT_MOVE_LOADS) from to
  set outputs {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {$name in [list $from $to]} {
      dict set outputs $name [[$inst findITerm QN] getNet]
    }
  }
  if {[dict size $outputs] != 2} {
    error "fault: no flops named $from and $to"
  }
  set from_net [dict get $outputs $from]
  set to_net [dict get $outputs $to]
  foreach iterm [$from_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    $iterm disconnect
    $iterm connect $to_net
    puts "fault: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from $from to $to"
  }
}

# Write the netlist without physical-only cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(DFT_NETLIST)
puts "netlist: $::env(DFT_NETLIST)"
