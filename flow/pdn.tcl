read_db $::env(IN).odb
source flow/libraries.tcl
source flow/settings.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID, RAILS AND STRAPS
# The M9 straps are the block's supply pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.54

# CORE GRID, MESH
# A pitch of 21.6 um keeps the static drop over the 256x128 SRAMs, the densest load, near
# 9 mV against the 19 mV of 3% at 0.63 V. Narrow M7 straps under the M8 straps carry the
# connection down to M6, since vias stacked straight from M5 to M8 drew M6 pads wider than
# the deck's 640 nm and M7 pads without enclosure.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 4.848
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.72 -pitch 21.6 -offset 2.236
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.72 -pitch 21.6 -offset 4.32

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the cut spacing on V6 and the wire rules on M8 and M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across their width. M5 straps cross them, and M6 and
# M7 straps over each SRAM carry the current up to the core mesh on M8. M7 at the core's
# 21.6 um pitch alone raised the drop at coef_ram0 to 3.2%, hence the 4.32 um pitch here.
define_pdn_grid -macro -cells $sram_masters -name sram -halo {0.54 0.54 0.54 0.54} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.54
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

write_db $::env(OUT).odb
write_def $::env(OUT).def
