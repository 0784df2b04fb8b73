# armavir_rte sign-off settings shared by every configuration of the block: the 1.0 GHz release
# (armavir_rte.toml), its metal-only ECO drill (armavir_rte_drill.toml) and the 1.1 GHz speed grade
# (armavir_rte_1100mhz.toml): macros, scan, crossings, port budgets of the shift mode, power and the interface's
# unused fields. Each configuration includes its own limits and names its own constraints.

# macros, with the project's own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/macro_monitor_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/macro_monitor_pkg.sv", "tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/macro_monitor_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

# scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"

# reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from outside, released through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer so that scan controls the reset"

# tester budgets in the shift mode, from the specification's port budgets
[[timing.port]]
name = ["scan_*", "in_*", "up_*", "lane*", "ack*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[power]
mode = "func"

# fields that the interface leaves unused
[[allow]]
what = "unread_input"
names = [
  "ack0_data[0]", "ack0_data[1]", "ack0_data[2]", "ack0_data[3]", "ack0_data[4]", "ack0_data[5]", "ack0_data[6]", "ack0_data[7]",
  "ack0_data[8]", "ack0_data[9]", "ack0_data[10]", "ack0_data[11]", "ack0_data[12]", "ack0_data[13]", "ack0_data[14]", "ack0_data[15]",
  "ack0_data[16]", "ack0_data[17]", "ack0_data[18]", "ack0_data[19]", "ack0_data[20]", "ack0_data[21]", "ack0_data[22]", "ack0_data[23]",
  "ack0_data[24]", "ack0_data[25]", "ack0_data[26]", "ack0_data[27]", "ack0_data[28]", "ack0_data[29]", "ack0_data[30]", "ack0_data[31]",
  "ack0_data[32]", "ack0_data[33]", "ack0_data[34]", "ack0_data[35]", "ack0_data[36]", "ack0_data[37]", "ack0_data[38]", "ack1_data[0]",
  "ack1_data[1]", "ack1_data[2]", "ack1_data[3]", "ack1_data[4]", "ack1_data[5]", "ack1_data[6]", "ack1_data[7]", "ack1_data[8]",
  "ack1_data[9]", "ack1_data[10]", "ack1_data[11]", "ack1_data[12]", "ack1_data[13]", "ack1_data[14]", "ack1_data[15]", "ack1_data[16]",
  "ack1_data[17]", "ack1_data[18]", "ack1_data[19]", "ack1_data[20]", "ack1_data[21]", "ack1_data[22]", "ack1_data[23]", "ack1_data[24]",
  "ack1_data[25]", "ack1_data[26]", "ack1_data[27]", "ack1_data[28]", "ack1_data[29]", "ack1_data[30]", "ack1_data[31]", "ack1_data[32]",
  "ack1_data[33]", "ack1_data[34]", "ack1_data[35]", "ack1_data[36]", "ack1_data[37]", "ack1_data[38]", "ack2_data[0]", "ack2_data[1]",
  "ack2_data[2]", "ack2_data[3]", "ack2_data[4]", "ack2_data[5]", "ack2_data[6]", "ack2_data[7]", "ack2_data[8]", "ack2_data[9]",
  "ack2_data[10]", "ack2_data[11]", "ack2_data[12]", "ack2_data[13]", "ack2_data[14]", "ack2_data[15]", "ack2_data[16]", "ack2_data[17]",
  "ack2_data[18]", "ack2_data[19]", "ack2_data[20]", "ack2_data[21]", "ack2_data[22]", "ack2_data[23]", "ack2_data[24]", "ack2_data[25]",
  "ack2_data[26]", "ack2_data[27]", "ack2_data[28]", "ack2_data[29]", "ack2_data[30]", "ack2_data[31]", "ack2_data[32]", "ack2_data[33]",
  "ack2_data[34]", "ack2_data[35]", "ack2_data[36]", "ack2_data[37]", "ack2_data[38]", "ack3_data[0]", "ack3_data[1]", "ack3_data[2]",
  "ack3_data[3]", "ack3_data[4]", "ack3_data[5]", "ack3_data[6]", "ack3_data[7]", "ack3_data[8]", "ack3_data[9]", "ack3_data[10]",
  "ack3_data[11]", "ack3_data[12]", "ack3_data[13]", "ack3_data[14]", "ack3_data[15]", "ack3_data[16]", "ack3_data[17]", "ack3_data[18]",
  "ack3_data[19]", "ack3_data[20]", "ack3_data[21]", "ack3_data[22]", "ack3_data[23]", "ack3_data[24]", "ack3_data[25]", "ack3_data[26]",
  "ack3_data[27]", "ack3_data[28]", "ack3_data[29]", "ack3_data[30]", "ack3_data[31]", "ack3_data[32]", "ack3_data[33]", "ack3_data[34]",
  "ack3_data[35]", "ack3_data[36]", "ack3_data[37]", "ack3_data[38]", "in_data[100]", "in_data[101]", "in_data[102]", "in_data[103]",
  "in_data[104]", "in_data[105]", "in_data[106]", "in_data[107]", "in_data[108]", "in_data[109]", "in_data[110]", "in_data[111]",
  "in_data[112]", "in_data[113]", "in_data[114]", "in_data[115]", "in_data[116]", "in_data[117]",
]
reason = "ack word bits 38 to 0 and ingress bits 117 to 100 are ignored by the interface specification"

