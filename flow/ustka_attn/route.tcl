source flow/lib/flow.tcl
source flow/ustka_attn/setup.tcl

error "$design: the route stage of the top is not written yet"
