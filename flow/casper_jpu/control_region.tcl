# Control strip in the center band

source $::env(TOP_FLOW)/geometry.tcl
set geometry [top_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the control flops and gates by their module prefix
# Only sequential cells keep their module's name after flat synthesis.
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_(register_file|axil_engine|control_reset)\.} [$inst getName]]} {
    dict set members [$inst getName] $inst
  }
}
set named [dict size $members]

# Add the logic cone in front of them, back to other flops, slices and ports
set frontier [dict values $members]
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $members [$source getName]]
            || [regexp {^(SDF|DFF|ICG|bank_slice)} [[$source getMaster] getName]]} {
          continue
        }
        dict set members [$source getName] $source
        lappend next $source
      }
    }
  }
  set frontier $next
}

# Fence them into a strip along the south edge of the band
# The global placer keeps every other cell out of a region, whatever its type, so the strip
# takes only 8 um of the band and leaves the rest to the router and reorder buffer.
set strip 8.0
set x_low [expr {round([dict get $geometry side_margin] * $dbu)}]
set x_high [expr {round(([dict get $geometry die_width] - [dict get $geometry side_margin]) * $dbu)}]
set y_low [expr {round([dict get $geometry band_low] * $dbu)}]
set y_high [expr {round(([dict get $geometry band_low] + $strip) * $dbu)}]
set region [odb::dbRegion_create $block control_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x_low $y_low $x_high $y_high
set group [odb::dbGroup_create $region control_strip]
foreach inst [dict values $members] {
  $group addInst $inst
}
puts [format "Fenced %d control cells (%d flops and gates) into y %.3f to %.3f um" \
  [dict size $members] $named [dict get $geometry band_low] [expr {[dict get $geometry band_low] + $strip}]]
