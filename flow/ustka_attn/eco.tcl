source flow/lib/flow.tcl
source flow/ustka_attn/setup.tcl

error "$design: the eco stage of the top is not written yet"
