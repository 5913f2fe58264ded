# Release 1.3: the gap-event count in result word 0, as a metal-only ECO on the release 1.2 layout
include = ["signoff/oeiras_svd_gap_events.limits.toml", "signoff/oeiras_svd_common.toml"]
design = "build/gap_events/src/design.json"

[files]
synth = "build/gap_events/flow/synth/oeiras_svd.v"
def = "build/gap_events/flow/final.def"
gds = "build/gap_events/flow/final.gds"

# FROZEN RELEASE 1.2
# The start is release 1.2's final, filled layout. Only wires and vias may change, on the layers
# that the ECO stage routes, and the spare cells keep their names and places.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = """A metal-only change: the spare cells become logic through new wires on M2 and M3 with \
their vias and the M1 pads of the vias down to the pins. Nets that now reach new pins are routed \
anew there, so M4 to M6 and the vias up to M6 lose their old wires. M7 to M9 and the vias above \
M6 are unchanged."""

# TARGETS OF THE ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# No more than 5 ps of setup at SS or of hold at FF is given up against release 1.2 (48.4 and 7.8 ps).
[[goal]]
figure = "setup_slack_ns"
min = 0.0434

[[goal]]
figure = "hold_slack_ns"
min = 0.0028
