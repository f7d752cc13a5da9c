# vue_top, layout: the functional clock with scan_en free

source constraints/vue_top.func.sdc

# Layout times scan_en as an input at the functional period, so that the
# shift paths behind the clock gates also get hold repair. Sign-off holds it
# at 0 in func and frees it in shift.
unset_case_analysis [get_ports scan_en]

# scan_en only moves during shift, at 10 ns, where it has 7 ns after its
# 3 ns port budget. Here it launches at the rising edge, which gives its
# tree a full functional cycle rather than what the 425 ps budget leaves.
unset_input_delay [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
