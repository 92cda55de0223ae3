# Top clock trunk and tree

source flow/scripts/load.tcl
source flow/scripts/read_corners.tcl
source flow/scripts/scan_procs.tcl

puts "Reading $build_dir/6_place.odb"
read_db $build_dir/6_place.odb
source flow/scripts/placed_timing.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# make a clock net from a driver pin
proc clock_net {name driver} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [[lindex $driver 0] findITerm [lindex $driver 1]] connect $net
  return $net
}

# find the registers on port paths
# A register counts when any path joins it to a data port, so the paths are
# traced by the timer. Tracing through buffers and inverters alone missed the
# reset synchronizer that gates the ready and valid ports in run r6. Scan
# enable, test mode, resets and clocks reach every register or none, so they
# are left out. The scan ports are left out too, because the chains are laid
# again after the tree and then end on a port register (below): counted by the
# chain of stitching, the last flop stayed on the port tap in run r7, far from
# the others, and its clock pin read 82 ps of slew at TT against 60 ps. The
# APB ports have budgets against apb_clk, so core registers behind the
# register-bus crossing are no port registers either.
proc port_register_names {} {
  set skipped {^(scan_.*|test_mode|core_clk|apb_clk|core_rst_n|apb_rst_n|apb_.*)$}
  set data_inputs {}
  foreach port [all_inputs] {
    if {![regexp $skipped [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  set data_outputs {}
  foreach port [all_outputs] {
    if {![regexp $skipped [get_full_name $port]]} {
      lappend data_outputs $port
    }
  }
  set names {}
  foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
      [get_fanin -to $data_outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }

  # add the registers on paths between levels
  # Their partner registers inside the partitions lie at the target arrival,
  # so they are balanced like port registers. In run r13 the return FIFOs'
  # free registers hung on the register tap 100 ps before the target.
  global partitions
  set level_inputs {}
  set level_outputs {}
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] ni $partitions} continue
    foreach pin [get_pins -of_objects $inst] {
      if {[regexp {/(core_clk|scan_en|scan_in.*|scan_out.*)$} [get_full_name $pin]]} continue
      if {[get_property $pin direction] eq "input"} {
        lappend level_inputs $pin
      } else {
        lappend level_outputs $pin
      }
    }
  }
  foreach pin [concat [get_fanout -from $level_outputs -endpoints_only -flat] \
      [get_fanin -to $level_inputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $partitions} continue
    dict set names [get_full_name $cell] 1
  }
  return $names
}

# cut the clock root from its loads
# The trunk's head buffer drives from the port, the partitions hang on the
# branches and every other load on the register tap. Placement pulled the
# port buffer into the middle channel, 112 um from the port, so it goes.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set root [inner_net $port_net]
set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
lassign [centre $port] port_x -

# connect the trunk from the north strip
# The floorplan has set the trunk's buffers on their sites. The head feeds
# the tops of both spine channels along the north strip, each spine buffer
# feeds its two groups and its port tap, and the branch, in the core region
# beside the east channel, feeds the packetizer and the register tap. No
# trunk wire crosses a partition or runs along the middle channel. Up to run
# r10 this stage set the buffers itself, at a middle-channel height taken
# from the wrong face of u_group1 (165.8 um instead of 114.4 um), so that
# legalization moved those that fell on the packetizer up to 80 um, and
# trunk wires ran round the packetizer and along the middle channel.
puts "Connecting the clock trunk"
proc trunk_buffer {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "The floorplan holds no clock trunk buffer $name"
  }
  return $inst
}
set head [trunk_buffer clktrunk_head]
set channel_top [trunk_buffer clktrunk_channel_top]
set channel_top_west [trunk_buffer clktrunk_channel_top_west]
set branch [trunk_buffer clktrunk_branch]
set west [trunk_buffer clktrunk_west]
set east [trunk_buffer clktrunk_east]
set tap [trunk_buffer clktrunk_registers]
set port_tap [trunk_buffer clktrunk_ports]
set west_port_tap [trunk_buffer clktrunk_ports_west]
foreach iterm $loads {
  $iterm disconnect
}
if {$root ne $port_net} {
  odb::dbInst_destroy [[$root getFirstOutput] getInst]
  odb::dbNet_destroy $root
}
[$head findITerm A] connect $port_net
set trunk_net [clock_net clktrunk_spine [list $head Y]]
foreach buffer [list $channel_top $channel_top_west] {
  [$buffer findITerm A] connect $trunk_net
}
set channel_net [clock_net clktrunk_channel [list $channel_top Y]]
[$east findITerm A] connect $channel_net
set channel_west_net [clock_net clktrunk_channel_west [list $channel_top_west Y]]
[$west findITerm A] connect $channel_west_net
set west_net [clock_net clktrunk_west_spine [list $west Y]]
set east_net [clock_net clktrunk_east_spine [list $east Y]]
[$branch findITerm A] connect $east_net
set branch_net [clock_net clktrunk_middle [list $branch Y]]
[$tap findITerm A] connect $branch_net

