read_db $::env(IN).odb
source flow/libraries.tcl
source flow/settings.tcl
read_sdc $::env(FUNC_SDC)

# PLACEMENT
# The cells fill only a third of the area that the macros leave, so a low density spreads
# them over the bands that the floorplan gives each unit.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# SPARE CELLS
source flow/spare_cells.tcl

# SCAN CHAINS
source flow/scan_stitch.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
