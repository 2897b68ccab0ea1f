# ------------------------------------------------------------------------
# spares.tcl
# Spare cell clusters after global placement
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
flow::load_design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_net {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    flow::fail "spares: no net on port $name"
  }
  return [$term getNet]
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    flow::fail "spares: no cell $name"
  }
  return $master
}

# ------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------

set kinds [dict create]
foreach kind $spares(kinds) {
  lassign $kind name master clock
  dict set kinds $name [list [find_master $master] $clock]
}
set tie_master [find_master $spares(tie)]
set scan_enable [port_net $scan_swap(enable)]

# ------------------------------------------------------------------------
# Cluster points
# ------------------------------------------------------------------------

# Grid clusters are named by column and row, and the others stand at the
# centre of their block's cells as global placement left them.
set clusters {}
set column 0
foreach x $spares(grid_x) {
  set row 0
  foreach y $spares(grid_y) {
    lappend clusters [list [format x%02dy%d $column $row] $x $y $spares(grid)]
    incr row
  }
  incr column
}

# A centre that falls on a macro or its halo moves east or west, to the
# nearer side, so that the cluster stays on rows.
proc clear_of_macros {x y} {
  set margin [expr {$::spares(spread_max) / 2.0}]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set west [expr {[$box xMin] / double($::dbu) - $margin}]
    set east [expr {[$box xMax] / double($::dbu) + $margin}]
    set south [expr {[$box yMin] / double($::dbu)}]
    set north [expr {[$box yMax] / double($::dbu)}]
    if {$x > $west && $x < $east && $y > $south && $y < $north} {
      set x [expr {$x - $west < $east - $x ? $west : $east}]
    }
  }
  return $x
}

foreach item $spares(beside) {
  lassign $item name pattern contents
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    flow::fail "spares: no cells match $pattern"
  }
  set x [expr {$sum_x / $count / $dbu}]
  set y [expr {$sum_y / $count / $dbu}]
  set x [clear_of_macros $x $y]
  puts [format "spares: cluster %s at (%.2f, %.2f), centre of %d cells" $name $x $y $count]
  lappend clusters [list $name $x $y $contents]
}

# ------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------

# Each cluster is packed into three rows about its point, on the site
# grid, with each row's own orientation. Detailed placement then makes
# the cells legal and moves them as little as it can.
proc row_at {y} {
  set best ""
  set best_distance 1e30
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

proc place_cluster {cells x y} {
  set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  set rows 3
  set widths [lrepeat $rows 0]
  set lines [lrepeat $rows {}]
  foreach inst $cells {
    set index 0
    for {set i 1} {$i < $rows} {incr i} {
      if {[lindex $widths $i] < [lindex $widths $index]} {
        set index $i
      }
    }
    lset lines $index [concat [lindex $lines $index] [list $inst]]
    lset widths $index [expr {[lindex $widths $index] + [[$inst getMaster] getWidth]}]
  }
  set centre_row [row_at [expr {$y * $::dbu}]]
  set height [[$centre_row getSite] getHeight]
  set centre_y [[$centre_row getBBox] yMin]
  for {set i 0} {$i < $rows} {incr i} {
    set row [row_at [expr {$centre_y + ($i - 1) * $height + $height / 2.0}]]
    set origin_x [[$row getBBox] xMin]
    set left [expr {round($x * $::dbu) - [lindex $widths $i] / 2}]
    set left [expr {$origin_x + (($left - $origin_x) / $site_width) * $site_width}]
    foreach inst [lindex $lines $i] {
      $inst setOrient [$row getOrient]
      $inst setLocation $left [[$row getBBox] yMin]
      $inst setPlacementStatus PLACED
      set left [expr {$left + [[$inst getMaster] getWidth]}]
    }
  }
}

# ------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------

# Every input of a spare gate and the D pin of a spare flop go to the
# cluster's tie cell, and outputs stay open. A spare flop takes its
# domain's clock root and the scan enable, and its QN gets a net of its
# own, which scan stitching extends to the next flop of its chain. Gates and ties are dont_touch; flops are not,
# so that the tree builder can reach them.
set created 0
set flops 0
foreach cluster $clusters {
  lassign $cluster name x y contents
  set tie [odb::dbInst_create $block $tie_master spare_${name}_tie]
  set tie_net [odb::dbNet_create $block spare_${name}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  $tie setDoNotTouch 1
  set cells [list $tie]

  foreach entry $contents {
    lassign $entry kind count
    if {![dict exists $kinds $kind]} {
      flow::fail "spares: cluster $name asks for unknown kind $kind"
    }
    lassign [dict get $kinds $kind] master clock
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$i]
      if {$clock ne ""} {
        [$inst findITerm CLK] connect [port_net $clock]
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm D] connect $tie_net
        set qn [odb::dbNet_create $block spare_${name}_${kind}_${i}_qn]
        [$inst findITerm QN] connect $qn
        incr flops
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        $inst setDoNotTouch 1
      }
      lappend cells $inst
      incr created
    }
  }
  $tie_net setDoNotTouch 1
  place_cluster $cells $x $y
}

puts "spares: [llength $clusters] clusters, $created spares ($flops flops) and [llength $clusters] tie cells"
flow::save
