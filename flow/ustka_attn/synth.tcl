yosys -import

set design ustka_attn
set out_dir build/$design
if {[info exists ::env(BLOCK_DIR)]} {
  set out_dir $::env(BLOCK_DIR)
}
set report_dir $out_dir/reports
file mkdir $report_dir
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES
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

# BLACK BOXES
# The SRAMs are kit macros, read from their Liberty. The tile is a hardened block: its RTL is read for its ports,
# and its body is dropped after elaboration, so that the top does not wait for the tile's views.
read_liberty -lib $lib_dir/fakeram_256x128.lib
read_liberty -lib $lib_dir/fakeram7_256x32.lib

# SOURCES
proc json_files {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list
  return [lmap file [regexp -all -inline {"[^"]+"} $list] {string trim $file {"}}]
}
set gather_file rtl/attn_result_gather.sv
set rtl_files [lsearch -all -inline -not -glob [json_files design.json] rtl/attn_tile*]
set rtl_files [lsearch -all -inline -not -exact $rtl_files $gather_file]
set tile_files [json_files designs/attn_tile.json]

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
read_slang -D SYNTHESIS --ignore-assertions --top attn_tile {*}$tile_files
blackbox attn_tile
# Each tile row's result merge is read on its own and kept as a module, so that ABC cannot chain lanes from
# different rows. read_slang flattens whatever it elaborates.
read_slang -D SYNTHESIS --ignore-assertions --top attn_result_gather rtl/attn_pkg.sv $gather_file
setattr -mod -set keep_hierarchy 1 attn_result_gather
# The RTL's assertions are for simulation only, and some use sequences that synthesis cannot read.
# Unpacked arrays stay registers. Taken as memories, the normalizer's bank entries came out as two words of 72
# bits, and 1,018 registers could not be paired with the RTL's by name.
read_slang -D SYNTHESIS --ignore-assertions --no-implicit-memories --top $design {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

chtype -map ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
select -set kept_flops w:* a:keep %i %ci1:+\$dff,\$_DFF_*,\$_SDFF_*,\$_DFFE_*,\$_SDFFE_*,\$_SDFFCE_*\[Q\] t:*DFF* %i
setattr -set keep 1 @kept_flops
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap -liberty $seq_lib {*}$flop_dont_use
opt
setundef -zero

# ABC gets the logic libraries only. With the flop library among them it found no inverter or buffer, dropped
# the inversion that dfflibmap puts behind each DFFHQN, and the netlist failed from reset onwards.
set delay_target 941
set abc_script $out_dir/abc.script
set stream [open $abc_script w]
puts $stream "strash; dch; map -D $delay_target -B 0.9; topo; stime -c; buffer -c; upsize -c -D $delay_target; dnsize -c -D $delay_target"
close $stream
set constraint_file $out_dir/abc.constr
set stream [open $constraint_file w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_L"
puts $stream "set_load 3.898"
close $stream
abc -script $abc_script {*}$logic_args {*}$dont_use -constr $constraint_file -D $delay_target

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
