include = "signoff/vpu.limits.toml"
design = "design.json"
related_clocks = [["clk", "s_axi_aclk"]]

# Read inside the patched copy (make eco-trial), so design.json names the patched RTL and
# bench. The ECO's files lie one folder up, and the base is given on the command line.
[vars]
base = "../../../flow/6_final.odb"

[files]
synth = "../flow/1_synth.v"
odb = "../6_eco.odb"
gds = "../6_eco.gds"

# Metal only: every cell of the base, fill included, stays in its place, and the power layers
# above the signal routing are untouched.
[frozen]
start = "$base"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "spare gates take the fix on the wires only, and the touched nets are routed again"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "../flow/macros/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the port answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["op_data[64]", "op_data[65]", "op_data[66]", "op_data[67]", "op_data[68]",
  "op_data[69]", "op_data[70]", "op_data[71]", "op_data[72]", "op_data[73]", "op_data[74]",
  "op_data[75]", "op_data[76]"]
reason = "bits 76 to 64 of the op word are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word addressed, so address bits 1 and 0 are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]",
  "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
  "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
  "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
  "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
  "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]",
  "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every writable register field lies in bits 7 to 0, so the upper data bytes and their strobes are ignored"

# GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
