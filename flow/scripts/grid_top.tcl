# Top power grid

# connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# draw rails, M5 and M6 straps in the top's rows, M7 to M9 over the die
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The stock via arrays above M6 break the deck's cut spacing, so these
# connections take a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# join the partitions' M6 pins to the M7 straps
# The top's M5 and M6 straps stop 1.08 um short of the partitions' east and
# west faces, where the signal pins stand. Straps that ran up to a group's pin
# face left six spacing violations there in run r6. Held back on all four
# sides, they lost 54 vias to the rails in the middle channel (PDN-0195).
define_pdn_grid -name partitions -macro -cells $partitions -halo {1.08 0 1.08 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# join the counters RAM's M4 pins to the M5 straps
define_pdn_grid -name memories -macro -cells $macro_names -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}
