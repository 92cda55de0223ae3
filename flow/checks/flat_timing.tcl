# Flat timing of one corner and mode

set build_root $::env(BUILD)
set session_dir $::env(SESSION_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set top_netlist $::env(TOP_NETLIST)
set partition_cells {upw_group upw_packetizer}

# Registers on paths between levels must stay within 30 ps of their mean
# arrival at every corner, because the port budgets count from that mean.
set arrival_spread 30e-12

set problems {}
set summary [open $session_dir/summary.txt w]

# Record one figure for the summary.
proc figure {key value} {
  global summary
  puts $summary "$key $value"
  flush $summary
}

# Format a time in seconds as ps.
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# read the cell and memory Liberty of the corner
source flow/platform.tcl
puts "flat_timing: $mode $corner reading Liberty"
suppress_msg 1212
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}

# read every level's netlist and link the top
foreach path [list $build_root/upw_group/final.v $build_root/upw_packetizer/final.v $top_netlist] {
  puts "flat_timing: $mode $corner reading $path"
  read_verilog $path
}
link_design upw_top

# find the partition instances
set partitions {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] in $partition_cells} {
    lappend partitions [get_full_name $inst]
  }
}
puts "flat_timing: $mode $corner partitions [lsort $partitions]"
if {[llength $partitions] != 5} {
  lappend problems "[llength $partitions] partition instances, expected 5"
}

# Every leaf must have a Liberty cell, or its paths are lost. Physical cells
# without signal pins are the only exception.
set black_boxes {}
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
    set cell [get_property $inst ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      dict incr black_boxes $cell
    }
  }
}
if {[dict size $black_boxes] > 0} {
  lappend problems "cells without Liberty: [lrange $black_boxes 0 9]"
}

# read the parasitics of the top and of every partition instance
set spef $build_root/upw_top/final.spef
puts "flat_timing: $mode $corner reading $spef"
read_spef $spef
foreach inst [lsort $partitions] {
  set spef $build_root/[get_property [get_cells $inst] ref_name]/final.spef
  puts "flat_timing: $mode $corner reading $spef for $inst"
  read_spef -path $inst $spef
}

# Each driver that has a load needs its net annotated. Unconnected memory
# outputs and unused ports have no load and are left aside. The report lists
# drivers one space in, and a partly annotated driver's loads below it.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set stream [open $session_dir/annotation.rpt w]
puts -nonewline $stream $annotation
close $stream
set unannotated {}
set partial {}
set list ""
foreach line [split $annotation \n] {
  if {[regexp {Found \d+ unannotated} $line]} {
    set list unannotated
  } elseif {[regexp {Found \d+ partially unannotated} $line]} {
    set list partial
  } elseif {$list ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [sta::get_port_pin [get_ports -quiet $name]]
    }
    set loaded 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        set loaded 1
        break
      }
    }
    $connected finish
    if {$loaded} {
      lappend $list $name
    }
  }
}
figure unannotated [llength $unannotated]
figure partially_annotated [llength $partial]
puts "flat_timing: $mode $corner [llength $unannotated] loaded drivers unannotated, [llength $partial] partially annotated"
if {[llength $unannotated] > 0} {
  lappend problems "[llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]"
}
if {[llength $partial] > 0} {
  lappend problems "[llength $partial] nets partly without parasitics, first [lindex $partial 0]"
}

# read the top constraints with the clock trees built
# The SDC reads SIGNOFF_MODE for its case analysis, and clock_tree_built
# makes its port budgets count from the propagated mean arrival.
# In the functional mode the top's ports count from the register that the
# top's own sign-off takes as its reference, found by the reference session
# on the top's views. The shift mode keeps the whole design's mean, because
# its reference session chose another register than sign-off did in run r13.
puts "flat_timing: $mode $corner reading flow/upw_top/upw_top.$mode.sdc"
if {$mode eq "func"} {
  lassign [split [string trim [read [open $session_dir/reference.txt]]]] reference_pin top_mean
  set port_reference(core_clk) $reference_pin
  puts "flat_timing: $mode $corner top ports count from $reference_pin"
}
set clock_tree_built 1
read_sdc flow/upw_top/upw_top.$mode.sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1

