# Fill and stream out

source flow/scripts/load.tcl
source flow/scripts/read_corners.tcl

puts "Reading $build_dir/10_eco.odb"
read_db $build_dir/10_eco.odb
set block [ord::get_db_block]

# rename nets that share an instance's name
# Verilog and SPEF give wires and instances one namespace, and insert_buffer
# named some clock balance nets after their buffers.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "Renamed $renamed nets that shared an instance's name"

# fill the rows
# Each Vt flavour has fill of its own. Decap cells are left out, since placed
# after routing they can break spacing to the wires.
puts "Filling the rows"
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement

# connect the fill's supplies
global_connect

puts "Writing $build_dir/final.odb"
write_db $build_dir/final.odb
puts "Writing $build_dir/final.def"
write_def $build_dir/final.def

# write the netlist and the parasitics for the views and flat timing
puts "Writing $build_dir/final.v"
write_verilog $build_dir/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts "Writing $build_dir/final.spef"
write_spef $build_dir/final.spef

# clear the SPEF's date
# write_spef stamps the wall-clock time into *DATE, so two builds of one
# layout never matched byte for byte.
set stream [open $build_dir/final.spef]
set parasitics [read $stream]
close $stream
regsub -line {^\*DATE ".*"$} $parasitics {*DATE ""} parasitics
set stream [open $build_dir/final.spef w]
puts -nonewline $stream $parasitics
close $stream
unset parasitics

# point the layer map at this run's LEFs
# KLayout finds the technology's LEF files relative to the DEF, so a copy of
# the platform's technology file lists them by full path.
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
foreach partition $partitions {
  lappend lefs [file normalize $build_root/$partition/views/$partition.lef]
}
set stream [open $platform_dir/KLayout/asap7.lyt]
set technology [read $stream]
close $stream
set lef_list "<lef-files>[join $lefs </lef-files><lef-files>]</lef-files>"
if {![regsub {<lef-files>.*</lef-files>} $technology $lef_list technology]} {
  error "No LEF list in $platform_dir/KLayout/asap7.lyt"
}
set technology_file $build_dir/final.lyt
set stream [open $technology_file w]
puts -nonewline $stream $technology
close $stream

# stream the layout with the cells' GDS
# The memories have no GDS and stay empty, as the black boxes of sign-off.
puts "Writing $build_dir/final.gds"
set gds_files $cell_gds
foreach partition $partitions {
  lappend gds_files [file normalize $build_root/$partition/final.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$level -rd in_def=$build_dir/final.def \
  -rd in_files=[join $gds_files] -rd tech_file=$technology_file -rd layer_map= -rd seal_file= \
  -rd out_file=$build_dir/final.gds -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# clear the GDS dates
# KLayout writes the time of writing into every BGNLIB and BGNSTR record.
# They are zeroed, as KLayout itself does with its time stamps turned off, so
# that a rebuild of one layout gives the same stream.
set stream [open $build_dir/final.gds r+]
fconfigure $stream -translation binary
set layout [read $stream]
set offset 0
set dated 0
while {$offset + 4 <= [string length $layout]} {
  binary scan $layout @${offset}SuSu length type
  if {$length < 4} break
  if {$type == 0x0102 || $type == 0x0502} {
    seek $stream [expr {$offset + 4}]
    puts -nonewline $stream [binary format x24]
    incr dated
  }
  incr offset $length
}
close $stream
unset layout
puts "Cleared the dates of $dated GDS records"

# draw the layout
puts "Writing $report_dir/final.png"
save_image -web -width 1600 $report_dir/final.png \
  -display_option {special_nets false} -display_option {net_power false} \
  -display_option {net_ground false} -display_option {pin_markers false}
