# Packetizer partition settings

# floorplan
set utilization 0.54
set utilization_tolerance 0.01

# The outline stays at the one that run r21 laid out and signed off, since the
# sign-off outline goal (12,335 um2) leaves no room for another row. Later RTL
# changes move the utilization within its tolerance instead.
set frozen_outline {122.688 100.440}
set partitions {}
set grid_style partition
set routing_layers M2-M6
set clock_layers M4-M6
set pin_layers {M6 M5}
set macro_halo 1.08
set core_margin 0.27
set tap_distance 25
set m5_strap_pitch 5.4

# The packetizer shares the north row with two groups, so its width is what
# keeps the die twice as wide as tall, and its height must not pass theirs.
set group_view upw_group
set session_master fakeram_256x64

# macros: master, faces, orientations in instance order
set macro_rules {
  {fakeram_256x64 {{north east}} {R0}}
}
set face_tolerance 0.5

# pins: egress to the north, each group's ports towards that group, the
# return path, counters and register bus towards the top core
set group_faces {east west west east}
set pin_rules [list \
  {mac_* north} \
  [list enq_* $group_faces] \
  [list free_low $group_faces] \
  [list cmd_* $group_faces] \
  [list rsp_* $group_faces] \
  {* south}]
set pin_corner_span ""
# Pins at every other track left the top too little room to reach them: the
# router shorted rsp_words[32] to the partition's M6 straps in run r6. Pins
# stand three tracks apart, so the faces towards the groups need 54 um, which
# still ends below the session RAM.
set group_pin_span 54
set pin_spacing 3

# placement
set place_density 0.70
set cell_padding 1
set max_fanout 24
set setup_margin 0
set scan_chains 1

# views
set view_corners {SS FF}

# global route
# Repair on global-route wires aims this far (in percent) below the slew limit.
set route_slew_margin 20

# The last repair round on the repaired routes also repairs setup.
set route_setup_repair 0

# Detailed routing starts only with global-route slack above this floor (ps).
set route_slack_floor -25
