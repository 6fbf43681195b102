name,figure,value
attn_tile,bench_patch_head_cycles,256
attn_tile,cell_area_um2,4193.28
attn_tile,core_area_um2,6539.3
attn_tile,die_area_um2,6897.62
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.010304
attn_tile,period_ns,0.941
attn_tile,power_mw,17.0468
attn_tile,setup_slack_ns,0.055839
attn_tile,synth_cells,27812
attn_tile,timed_endpoints,14126
attn_tile,wire_length_um,113310
ustka_attn,bench_patch_head_cycles,256
ustka_attn,cell_area_um2,6220.79
ustka_attn,core_area_um2,185319
ustka_attn,die_area_um2,187184
ustka_attn,excepted_endpoints,124
ustka_attn,exceptions,11
ustka_attn,hold_slack_ns,0.002063
ustka_attn,max_delays_ns,0.941
ustka_attn,period_ns,0.941
ustka_attn,power_mw,384.931
ustka_attn,setup_slack_ns,0.033467
ustka_attn,synth_cells,29599
ustka_attn,timed_endpoints,50624
ustka_attn,wire_length_um,1.48883e+06
