# Timing ECO on the routed database

source flow/scripts/load.tcl

# apply the swaps to the routed database as written
# Extraction drops the router's patch shapes from the database, so the
# session that times and chooses the swaps does not write it. A second
# session reads the routed database again and swaps the masters only.
if {[info exists ::env(ECO_SWAPS)]} {
  puts "Reading $build_dir/9_route.odb"
  read_db $build_dir/9_route.odb
  set block [ord::get_db_block]
  set stream [open $::env(ECO_SWAPS)]
  set swaps [read $stream]
  close $stream
  foreach {name master} $swaps {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  puts "Swapped [expr {[llength $swaps] / 2}] masters"
  puts "Writing $build_dir/10_eco.odb"
  write_db $build_dir/10_eco.odb
  exit
}

source flow/scripts/read_corners.tcl
puts "Reading $build_dir/9_route.odb"
read_db $build_dir/9_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# judge the functional mode as sign-off does
# Sign-off holds scan_en at 0 here and at 1 in shift mode, so paths from it
# are timed in neither. The flow stages repaired them with scan_en free.
set ::env(SIGNOFF_MODE) func
read_sdc $func_sdc

# time the routed wires
# With both corners loaded, extracted parasitics reached only one of them and
# the fast corner's hold read 20 ps worse than sign-off's, so each corner
# reads the extraction from a SPEF of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/10_eco.spef
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set summary $report_dir/eco_summary.rpt
proc report_slack {title} {
  global summary
  tee -file $summary -append "puts {$title}"
  foreach corner {SS FF} {
    tee -file $summary -append "puts {$corner corner, hold and setup}"
    tee -file $summary -append "report_checks -path_delay min_max -scenes $corner -format slack_only"
  }
}
file delete $summary
report_slack "Before the ECO"

# swap Vt flavours only
# A cell and its other Vt flavours share one layout but for the implant, so
# the routed wires stand and nothing moves. Hold misses take a slower cell
# on the data path, setup misses a faster one.
proc vt_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}
proc slower {master} {
  lassign [vt_of $master] base flavour
  return [dict get {SL L L R R {} {} {}} $flavour]
}
proc faster {master} {
  lassign [vt_of $master] base flavour
  return [dict get {R L L SL SL {} {} {}} $flavour]
}

# list the data cells of a path, from its endpoint back
proc path_drivers {path_end} {
  set drivers {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(S?DF|DHL|DLL|ICG|fakeram)} [get_property $cell ref_name]]} break
    lappend drivers [get_full_name $pin]
  }
  return $drivers
}

# Hold is repaired to 2 ps, a little above zero. The guards keep a swap for
# one check from breaking the other.
set hold_target 2

# measure how far the budgets' reference register lies from each corner's mean
# Sign-off times one corner at a time, so its port budgets count from the
# register nearest that corner's mean. With both corners loaded, the SDC picks
# one register for both, and at the top it sat 9.5 ps later than sign-off's at
# FF in run r6, which hid a hold miss from ds_in_data. Port paths are
# therefore repaired to that distance more.
set port_margin 0.0
foreach name [array names ::clock_arrival::chosen] {
  set clock [lindex [split $name ,] 0]
  lassign [::clock_arrival::measure $clock] - - means
  set reference $::clock_arrival::chosen($name)
  set arrivals [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1]
  dict for {corner time} [dict get $arrivals $clock] {
    set offset [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
    puts [format "%s reference %s at %s: %.1f ps from the mean" $clock [get_full_name $reference] $corner $offset]
    set port_margin [expr {max($port_margin, abs($offset))}]
  }
}
puts [format "Port paths are repaired to %.1f ps more" $port_margin]

# tell whether a path starts or ends at a port
proc port_path {path_end} {
  return [expr {[get_property [get_property $path_end startpoint] is_port] \
    || [get_property [get_property $path_end endpoint] is_port]}]
}

# keep the misses, port paths against their larger target
proc misses {path_ends target} {
  set kept {}
  foreach path_end $path_ends {
    if {[$path_end slack] < [sta::time_ui_sta $target] || [port_path $path_end]} {
      lappend kept $path_end
    }
  }
  return $kept
}
set setup_guard 40
set hold_guard 10
set swaps 0
set chosen {}
set slvt_limit 0.27
set cell_count [llength [get_cells -hierarchical *]]

# slow the data path of each hold miss
for {set round 1} {$round <= 6} {incr round} {
  set misses [misses [find_timing_paths -path_delay min -slack_max [expr {$hold_target + $port_margin}] \
    -group_path_count 2000 -endpoint_path_count 1] $hold_target]
  if {[llength $misses] == 0} break
  # Paths die with the first swap, so their pins are noted by name first.
  set plans {}
  foreach path_end $misses {
    set candidates [path_drivers $path_end]
    # A link with no logic has only its launching register to slow.
    if {[llength $candidates] == 0} {
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          set candidates [list [get_full_name $pin]]
          break
        }
      }
    }
    lappend plans $candidates
  }
  set swapped {}
  foreach candidates $plans {
    foreach pin_name $candidates {
      set pin [get_pins $pin_name]
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $swapped $name]} break
      set master [get_property $cell ref_name]
      set flavour [slower $master]
      if {$flavour eq ""} continue
      if {[get_property $pin slack_max] < $setup_guard} continue
      replace_cell $cell [lindex [vt_of $master] 0]$flavour
      dict set chosen [[sta::sta_to_db_inst $cell] getName] [lindex [vt_of $master] 0]$flavour
      dict set swapped $name 1
      break
    }
  }
  puts "Hold round $round: [llength $misses] misses, [dict size $swapped] cells slowed"
  incr swaps [dict size $swapped]
  if {[dict size $swapped] == 0} break
}

