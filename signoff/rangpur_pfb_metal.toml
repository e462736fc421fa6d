include = ["signoff/rangpur_pfb_metal.limits.toml", "signoff/rangpur_pfb.power.toml"]
design = "$build/src/design.json"
patience = 4

# The metal-only revision's output folder, which holds the patched sources
# under src/, and the ECO revision's, whose layout it starts from
[vars]
build = "build/rangpur_pfb_metal"
eco = "build/rangpur_pfb_eco"

[files]
synth = "$build/1_synth.v"
odb = "$build/8_final.odb"
gds = "$build/8_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rangpur_pfb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rangpur_pfb.shift.sdc"]

# FUNCTIONAL-MODE SCAN PORT BUDGETS
# A chain's first and last flops are functional registers, so the scan ports
# keep budgets in the functional mode too: those of the sample ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.6]

# SHIFT-MODE PORT BUDGETS
# The functional ports keep their functional budgets while scan shifts.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "diode_*"
modes = ["shift"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched on the placed database, so only the layout has them; the functional mode holds scan enable and scan mode low"

# CROSSINGS
# Every reg_clk to clk transfer is a four-phase handshake: a request level
# through a two-flop synchronizer, and an acknowledge level back through
# another. The request and configuration words are held by their sender from
# before the request toggles until the acknowledge returns.
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_reg_side.access_req_reg", "u_csr.u_reg_side.config_req_reg", "u_csr.u_clk_side.access_ack_reg", "u_csr.u_clk_side.config_ack_reg"]
reason = "request and acknowledge levels of the register port's two handshakes, each through a two-flop pfb_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_jones.init_done_reg"]
reason = "end of the identity load, read by the reg_clk side as the clk domain's ready status through a two-flop pfb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_reg_side.access_we_reg", "u_csr.u_reg_side.access_reg[*]_reg", "u_csr.u_reg_side.access_addr[*]_reg", "u_csr.u_reg_side.access_wdata[*]_reg"]
reason = "access request held by reg_clk while its request level is up; clk captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_reg_side.config_word[*]_reg"]
reason = "configuration word held by reg_clk while its request level is up; clk loads the cfg registers on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_clk_side.access_rdata[*]_reg"]
reason = "read data held by clk from before its acknowledge level rises until the next request; reg_clk captures it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset.rst_stage1_reg", "u_clk_reset.rst_stage2_reg"]
modes = ["func"]
reason = "clk domain reset, asserted asynchronously and released through two flops"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.rst_stage1_reg", "u_reg_reset.rst_stage2_reg"]
modes = ["func"]
reason = "reg_clk domain reset, asserted asynchronously and released through two flops"

# FROZEN LAYOUT
# The metal-only revision is made on the ECO revision's routed database.
# Every cell and fill cell keeps its master, place and orientation, and
# only Metal1 to Metal3 with Via1 and Via2 may change, so every layer above
# them is listed as held. The spare flops that become the new registers
# take the registers' names, so the checks that match cells by name
# (placement, clock_tree) are left to base_layers, which matches them by
# master and place.
[frozen]
start = "$eco/8_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
reason = "a metal-only revision on the ECO revision's routed layout: cells, fill, ports, pins, outline and every layer above Metal3 stay"
