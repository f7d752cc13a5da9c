# vue_top, layout: the functional clock with scan_en free

source constraints/vue_top.func.sdc

# Layout times scan_en as an input at the functional period, so that the
# shift paths behind the clock gates also get hold repair. Sign-off holds it
# at 0 in func and frees it in shift.
unset_case_analysis [get_ports scan_en]

# scan_en only moves during shift, at 10 ns, where it has 7 ns after its
# 3 ns port budget. Here it launches at the registers' mean arrival, as in
# shift, and gets a functional cycle for setup. At the clock port's edge it
# would have to outlast the clock's whole insertion to meet hold, and repair
# would pad its tree by about 400 ps; from the mean arrival, hold repair
# gives the registers clocked after the mean what the shift mode asks of
# them (with the hold left to sign-off alone, a denser M8 once moved the
# routes and left u_config 19 ps short in shift).
unset_input_delay [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
