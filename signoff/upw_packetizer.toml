# Packetizer partition sign-off
include = "signoff/upw_packetizer.limits.toml"
design = "designs/upw_packetizer.json"

[files]
synth = "build/upw_packetizer/1_synth.v"
odb = "build/upw_packetizer/final.odb"
gds = "build/upw_packetizer/final.gds"

[[mode]]
name = "func"
sdc = ["flow/upw_packetizer/upw_packetizer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/upw_packetizer/upw_packetizer.shift.sdc"]

# Partition port budgets (specification, section Partition port budgets)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.7346]
output_ns = [0.0, 0.7346]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[macro]]
name = "fakeram_256x64"

# the link RAM of the groups, for the top bench that tests the packetizer
[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# Register bus and counter bits that are constant by design
[[allow]]
what = "constant_output"
names = ["pkt_bytes[0]", "pkt_bytes[1]", "pkt_bytes[2]"]
reason = "a packet is a whole number of 8-byte words plus its 32-byte header, so its byte count is a multiple of 8"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are word addressed, so the byte offset is ignored"
