include = "signoff/rangpur_pfb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rangpur_pfb/1_synth.v"
odb = "build/rangpur_pfb/8_final.odb"
gds = "build/rangpur_pfb/8_final.gds"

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["in_flag"]
reason = "the flag's definition awaits approval, so this revision ignores it; the pin stays so that the ECO revision keeps the pins frozen"
