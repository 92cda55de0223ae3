# Detailed routing

source flow/scripts/load.tcl
source flow/scripts/read_corners.tcl

puts "Reading $build_dir/8_groute.odb"
read_db $build_dir/8_groute.odb

# route in detail on the guides that the global route left in the database
# The router's last few violations stood still from the fifth iteration on in
# every run, and each further pair of iterations took three to five minutes,
# so it stops after ten and leaves the rest to the reports.
puts "Routing in detail"
set_routing_layers -signal $routing_layers -clock $clock_layers
detailed_route -droute_end_iter 10 -output_drc $report_dir/route_drc.rpt -verbose 1

# report antennas left by the detailed route
check_antennas -report_file $report_dir/route_antennas.rpt

# count router violations
set stream [open $report_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "Detailed routing leaves $violations violations"
set summary $report_dir/route_summary.rpt
set stream [open $summary w]
puts $stream "Router violations: $violations"
close $stream

# The database is written ahead of extraction, which drops the router's patches.
puts "Writing $build_dir/9_route.odb"
write_db $build_dir/9_route.odb

# time the routed wires
# The constraints are read after the parasitics, as in the ECO, because the
# port budgets count from the register at the mean clock arrival, which is
# chosen as they are read. Run r13's summary, read before them and with
# neither corner annotated, had the top's ds_in_data hold at -106.8 ps at SS,
# where the same database timed as sign-off times it reads -8.8 ps.
set block [ord::get_db_block]
set spef $build_dir/9_route.spef
source flow/scripts/routed_parasitics.tcl
file delete $spef
set ::clock_tree_built 1
read_sdc $func_sdc
foreach corner {SS FF} {
  tee -file $summary -append "puts {$corner corner, hold and setup}"
  tee -file $summary -append "report_checks -path_delay min_max -scenes $corner -format slack_only"
}
tee -file $summary -append {report_tns}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/route_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_drv.rpt
