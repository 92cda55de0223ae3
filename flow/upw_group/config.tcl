# Group partition settings

# floorplan
set utilization 0.52
set utilization_tolerance 0.01

# The outline stays at the RTL freeze's, since the top's floorplan and the
# sign-off outline goals rest on it. Later RTL changes move the utilization
# within its tolerance instead.
set frozen_outline {150.336 102.870}
set partitions {}
set grid_style partition
set routing_layers M2-M6
set clock_layers M4-M6
set pin_layers {M6 M5}
set macro_halo 1.08

# One row of margin at the north and south edges keeps the outer rails, and
# their vias, inside the die.
set core_margin 0.27
set tap_distance 25

# M5 straps stand every 2.7 um, twice as close as in the packetizer. The
# memories' halo leaves a pin channel only 6.5 um of rows, and at 5.4 um its
# rails were fed from one strap, which gave 1.8% of VSS drop in run r4.
set m5_strap_pitch 2.7

# Banks are faced in pairs across a pin channel: three pairs along the north
# face, one along the east face below them, and the link RAM at the west end
# of the north face.
set bank_master fakeram_256x64
set link_master fakeram7_256x32
set bank_channel 8.64
set east_pairs 1

# The arbiter sits in a fence in front of the middle of the north row. Its
# cells fill only part of it, so the rest stays free for the arbiter change.
set arbiter_module upw_bank_arbiter
set arbiter_fill 0.35
set arbiter_min_height 4.32

# macros: master, faces, orientations in instance order
# The west bank of the east pair stands a channel away from the east face, so
# it has no face of its own.
set macro_rules {
  {fakeram_256x64 {north north north north north north {} east} {MY R0}}
  {fakeram7_256x32 {north} {MY}}
}

# pins: ingress on the south face, the rest on the west face
set pin_rules {
  {in_* south}
  {* west}
}
set pin_corner_span 40
set face_tolerance 0.5

# placement
set place_density 0.60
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
