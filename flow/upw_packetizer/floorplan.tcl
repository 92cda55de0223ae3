# Packetizer outline, session RAM and pins

# read the group outline from its floorplan abstract
set stream [open $build_root/$group_view/outline/$group_view.lef]
set abstract [read $stream]
close $stream
if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $abstract -> group_width group_height]} {
  error "No outline in the $group_view abstract"
}

# size the outline so that the top's die is twice as wide as tall
set die_strip [level_setting upw_top die_strip]
set die_width [snap_down [expr {4 * $group_height - 2 * $group_width + 2 * $die_strip}] 0.432]

# A packetizer too large for that width takes the groups' height instead,
# and the top then grows its north and south strips to stay 2:1.
set sized_area [expr {($cell_area + $macro_area) / $utilization}]
set least_width [snap_up [expr {$sized_area / ($group_height - 2 * $core_margin)}] 0.432]
if {$least_width > $die_width} {
  puts [format "The packetizer needs %.1f um of width, not %.1f um, so the top's die grows" $least_width $die_width]
  set die_width $least_width
}
set core_height [snap_up [expr {$sized_area / $die_width}] 0.27]
set die_height [expr {$core_height + 2 * $core_margin}]

# keep the outline that the top was planned with
if {[info exists frozen_outline]} {
  lassign $frozen_outline frozen_width die_height
  if {abs($frozen_width - $die_width) > 0.001} {
    error [format "The frozen outline is %.3f um wide, and the groups give %.3f um" $frozen_width $die_width]
  }
  set core_height [expr {$die_height - 2 * $core_margin}]
  puts [format "Frozen outline: %.3f x %.3f um, utilization %.2f%%" $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($die_width * $core_height)}]]
}
initialize_floorplan -site $place_site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $platform_tracks_tcl

# place the session RAM in the north-east corner, beside egress
set targets [macro_targets $block $macro_rules]
set session [lindex [macros_of $block $session_master] 0]
set session_width [ord::dbu_to_microns [[$session getMaster] getWidth]]
set session_height [ord::dbu_to_microns [[$session getMaster] getHeight]]
set session_x [expr {$die_width - $session_width}]
set session_y [snap_down [expr {$die_height - $core_margin - $session_height}] 0.048]
place_macro -macro_name [$session getName] -location [list $session_x $session_y] \
  -orientation [lindex [dict get $targets [$session getName]] 1]

# place pins
set face_ports [dict create]
foreach bterm [$block getBTerms] {
  dict lappend face_ports [pin_face $block [$bterm getName] $pin_rules] [$bterm getName]
}
set_io_pin_constraint -pin_names [dict get $face_ports north] \
  -region top:0-[expr {$session_x - 2 * $macro_halo}]
set_io_pin_constraint -pin_names [dict get $face_ports east] -region right:0-$group_pin_span
set_io_pin_constraint -pin_names [dict get $face_ports west] -region left:0-$group_pin_span
set_io_pin_constraint -pin_names [dict get $face_ports south] -region bottom:*
set pin_arguments [list -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
  -min_distance $pin_spacing -min_distance_in_tracks]
place_pins {*}$pin_arguments
