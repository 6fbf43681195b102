include = "signoff/ustka_attn.limits.toml"
design = "design.json"
patience = 3

[vars]
tile_views = "build/attn_tile"
layout_db = "build/ustka_attn/8_final.odb"

[files]
synth = "build/ustka_attn/1_synth.v"
odb = "$layout_db"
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
gds = "$tile_views/attn_tile.gds"
lib = { slow = "$tile_views/attn_tile_slow.lib", typical = "$tile_views/attn_tile_typical.lib", fast = "$tile_views/attn_tile_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# CROSSINGS
# The ring and the core exchange configuration and status by free-running toggle handshakes. Both resets are
# synchronous inputs of their own clock and reach no register of the other domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_req_q", "u_ring.cfg_ack_q", "u_ring.status_req_q", "u_ring.status_ack_q"]
reason = "request and acknowledge toggles of the two handshakes, each through a two-flop attn_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_hold_q"]
to = ["cfg_order_check", "cfg_table_check", "cfg_error_clear"]
reason = "the held configuration word, stable from its request toggle until the acknowledge returns, and taken when the synchronized request differs from the core's acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold_q"]
to = ["u_ring.status_rx_q"]
reason = "the held status word, stable from its request toggle until the acknowledge returns, and taken when the synchronized request differs from the ring's acknowledge"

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

