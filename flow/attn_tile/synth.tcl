yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set design attn_tile
set out_dir $::env(BLOCK_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# LIBRARIES
# Synthesis maps to LVT at the slow corner only. SLVT is left to timing repair in the back end.
# ABC merges the logic libraries in this order. With the buffer and inverter library first, the merged library
# lost both classes, and ABC stopped with 'Library with only 2 cell classes cannot be used'. Its merged-library
# cache in the temp folder ignores the order, so it is turned off.
libcache -scl -disable
set libs [list \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set seq_lib [lindex $libs end]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Cells the platform bars, as in its own flow
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7*} {
  lappend dont_use -dont_use $pattern
}
set logic_args {}
foreach lib [lrange $libs 0 end-1] {
  lappend logic_args -liberty $lib
}

# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the scan step swaps for SDFH.
set flop_dont_use $dont_use
foreach pattern {DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*} {
  lappend flop_dont_use -dont_use $pattern
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

# READ
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# The wrapper names the RVT gate. Flops and clock cells are LVT, so the gate follows them.
chtype -map ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L

# Replicated registers carry keep on their wires. Their flops need it too, or opt_merge joins the copies.
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i

# Arrays of registers become plain registers at once. Left to synth, memory_share joins the sixteen accumulator
# words into four wide ones, and the register names no longer match the RTL.
memory_collect
memory_map
opt_clean

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap -liberty $seq_lib {*}$flop_dont_use
opt
setundef -zero

# ABC maps for delay against the slow LVT corner, with the stage budget as its target.
set delay_target $::env(ABC_DELAY_PS)
set abc_script $out_dir/abc.script
set stream [open $abc_script w]
puts $stream "strash; dch; map -D $delay_target -B 0.9; topo; stime -c; buffer -c; upsize -c -D $delay_target; dnsize -c -D $delay_target"
close $stream
set abc_constraints $out_dir/abc.constr
set stream [open $abc_constraints w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_L"
puts $stream "set_load 3.898"
close $stream
abc -script $abc_script {*}$logic_args {*}$dont_use -constr $abc_constraints -D $delay_target

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
