# Group partition sign-off
include = "signoff/upw_group.limits.toml"
design = "designs/upw_group.json"

[files]
synth = "build/upw_group/1_synth.v"
odb = "build/upw_group/final.odb"
gds = "build/upw_group/final.gds"

[[mode]]
name = "func"
sdc = ["flow/upw_group/upw_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/upw_group/upw_group.shift.sdc"]

# Partition port budgets (specification, section Partition port budgets)
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.8346]
output_ns = [0.0, 0.8346]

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

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# Register bus bits that the group does not use
[[allow]]
what = "constant_output"
names = ["stat_rdata[16]", "stat_rdata[17]", "stat_rdata[18]", "stat_rdata[19]", "stat_rdata[20]", "stat_rdata[21]", "stat_rdata[22]", "stat_rdata[23]", "stat_rdata[24]", "stat_rdata[25]", "stat_rdata[26]", "stat_rdata[27]", "stat_rdata[28]", "stat_rdata[29]", "stat_rdata[30]", "stat_rdata[31]"]
reason = "the group's status registers are 16 bits wide, and the register bus reads the upper half as zero"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "registers are word addressed, so the byte offset is ignored, and the group's configuration fields are at most 9 bits wide"
