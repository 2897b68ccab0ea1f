# ------------------------------------------------------------------------
# pac_top_macros.tcl
# Slices along the north edge, profile macros under their dump pins
# ------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_down {value grid} {
  return [expr {$value / $grid * $grid}]
}

proc by_index {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      regexp {([0-9]+)} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lsort -integer -index 0 $found]
}

# ------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------

set slices [by_index $macros(slice_master)]
if {[llength $slices] != 4} {
  flow::fail "macros: [llength $slices] slices, 4 expected"
}
set slice_master [[lindex $slices 0 1] getMaster]
set slice_width  [$slice_master getWidth]
set slice_height [$slice_master getHeight]
set pitch        [um $macros(slice_pitch)]
set span         [expr {3 * $pitch + $slice_width}]
set first_x      [snap_down [expr {([$die xMax] - $span) / 2}] [um $macros(slice_grid_x)]]
set slice_y      [expr {[$core yMax] - $slice_height}]

set slice_x {}
foreach item $slices {
  lassign $item index inst
  set x [expr {$first_x + $index * $pitch}]
  $inst setOrient R0
  $inst setLocation $x $slice_y
  $inst setPlacementStatus FIRM
  dict set slice_x $index $x
}

# ------------------------------------------------------------------------
# Profile macros
# ------------------------------------------------------------------------

set profiles [by_index $macros(profile_master)]
if {[llength $profiles] != 4} {
  flow::fail "macros: [llength $profiles] profile macros, 4 expected"
}
# Span of the slice's dump pins along its south edge
set pins_west [$slice_master getWidth]
set pins_east 0
foreach mterm [$slice_master getMTerms] {
  if {[string match $macros(profile_under) [$mterm getName]]} {
    set box [$mterm getBBox]
    set pins_west [expr {min($pins_west, [$box xMin])}]
    set pins_east [expr {max($pins_east, [$box xMax])}]
  }
}
if {$pins_east == 0} {
  flow::fail "macros: no $macros(profile_under) pins on $macros(slice_master)"
}

set profile_master [[lindex $profiles 0 1] getMaster]
set profile_width  [$profile_master getWidth]
set profile_height [$profile_master getHeight]
set halo_x         [um $macros(halo_x)]
set strip          [um $macros(hold_strip)]
set site_x         [um 0.054]
set grid_y         [um $macros(grid_y)]

# Under the dump pins, the set gap below the slice, or on the south edge
# of the core east of them, the halo above the core's edge
set beside [expr {$macros(profile_place) eq "beside"}]
if {$beside} {
  set profile_y [expr {([$core yMin] + [um $macros(halo_y)] + $grid_y - 1) / $grid_y * $grid_y}]
} else {
  set profile_top [expr {$slice_y - [um $macros(profile_gap)]}]
  set profile_y   [snap_down [expr {$profile_top - $profile_height}] $grid_y]
}

foreach item $profiles {
  lassign $item index inst
  if {$beside} {
    set left [expr {[dict get $slice_x $index] + $pins_east + [um $macros(profile_offset)]}]
  } else {
    set left [expr {[dict get $slice_x $index] + ($pins_west + $pins_east) / 2 - $profile_width / 2}]
  }
  set x [expr {[$core xMin] + [snap_down [expr {$left - [$core xMin]}] $site_x]}]
  $inst setOrient $macros(profile_orient)
  $inst setLocation $x $profile_y
  $inst setPlacementStatus FIRM

  # Soft strip beside the pin edge for the hold buffers of the inputs
  set strip_left [expr {$x - $halo_x - $strip}]
  set blockage [odb::dbBlockage_create $block $strip_left $profile_y \
    [expr {$strip_left + $strip}] [expr {$profile_y + $profile_height}]]
  $blockage setSoft
}

# Where set, no cell stands east of the last profile macro: rows there are
# too narrow to hold logic, and too far from any spare cluster.
if {[info exists macros(keepout_east)] && $macros(keepout_east)} {
  set last  [lindex $profiles end 1]
  set box   [$last getBBox]
  odb::dbBlockage_create $block [$box xMax] [$core yMin] [$core xMax] [expr {[$box yMax] + [um $macros(halo_y)]}]
}
