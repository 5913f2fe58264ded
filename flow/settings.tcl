# CELL CHOICE, ALL STAGES
# Repair may use every Vt. SLVT goes only where LVT misses, and the Vt plan in doc/plan.rst
# counts it against the 32% cap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}

# WIRES, ALL STAGES
source $platform/setRC.tcl

# ROUTING, ALL STAGES
# M1 holds the cells' pins and rails, and M8 and M9 carry the supply mesh.
set_routing_layers -signal M2-M7 -clock M5-M7
