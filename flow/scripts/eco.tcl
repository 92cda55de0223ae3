# Timing ECO on the routed database

source flow/scripts/load.tcl

# apply the swaps to the routed database as written
# Extraction drops the router's patch shapes from the database, so the
# session that times and chooses the swaps does not write it. A second
# session reads the routed database again, swaps the masters and inserts the
# repeaters that the first one listed.
if {[info exists ::env(ECO_SWAPS)]} {
  if {[info exists ::env(ECO_REPEATERS)] || [info exists ::env(ECO_RESIZES)] || [info exists ::env(ECO_HOLD_REPEATERS)]} {
    source flow/scripts/read_liberty.tcl
  }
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

  # buffer and upsize what the first session listed, and route it again
  # Every other cell is locked while the new and resized buffers are
  # legalized, so only they move, and only their nets lose their wires.
  if {[info exists ::env(ECO_REPEATERS)] || [info exists ::env(ECO_RESIZES)] || [info exists ::env(ECO_HOLD_REPEATERS)]} {
    set repeaters {}
    if {[info exists ::env(ECO_REPEATERS)]} {
      set stream [open $::env(ECO_REPEATERS)]
      set repeaters [read $stream]
      close $stream
    }
    set resizes {}
    if {[info exists ::env(ECO_RESIZES)]} {
      set stream [open $::env(ECO_RESIZES)]
      set resizes [read $stream]
      close $stream
    }
    set_routing_layers -signal $routing_layers -clock $clock_layers
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set repeater_master BUFx4_ASAP7_75t_L
    set pin_repeater_master BUFx6f_ASAP7_75t_L
    set index 0
    foreach {pin_name x y} $repeaters {
      set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]

      # A partition pin's net is kept from the earlier repairs, which would
      # take its pin buffer out, but its slew is the ECO's to mend too.
      $net setDoNotTouch 0
      set master $repeater_master
      if {[[[[sta::sta_to_db_pin [get_pins $pin_name]] getInst] getMaster] isBlock]} {
        set master $pin_repeater_master
      }
      insert_buffer -buffer_cell $master -load_pins [get_pins $pin_name] -location [list $x $y] \
        -buffer_name eco_repeater_$index -net_name eco_repeater_$index
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr index
    }
    puts "Inserted $index repeaters"

    # put a slow buffer beside each listed hold endpoint
    set hold_repeaters {}
    if {[info exists ::env(ECO_HOLD_REPEATERS)]} {
      set stream [open $::env(ECO_HOLD_REPEATERS)]
      set hold_repeaters [read $stream]
      close $stream
    }
    set hold_index 0
    foreach {pin_name x y} $hold_repeaters {
      set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin_name] -location [list $x $y] \
        -buffer_name eco_hold_$hold_index -net_name eco_hold_$hold_index
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr hold_index
    }
    puts "Inserted $hold_index hold buffers"

    # upsize the listed buffers in place
    set resized_nets {}
    foreach {name master} $resizes {
      set inst [$block findInst $name]
      $inst setPlacementStatus PLACED
      $inst swapMaster [[ord::get_db] findMaster $master]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend resized_nets $net
        }
      }
    }
    puts "Upsized [expr {[llength $resizes] / 2}] buffers"
    detailed_placement
    check_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach net [lsort -unique $resized_nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter 10 -output_drc $report_dir/eco_drc.rpt -verbose 1
    check_antennas -report_file $report_dir/eco_antennas.rpt
    global_connect
  }

  puts "Writing $build_dir/10_eco.odb"
  write_db $build_dir/10_eco.odb
  exit
}

source flow/scripts/read_corners.tcl
puts "Reading $build_dir/9_route.odb"
read_db $build_dir/9_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# time the routed wires
set spef $build_dir/10_eco.spef
source flow/scripts/routed_parasitics.tcl

# judge the functional mode as sign-off does
# Sign-off holds scan_en at 0 here and at 1 in shift mode, so paths from it
# are timed in neither. The flow stages repaired them with scan_en free.
# The constraints are read after the parasitics, because the port budgets
# count from the register at the mean clock arrival, which is chosen as the
# constraints are read. Read before them, on a trial top, that register was
# one whose routed arrival lay 12 ps later, and the ECO left a hold miss of
# 3.3 ps at FF on a downstream bus input.
set ::env(SIGNOFF_MODE) func
read_sdc $func_sdc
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

# Hold and setup are repaired to 2 ps, a little above zero, unless the level
# sets its own hold target. Sign-off's extraction read a group's input path
# 0.9 ps worse than the ECO's own. The guards keep a swap for one check from
# breaking the other.
set hold_target 2
if {[info exists eco_hold_target]} {
  set hold_target $eco_hold_target
}
set setup_target 2

