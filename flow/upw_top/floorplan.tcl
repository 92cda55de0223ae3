# Top outline, partitions, counters RAM, pins and fences

set targets [macro_targets $block $macro_rules]
set groups [macros_of $block upw_group]
set packetizer [lindex [macros_of $block upw_packetizer] 0]
set counters [lindex [macros_of $block $counters_master] 0]

# Round a position in um onto a track grid of pitch and offset in um:
# downwards, upwards or to the nearest track.
proc track_snap {value pitch offset direction} {
  set steps [expr {($value - $offset) / $pitch}]
  switch $direction {
    down {set steps [expr {floor($steps + 1e-6)}]}
    up {set steps [expr {ceil($steps - 1e-6)}]}
    default {set steps [expr {round($steps)}]}
  }
  return [expr {round(($offset + $steps * $pitch) * 1000) / 1000.0}]
}

# Place a partition with its M5 and M6 pins on the top's tracks, which start
# at 0.012 um (M5, pitch 0.048) and 0.016 um (M6, pitch 0.064). A mirror
# turns the partition's own offsets around its far edge.
proc place_partition {inst x y x_direction y_direction} {
  global targets
  set orient [lindex [dict get $targets [$inst getName]] 1]
  lassign [inst_size $inst] width height
  set x_offset 0.0
  set y_offset 0.0
  if {$orient in {MY R180}} {
    set x_offset [expr {0.024 - $width}]
  }
  if {$orient in {MX R180}} {
    set y_offset [expr {0.032 - $height}]
  }
  set x [track_snap $x 0.048 $x_offset $x_direction]
  set y [track_snap $y 0.064 $y_offset $y_direction]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

lassign [inst_size [lindex $groups 0]] group_width group_height
lassign [inst_size $packetizer] packetizer_width packetizer_height

# Size the die twice as wide as tall, the strips taking up any difference.
# Channels are drawn 0.1 um narrower than the limit, so that putting each
# partition on its pin tracks never widens one past it.
set channel [expr {$channel_width - 0.1}]
set row_height [expr {max($group_height, $packetizer_height)}]
set width [expr {2 * $die_strip + 2 * $group_width + 2 * $channel + $packetizer_width}]
set height [expr {2 * $die_strip + 2 * $row_height + $channel}]
set die_height [snap_up [expr {max($height, $width / 2)}] 0.54]
set die_width [expr {2 * $die_height}]
set strip_x [expr {($die_width - $width) / 2 + $die_strip}]
set strip_y [expr {($die_height - $height) / 2 + $die_strip}]
puts [format "Strips %.2f um east and west, %.2f um north and south" $strip_x $strip_y]
initialize_floorplan -site $place_site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $platform_tracks_tcl

# place the groups in a quad, each moved outwards onto its tracks
set west_x $strip_x
set east_x [expr {$die_width - $strip_x - $group_width}]
set south_y $strip_y
set north_y [expr {$die_height - $strip_y - $row_height}]
place_partition [lindex $groups 0] $east_x $north_y up up
place_partition [lindex $groups 1] $west_x $north_y down up
place_partition [lindex $groups 2] $west_x $south_y down down
place_partition [lindex $groups 3] $east_x $south_y up down

# place the packetizer above the middle channel at the spine
set spine_x [expr {$west_x + $group_width + $channel}]
set middle_y [expr {$south_y + $row_height}]
place_partition $packetizer $spine_x $north_y nearest nearest

# place the counters RAM in the core region's south-west corner
set counters_y [snap_down $south_y 0.048]
place_macro -macro_name [$counters getName] -location [list $spine_x $counters_y] \
  -orientation [lindex [dict get $targets [$counters getName]] 1]

# place pins
set spine_centre [expr {$spine_x + $packetizer_width / 2}]
set channel_x0 [expr {$spine_x + $packetizer_width}]
set channel_x1 $east_x
set middle_centre [expr {$middle_y + $channel / 2}]
set_io_pin_constraint -pin_names {core_clk core_rst_n} \
  -region top:[expr {$spine_centre - 2}]-[expr {$spine_centre + 2}]
set_io_pin_constraint -pin_names [get_ports mac_*] -region top:$spine_x-$channel_x0
set_io_pin_constraint -pin_names [get_ports ds_in_*] -region top:$channel_x0-$channel_x1
set_io_pin_constraint -pin_names [get_ports ds_out_*] -region bottom:$channel_x0-$channel_x1
foreach group {0 1 2 3} {
  set top [expr {$middle_centre + (2 - $group) * $demod_pin_span}]
  set_io_pin_constraint -pin_names [get_ports demod${group}_*] \
    -region right:[expr {$top - $demod_pin_span}]-$top
}
set_io_pin_constraint -pin_names [get_ports apb*] \
  -region left:[expr {$middle_centre - 20}]-[expr {$middle_centre + 20}]
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] \
  -region left:[expr {$middle_centre - 40}]-[expr {$middle_centre - 20}]
set pin_arguments [list -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
  -min_distance 1 -min_distance_in_tracks]
place_pins {*}$pin_arguments

# buffer the ports
buffer_ports

