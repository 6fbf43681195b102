source flow/lib/flow.tcl
source flow/ustka_attn/setup.tcl

open_stage $block_dir/2_floorplan.odb {ss}

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 reach the top's own cells through M5 and M6 straps at the tile's pitch. M8 and M9 carry the
# supply across the die from the bumps. Narrow M7 straps drop it to every M6 strap that they cross, the top's and
# the tiles' alike. Stacked vias from M9 straight to M6 collide with the M8 straps, and would block about three
# times as many M7 tracks as these straps do.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default arrays set V6 cuts 34 nm apart where the rules want 45, and break V8's width rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAMs' supply straps lie on M4 and join the M5 straps that run over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# TILE GRID
# The tiles' supply pins are their M6 straps, which the M7 straps cross.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells attn_tile -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# CHECKS
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $block_dir/3_pdn.odb
