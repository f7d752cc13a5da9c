# vue_hub, layout: the functional clock with scan_en free

source constraints/vue_hub.func.sdc

# Layout times scan_en as an input at the functional period, so that the
# shift paths behind the clock gates also get hold repair. Sign-off holds it
# at 0 in func and frees it in shift.
unset_case_analysis [get_ports scan_en]

# scan_en only moves during shift, at 10 ns, where its tree has 4.7 ns. Here
# it launches at the rising edge, which gives its tree to every SE pin a full
# functional cycle rather than the half cycle of a station link.
unset_input_delay [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
