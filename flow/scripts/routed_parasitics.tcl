# Routed wire parasitics

# rename nets that share an instance's name
# The SPEF reader takes a node of such a net, clktrunk_ports:36, for a pin of
# the instance and drops it with its wires. insert_buffer names some clock
# balance nets after their buffers, and on run r13's routed top the ECO then
# had the clock at the port registers 18.7 ps early at SS. The caller writes
# no database after this, so the new names stay in the session.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "Renamed $renamed nets that shared an instance's name"

# extract the routed wires and read them into each corner
# With both corners loaded, the extraction does not reach both: run r13's
# route summary timed both corners without wires. Each corner reads it from
# the SPEF instead.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
