include = ["signoff/dqs_top.limits.toml", "signoff/dqs_top.power.toml"]
design = "designs/dqs_top_eco.json"

# aclk is divided from clk outside the block with rising edges aligned.
related_clocks = [["clk", "aclk"]]

# The top after the class-7 ECO of its partition. Its netlist and parasitics are those of the
# signed top (top_variant), its database is the signed top's DEF read with the ECO'd partition's
# abstract, and the partition's views and layout are the ECO'd ones (make top-eco).
[vars]
part_lef = "build/dqs_part/views_eco/dqs_part.lef"
part_slow_lib = "build/dqs_part/views_eco/dqs_part_ss.lib"
part_typical_lib = "build/dqs_part/views_eco/dqs_part_tt.lib"
part_fast_lib = "build/dqs_part/views_eco/dqs_part_ff.lib"
top_variant = "repair"

[files]
synth = "build/dqs_top/results/asap7/dqs_top/base/1_2_yosys.v"
odb = "build/dqs_top/results/asap7/dqs_top/eco/6_final.odb"
gds = "build/dqs_top/results/asap7/dqs_top/eco/6_final.gds"

# FROZEN TOP
# The ECO changes the partition alone, so every cell, wire and via of the top stays as it was
# signed off.
[frozen]
start = "build/dqs_top/results/asap7/dqs_top/$top_variant/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the class-7 override is an ECO inside the partition, and the top is reassembled with the ECO'd partition's views and layout and no change of its own"

# The feed points follow the floorplan, so the committed copy must equal the one the floorplan
# writes.
[[rebuilt]]
committed = "signoff/dqs_top.power.toml"
built = "build/dqs_top/power_sources.toml"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name = "dqs_part"
lef = "$part_lef"
lib = { slow = "$part_slow_lib", typical = "$part_typical_lib", fast = "$part_fast_lib" }
gds = "build/dqs_part/results/asap7/dqs_part/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dqs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dqs_top.shift.sdc"]

# PORT BUDGETS
# The specification's budgets are in the locked limits for the functional mode; these add the
# scan ports and the shift mode.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "qs_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "dq_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "eg_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_L"

# RESETS
[[crossing]]
scheme = "other"
from = ["rst_n", "arst_n"]
modes = ["shift"]
reason = "in shift scan_en selects the scan input of every flop, the reset synchronizers' first stages and the AXI slave's registers included, and opens every clock gate, so the reset pins reach no register; the same crossings are checked in func"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "arst_n"]
modes = ["func"]
reason = "the reset pins are asynchronous; each passes a two-flop synchronizer in its own domain for assertion and release"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis, and the RTL ties the top's scan_out bits low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_wstrb", "axi_awprot", "axi_arprot", "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is written whole, protection is not checked, and addresses are word aligned, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no register has a field above bit 19"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, so bit 0 of both response fields is always low"
