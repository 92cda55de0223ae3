# Hand-off constraint read-back

source flow/scripts/handoff_setup.tcl
set mode $::env(HANDOFF_MODE)
set constraints $handoff_dir/$level.$mode.sdc

# read the slow corner's Liberty and the hand-off netlist
# Fill and tap cells have no Liberty and are read as black boxes.
puts "Reading SS Liberty"
suppress_msg 1212
foreach view [constraint_views SS] {
  read_liberty $view
}
puts "Reading $handoff_dir/$level.v"
read_verilog $handoff_dir/$level.v
link_design $level

# record each object query that matches nothing
# OpenSTA only warns about these and drops the constraint.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::handoff_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [linsert $args 0 ::handoff_COMMAND]]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

puts "Reading $constraints"
if {[catch {read_sdc $constraints} message]} {
  puts "FAIL: $constraints does not read: $message"
  exit 1
}

# check that every endpoint is constrained
set report [file dirname $handoff_dir]/logs/$level.$mode.check_setup.rpt
puts "Checking the constraints of $level in $mode mode into $report"
set clean [check_setup -verbose > $report]
set stream [open $report]
set problems [read $stream]
close $stream

foreach query $unmatched {
  puts "FAIL: $query matches nothing"
}
if {!$clean} {
  set summaries [regexp -all -inline -line {^Warning: .*$} $problems]
  if {![llength $summaries]} {
    set summaries [list "reports problems"]
  }
  foreach summary $summaries {
    puts "FAIL: check_setup: [string map {{Warning: } {}} $summary]"
  }
}
if {[llength $unmatched] || !$clean} {
  exit 1
}
puts "PASS: every object query matches, and check_setup is clean"
