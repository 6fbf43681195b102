source flow/lib/flow.tcl
source flow/attn_tile/setup.tcl

open_stage $block_dir/2_floorplan.odb {ss}

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 follow the rows, and M5 straps carry them up to the M6 straps, which are the tile's supply
# pins for the top's M7 grid. With the M5 straps at 10.8 um sign-off read 0.91% of drop against the tile's
# 1% share, so they stand at 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# CHECKS
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $block_dir/3_pdn.odb
