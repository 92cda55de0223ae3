# Clock trunk balance at the top

# Every register on a path between levels must arrive within the
# specification's tolerance of one target arrival (section Clocking). Inside
# a partition those are its port registers, which lie the view's port
# insertion delay behind its clock pin. At the top they hang on the port
# taps. The register tap carries the rest of the top's registers, whose mean
# sets the top's port budgets. Arrivals are taken midway between the early
# and the late rising edge at the slow corner, as sign-off takes them.

set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 20.0

# The west port tap follows the east one to within half a buffer. Against
# the common target, the two stopped up to a step apart in both directions,
# 19 ps in run r9.
set west_tap_step 12.0

# read the port insertion delay of each partition from its views
foreach partition $partitions {
  source $build_root/$partition/views/${partition}_SS_ports.tcl
}

# read a clock pin's arrival at the slow corner in ps
proc clock_arrival_ps {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk SS]} {
    error "No core_clk arrival at [get_full_name $pin]"
  }
  return [expr {[dict get $times core_clk SS] * 1e12}]
}

proc register_arrival {inst} {
  return [clock_arrival_ps [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "lib_pin_name == CLK"]]
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# collect the registers below a clock buffer, through buffers and gates
proc tree_registers {inst} {
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[string match SDFH* $master] || [string match DFF* $master]} {
        lappend found $sink
      } elseif {[string match BUF* $master] || [string match ICG* $master]} {
        lappend found {*}[tree_registers $sink]
      }
    }
  }
  return $found
}

# find the trunk's balance points on the database
# Each entry is a name, the pin that a balance buffer drives, and how the
# arrival behind it is measured: a partition's clock pin plus its port
# insertion delay, or the median of a tap's registers.
proc balance_points {} {
  global partitions port_insertion
  set block [ord::get_db_block]
  set points {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $partitions} {
      lappend points [list [$inst getName] [$inst getName]/core_clk \
        partition [dict get $port_insertion($master,SS) mean]]
    }
  }
  foreach tap {registers ports ports_west} {
    set buffer [$block findInst clktrunk_$tap]
    if {$buffer eq "NULL"} continue
    set registers [tree_registers $buffer]
    if {![llength $registers]} {
      error "No register below clktrunk_$tap"
    }
    lappend points [list $tap clktrunk_$tap/A tap $registers]
  }
  return $points
}

# measure every balance point
proc point_arrivals {points} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach point $points {
    lassign $point name pin kind detail
    if {$kind eq "partition"} {
      dict set arrivals $name [expr {[clock_arrival_ps [get_pins $pin]] + $detail}]
    } else {
      dict set arrivals $name [median [lmap inst $detail {register_arrival $inst}]]
    }
  }
  return $arrivals
}

# add one delay buffer where a point is a step or more early
# The latest point sets the target, so that no buffer is ever taken out.
# Returns the number of buffers added. Only the tree stage lets the west
# port tap follow the east one: on global-route wires in trial tU1 its
# buffer overshot the target by 11.6 ps and three more points followed it.
proc balance_pass {points label {follow_west 1}} {
  global balance_buffer balance_step west_tap_step
  set arrivals [point_arrivals $points]
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts [format "%s: target %.1f ps, %s" $label $target \
    [join [lmap {name value} $arrivals {format "%s %.1f" $name $value}] ", "]]
  set added 0
  foreach point $points {
    lassign $point name pin
    set value [dict get $arrivals $name]
    if {$follow_west && $name eq "ports_west" && [dict exists $arrivals ports]} {
      if {[dict get $arrivals ports] - $value < $west_tap_step} continue
    } elseif {$target - $value < $balance_step} {
      continue
    }
    lassign [centre [sta::sta_to_db_pin [get_pins $pin]]] x y
    set buffer_name clkbalance_${name}_[string map {" " _ : {}} [string tolower $label]]
    insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    incr added
  }
  return $added
}

# report the spread of the points
proc balance_report {points label} {
  set arrivals [point_arrivals $points]
  set values [dict values $arrivals]
  puts [format "%s: balance points from %.1f to %.1f ps, %s" $label \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [join [lmap {name value} $arrivals {format "%s %.1f" $name $value}] ", "]]
}

# list the balance buffers that drive one point alone, from the point up
proc own_buffers {pin_name} {
  set found {}
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^clk(pin|balance)_} [$inst getName]]} break
    lappend found $inst
    set iterm [$inst findITerm A]
  }
  return $found
}

# slow the early points by Vt, one buffer a pass
# A balance buffer keeps its cell and wires when it takes a slower flavour,
# so the routed database can be trimmed finer than the buffer steps above.
# Returns a dict of the swapped instances and their new masters.
proc trim_pass {points label step} {
  set arrivals [point_arrivals $points]
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts [format "%s: target %.1f ps, %s" $label $target \
    [join [lmap {name value} $arrivals {format "%s %.1f" $name $value}] ", "]]
  set swaps {}
  foreach point $points {
    lassign $point name pin
    if {$target - [dict get $arrivals $name] < $step} continue
    foreach inst [own_buffers $pin] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)L$} $master -> base]} continue
      replace_cell [sta::find_instance [$inst getName]] ${base}R
      dict set swaps [$inst getName] ${base}R
      break
    }
  }
  return $swaps
}
