# Scan chain trace

read_db $::env(DFT_ODB)
set block [ord::get_db_block]
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow casper_jpu scan_trace.tcl]

# Return the scan stages that a net feeds, through buffers and inverters
# A stage is a scan flop's SI pin, a slice's scan_in pin or a scan_out port,
# each with the number of inverters passed on the way.
proc scan_stages {net {inverters 0}} {
  set stages {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend stages [list flop $inst $inverters]
    } elseif {$master eq "bank_slice" && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
      lappend stages [list slice $inst $inverters $chain]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set passed [expr {$inverters + [string match INV* $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stages {*}[scan_stages [$output getNet] $passed]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend stages [list port [$bterm getName] $inverters]
    }
  }
  return $stages
}

# Return the clock port behind a clock pin
proc clock_of {inst pin} {
  set port [source_port [[$inst findITerm $pin] getNet]]
  if {$port eq ""} {
    error "trace: no clock port reaches [$inst getName]/$pin"
  }
  return $port
}

# Open one flop's SI when asked, to show that a broken chain is caught
if {[info exists ::env(DFT_OPEN)] && $::env(DFT_OPEN) ne ""} {
  set opened NULL
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $::env(DFT_OPEN)} {
      set opened $inst
    }
  }
  if {$opened eq "NULL"} {
    error "fault: no instance $::env(DFT_OPEN)"
  }
  [$opened findITerm SI] disconnect
  puts "fault: SI of $::env(DFT_OPEN) left open"
}

# Follow every chain from scan_in[k] to scan_out[k]
set listing [open $::env(DFT_TRACE) w]
puts $listing "# chain\tposition\tkind\tname\tslice_chain\tinverters\tclock"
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
    lassign [lindex $next 0] kind object inverters slice_chain
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        error "trace: chain $chain ends at $object"
      }
      puts $listing "$chain\t$position\tport\t$object\t-\t$inverters\t-"
      break
    }
    set name [string map {\\ {}} [$object getName]]
    if {$kind eq "flop"} {
      puts $listing "$chain\t$position\tflop\t$name\t-\t$inverters\t[clock_of $object CLK]"
      set net [[$object findITerm QN] getNet]
    } else {
      puts $listing "$chain\t$position\tslice\t$name\t$slice_chain\t$inverters\t[clock_of $object clk]"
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