# speed up the data path of each setup miss
for {set round 1} {$round <= 6} {incr round} {
  set misses [misses [find_timing_paths -path_delay max -slack_max $port_margin \
    -group_path_count 2000 -endpoint_path_count 1] 0]
  if {[llength $misses] == 0} break
  set swapped {}
  set slvt [llength [get_cells -hierarchical -filter "ref_name=~*_ASAP7_75t_SL" *]]
  set plans [lmap path_end $misses {path_drivers $path_end}]
  foreach candidates $plans {
    foreach pin_name $candidates {
      set pin [get_pins $pin_name]
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $swapped $name]} continue
      set master [get_property $cell ref_name]
      set flavour [faster $master]
      if {$flavour eq ""} continue
      if {$flavour eq "SL" && $slvt + 1 > $slvt_limit * $cell_count} continue
      if {[get_property $pin slack_min] < $hold_guard} continue
      replace_cell $cell [lindex [vt_of $master] 0]$flavour
      dict set chosen [[sta::sta_to_db_inst $cell] getName] [lindex [vt_of $master] 0]$flavour
      dict set swapped $name 1
      if {$flavour eq "SL"} {
        incr slvt
      }
    }
  }
  puts "Setup round $round: [llength $misses] misses, [dict size $swapped] cells sped up"
  incr swaps [dict size $swapped]
  if {[dict size $swapped] == 0} break
}

# speed up the driver of each slew miss
# A faster flavour drives the same wire with a sharper edge. The hold guard
# keeps it off hold-critical paths.
for {set round 1} {$round <= 3} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set swapped {}
  foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins $pin_name]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $swapped $name]} continue
    set master [get_property $cell ref_name]
    set flavour [faster $master]
    if {$flavour eq ""} continue
    if {[get_property $driver slack_min] < $hold_guard} continue
    replace_cell $cell [lindex [vt_of $master] 0]$flavour
    dict set chosen [[sta::sta_to_db_inst $cell] getName] [lindex [vt_of $master] 0]$flavour
    dict set swapped $name 1
  }
  puts "Slew round $round: [dict size $swapped] drivers sped up"
  incr swaps [dict size $swapped]
  if {[dict size $swapped] == 0} break
}

report_slack "After the ECO: $swaps Vt swaps, no cell moved or added"
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/eco_hold_paths.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/eco_setup_paths.rpt

file delete $spef
set swap_list $report_dir/eco_swaps.txt
set stream [open $swap_list w]
dict for {name master} $chosen {
  puts $stream [list $name $master]
}
close $stream
puts "Applying [dict size $chosen] swaps in a session of its own"
exec env ECO_SWAPS=$swap_list openroad -threads $threads -no_init -exit flow/scripts/eco.tcl >@ stdout 2>@ stderr
