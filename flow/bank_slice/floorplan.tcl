# Bank rows and macro halos

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
puts [format "floorplan: slice outline %.3f x %.3f um, rows %.3f x %.3f um" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $width $height]

# Find the macros by master and bank
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set path [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_bank(\d)/(.*/)?u_ram_(lo|hi)/} $path -> bank - half]} {
        error "floorplan: macro [$inst getName] belongs to no bank"
    }
    dict set macros $bank $half $inst
}
if {[dict size $macros] != 4} {
    error "floorplan: expected 4 banks of macros, found [dict size $macros]"
}

# Size the bank rows
set macro_master [[dict get $macros 0 lo] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set logic_width [expr {($width - 4 * $macro_width) / 2}]
set band_height [expr {$height - 2 * $macro_height}]
puts [format "floorplan: bank logic region %.2f um wide, middle band %.2f um tall" $logic_width $band_height]
if {$logic_width < 30 || $band_height < 12} {
    error "floorplan: outline too small for two rows of banks"
}

# Place one macro inside the rows
# place_macro snaps the pins onto the M4 tracks and can push the macro a few
# nanometres past the row edge, so the bottom edge is first rounded inward to
# a whole M4 pitch.
proc place_bank_macro {inst x y orientation inward} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / double($dbu)}]
    set tracks [expr {$y / $step}]
    set y [expr {($inward eq "up" ? ceil($tracks) : floor($tracks)) * $step}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax] || [$box yMin] < [$core yMin]} {
        error "floorplan: [$inst getName] does not fit in the rows"
    }
}

# Place the banks
# Banks 0 and 1 sit on the south (center-facing) row, 2 and 3 on the north
# row, even banks west. The macro pins are on one long edge, so the west
# macro of a bank is mirrored (MY) and the east one is not (R0), which turns
# both pin edges toward the bank's own logic region.
set pitch [expr {2 * $macro_width + $logic_width}]
dict for {bank halves} $macros {
    set column [expr {$bank % 2}]
    set row [expr {$bank / 2}]
    set left [expr {[$core xMin] / double($dbu) + $column * $pitch}]
    set bottom [expr {[$core yMin] / double($dbu) + $row * ($height - $macro_height)}]
    set inward [expr {$row == 0 ? "up" : "down"}]
    place_bank_macro [dict get $halves lo] $left $bottom MY $inward
    place_bank_macro [dict get $halves hi] [expr {$left + $macro_width + $logic_width}] $bottom R0 $inward
}

# Keep cells out of the macro halos
# The pin edge keeps a wider halo for pin access and the hold buffers that
# every macro input needs; the other edges keep two rows.
set pin_halo $::env(MACRO_ROWS_HALO_X)
set edge_halo $::env(MACRO_ROWS_HALO_Y)
dict for {bank halves} $macros {
    dict for {half inst} $halves {
        set box [$inst getBBox]
        set x0 [expr {max([$box xMin] - round($pin_halo * $dbu), [$core xMin])}]
        set x1 [expr {min([$box xMax] + round($pin_halo * $dbu), [$core xMax])}]
        set y0 [expr {max([$box yMin] - round($edge_halo * $dbu), [$core yMin])}]
        set y1 [expr {min([$box yMax] + round($edge_halo * $dbu), [$core yMax])}]
        odb::dbBlockage_create $block $x0 $y0 $x1 $y1
        puts [format "floorplan: %s at (%.3f, %.3f) %s" [$inst getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
    }
}
