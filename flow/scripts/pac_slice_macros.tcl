# ------------------------------------------------------------------------
# pac_slice_macros.tcl
# Lane macros in two columns, pin edges facing the centre
# ------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# ------------------------------------------------------------------------
# Lanes by bank
# ------------------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macros(master)} {
    regexp {\[([0-9]+)} [$inst getName] -> bank
    lappend lanes [list $bank $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]
set expected [expr {[llength $macros(columns)] / 2 * $macros(per_column)}]
if {[llength $lanes] != $expected} {
  flow::fail "macros: [llength $lanes] lane macros, $expected expected"
}

# ------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------

# The lower half of the banks go up the west column from the south, the
# upper half up the east column. The top macro sits on the highest grid
# step under the core edge, and the others follow at the column pitch.
set master    [[lindex $lanes 0 1] getMaster]
set width     [$master getWidth]
set height    [$master getHeight]
set grid      [um $macros(grid_y)]
set top_y     [expr {([$core yMax] - $height) / $grid * $grid}]
set pitch     [um $macros(pitch)]
set halo_x    [um $macros(halo_x)]
set strip     [um $macros(hold_strip)]

set index 0
foreach {side orient} $macros(columns) {
  if {$side eq "west"} {
    set x [$core xMin]
  } else {
    set x [expr {[$core xMax] - $width}]
  }
  for {set row 0} {$row < $macros(per_column)} {incr row} {
    set inst [lindex $lanes $index 1]
    set y [expr {$top_y - ($macros(per_column) - 1 - $row) * $pitch}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM

    # Soft strip beside the pin edge, which global placement leaves free
    # for the hold buffers of the macro inputs.
    if {$side eq "west"} {
      set strip_left [expr {$x + $width + $halo_x}]
    } else {
      set strip_left [expr {$x - $halo_x - $strip}]
    }
    set blockage [odb::dbBlockage_create $block $strip_left $y \
      [expr {$strip_left + $strip}] [expr {$y + $height}]]
    $blockage setSoft
    incr index
  }
}