# hang each port tap on its spine buffer
# Fed from the branch in run r9, the west tap's first balance buffer sat at
# the end of a long wire whose delay the placement estimate put 15 ps below
# the routed extraction, and the west tap ended 45 ps after the east one on
# the routed layout (60 ps at sign-off).
[$port_tap findITerm A] connect $east_net
[$west_port_tap findITerm A] connect $west_net
set register_net [clock_net clktrunk_registers [list $tap Y]]
set port_register_net [clock_net clktrunk_ports [list $port_tap Y]]
set west_port_register_net [clock_net clktrunk_ports_west [list $west_port_tap Y]]

# sort the loads onto the branches and taps
# Port budgets count from the mean clock arrival at the port registers, most
# of which lie in the partitions, a view's insertion delay behind their pins.
# In run r4 the downstream stages sat on the register tap, 95 ps before that
# mean, so the top's own port registers get a tap of their own that is
# balanced like a partition pin. Port registers west of the clock port take
# a second port tap in the west spine channel: on the one tap in the east
# channel, the reset synchronizer's last stage and the register bus's ready
# register, 130 um west of the others, were clocked 62 ps after the port
# registers' mean at sign-off in run r7b, against 53.3 ps.
set partition_pins {}
set port_registers {}
set port_taps [dict create ports {} ports_west {}]
set port_names [port_register_names]
foreach iterm $loads {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set port_register 0
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    set port_register [dict exists $port_names [get_full_name [sta::find_instance [$inst getName]]]]
  }
  switch -- [$inst getName] {
    u_group1 - u_group2 {$iterm connect $west_net}
    u_group0 - u_group3 {$iterm connect $east_net}
    u_packetizer {$iterm connect $branch_net}
    default {
      if {$port_register} {
        lassign [centre $inst] x -
        if {$x < $port_x} {
          $iterm connect $west_port_register_net
          dict lappend port_taps ports_west $inst
        } else {
          $iterm connect $port_register_net
          dict lappend port_taps ports $inst
        }
        lappend port_registers $inst
      } else {
        $iterm connect $register_net
      }
    }
  }
  if {$master in $partitions} {
    dict set partition_pins [$inst getName] $iterm
  }
}
if {[dict size $partition_pins] != 5} {
  error "Found [dict size $partition_pins] partition clock pins, not 5"
}
puts "Port taps: [llength [dict get $port_taps ports]] registers east, [llength [dict get $port_taps ports_west]] west"
if {![llength [dict get $port_taps ports]]} {
  error "No port registers found for the east port tap"
}

# remove the west port tap if no port register is west of the clock port
if {![llength [dict get $port_taps ports_west]]} {
  odb::dbInst_destroy $west_port_tap
  odb::dbNet_destroy $west_port_register_net
  dict unset port_taps ports_west
}

