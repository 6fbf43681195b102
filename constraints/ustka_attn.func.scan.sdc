# FUNCTIONAL MODE: SCAN INPUTS INTO THE TILES
# Read after ustka_attn.func.sdc, by the ECO stage, flat timing and sign-off.
#
# Core chain c enters tile 2c at its scan_in[0] pin straight from the scan_in[c] port. The tile's Liberty view
# checks setup at its scan pins whatever scan_en holds, but in this mode scan_en is held low by case analysis, so
# every scan flop selects its functional input and no register takes the value of scan_in[0] to 7. The setup
# check of these paths is therefore false in this mode. They are timed in the shift mode, and their hold check
# stays. The bench drives these ports from a free-running LFSR while scan_en is low, so that a netlist in which
# a scan input reached a register would fail the bench's comparison of every output against the model.
set_false_path -setup -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
