# vue_tile, scan shift mode (ps, fF)

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# scan_en stays free and is timed as an input, so that clock gates pass the
# clock and the shift paths behind them get hold repair.

# drive and load at the partition pins
# Abstracts are written without the driver, which would be counted into
# every arc of the view.
if {![info exists ::abstract_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# links to the top-level stations
# Every pin meets a station that captures or launches on the falling edge.
# The station's share of that half period is 250 ps, counted from the falling
# edge at the registers' mean clock arrival (integration notes, Partition
# budgets). This holds in every one of the four placements.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -clock_fall -max 250 [all_inputs -no_clocks]
set_input_delay {*}$outside -clock_fall -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -clock_fall -max 250 [all_outputs]
set_output_delay {*}$outside -clock_fall -min 0 [all_outputs]