# build the register tree and the gated trees below the tap
# The partitions are no sinks of the tree builder, which balanced them with
# thousands of delay buffers. Their delay is set by hand below.
puts "Building the register trees"
# The tree builder finds no net whose name has escaped brackets, so the gated
# nets take plain names.
set tree_nets [list [$register_net getName]]
foreach name [dict keys $port_taps] {
  lappend tree_nets clktrunk_$name
}
set gate_index 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated_net [[$inst findITerm GCLK] getNet]
    $gated_net rename clkgated_[incr gate_index]
    lappend tree_nets [$gated_net getName]
  }
}
set apb_root [inner_net [[$block findBTerm apb_clk] getNet]]
lappend tree_nets [$apb_root getName]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The tree's nets take no non-default rule: with the rule, the incremental
# global route of a trial on run r6's views stopped on a gated tree net with
# GRT-0183 (heap underflow during 3D maze routing).
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets -no_insertion_delay -apply_ndr none
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $func_sdc

# balance the partitions and the top's registers
# The partitions' port registers, the top's registers on port and level
# paths and the rest of the top's registers meet at the latest of them. The
# port taps start about 200 ps early, one buffer a pass.
source flow/scripts/trunk_balance.tcl

# drive each partition's clock pin from a buffer beside it
# Common path pessimism removal stops at the last shared driver, so on a long
# top wire into a partition the derates split the wire's delay between two
# registers inside it. In run r7 this cost 8 ps of hold between two registers
# of u_group2 in flat timing, behind 46 um of wire from the west spine buffer.
dict for {name iterm} $partition_pins {
  lassign [centre $iterm] x y
  insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $name/core_clk] -location [list $x $y] \
    -buffer_name clkpin_$name -net_name clkpin_$name
}
estimate_parasitics -placement
set points [balance_points]
for {set pass 1} {$pass <= 20} {incr pass} {
  if {![balance_pass $points "Tree pass $pass"]} break
  estimate_parasitics -placement
}
balance_report $points "Tree balance"

# balance the gated branches against the free registers
puts "Balancing the gated branches"
source flow/scripts/clock_balance.tcl
detailed_placement
estimate_parasitics -placement
report_clock_skew

# lay the scan chains again by clock arrival
puts "Ordering the scan chains by clock arrival"
source flow/scripts/scan_order.tcl

# end each chain on a port register
# The last flop of a core_clk chain drives scan_out, so sign-off counts it
# among the port registers. Ordered by falling arrival, the chains ended on the earliest
# flops of the register tap, 95 ps before the port registers' mean in run r6.
# The port register nearest the scan output moves to the end. Its new link
# steps to a later clock, and the hold repair after the tree covers it.
set tail_records {}
foreach record $records {
  lassign $record chain order
  lassign $chain - clock input_name output_name
  if {$clock ne "core_clk"} {
    lappend tail_records $record
    continue
  }
  lassign [centre [$block findBTerm $output_name]] out_x out_y
  set tail ""
  set best Inf
  foreach inst $order {
    if {$inst ni $port_registers || [regexp {stage[12]} [$inst getName]]} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - $out_x) + abs($y - $out_y)}]
    if {$distance < $best} {
      set best $distance
      set tail $inst
    }
  }
  if {$tail eq ""} {
    error "Chain $input_name to $output_name holds no port register to end on"
  }
  set position [lsearch -exact $order $tail]
  set old_nets [list [[$tail findITerm SI] getNet]]
  if {$position + 1 < [llength $order]} {
    lappend old_nets [[[lindex $order [expr {$position + 1}]] findITerm SI] getNet]
  }
  set order [concat [lreplace $order $position $position] [list $tail]]
  connect_chain $block $order $input_name $output_name
  puts [format "Chain %s ends on port register %s, %.1f um from %s" $input_name [$tail getName] $best $output_name]
  lappend tail_records [list $chain $order]

  # remove link buffers that the move left without loads
  foreach net $old_nets {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} break
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $upstream
    }
  }
}
write_chain_file $build_dir/scan_chains.txt $tail_records
global_connect

puts "Writing $build_dir/7_tree.odb"
write_db $build_dir/7_tree.odb