# add setup margin on paths through a partition pin
# A partition's view holds its own clock and data paths inside each check
# arc at nominal delay, and the top's 5% derate reaches the view's delay
# arcs but not its checks. In run r24 flat timing read demod paths into
# u_group1 and u_group2 15 to 19 ps worse than the top's own timing, with
# a worst slack of -15.8 ps at SS. That is 5% of the group's 230 ps of
# clock latency to its port registers plus 5% of its 75 ps input path. At
# the top, paths that start or end at a partition pin are repaired to this
# much more setup slack.
set partition_setup_margin [expr {[llength $partitions] ? 20.0 : 0.0}]
set port_setup_limit ""
# measure how far the budgets' reference register lies from sign-off's
# Sign-off times one corner at a time, so its port budgets count from the
# register nearest that corner's own mean. With both corners loaded, the SDC
# picks one register for both, and each port path at a corner moves by the
# difference between the two registers' clock arrival there, early for hold
# and late for setup. On run r13's routed top that was at most 0.75 ps, all
# that parted the ECO's port paths from sign-off's once the clock nets kept
# their wires. Port paths are therefore repaired to the largest difference
# more, in both directions, since inputs and outputs move opposite ways.
set port_hold_margin 0.0
set port_setup_margin 0.0
foreach name [array names ::clock_arrival::chosen] {
  set clock [lindex [split $name ,] 0]
  set reference $::clock_arrival::chosen($name)
  lassign [::clock_arrival::measure $clock] - pins means

  # rank the registers at each corner as a session of that corner alone would
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} continue
    dict for {corner time} [dict get $rising $clock] {
      set offset [expr {abs($time - [dict get $means $corner])}]
      dict lappend ranked $corner [list $offset [get_full_name $pin] $pin]
    }
  }

  dict for {corner entries} $ranked {
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $entries]] 0] - own_name own
    set key [list $clock $corner rise]
    set shifts {}
    foreach side {min max} {
      set ours [dict get [::clock_arrival::edges [lindex [$reference vertices] 0] rise $side] $key]
      set theirs [dict get [::clock_arrival::edges [lindex [$own vertices] 0] rise $side] $key]
      lappend shifts [sta::time_sta_ui [expr {$ours - $theirs}]]
    }
    lassign $shifts early late
    puts [format "%s reference %s at %s: %.1f ps early and %.1f ps late from %s" $clock \
      [get_full_name $reference] $corner $early $late $own_name]
    set port_hold_margin [expr {max($port_hold_margin, abs($early))}]
    set port_setup_margin [expr {max($port_setup_margin, abs($late))}]
  }
}
puts [format "Port paths are repaired to %.1f ps more hold and %.1f ps more setup" \
  $port_hold_margin $port_setup_margin]

# tell whether a path starts or ends at a port
proc port_path {path_end} {
  return [expr {[get_property [get_property $path_end startpoint] is_port] \
    || [get_property [get_property $path_end endpoint] is_port]}]
}

# tell whether a path starts or ends at a partition pin
proc partition_path {path_end} {
  if {![llength $::partitions]} {
    return 0
  }
  foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    if {[get_property $pin is_port]} continue
    if {[lsearch -exact $::partitions [get_property [get_cells -of_objects $pin] ref_name]] >= 0} {
      return 1
    }
  }
  return 0
}

# keep the misses, port paths against their larger target
# With a partition margin, a path through a partition pin is kept below the
# target plus that margin, and a port path below the port limit.
proc misses {path_ends target {partition_margin 0.0} {port_limit ""}} {
  set kept {}
  foreach path_end $path_ends {
    set slack [$path_end slack]
    if {$partition_margin > 0.0 && [partition_path $path_end]} {
      set keep [expr {$slack < [sta::time_ui_sta [expr {$target + $partition_margin}]]}]
    } elseif {[port_path $path_end]} {
      set keep [expr {$port_limit eq "" || $slack <= [sta::time_ui_sta $port_limit]}]
    } else {
      set keep [expr {$slack < [sta::time_ui_sta $target]}]
    }
    if {$keep} {
      lappend kept $path_end
    }
  }
  return $kept
}
if {$partition_setup_margin > 0.0} {
  set port_setup_limit [expr {$setup_target + $port_setup_margin}]
}
set setup_slack_max [expr {$setup_target + max($port_setup_margin, $partition_setup_margin)}]
set setup_guard 40
set hold_guard 10
set swaps 0
set chosen {}
set slvt_limit 0.27
set cell_count [llength [get_cells -hierarchical *]]