# time the design
puts "flat_timing: $mode $corner timing"
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach {key value} [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns] {
  figure $key [format %.1f $value]
}
puts [format "flat_timing: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
set endpoints [sta::endpoint_count]
figure endpoints $endpoints
if {$endpoints == 0 || [llength [all_clocks]] == 0} {
  lappend problems "nothing timed ($endpoints endpoints, [llength [all_clocks]] clocks)"
}
if {$setup_wns < 0} {
  lappend problems [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend problems [format "hold WNS %.1f ps" $hold_wns]
}

# write the worst paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $session_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $session_dir/hold.rpt
report_clock_skew -setup > $session_dir/clock_skew.rpt
report_clock_skew -hold >> $session_dir/clock_skew.rpt

# Return the clock pin of a register instance, or "".
proc clock_pin {inst} {
  global clock_pins
  set name [get_full_name $inst]
  if {![info exists clock_pins($name)]} {
    set clock_pins($name) ""
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_register_clock]} {
        set clock_pins($name) $pin
        break
      }
    }
  }
  return $clock_pins($name)
}

# Return the clock arrival at a register clock pin, midway between the
# early and the late rising edge, in seconds.
proc clock_arrival {pin} {
  global arrivals
  set name [get_full_name $pin]
  if {![info exists arrivals($name)]} {
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} {
      set arrivals($name) ""
    } else {
      set arrivals($name) [expr {([$early arrival] + [$late arrival]) / 2}]
    }
  }
  return $arrivals($name)
}

# Return the partition instance that holds a pin, or top.
proc level_of {name} {
  global partitions
  foreach inst $partitions {
    if {[string first "$inst/" $name] == 0} {
      return $inst
    }
  }
  return top
}

