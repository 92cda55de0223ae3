# Group outline, macros and pins

set banks [macros_of $block $bank_master]
set link [lindex [macros_of $block $link_master] 0]
lassign [inst_size [lindex $banks 0]] bank_width bank_height
lassign [inst_size $link] link_width link_height
set pair_width [expr {2 * $bank_width + $bank_channel}]
set north_pairs [expr {[llength $banks] / 2 - $east_pairs}]
set targets [macro_targets $block $macro_rules]

# measure the group and the packetizer
set group_area [expr {($cell_area + $macro_area) / $utilization}]
set packetizer_netlist $build_root/upw_packetizer/1_synth.v
set packetizer_area [expr {[netlist_area $packetizer_netlist] / [level_setting upw_packetizer utilization]}]
puts [format "Core areas: group %.0f um2, packetizer %.0f um2" $group_area $packetizer_area]

# The top's die is twice as wide as tall, with the packetizer between two
# groups in the north row. The group width w that lets the packetizer fill
# that row at the group's height solves (2 + Ap / Ag) w^2 - (8 m + 2 s) w
# - 4 Ag = 0, with m the core margin and s the die strip.
set ratio [expr {2 + $packetizer_area / $group_area}]
set linear [expr {8 * $core_margin + 2 * [level_setting upw_top die_strip]}]
set width [expr {($linear + sqrt($linear ** 2 + 16 * $group_area * $ratio)) / (2 * $ratio)}]
set least_width [expr {$link_width + 2 * $macro_halo + $north_pairs * $pair_width}]
set die_width [snap_down [expr {max($width, $least_width)}] 0.432]
if {$die_width < $least_width} {
  set die_width [snap_up $least_width 0.432]
}
set core_height [snap_up [expr {$group_area / $die_width}] 0.27]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Derived outline: %.3f x %.3f um" $die_width $die_height]

# keep the outline of the RTL freeze
if {[info exists frozen_outline]} {
  lassign $frozen_outline die_width die_height
  set core_height [expr {$die_height - 2 * $core_margin}]
  puts [format "Frozen outline: %.3f x %.3f um, utilization %.2f%%" $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($die_width * $core_height)}]]
}
if {$core_height < 2 * ($bank_height + $macro_halo)} {
  error [format "A group of %.1f um is too low for two banks on its east face" $core_height]
}
initialize_floorplan -site $place_site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $platform_tracks_tcl

# Place the north pairs from the north-east corner of the core westwards,
# each west bank mirrored to face its partner. Memory pins sit at 0.048 um
# plus k x 0.288, so a y on the 0.048 grid keeps them on M4 tracks.
set bank_y [snap_down [expr {$die_height - $core_margin - $bank_height}] 0.048]
set x $die_width
set channels {}
for {set pair [expr {$north_pairs - 1}]} {$pair >= 0} {incr pair -1} {
  set east [lindex $banks [expr {2 * $pair + 1}]]
  set west [lindex $banks [expr {2 * $pair}]]
  set x [expr {$x - $bank_width}]
  place_macro -macro_name [$east getName] -location [list $x $bank_y] \
    -orientation [lindex [dict get $targets [$east getName]] 1]
  set channels [linsert $channels 0 [list [expr {$x - $bank_channel}] $x]]
  set x [expr {$x - $bank_channel - $bank_width}]
  place_macro -macro_name [$west getName] -location [list $x $bank_y] \
    -orientation [lindex [dict get $targets [$west getName]] 1]
}
set row_x $x

# place the east pair below the north-east corner, its channel open to the south
set y $bank_y
for {set pair $north_pairs} {$pair < [llength $banks] / 2} {incr pair} {
  set y [snap_down [expr {$y - 2 * $macro_halo - $bank_height}] 0.048]
  set east [lindex $banks [expr {2 * $pair + 1}]]
  set west [lindex $banks [expr {2 * $pair}]]
  place_macro -macro_name [$east getName] -location [list [expr {$die_width - $bank_width}] $y] \
    -orientation [lindex [dict get $targets [$east getName]] 1]
  place_macro -macro_name [$west getName] -location [list [expr {$die_width - $pair_width}] $y] \
    -orientation [lindex [dict get $targets [$west getName]] 1]
}

# place the link RAM at the west end of the north face
place_macro -macro_name [$link getName] -location [list 0 $bank_y] \
  -orientation [lindex [dict get $targets [$link getName]] 1]

# find the arbiter cells by the instance path of their module
set arbiter [module_instance $arbiter_module [concat $build_dir/1_synth.v [glob -nocomplain rtl/group/*.sv]]]
if {$arbiter eq ""} {
  error "No instance of $arbiter_module in the netlist or the RTL"
}
set arbiter_cells {}
set arbiter_area 0.0
foreach inst [$block getInsts] {
  if {[regexp "(^|\[/.\])$arbiter\[/.\]" [$inst getName]]} {
    lappend arbiter_cells $inst
    lassign [inst_size $inst] cell_width cell_height
    set arbiter_area [expr {$arbiter_area + $cell_width * $cell_height}]
  }
}
if {[llength $arbiter_cells] == 0} {
  error "No cells of $arbiter_module ($arbiter) in the netlist"
}

# fence the arbiter in front of the middle of the north row
set fence_x0 [expr {($row_x + $die_width - $pair_width) / 2}]
set fence_x1 [expr {$fence_x0 + $pair_width}]
set fence_y1 [snap_down [expr {$bank_y - $macro_halo}] 0.27]
set fence_height [expr {max($arbiter_area / $arbiter_fill / $pair_width, $arbiter_min_height)}]
set fence_y0 [snap_down [expr {$fence_y1 - $fence_height}] 0.27]
set region [odb::dbRegion_create $block arbiter]
odb::dbBox_create $region [ord::microns_to_dbu $fence_x0] [ord::microns_to_dbu $fence_y0] \
  [ord::microns_to_dbu $fence_x1] [ord::microns_to_dbu $fence_y1]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region arbiter]
foreach inst $arbiter_cells {
  $group addInst $inst
}
puts [format "Arbiter %s: %d cells, %.1f um2 in a fence of %.1f x %.1f um" $arbiter \
  [llength $arbiter_cells] $arbiter_area [expr {$fence_x1 - $fence_x0}] [expr {$fence_y1 - $fence_y0}]]

# place ports near the south-west corner
set face_ports [dict create]
foreach bterm [$block getBTerms] {
  dict lappend face_ports [pin_face $block [$bterm getName] $pin_rules] [$bterm getName]
}
set_io_pin_constraint -pin_names [dict get $face_ports south] -region bottom:0-$pin_corner_span
set_io_pin_constraint -pin_names [dict get $face_ports west] -region left:0-$pin_corner_span
set pin_arguments [list -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]]
place_pins {*}$pin_arguments
