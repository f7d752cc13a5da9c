# vue_top, functional mode (ps, fF)

# clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift is off in this mode, so the scan path of every flop and the test
# enable of every clock gate are held at 0.
set_case_analysis 0 [get_ports scan_en]

# projector side
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ingress and egress budgets
# Both count from the clock arrival at the register nearest the registers'
# mean, which is the arrival the projector's own port registers must see.
# With the partitions as timing views these are the top's registers alone.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 425 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 425 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
