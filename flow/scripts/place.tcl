# Detailed placement and repair

source flow/scripts/load.tcl
source flow/scripts/read_liberty.tcl

puts "Reading $build_dir/5_stitch.odb"
read_db $build_dir/5_stitch.odb
source flow/scripts/placed_timing.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_worst_slack -max

# buffer the ports
# Each port that switches gets a buffer of its own, which also gives hold
# repair a net to delay on inputs that drive a register directly.
puts "Buffering the ports"
buffer_ports

# repair slew, capacitance and fanout
puts "Repairing the design"
repair_nets

# give each load of an oversized tie net a tie cell of its own
# Synthesis maps each constant to one tie cell, and repair skips tie nets.
# The packetizer's TIELO net reached 55 loads and 334 ps of slew at FF in
# run r6, so a tie net over the fanout limit gets a tie cell beside each load.
foreach tie_port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  lassign [split $tie_port /] tie_master tie_pin
  set oversized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    set tie_net [[$inst findITerm $tie_pin] getNet]
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] - 1 > $max_fanout} {
      incr oversized
    }
  }
  if {$oversized} {
    set tie_library [get_name [get_property [lindex [get_lib_cells $tie_master] 0] library]]
    puts "Splitting $oversized $tie_master nets of more than $max_fanout loads"
    repair_tie_fanout -separation 1 $tie_library/$tie_port
  }
}

# legalize
puts "Placing in detail"
detailed_placement
check_placement

# repair setup at the slow corner
puts "Repairing setup"
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

# write reports
estimate_parasitics -placement
tee -file $report_dir/place_summary.rpt {report_worst_slack -max}
tee -file $report_dir/place_summary.rpt -append {report_tns}
tee -file $report_dir/place_summary.rpt -append {report_design_area}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt

# connect the new cells' supplies
global_connect

puts "Writing $build_dir/6_place.odb"
write_db $build_dir/6_place.odb

# draw the layout
puts "Writing $report_dir/layout.png"
save_image -web -width 1600 $report_dir/layout.png \
  -display_option {special_nets false} -display_option {net_power false} \
  -display_option {net_ground false} -display_option {pin_markers false}
