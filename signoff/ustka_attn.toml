include = "signoff/ustka_attn.limits.toml"
design = "design.json"
patience = 3

[vars]
tile_views = "build/attn_tile/views"

[files]
synth = "build/ustka_attn/1_synth.v"
odb = "build/ustka_attn/8_final.odb"
gds = "build/ustka_attn/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ustka_attn.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ustka_attn.shift.sdc"]

[[macro]]
name = "attn_tile"
lef = "$tile_views/attn_tile.lef"
gds = "build/attn_tile/8_final.gds"
lib = { slow = "$tile_views/attn_tile_ss.lib", typical = "$tile_views/attn_tile_tt.lib", fast = "$tile_views/attn_tile_ff.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout flow, and the RTL ties scan_out low"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
