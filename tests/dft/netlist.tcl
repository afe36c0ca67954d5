# Scan netlist and chain trace

read_db $::env(DFT_ODB)
set block [ord::get_db_block]

# Return the scan stages that a net feeds, through buffers
# A stage is a scan flop's SI pin, a slice's scan_in pin or a scan_out port.
proc scan_stages {net} {
  set stages {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend stages [list flop $inst]
    } elseif {$master eq "bank_slice" && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
      lappend stages [list slice $inst $chain]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stages {*}[scan_stages [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend stages [list port [$bterm getName]]
    }
  }
  return $stages
}

# Follow every chain from scan_in[k] to scan_out[k]
set listing [open $::env(DFT_TRACE) w]
puts $listing "# chain\tposition\tinstance\tslice_chain"
set trace {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  set stages {}
  while 1 {
    if {$net eq "NULL"} {
      error "trace: chain $chain is open after position $position"
    }
    set next [scan_stages $net]
    if {[llength $next] != 1} {
      error "trace: chain $chain has [llength $next] scan loads after position $position on [$net getName]"
    }
    lassign [lindex $next 0] kind object slice_chain
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        error "trace: chain $chain ends at $object"
      }
      break
    }
    set name [string map {\\ {}} [$object getName]]
    if {$kind eq "flop"} {
      puts $listing "$chain\t$position\t$name\t-"
      set net [[$object findITerm QN] getNet]
    } else {
      puts $listing "$chain\t$position\t$name\t$slice_chain"
      set net [[$object findITerm "scan_out\[$slice_chain\]"] getNet]
    }
    lappend stages $object
    incr position
  }
  lappend trace $stages
  puts "trace: chain $chain has $position stages"
}

# Count the scan flops, so that a flop left off every chain shows
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts $listing "# scan flops\t$flops"
close $listing
puts "trace: $flops scan flops in [$block getName]"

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