# trim the top's clock balance by Vt
# On the routed layout the balance points still lie up to a buffer step
# apart, 27 ps in trial tU1. Each point that is at least half a swap early
# gets one of its own balance buffers slowed to RVT, which adds 8 to 14 ps,
# before any data path is repaired.
if {$level eq "upw_top"} {
  source flow/scripts/trunk_balance.tcl
  set points [balance_points]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set trimmed [trim_pass $points "Trim pass $pass" 6.0]
    if {![dict size $trimmed]} break
    set chosen [dict merge $chosen $trimmed]
    incr swaps [dict size $trimmed]
  }
  balance_report $points "Trimmed balance"
}

# slow the data path of each hold miss
for {set round 1} {$round <= 6} {incr round} {
  set misses [misses [find_timing_paths -path_delay min -slack_max [expr {$hold_target + $port_hold_margin}] \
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

# delay each hold violation that no swap could slow
# In run r22 a downstream bus input already had its RVT buffers and missed
# hold at FF by 0.3 ps at sign-off. Such an endpoint gets a slow buffer beside
# it in the session that applies the swaps, when its setup slack allows. Only
# negative slack counts here, since the rounds above aim at the hold target.
set hold_repeater_guard 100
set hold_repeaters {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
  set endpoint [get_property $path_end endpoint]
  if {[get_property $endpoint is_port]} continue
  if {[get_property $endpoint slack_max] < $hold_repeater_guard} continue
  set box [[sta::sta_to_db_pin $endpoint] getBBox]
  lappend hold_repeaters [get_full_name $endpoint] \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts "Hold buffer for [get_full_name $endpoint]"
}

# speed up the data path of each setup miss
for {set round 1} {$round <= 6} {incr round} {
  set misses [misses [find_timing_paths -path_delay max -slack_max $setup_slack_max \
    -group_path_count 2000 -endpoint_path_count 1] $setup_target $partition_setup_margin $port_setup_limit]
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

# upsize the weak buffers of the remaining setup misses
# A Vt swap keeps a buffer's drive. In trial tU7 a BUFx2 drove 18.9 fF of
# routed wire into a partition pin at 94 ps of slew, and the demod1_ route
# still missed after the swaps. Each such buffer becomes a BUFx6f of its own
# flavour when that raises its path's slack, and the session that applies
# the swaps legalizes it and routes its nets again.
proc endpoint_slack {endpoint} {
  set path_end [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
  return [$path_end slack]
}
set resizes {}
set misses [misses [find_timing_paths -path_delay max -slack_max $setup_slack_max \
  -group_path_count 2000 -endpoint_path_count 1] $setup_target $partition_setup_margin $port_setup_limit]
set plans [lmap path_end $misses {list [get_property $path_end endpoint] [path_drivers $path_end]}]
foreach plan $plans {
  lassign $plan endpoint candidates
  foreach pin_name $candidates {
    set cell [get_cells -of_objects [get_pins $pin_name]]
    set master [get_property $cell ref_name]
    if {![regexp {^BUFx(2|3|4|4f)_ASAP7_75t_(SL|L|R)$} $master -> size flavour]} continue
    if {[dict exists $resizes [[sta::sta_to_db_inst $cell] getName]]} continue
    if {[get_property [get_pins $pin_name] slack_min] < $hold_guard} continue
    set before [endpoint_slack $endpoint]
    replace_cell $cell BUFx6f_ASAP7_75t_$flavour
    set after [endpoint_slack $endpoint]
    if {$after <= $before} {
      replace_cell $cell $master
      continue
    }
    dict set resizes [[sta::sta_to_db_inst $cell] getName] BUFx6f_ASAP7_75t_$flavour
    dict unset chosen [[sta::sta_to_db_inst $cell] getName]
  }
}
puts "Setup resize: [llength $misses] misses, [dict size $resizes] buffers upsized"

# sharpen the pin buffer's input edge where a partition pin is near its slew
# The pin buffer drives the pin from beside it, so its output edge follows
# its input edge. In trial tU7 a BUFx3 drove 35 fF into one at 107 ps, and
# the repeater that the ECO then put behind the pin buffer added 21 ps to a
# demod1_ path, which missed sign-off by 4.5 ps. The weak buffer ahead of the
# pin buffer is upsized too, which sharpens the edge into the repeater. Each
# such pin keeps its repeater, and so does each pin within 2 ps of its limit,
# because sign-off's extraction read up to 2.5 ps more slew there than the
# ECO's after the upsizing alone (trial tU7b), and 1.1 ps more on pins that
# the ECO read just under the limit (trial tU7c).
set pin_slew_margin 2.0
set pin_resizes 0
set partition_slew_pins {}
foreach partition_inst [get_cells -quiet -filter "ref_name =~ upw_*" *] {
  set master [get_property $partition_inst ref_name]
  if {![info exists input_slew($master,SS)]} continue
  foreach pin [get_pins -of_objects $partition_inst -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    if {[get_property $pin slew_max] <= $input_slew($master,SS) - $pin_slew_margin} continue
    set pin_buffer [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$pin_buffer eq ""} continue
    if {![string match BUF* [get_property [get_cells -of_objects $pin_buffer] ref_name]]} continue
    lappend partition_slew_pins [get_full_name $pin]
    set buffer_input [get_pins -of_objects [get_cells -of_objects $pin_buffer] -filter "direction == input"]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $buffer_input] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    set driver_master [get_property $cell ref_name]
    if {![regexp {^BUFx(2|3|4|4f)_ASAP7_75t_(SL|L|R)$} $driver_master -> size flavour]} continue
    if {[dict exists $resizes [[sta::sta_to_db_inst $cell] getName]]} continue
    if {[get_property $driver slack_min] < $hold_guard} continue
    replace_cell $cell BUFx6f_ASAP7_75t_$flavour
    dict set resizes [[sta::sta_to_db_inst $cell] getName] BUFx6f_ASAP7_75t_$flavour
    dict unset chosen [[sta::sta_to_db_inst $cell] getName]
    incr pin_resizes
  }
}
puts "Pin slew: [llength $partition_slew_pins] partition pins within $pin_slew_margin ps of their limit"
puts "Pin slew resize: $pin_resizes buffers ahead of pin buffers upsized"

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

# list the slew misses that a faster driver did not clear
# A Vt swap cannot sharpen an edge that the wire's resistance sets: run r7b's
# top kept 335 ps on a 119 um demod2_ wire after two swaps. Each such load
# gets a buffer half way along its wire in the session that applies the swaps.
# A level may list its loads against a lower limit, because the ECO's
# extraction can read less slew than sign-off's.
if {[info exists repeater_slew]} {
  set_max_transition $repeater_slew [current_design]
}
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set slew_pins $partition_slew_pins
foreach line [split $report \n] {
  if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> pin_name]} {
    lappend slew_pins $pin_name
  }
}
set repeaters {}
foreach pin_name [lsort -unique $slew_pins] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} continue
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} continue
  set driver_box [[sta::sta_to_db_pin $driver] getBBox]
  set load_box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$driver_box xMin] + [$driver_box xMax] + [$load_box xMin] + [$load_box xMax]) / 4}]
  set y [expr {([$driver_box yMin] + [$driver_box yMax] + [$load_box yMin] + [$load_box yMax]) / 4}]

  # A partition pin's limit is the slew of the sign-off driver right at the
  # pin, so its repeater goes beside the pin. In trial tU4 a BUFx4 half way
  # along the wire left 13 pins at up to 14.57 ps against 14 ps.
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    set x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
    set y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
  }
  lappend repeaters $pin_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
  puts [format "Repeater for %s at (%.1f, %.1f) um" $pin_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

report_slack "After the ECO: $swaps Vt swaps, [dict size $resizes] buffers to upsize, [expr {[llength $repeaters] / 3}] repeaters and [expr {[llength $hold_repeaters] / 3}] hold buffers to insert"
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
set repeater_list $report_dir/eco_repeaters.txt
file delete $repeater_list
set session_env [list ECO_SWAPS=$swap_list]
if {[llength $repeaters]} {
  set stream [open $repeater_list w]
  foreach {pin_name x y} $repeaters {
    puts $stream [list $pin_name $x $y]
  }
  close $stream
  lappend session_env ECO_REPEATERS=$repeater_list
}
set hold_list $report_dir/eco_hold_buffers.txt
file delete $hold_list
if {[llength $hold_repeaters]} {
  set stream [open $hold_list w]
  foreach {pin_name x y} $hold_repeaters {
    puts $stream [list $pin_name $x $y]
  }
  close $stream
  lappend session_env ECO_HOLD_REPEATERS=$hold_list
}
set resize_list $report_dir/eco_resizes.txt
file delete $resize_list
if {[dict size $resizes]} {
  set stream [open $resize_list w]
  dict for {name master} $resizes {
    puts $stream [list $name $master]
  }
  close $stream
  lappend session_env ECO_RESIZES=$resize_list
}
puts "Applying [dict size $chosen] swaps, [dict size $resizes] resizes and [expr {[llength $repeaters] / 3}] repeaters in a session of its own"
exec env {*}$session_env openroad -threads $threads -no_init -exit flow/scripts/eco.tcl >@ stdout 2>@ stderr
