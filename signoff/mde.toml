# Cliffrose-MDE sign-off configuration

include = "signoff/mde.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/mde/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mde/base/6_final.odb"
gds = "build/flow/results/asap7/mde/base/6_final.gds"

# functional mode, scan_en held at 0
[[mode]]
name = "func"
sdc = ["constraints/mde_func.sdc"]

# scan shift, both clocks at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/mde_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

# scan is stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow, so the RTL and the synthesized netlist have no chains"
