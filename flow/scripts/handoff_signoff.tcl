# ------------------------------------------------------------------------
# handoff_signoff.tcl
# Verdict and layout of a level's sign-off run
# ------------------------------------------------------------------------

package require json

lassign $argv report level def digest
set name [file tail $def]

if {![file exists $report]} {
  puts "handoff: $level has no sign-off run, $report is missing"
  exit 1
}
set file [open $report]
set run [json::json2dict [read $file]]
close $file

set verdict [dict get $run verdict]
if {$verdict ne "PASS"} {
  puts "handoff: sign-off of $level gave $verdict, not PASS, so its parasitics are not handed off"
  exit 1
}

# The parasitics were extracted from the layout that the run read, which
# must be the one handed off
set read ""
dict for {path sum} [dict get $run inputs] {
  if {[string match */$level/$name $path]} {
    set read $sum
  }
}
if {$read eq ""} {
  puts "handoff: sign-off of $level read no $name"
  exit 1
}
if {$read ne $digest} {
  puts "handoff: sign-off of $level read another $name than $def"
  exit 1
}
puts "handoff: sign-off of $level PASS on $name"
