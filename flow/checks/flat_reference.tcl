# Top budget reference of one corner and mode

set build_root $::env(BUILD)
set session_dir $::env(SESSION_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)

# read the cells, memories and partition views of the corner
source flow/platform.tcl
puts "flat_timing: $mode $corner reference, reading Liberty and views"
suppress_message STA 1212
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
foreach partition {upw_group upw_packetizer} {
  read_liberty $build_root/$partition/views/${partition}_$corner.lib
}

# read the top's final layout and its parasitics
read_db $build_root/upw_top/final.odb
read_spef $build_root/upw_top/final.spef

# Read the top's constraints as sign-off does. The database holds the
# partitions and memories as blocks, so the mean arrival is the top's own.
set clock_tree_built 1
read_sdc flow/upw_top/upw_top.$mode.sdc
set chosen [array names ::clock_arrival::chosen core_clk,*]
if {[llength $chosen] != 1} {
  error "expected one core_clk reference register, found [llength $chosen]"
}
set pin [string range [lindex $chosen 0] [string length core_clk,] end]
set mean [mean_clock_arrival core_clk]
set stream [open $session_dir/reference.txt w]
puts $stream "$pin $mean"
close $stream
puts "flat_timing: $mode $corner reference register $pin, top mean arrival $mean ps"
