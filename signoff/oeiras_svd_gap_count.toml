# Release 1.1: the gap count in result word 5, as a functional ECO on the release 1.0 layout
include = ["signoff/oeiras_svd_gap_count.limits.toml", "signoff/oeiras_svd_common.toml"]
design = "build/gap_count/src/design.json"

[files]
synth = "build/gap_count/flow/synth/oeiras_svd.v"
def = "build/gap_count/flow/final.def"
gds = "build/gap_count/flow/final.gds"

# FROZEN RELEASE 1.0
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_results.u_fifo.entry*_high[12*]$_DFF_P__*", "u_datapath.u_wedge_ctrl.gap_cycles*",
          "u_datapath.u_wedge_ctrl.result_gap_count*", "u_results.staged_gap_count*"]
reason = """The tie cells that held word 5 bits 63 to 56 of both FIFO entries at 0 drive nothing once \
the gap count reaches those registers, and are removed. The 24 registers of the gap count join \
the clk_ch tree as new sinks of its leaf buffers."""

# TARGETS OF THE ECO
# The patched netlist adds 85 cells where it differs from release 1.0 (24 registers and 61 gates)
# and needs none of the 16 tie cells of the FIFO bits. Repair may add one buffer per added cell.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 170

[[goal]]
figure = "cells_removed"
max = 16

# No more than 5 ps of setup at SS or of hold at FF is given up against release 1.0 (46.0 and 8.9 ps).
[[goal]]
figure = "setup_slack_ns"
min = 0.041

[[goal]]
figure = "hold_slack_ns"
min = 0.0039
