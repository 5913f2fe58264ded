# 1.0 GHz grade of the one layout
include = ["signoff/oeiras_svd.limits.toml", "signoff/oeiras_svd_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/oeiras_svd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/oeiras_svd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oeiras_svd_shift.sdc"]

# SCAN PORTS OF THE CLK_CH CHAINS IN FUNC
# Chains 0 to 13 are on clk_ch, with half a clk_ch period each side.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[12]", "scan_in[13]"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]"]
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10

# POWER RECOVERY
# Release 1.5 goals on the workload at TT: the SRAM, pipeline and leakage recovery of
# doc/plan.rst, Power. The leakage includes 1.16 mW of the SRAM views.
[[goal]]
figure = "power_mw"
max = 54.0

[[goal]]
figure = "leakage_power_mw"
max = 1.28
