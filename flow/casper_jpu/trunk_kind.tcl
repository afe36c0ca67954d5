# Slice trunk kind

# Tell the trunk from the database and stop when TOP_TRUNK names the other
# A mirrored and a spine build share one results folder, and a script that
# reads the wrong trunk's estimate gives figures that look plausible.
proc trunk_kind {} {
  set built spine
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkpad_* [$inst getName]]} {
      set built mirror
      break
    }
  }
  set asked [expr {[info exists ::env(TOP_TRUNK)] ? $::env(TOP_TRUNK) : "spine"}]
  if {$asked ne $built} {
    error "trunk: the database holds the $built trunk, but TOP_TRUNK is $asked"
  }
  return $built
}