# SUPPLY BUMPS
# Each rail has a 16 um bump every 50 um in both directions, the two rails offset by 25 um. A bump feeds the
# M9 straps of its net that lie under it, at three points along each.
[power.sources]
VDD = [
  ["M9", 21.28, 19], ["M9", 21.28, 25], ["M9", 21.28, 31], ["M9", 32.08, 19],
  ["M9", 32.08, 25], ["M9", 32.08, 31], ["M9", 75.28, 19], ["M9", 75.28, 25],
  ["M9", 75.28, 31], ["M9", 118.48, 19], ["M9", 118.48, 25], ["M9", 118.48, 31],
  ["M9", 129.28, 19], ["M9", 129.28, 25], ["M9", 129.28, 31], ["M9", 172.48, 19],
  ["M9", 172.48, 25], ["M9", 172.48, 31], ["M9", 226.48, 19], ["M9", 226.48, 25],
  ["M9", 226.48, 31], ["M9", 269.68, 19], ["M9", 269.68, 25], ["M9", 269.68, 31],
  ["M9", 280.48, 19], ["M9", 280.48, 25], ["M9", 280.48, 31], ["M9", 323.68, 19],
  ["M9", 323.68, 25], ["M9", 323.68, 31], ["M9", 377.68, 19], ["M9", 377.68, 25],
  ["M9", 377.68, 31], ["M9", 420.88, 19], ["M9", 420.88, 25], ["M9", 420.88, 31],
  ["M9", 431.68, 19], ["M9", 431.68, 25], ["M9", 431.68, 31], ["M9", 474.88, 19],
  ["M9", 474.88, 25], ["M9", 474.88, 31], ["M9", 21.28, 69], ["M9", 21.28, 75],
  ["M9", 21.28, 81], ["M9", 32.08, 69], ["M9", 32.08, 75], ["M9", 32.08, 81],
  ["M9", 75.28, 69], ["M9", 75.28, 75], ["M9", 75.28, 81], ["M9", 118.48, 69],
  ["M9", 118.48, 75], ["M9", 118.48, 81], ["M9", 129.28, 69], ["M9", 129.28, 75],
  ["M9", 129.28, 81], ["M9", 172.48, 69], ["M9", 172.48, 75], ["M9", 172.48, 81],
  ["M9", 226.48, 69], ["M9", 226.48, 75], ["M9", 226.48, 81], ["M9", 269.68, 69],
  ["M9", 269.68, 75], ["M9", 269.68, 81], ["M9", 280.48, 69], ["M9", 280.48, 75],
  ["M9", 280.48, 81], ["M9", 323.68, 69], ["M9", 323.68, 75], ["M9", 323.68, 81],
  ["M9", 377.68, 69], ["M9", 377.68, 75], ["M9", 377.68, 81], ["M9", 420.88, 69],
  ["M9", 420.88, 75], ["M9", 420.88, 81], ["M9", 431.68, 69], ["M9", 431.68, 75],
  ["M9", 431.68, 81], ["M9", 474.88, 69], ["M9", 474.88, 75], ["M9", 474.88, 81],
  ["M9", 21.28, 119], ["M9", 21.28, 125], ["M9", 21.28, 131], ["M9", 32.08, 119],
  ["M9", 32.08, 125], ["M9", 32.08, 131], ["M9", 75.28, 119], ["M9", 75.28, 125],
  ["M9", 75.28, 131], ["M9", 118.48, 119], ["M9", 118.48, 125], ["M9", 118.48, 131],
  ["M9", 129.28, 119], ["M9", 129.28, 125], ["M9", 129.28, 131], ["M9", 172.48, 119],
  ["M9", 172.48, 125], ["M9", 172.48, 131], ["M9", 226.48, 119], ["M9", 226.48, 125],
  ["M9", 226.48, 131], ["M9", 269.68, 119], ["M9", 269.68, 125], ["M9", 269.68, 131],
  ["M9", 280.48, 119], ["M9", 280.48, 125], ["M9", 280.48, 131], ["M9", 323.68, 119],
  ["M9", 323.68, 125], ["M9", 323.68, 131], ["M9", 377.68, 119], ["M9", 377.68, 125],
  ["M9", 377.68, 131], ["M9", 420.88, 119], ["M9", 420.88, 125], ["M9", 420.88, 131],
  ["M9", 431.68, 119], ["M9", 431.68, 125], ["M9", 431.68, 131], ["M9", 474.88, 119],
  ["M9", 474.88, 125], ["M9", 474.88, 131], ["M9", 21.28, 169], ["M9", 21.28, 175],
  ["M9", 21.28, 181], ["M9", 32.08, 169], ["M9", 32.08, 175], ["M9", 32.08, 181],
  ["M9", 75.28, 169], ["M9", 75.28, 175], ["M9", 75.28, 181], ["M9", 118.48, 169],
  ["M9", 118.48, 175], ["M9", 118.48, 181], ["M9", 129.28, 169], ["M9", 129.28, 175],
  ["M9", 129.28, 181], ["M9", 172.48, 169], ["M9", 172.48, 175], ["M9", 172.48, 181],
  ["M9", 226.48, 169], ["M9", 226.48, 175], ["M9", 226.48, 181], ["M9", 269.68, 169],
  ["M9", 269.68, 175], ["M9", 269.68, 181], ["M9", 280.48, 169], ["M9", 280.48, 175],
  ["M9", 280.48, 181], ["M9", 323.68, 169], ["M9", 323.68, 175], ["M9", 323.68, 181],
  ["M9", 377.68, 169], ["M9", 377.68, 175], ["M9", 377.68, 181], ["M9", 420.88, 169],
  ["M9", 420.88, 175], ["M9", 420.88, 181], ["M9", 431.68, 169], ["M9", 431.68, 175],
  ["M9", 431.68, 181], ["M9", 474.88, 169], ["M9", 474.88, 175], ["M9", 474.88, 181],
  ["M9", 21.28, 219], ["M9", 21.28, 225], ["M9", 21.28, 231], ["M9", 32.08, 219],
  ["M9", 32.08, 225], ["M9", 32.08, 231], ["M9", 75.28, 219], ["M9", 75.28, 225],
  ["M9", 75.28, 231], ["M9", 118.48, 219], ["M9", 118.48, 225], ["M9", 118.48, 231],
  ["M9", 129.28, 219], ["M9", 129.28, 225], ["M9", 129.28, 231], ["M9", 172.48, 219],
  ["M9", 172.48, 225], ["M9", 172.48, 231], ["M9", 226.48, 219], ["M9", 226.48, 225],
  ["M9", 226.48, 231], ["M9", 269.68, 219], ["M9", 269.68, 225], ["M9", 269.68, 231],
  ["M9", 280.48, 219], ["M9", 280.48, 225], ["M9", 280.48, 231], ["M9", 323.68, 219],
  ["M9", 323.68, 225], ["M9", 323.68, 231], ["M9", 377.68, 219], ["M9", 377.68, 225],
  ["M9", 377.68, 231], ["M9", 420.88, 219], ["M9", 420.88, 225], ["M9", 420.88, 231],
  ["M9", 431.68, 219], ["M9", 431.68, 225], ["M9", 431.68, 231], ["M9", 474.88, 219],
  ["M9", 474.88, 225], ["M9", 474.88, 231], ["M9", 21.28, 269], ["M9", 21.28, 275],
  ["M9", 21.28, 281], ["M9", 32.08, 269], ["M9", 32.08, 275], ["M9", 32.08, 281],
  ["M9", 75.28, 269], ["M9", 75.28, 275], ["M9", 75.28, 281], ["M9", 118.48, 269],
  ["M9", 118.48, 275], ["M9", 118.48, 281], ["M9", 129.28, 269], ["M9", 129.28, 275],
  ["M9", 129.28, 281], ["M9", 172.48, 269], ["M9", 172.48, 275], ["M9", 172.48, 281],
  ["M9", 226.48, 269], ["M9", 226.48, 275], ["M9", 226.48, 281], ["M9", 269.68, 269],
  ["M9", 269.68, 275], ["M9", 269.68, 281], ["M9", 280.48, 269], ["M9", 280.48, 275],
  ["M9", 280.48, 281], ["M9", 323.68, 269], ["M9", 323.68, 275], ["M9", 323.68, 281],
  ["M9", 377.68, 269], ["M9", 377.68, 275], ["M9", 377.68, 281], ["M9", 420.88, 269],
  ["M9", 420.88, 275], ["M9", 420.88, 281], ["M9", 431.68, 269], ["M9", 431.68, 275],
  ["M9", 431.68, 281], ["M9", 474.88, 269], ["M9", 474.88, 275], ["M9", 474.88, 281],
  ["M9", 21.28, 319], ["M9", 21.28, 325], ["M9", 21.28, 331], ["M9", 32.08, 319],
  ["M9", 32.08, 325], ["M9", 32.08, 331], ["M9", 75.28, 319], ["M9", 75.28, 325],
  ["M9", 75.28, 331], ["M9", 118.48, 319], ["M9", 118.48, 325], ["M9", 118.48, 331],
  ["M9", 129.28, 319], ["M9", 129.28, 325], ["M9", 129.28, 331], ["M9", 172.48, 319],
  ["M9", 172.48, 325], ["M9", 172.48, 331], ["M9", 226.48, 319], ["M9", 226.48, 325],
  ["M9", 226.48, 331], ["M9", 269.68, 319], ["M9", 269.68, 325], ["M9", 269.68, 331],
  ["M9", 280.48, 319], ["M9", 280.48, 325], ["M9", 280.48, 331], ["M9", 323.68, 319],
  ["M9", 323.68, 325], ["M9", 323.68, 331], ["M9", 377.68, 319], ["M9", 377.68, 325],
  ["M9", 377.68, 331], ["M9", 420.88, 319], ["M9", 420.88, 325], ["M9", 420.88, 331],
  ["M9", 431.68, 319], ["M9", 431.68, 325], ["M9", 431.68, 331], ["M9", 474.88, 319],
  ["M9", 474.88, 325], ["M9", 474.88, 331], ["M9", 21.28, 369], ["M9", 21.28, 375],
  ["M9", 21.28, 381], ["M9", 32.08, 369], ["M9", 32.08, 375], ["M9", 32.08, 381],
  ["M9", 75.28, 369], ["M9", 75.28, 375], ["M9", 75.28, 381], ["M9", 118.48, 369],
  ["M9", 118.48, 375], ["M9", 118.48, 381], ["M9", 129.28, 369], ["M9", 129.28, 375],
  ["M9", 129.28, 381], ["M9", 172.48, 369], ["M9", 172.48, 375], ["M9", 172.48, 381],
  ["M9", 226.48, 369], ["M9", 226.48, 375], ["M9", 226.48, 381], ["M9", 269.68, 369],
  ["M9", 269.68, 375], ["M9", 269.68, 381], ["M9", 280.48, 369], ["M9", 280.48, 375],
  ["M9", 280.48, 381], ["M9", 323.68, 369], ["M9", 323.68, 375], ["M9", 323.68, 381],
  ["M9", 377.68, 369], ["M9", 377.68, 375], ["M9", 377.68, 381], ["M9", 420.88, 369],
  ["M9", 420.88, 375], ["M9", 420.88, 381], ["M9", 431.68, 369], ["M9", 431.68, 375],
  ["M9", 431.68, 381], ["M9", 474.88, 369], ["M9", 474.88, 375], ["M9", 474.88, 381],
  ["M9", 21.28, 419], ["M9", 21.28, 425], ["M9", 21.28, 431], ["M9", 32.08, 419],
  ["M9", 32.08, 425], ["M9", 32.08, 431], ["M9", 75.28, 419], ["M9", 75.28, 425],
  ["M9", 75.28, 431], ["M9", 118.48, 419], ["M9", 118.48, 425], ["M9", 118.48, 431],
  ["M9", 129.28, 419], ["M9", 129.28, 425], ["M9", 129.28, 431], ["M9", 172.48, 419],
  ["M9", 172.48, 425], ["M9", 172.48, 431], ["M9", 226.48, 419], ["M9", 226.48, 425],
  ["M9", 226.48, 431], ["M9", 269.68, 419], ["M9", 269.68, 425], ["M9", 269.68, 431],
  ["M9", 280.48, 419], ["M9", 280.48, 425], ["M9", 280.48, 431], ["M9", 323.68, 419],
  ["M9", 323.68, 425], ["M9", 323.68, 431], ["M9", 377.68, 419], ["M9", 377.68, 425],
  ["M9", 377.68, 431], ["M9", 420.88, 419], ["M9", 420.88, 425], ["M9", 420.88, 431],
  ["M9", 431.68, 419], ["M9", 431.68, 425], ["M9", 431.68, 431], ["M9", 474.88, 419],
  ["M9", 474.88, 425], ["M9", 474.88, 431],
]
VSS = [
  ["M9", 48.28, 44], ["M9", 48.28, 50], ["M9", 48.28, 56], ["M9", 102.28, 44],
  ["M9", 102.28, 50], ["M9", 102.28, 56], ["M9", 145.48, 44], ["M9", 145.48, 50],
  ["M9", 145.48, 56], ["M9", 156.28, 44], ["M9", 156.28, 50], ["M9", 156.28, 56],
  ["M9", 199.48, 44], ["M9", 199.48, 50], ["M9", 199.48, 56], ["M9", 253.48, 44],
  ["M9", 253.48, 50], ["M9", 253.48, 56], ["M9", 296.68, 44], ["M9", 296.68, 50],
  ["M9", 296.68, 56], ["M9", 350.68, 44], ["M9", 350.68, 50], ["M9", 350.68, 56],
  ["M9", 393.88, 44], ["M9", 393.88, 50], ["M9", 393.88, 56], ["M9", 404.68, 44],
  ["M9", 404.68, 50], ["M9", 404.68, 56], ["M9", 447.88, 44], ["M9", 447.88, 50],
  ["M9", 447.88, 56], ["M9", 48.28, 94], ["M9", 48.28, 100], ["M9", 48.28, 106],
  ["M9", 102.28, 94], ["M9", 102.28, 100], ["M9", 102.28, 106], ["M9", 145.48, 94],
  ["M9", 145.48, 100], ["M9", 145.48, 106], ["M9", 156.28, 94], ["M9", 156.28, 100],
  ["M9", 156.28, 106], ["M9", 199.48, 94], ["M9", 199.48, 100], ["M9", 199.48, 106],
  ["M9", 253.48, 94], ["M9", 253.48, 100], ["M9", 253.48, 106], ["M9", 296.68, 94],
  ["M9", 296.68, 100], ["M9", 296.68, 106], ["M9", 350.68, 94], ["M9", 350.68, 100],
  ["M9", 350.68, 106], ["M9", 393.88, 94], ["M9", 393.88, 100], ["M9", 393.88, 106],
  ["M9", 404.68, 94], ["M9", 404.68, 100], ["M9", 404.68, 106], ["M9", 447.88, 94],
  ["M9", 447.88, 100], ["M9", 447.88, 106], ["M9", 48.28, 144], ["M9", 48.28, 150],
  ["M9", 48.28, 156], ["M9", 102.28, 144], ["M9", 102.28, 150], ["M9", 102.28, 156],
  ["M9", 145.48, 144], ["M9", 145.48, 150], ["M9", 145.48, 156], ["M9", 156.28, 144],
  ["M9", 156.28, 150], ["M9", 156.28, 156], ["M9", 199.48, 144], ["M9", 199.48, 150],
  ["M9", 199.48, 156], ["M9", 253.48, 144], ["M9", 253.48, 150], ["M9", 253.48, 156],
  ["M9", 296.68, 144], ["M9", 296.68, 150], ["M9", 296.68, 156], ["M9", 350.68, 144],
  ["M9", 350.68, 150], ["M9", 350.68, 156], ["M9", 393.88, 144], ["M9", 393.88, 150],
  ["M9", 393.88, 156], ["M9", 404.68, 144], ["M9", 404.68, 150], ["M9", 404.68, 156],
  ["M9", 447.88, 144], ["M9", 447.88, 150], ["M9", 447.88, 156], ["M9", 48.28, 194],
  ["M9", 48.28, 200], ["M9", 48.28, 206], ["M9", 102.28, 194], ["M9", 102.28, 200],
  ["M9", 102.28, 206], ["M9", 145.48, 194], ["M9", 145.48, 200], ["M9", 145.48, 206],
  ["M9", 156.28, 194], ["M9", 156.28, 200], ["M9", 156.28, 206], ["M9", 199.48, 194],
  ["M9", 199.48, 200], ["M9", 199.48, 206], ["M9", 253.48, 194], ["M9", 253.48, 200],
  ["M9", 253.48, 206], ["M9", 296.68, 194], ["M9", 296.68, 200], ["M9", 296.68, 206],
  ["M9", 350.68, 194], ["M9", 350.68, 200], ["M9", 350.68, 206], ["M9", 393.88, 194],
  ["M9", 393.88, 200], ["M9", 393.88, 206], ["M9", 404.68, 194], ["M9", 404.68, 200],
  ["M9", 404.68, 206], ["M9", 447.88, 194], ["M9", 447.88, 200], ["M9", 447.88, 206],
  ["M9", 48.28, 244], ["M9", 48.28, 250], ["M9", 48.28, 256], ["M9", 102.28, 244],
  ["M9", 102.28, 250], ["M9", 102.28, 256], ["M9", 145.48, 244], ["M9", 145.48, 250],
  ["M9", 145.48, 256], ["M9", 156.28, 244], ["M9", 156.28, 250], ["M9", 156.28, 256],
  ["M9", 199.48, 244], ["M9", 199.48, 250], ["M9", 199.48, 256], ["M9", 253.48, 244],
  ["M9", 253.48, 250], ["M9", 253.48, 256], ["M9", 296.68, 244], ["M9", 296.68, 250],
  ["M9", 296.68, 256], ["M9", 350.68, 244], ["M9", 350.68, 250], ["M9", 350.68, 256],
  ["M9", 393.88, 244], ["M9", 393.88, 250], ["M9", 393.88, 256], ["M9", 404.68, 244],
  ["M9", 404.68, 250], ["M9", 404.68, 256], ["M9", 447.88, 244], ["M9", 447.88, 250],
  ["M9", 447.88, 256], ["M9", 48.28, 294], ["M9", 48.28, 300], ["M9", 48.28, 306],
  ["M9", 102.28, 294], ["M9", 102.28, 300], ["M9", 102.28, 306], ["M9", 145.48, 294],
  ["M9", 145.48, 300], ["M9", 145.48, 306], ["M9", 156.28, 294], ["M9", 156.28, 300],
  ["M9", 156.28, 306], ["M9", 199.48, 294], ["M9", 199.48, 300], ["M9", 199.48, 306],
  ["M9", 253.48, 294], ["M9", 253.48, 300], ["M9", 253.48, 306], ["M9", 296.68, 294],
  ["M9", 296.68, 300], ["M9", 296.68, 306], ["M9", 350.68, 294], ["M9", 350.68, 300],
  ["M9", 350.68, 306], ["M9", 393.88, 294], ["M9", 393.88, 300], ["M9", 393.88, 306],
  ["M9", 404.68, 294], ["M9", 404.68, 300], ["M9", 404.68, 306], ["M9", 447.88, 294],
  ["M9", 447.88, 300], ["M9", 447.88, 306], ["M9", 48.28, 344], ["M9", 48.28, 350],
  ["M9", 48.28, 356], ["M9", 102.28, 344], ["M9", 102.28, 350], ["M9", 102.28, 356],
  ["M9", 145.48, 344], ["M9", 145.48, 350], ["M9", 145.48, 356], ["M9", 156.28, 344],
  ["M9", 156.28, 350], ["M9", 156.28, 356], ["M9", 199.48, 344], ["M9", 199.48, 350],
  ["M9", 199.48, 356], ["M9", 253.48, 344], ["M9", 253.48, 350], ["M9", 253.48, 356],
  ["M9", 296.68, 344], ["M9", 296.68, 350], ["M9", 296.68, 356], ["M9", 350.68, 344],
  ["M9", 350.68, 350], ["M9", 350.68, 356], ["M9", 393.88, 344], ["M9", 393.88, 350],
  ["M9", 393.88, 356], ["M9", 404.68, 344], ["M9", 404.68, 350], ["M9", 404.68, 356],
  ["M9", 447.88, 344], ["M9", 447.88, 350], ["M9", 447.88, 356], ["M9", 48.28, 394],
  ["M9", 48.28, 400], ["M9", 48.28, 406], ["M9", 102.28, 394], ["M9", 102.28, 400],
  ["M9", 102.28, 406], ["M9", 145.48, 394], ["M9", 145.48, 400], ["M9", 145.48, 406],
  ["M9", 156.28, 394], ["M9", 156.28, 400], ["M9", 156.28, 406], ["M9", 199.48, 394],
  ["M9", 199.48, 400], ["M9", 199.48, 406], ["M9", 253.48, 394], ["M9", 253.48, 400],
  ["M9", 253.48, 406], ["M9", 296.68, 394], ["M9", 296.68, 400], ["M9", 296.68, 406],
  ["M9", 350.68, 394], ["M9", 350.68, 400], ["M9", 350.68, 406], ["M9", 393.88, 394],
  ["M9", 393.88, 400], ["M9", 393.88, 406], ["M9", 404.68, 394], ["M9", 404.68, 400],
  ["M9", 404.68, 406], ["M9", 447.88, 394], ["M9", 447.88, 400], ["M9", 447.88, 406],
  ["M9", 48.28, 444], ["M9", 48.28, 450], ["M9", 48.28, 456], ["M9", 102.28, 444],
  ["M9", 102.28, 450], ["M9", 102.28, 456], ["M9", 145.48, 444], ["M9", 145.48, 450],
  ["M9", 145.48, 456], ["M9", 156.28, 444], ["M9", 156.28, 450], ["M9", 156.28, 456],
  ["M9", 199.48, 444], ["M9", 199.48, 450], ["M9", 199.48, 456], ["M9", 253.48, 444],
  ["M9", 253.48, 450], ["M9", 253.48, 456], ["M9", 296.68, 444], ["M9", 296.68, 450],
  ["M9", 296.68, 456], ["M9", 350.68, 444], ["M9", 350.68, 450], ["M9", 350.68, 456],
  ["M9", 393.88, 444], ["M9", 393.88, 450], ["M9", 393.88, 456], ["M9", 404.68, 444],
  ["M9", 404.68, 450], ["M9", 404.68, 456], ["M9", 447.88, 444], ["M9", 447.88, 450],
  ["M9", 447.88, 456],
]
