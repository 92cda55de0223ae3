# Hand-off constraints of one mode

source flow/scripts/handoff_setup.tcl
set mode $::env(HANDOFF_MODE)
set database $::env(HANDOFF_DB)
set parasitics $::env(HANDOFF_SPEF)

# read every corner with the routed parasitics
# at_mean_arrival then names the register that lies nearest the mean clock
# arrival at all three corners, so one file serves them all. The clock gates
# read without their SE condition, so that in shift mode the mean counts the
# registers behind them as well.
set corners {SS TT FF}
define_corners {*}$corners
suppress_message STA 1212
foreach corner $corners {
  puts "Reading $corner Liberty"
  foreach view [constraint_views $corner] {
    read_liberty -corner $corner $view
  }
}
puts "Reading $database"
read_db $database
foreach corner $corners {
  puts "Reading $parasitics into $corner"
  read_spef -corner $corner $parasitics
}

# resolve the flow's constraints as sign-off reads them
# SIGNOFF_MODE leaves out the flow's own margins and holds the test inputs
# of the mode.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc flow/$level/$level.$mode.sdc

set constraints $handoff_dir/$level.$mode.sdc
puts "Writing $constraints"
write_sdc -no_timestamp $constraints
