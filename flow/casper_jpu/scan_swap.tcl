# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace a flop by a new instance of the scan master, keeping its name and nets.
# swapMaster refuses masters with more pins.
proc replace_flop {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  return $scan_flop
}

# Swap every flop for its scan twin of the same drive and threshold, and tie SE to scan_en.
# DFFHQN becomes SDFH and DFFLQN becomes SDFL, both with QN, so chains invert at every stage.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} $name -> edge drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      lappend left "[$inst getName] ($name)"
    }
    continue
  }
  set twin [$db findMaster "SDF${edge}${drive}_ASAP7_75t_${flavor}"]
  if {$twin eq "NULL"} {
    lappend left "[$inst getName] ($name)"
    continue
  }
  set scan_flop [replace_flop $inst $twin]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Stop on any flop or latch without a scan twin
if {[llength $left]} {
  utl::error FLW 903 "[llength $left] storage cells have no scan twin, first [lindex $left 0]"
}
puts "Scan swap: $swapped flops"
