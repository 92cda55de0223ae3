# Partition views

source flow/scripts/load.tcl
set view_dir $build_dir/views
file mkdir $view_dir

# With several corners in one session, every view gets the slow corner's
# clock-to-output, so this session only writes the abstract and then runs a
# session of its own for each corner's timing view.
if {![info exists ::env(CORNER)]} {
  puts "Reading $build_dir/final.odb"
  read_db $build_dir/final.odb
  puts "Writing $view_dir/$level.lef"
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  foreach view_corner {SS TT FF} {
    puts "Starting the $view_corner view session"
    set env(CORNER) $view_corner
    exec openroad -threads $threads -no_init -exit flow/scripts/write_views.tcl >@ stdout 2>@ stderr
  }
  exit
}

source flow/scripts/read_liberty.tcl
puts "Reading $build_dir/final.odb"
read_db $build_dir/final.odb

# The constraints leave out the driving cell in a view session, because
# write_timing_model would fold it into every arc.
set ::view_session 1
set ::clock_tree_built 1
read_sdc $func_sdc
write_sdc $view_dir/${level}_$corner.sdc
set stream [open $view_dir/${level}_$corner.sdc]
set constraints [read $stream]
close $stream
if {[string match *set_driving_cell* $constraints]} {
  error "The constraints of $level still set a driving cell in a view session"
}

# The top derates the view's arcs with its own cells, so the view is nominal.
unset_timing_derate
puts "Reading $build_dir/final.spef"
read_spef $build_dir/final.spef

puts "Writing $view_dir/${level}_$corner.lib"
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

# measure the port registers' clock arrival
# The top balances each instance's clock pin so that these registers meet
# its own registers on paths between levels at one target arrival. A
# register counts when a path joins it to a port other than the clock, scan
# and scan enable ports, and its arrival is taken midway between the early
# and the late rising edge, as sign-off takes it.
set skipped {^(core_clk|scan_en|scan_in.*|scan_out.*)$}
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] $skipped]
set data_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] $skipped]
set port_registers {}
foreach pin [concat [get_fanout -from [get_ports $data_inputs] -endpoints_only -flat] \
    [get_fanin -to [get_ports $data_outputs] -startpoints_only -flat]] {
  if {[get_property $pin is_port]} continue
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set arrivals {}
foreach name [dict keys $port_registers] {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {![get_property $pin is_register_clock]} continue
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $times core_clk]} {
      lappend arrivals [expr {[lindex [dict get $times core_clk] 1] * 1e12}]
    }
  }
}
if {![llength $arrivals]} {
  error "No port register of $level has a clock arrival"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
puts [format "Port registers: %d, clock arrival %.1f to %.1f ps, mean %.1f ps" \
  [llength $arrivals] $earliest $latest $mean]

# measure the slew at the input pins under the sign-off driver
# A partition is signed off with this driver on every input, so the top
# must drive each input pin at no worse a slew. The view carries the worst
# as each input pin's max_transition, which the top's repair and sign-off
# then hold.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports $data_inputs]
set pin_slew 0.0
foreach name $data_inputs {
  set pin [sta::get_port_pin [get_ports $name]]
  set pin_slew [expr {max($pin_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set pin_slew [expr {int(ceil($pin_slew))}]
puts [format "Input pins: slew at most %d ps" $pin_slew]

# write the figures beside the view
set stream [open $view_dir/${level}_${corner}_ports.tcl w]
puts $stream "# Port figures of $level at $corner, written by flow/scripts/write_views.tcl"
puts $stream [format "set port_insertion(%s,%s) {mean %.1f earliest %.1f latest %.1f registers %d}" \
  $level $corner $mean $earliest $latest [llength $arrivals]]
puts $stream [format "set input_slew(%s,%s) %d" $level $corner $pin_slew]
close $stream

# add the slow corner's slew limit to each data input of the view
# Repair takes the tightest limit of any corner and judges it at the slow
# corner, where the fast view's 7 ps could not be met behind any buffer. A
# drive that meets the slow corner's figure meets the fast one's, since the
# sign-off driver's slew falls with the corner as the top's buffers' does.
source $view_dir/${level}_SS_ports.tcl
set slew_limit $input_slew($level,SS)
set stream [open $view_dir/${level}_$corner.lib]
set view [read $stream]
close $stream
set limited 0
foreach name $data_inputs {
  set pattern "pin(\"$name\") \{\n      direction : input;\n"
  set at [string first $pattern $view]
  if {$at < 0} {
    error "The view of $level has no input pin $name"
  }
  set end [expr {$at + [string length $pattern]}]
  set view "[string range $view 0 [expr {$end - 1}]]      max_transition : $slew_limit;\n[string range $view $end end]"
  incr limited
}
set stream [open $view_dir/${level}_$corner.lib w]
puts -nonewline $stream $view
close $stream
puts "Limited the slew at $limited input pins of the view"
