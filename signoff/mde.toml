# Cliffrose-MDE sign-off configuration

include = ["signoff/mde.limits.toml", "signoff/mde.power.toml"]
design = "design.json"
patience = 4

# Build folders of the synthesis and the final database (-D final=... judges another build's final stage)
[vars]
synthesis = "build/flow/results/asap7/mde/base"
final = "build/flow/results/asap7/mde/eco"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# functional mode, scan_en held at 0
[[mode]]
name = "func"
sdc = ["constraints/mde_func.sdc"]

# scan shift, both clocks at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/mde_shift.sdc"]

# Port budgets that the specification leaves to the implementation.
# Functional scan ports carry half of the core period (ring chain: the ring budget).
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Shift at 100 MHz: half of the period at the scan ports, the functional budgets elsewhere
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "mb_*"
modes = ["shift"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Asynchronous resets, bounded by set_max_delay
[[timing.port]]
name = "*_rst_n"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"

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

# constant registers of the reconstruction, removed by synthesis
[[retimed]]
registers = ["u_recon.block_triple[68]", "u_recon.g_scale[0].triple_n[13]", "u_recon.g_scale[2].triple_n[13]", "u_recon.g_quantizer[*].u_quant.product_sum[0]", "u_recon.g_quantizer[*].u_quant.product_sum[1]", "u_recon.g_quantizer[*].u_quant.scaled_sum[0]"]
reason = "every load of these registers is one constant (a factor bit that is the same for every qp, and low product bits that the shifted factors leave zero), so synthesis replaces each by its value; from free start values the product registers that they feed differ, and those rest on the random runs"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge"]
reason = "ring handshake, each bit through a two-stage mde_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.holding"]
to = ["u_ring.pending_table"]
reason = "the holding register is stable while the request is high, and core_clk loads it only under the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta", "u_core_reset.rst_out_n"]
modes = ["func"]
reason = "asserted asynchronously, released through mde_reset_sync on core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.meta", "u_ring_reset.rst_out_n"]
modes = ["func"]
reason = "asserted asynchronously, released through mde_reset_sync on ring_clk"
