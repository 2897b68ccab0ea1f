# ------------------------------------------------------------------------
# scan_swap.tcl
# Flops replaced by their scan twins
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
flow::load_design

set db    [ord::get_db]
set block [ord::get_db_block]

set enable_term [$block findBTerm $scan_swap(enable)]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
  flow::fail "scan swap: no net on port $scan_swap(enable)"
}
set enable_net [$enable_term getNet]

# ------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------

# The scan twin has two more pins, so each flop is built anew under its
# own name. SI follows D until the chains are stitched, which leaves both
# the placement and the shift paths as they were.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base suffix]} {
    continue
  }
  set index [lsearch -exact $scan_swap(from) $base]
  if {$index < 0} {
    continue
  }
  set twin [$db findMaster [lindex $scan_swap(to) $index]$suffix]
  if {$twin eq "NULL"} {
    flow::fail "scan swap: no twin for $master"
  }

  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      flow::fail "scan swap: $name has no net on $term"
    }
    dict set nets $term [$iterm getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach term {CLK D QN} {
    [$scan_flop findITerm $term] connect [dict get $nets $term]
  }
  [$scan_flop findITerm SI] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

# ------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------

set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    incr plain
    puts "scan swap: left plain [$inst getName] $master"
  }
}
puts "scan swap: $swapped flops swapped, $scan scan flops, $plain plain flops"
if {$plain > 0} {
  flow::fail "scan swap: $plain flops have no scan twin"
}

flow::save
