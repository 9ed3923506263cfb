include = "signoff/dqs_part.limits.toml"
design = "designs/dqs_part_eco.json"

# The ECO starts from the signed routed database, repair or base (-D part_variant=base).
[vars]
eco = "build/dqs_part/results/asap7/dqs_part/eco"
part_variant = "repair"
odb = "6_final.odb"

[files]
synth = "$eco/1_2_yosys.v"
odb = "$eco/$odb"
gds = "$eco/6_final.gds"

# FROZEN DESIGN
# The ECO rewires spare cells that the frozen layout already holds, so no cell is moved or
# removed and the clock tree, pins and outline stay as they are. A net that its route left over
# the slew limit gets a buffer in a free site, and setup is repaired by swapping cells to their
# SLVT twins in place, so the base layers are not kept.
[frozen]
start = "build/dqs_part/results/asap7/dqs_part/$part_variant/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the class-7 override is an ECO on the spare cells of the routed partition, with no cell moved or removed and buffers added only where its reroute left a net over the slew limit"

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/dqs_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dqs_part.shift.sdc"]

# PORT BUDGETS
# The partition's own budgets, derived in the specification (Partition port budgets).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis, and the RTL ties scan_out low"