# find the paths through the partition pins
# One search for all pins is much faster than one for each instance. The
# worst path to each endpoint is taken, for setup and for hold, and belongs
# to each partition that its launch or capture register lies in.
set crossings [open $session_dir/crossings.txt w]
puts $crossings "# check role partitions slack_ps launch capture launch_arrival_ps capture_arrival_ps skew_ps"
set pins {}
foreach inst $partitions {
  set pins [concat $pins [get_pins $inst/*]]
}
set registers {}
set path_count {}
set worst_slack {}
set worst_skew {}
set violations {}
foreach check {setup hold} delay {max min} {
  puts "flat_timing: $mode $corner finding $check paths through [llength $pins] partition pins"
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    set slack [$end slack]

    # find the launch and capture registers
    set start [[[$end path] start_path] pin]
    set launch ""
    if {![$start is_top_level_port]} {
      set launch [clock_pin [$start instance]]
    }
    # A clock gate's enable is captured at the gate's clock pin, which sets
    # the path's skew but is no register of the arrival spread.
    set capture ""
    if {[$end is_check] && ![$end is_output_delay] && [$end target_clk_path] ne "NULL"} {
      set capture [[$end target_clk_path] pin]
    }
    set launch_name [expr {[$start is_top_level_port] ? [get_full_name $start] : [get_full_name [$start instance]]}]
    set capture_name [expr {[$end is_output_delay] ? [get_full_name [$end pin]] : [get_full_name [[$end pin] instance]]}]
    set launch_arrival ""
    set capture_arrival ""
    # A path through a partition's scan pins is timed but joins no port
    # registers, as in the partitions' views: the chain's first flop is by
    # design its latest clocked, 40 ps from the mean in trial tU1. Every
    # chain runs from a top scan port to one, and a path's pins hold no
    # partition pin, so the path is told by its ends.
    set scan_path [expr {[regexp {^scan_(in|en)} [get_full_name $start]] \
      || [regexp {^scan_out|/SI$} [get_full_name [$end pin]]]}]
    if {$launch ne ""} {
      set launch_arrival [clock_arrival $launch]
      if {!$scan_path} {
        dict set registers $launch_name [list [level_of $launch_name] $launch_arrival]
      }
    }
    if {$capture ne ""} {
      set capture_arrival [clock_arrival $capture]
      if {[get_property $capture is_register_clock] && !$scan_path} {
        dict set registers $capture_name [list [level_of $capture_name] $capture_arrival]
      }
    }
    set skew ""
    if {$launch_arrival ne "" && $capture_arrival ne ""} {
      set skew [expr {$capture_arrival - $launch_arrival}]
    }

    # charge the path to the partitions at its ends
    set owners [lsort -unique [list [level_of $launch_name] [level_of $capture_name]]]
    set owners [lsearch -all -inline -not -exact $owners top]
    foreach inst $owners {
      set key $inst,$check
      dict incr path_count $key
      if {![dict exists $worst_slack $key] || $slack < [dict get $worst_slack $key]} {
        dict set worst_slack $key $slack
      }
      if {$slack < 0} {
        dict incr violations $key
      }
      if {$skew ne "" && (![dict exists $worst_skew $key] || abs($skew) > abs([dict get $worst_skew $key]))} {
        dict set worst_skew $key $skew
      }
    }
    puts $crossings [format "%s %s %s %s %s %s %s %s %s" $check [string map {" " _} [$end check_role]] \
      [join $owners ,] [ps $slack] $launch_name $capture_name \
      [expr {$launch_arrival eq "" ? "-" : [ps $launch_arrival]}] \
      [expr {$capture_arrival eq "" ? "-" : [ps $capture_arrival]}] \
      [expr {$skew eq "" ? "-" : [ps $skew]}]]
  }
}
close $crossings

# report the crossing paths of each partition instance
foreach inst [lsort $partitions] {
  foreach check {setup hold} {
    set key $inst,$check
    if {![dict exists $path_count $key]} {
      lappend problems "no $check paths through $inst"
      continue
    }
    set count [dict get $path_count $key]
    set slack [ps [dict get $worst_slack $key]]
    set skew [expr {[dict exists $worst_skew $key] ? [ps [dict get $worst_skew $key]] : "-"}]
    figure ${inst}_${check}_paths $count
    figure ${inst}_${check}_slack $slack
    figure ${inst}_${check}_skew $skew
    puts "flat_timing: $mode $corner $inst $check: $count paths, worst slack $slack ps, worst skew $skew ps"
    if {[dict exists $violations $key]} {
      lappend problems "[dict get $violations $key] $check paths through $inst fail, worst $slack ps"
    }
  }
}

# measure the insertion delay at the registers on paths between levels
set times {}
dict for {name entry} $registers {
  lassign $entry level arrival
  if {$arrival ne ""} {
    dict lappend times $level $arrival
    lappend all_times $arrival
  }
}
if {![info exists all_times]} {
  lappend problems "no registers on paths between levels"
} else {
  set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
  set spread 0.0
  foreach arrival $all_times {
    set spread [expr {max($spread, abs($arrival - $mean))}]
  }
  figure port_registers [llength $all_times]
  figure port_mean [ps $mean]
  figure port_spread [ps $spread]
  puts [format "flat_timing: %s %s %d port registers, mean arrival %s ps, farthest %s ps from it" \
    $mode $corner [llength $all_times] [ps $mean] [ps $spread]]
  figure port_earliest [ps [tcl::mathfunc::min {*}$all_times]]
  figure port_latest [ps [tcl::mathfunc::max {*}$all_times]]
  foreach level [lsort [dict keys $times]] {
    set values [dict get $times $level]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set level_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    figure ${level}_insertion "[ps $low] [ps $level_mean] [ps $high]"
    puts [format "flat_timing: %s %s %s port registers %d, clock arrival %s to %s ps, mean %s ps" \
      $mode $corner $level [llength $values] [ps $low] [ps $high] [ps $level_mean]]
  }

  # The spread limit binds the functional mode, where the port budgets apply.
  if {$mode eq "func" && $spread > $arrival_spread} {
    lappend problems [format "port registers up to %s ps from their mean arrival, limit %s ps" \
      [ps $spread] [ps $arrival_spread]]
  }
}

# compare the top's reference with the whole design's mean arrival
# The top's budgets count from its own registers, which the top's tree puts
# at the partitions' port registers, so the mean of every register in the
# design must lie within the spread limit of the top's reference. Memories
# and clock gates are no registers here, as for sign-off.
set latencies [::clock_arrival::latencies {fakeram_256x64 fakeram7_256x32}]
set design_times {}
dict for {pin corners} [dict get $latencies core_clk] {
  lappend design_times [lindex [dict values $corners] 0]
}
set design_mean [expr {[tcl::mathop::+ {*}$design_times] / [llength $design_times]}]
figure design_mean [ps $design_mean]
if {$mode eq "func"} {
  set reference_arrival [clock_arrival [get_pins $reference_pin]]
  figure reference_arrival [ps $reference_arrival]
  figure reference_offset [ps [expr {abs($design_mean - $reference_arrival)}]]
  puts [format "flat_timing: %s %s %d registers, mean arrival %s ps, top reference %s at %s ps (top mean %.1f ps)" \
    $mode $corner [llength $design_times] [ps $design_mean] $reference_pin [ps $reference_arrival] $top_mean]
  if {abs($design_mean - $reference_arrival) > $arrival_spread} {
    lappend problems [format "design mean arrival %s ps lies %s ps from the top's reference, limit %s ps" \
      [ps $design_mean] [ps [expr {$design_mean - $reference_arrival}]] [ps $arrival_spread]]
  }
}

foreach problem $problems {
  puts $summary "problem $problem"
}
puts $summary "done"
close $summary
puts "flat_timing: $mode $corner done, [llength $problems] problems"
