# vue_top, layout: the functional clock with scan_en free

source constraints/vue_top.func.sdc

# Layout times scan_en as an input at the functional period, so that the
# shift paths behind the clock gates also get hold repair. Sign-off holds it
# at 0 in func and frees it in shift.
unset_case_analysis [get_ports scan_en]

# scan_en only moves during shift, at 10 ns, where it has 7 ns after its
# 3 ns port budget. Here it launches at the clock port's edge, not at the
# registers' mean arrival (484 ps at SS), so that its tree into the tiles
# has a full functional cycle plus the clock's insertion.
unset_input_delay [get_ports scan_en]
set_input_delay -clock clk -max 0 [get_ports scan_en]
set_input_delay -clock clk -min 0 [get_ports scan_en]

# Launched at the port's edge, scan_en would have to outlast the clock's
# whole insertion to meet hold, and repair would pad its tree by about
# 400 ps. In shift it launches at the registers' mean arrival, after the
# clock, so its hold is left to the sign-off shift mode.
set_false_path -hold -from [get_ports scan_en]
