include = "signoff/attn_tile.limits.toml"
design = "designs/attn_tile.json"

[files]
synth = "build/attn_tile/1_synth.v"
odb = "build/attn_tile/8_final.odb"
gds = "build/attn_tile/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_tile.shift.sdc"]

# The tile holds no macro. The top's SRAMs are named for the bench, which runs the tile inside the top.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the two chains after placement"

# Each side of the tile boundary gets about half the period, since every tile port meets a register on both sides.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.015, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.015, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8