# Return the flops behind a set of ports, with the buffers and inverters
# between them, walking from output to input for outputs.
proc port_stage {ports} {
  set cells {}
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set inputs [expr {[$bterm getIoType] eq "INPUT"}]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {$inputs != [$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        lappend cells $inst
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] != $inputs && [$pin getSigType] eq "SIGNAL"} {
              set next [$pin getNet]
            }
          }
        }
      }
      set net $next
    }
  }
  # Drop repeats in the order found. Sorted, the handles put the fences'
  # members in address order, which changes from run to run, and detailed
  # placement legalizes a fence's members in that order.
  set unique {}
  foreach inst $cells {
    dict set unique [$inst getName] $inst
  }
  return [dict values $unique]
}

# Fence a set of cells into a box in um.
proc fence {name cells x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "Fence %s: %d cells in %.1f x %.1f um" $name [llength $cells] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# fence the downstream stages in the strips over the east spine channel
set fence_x0 [expr {($channel_x0 + $channel_x1 - $downstream_fence_width) / 2}]
set fence_x1 [expr {$fence_x0 + $downstream_fence_width}]
fence downstream_in [port_stage [get_ports ds_in_*]] $fence_x0 \
  [snap_up [expr {$north_y + $row_height + $macro_halo}] 0.27] $fence_x1 [expr {$die_height - $core_margin}]
fence downstream_out [port_stage [get_ports ds_out_*]] $fence_x0 \
  $core_margin $fence_x1 [snap_down [expr {$south_y - $macro_halo}] 0.27]

# set the clock trunk's buffers on their sites
# The tree stage connects them. Set there only after placement, they were
# legalized into whatever room the placed cells had left. Every trunk wire
# runs in a spine channel, along the north strip or inside the top's core
# region, because the global router took no top wire over a partition, not
# even on M7.
proc partition_box {name} {
  set bbox [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {ord::dbu_to_microns $value}]
}
lassign [partition_box u_group1] - north_bottom west_group_east -
lassign [partition_box u_group0] east_group_west - - -
lassign [partition_box u_group2] - - - south_top
lassign [partition_box u_packetizer] packetizer_west - packetizer_east packetizer_top
set trunk_middle_y [expr {($south_top + $north_bottom) / 2 - 0.6}]
set trunk_west_x [expr {($west_group_east + $packetizer_west) / 2}]
set trunk_east_x [expr {($packetizer_east + $east_group_west) / 2}]
set trunk_strip_y [expr {$packetizer_top + 2.0}]
set tap_y [expr {$trunk_middle_y - 6.0}]
set clock_port_box [[$block findBTerm core_clk] getBBox]
set clock_port_x [ord::dbu_to_microns [expr {([$clock_port_box xMin] + [$clock_port_box xMax]) / 2}]]
set trunk_sites [list \
  clktrunk_head $clock_port_x $trunk_strip_y \
  clktrunk_channel_top $trunk_east_x $trunk_strip_y \
  clktrunk_channel_top_west $trunk_west_x $trunk_strip_y \
  clktrunk_east $trunk_east_x $trunk_middle_y \
  clktrunk_west $trunk_west_x $trunk_middle_y \
  clktrunk_ports $trunk_east_x $tap_y \
  clktrunk_ports_west $trunk_west_x $tap_y \
  clktrunk_branch [expr {$trunk_east_x - 10.0}] $tap_y \
  clktrunk_registers $clock_port_x $tap_y]

# cut the rows at the partitions first
# The tap stage cuts no row that already holds a placed cell. In run r12 the
# two rows of the trunk buffers ran whole across the die, and their rails
# shorted to the partitions' obstructions.
cut_rows -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# Each buffer takes the row nearest its site, the row's orientation, and the
# nearest free sites along it.
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set trunk_width [$trunk_master getWidth]
set site_width [[$trunk_master getSite] getWidth]
proc overlaps_placed {x0 y0 x1 y1} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set bbox [$inst getBBox]
    if {[$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0} {
      return 1
    }
  }
  return 0
}
foreach {name x y} $trunk_sites {
  set target_x [expr {[ord::microns_to_dbu $x] - $trunk_width / 2}]
  set target_y [ord::microns_to_dbu $y]
  set row ""
  set best Inf
  foreach candidate [$block getRows] {
    set row_box [$candidate getBBox]
    if {[$row_box xMin] > $target_x || [$row_box xMax] < $target_x + $trunk_width} continue
    set distance [expr {abs([$row_box yMin] - $target_y)}]
    if {$distance < $best} {
      set best $distance
      set row $candidate
    }
  }
  if {$row eq ""} {
    error "No row holds the clock trunk buffer $name at $x $y um"
  }
  set row_box [$row getBBox]
  set row_y [$row_box yMin]
  set height [$trunk_master getHeight]
  set column [expr {round(double($target_x - [$row_box xMin]) / $site_width)}]
  set placed 0
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
    set site_x [expr {[$row_box xMin] + ($column + $step) * $site_width}]
    if {$site_x < [$row_box xMin] || $site_x + $trunk_width > [$row_box xMax]} continue
    if {[overlaps_placed $site_x $row_y [expr {$site_x + $trunk_width}] [expr {$row_y + $height}]]} continue
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus FIRM
    set placed 1
    break
  }
  if {!$placed} {
    error "No free site for the clock trunk buffer $name near $x $y um"
  }
  puts [format "Clock trunk buffer %s at %.3f %.3f um" $name [ord::dbu_to_microns $site_x] [ord::dbu_to_microns $row_y]]
}
