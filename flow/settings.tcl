# CELL CHOICE, ALL STAGES
# SLVT is kept for the clk_ch tree and its clock gates, so repair uses LVT and RVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* *_ASAP7_75t_SL}

# WIRES, ALL STAGES
source $platform/setRC.tcl

# ROUTING, ALL STAGES
# M1 holds the cells' pins and rails, and M8 and M9 carry the supply mesh.
set_routing_layers -signal M2-M7 -clock M5-M7
