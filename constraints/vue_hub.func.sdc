# vue_hub, functional mode (ps, fF)

# clock
create_clock -name clk -period 943 [get_ports clk]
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

# Scan shift is off in this mode, so the scan path of every flop and the test
# enable of every clock gate are held at 0.
set_case_analysis 0 [get_ports scan_en]

# drive and load at the partition pins
# Abstracts are written without the driver, which would be counted into
# every arc of the view.
if {![info exists ::abstract_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress, egress and reset
# These pins face the engine's own ports. The projector has 425 ps and the
# top level 50 ps for its port buffer, the wire to the die edge and the
# spread of the port registers about their mean.
set engine_inputs [get_ports {rst_n in_valid in_data* out_ready}]
set engine_outputs [get_ports {in_ready out_valid out_data*}]
set_input_delay {*}$outside -max 475 $engine_inputs
set_input_delay {*}$outside -min 0 $engine_inputs
set_output_delay {*}$outside -max 475 $engine_outputs
set_output_delay {*}$outside -min 0 $engine_outputs

# links to the top-level stations
# The other pins meet a station on the falling edge, whose share of that
# half period is 250 ps, as for the tiles.
set link_inputs [get_ports {feed_ready* dlt_valid* dlt_data* bar_start bar_done gck_ack scan_en scan_in*}]
set link_outputs [get_ports {rst_sync_n feed_valid* feed_kind* feed_data* dlt_ready* cfgw_* gck_req scan_out*}]
set_input_delay {*}$outside -clock_fall -max 250 $link_inputs
set_input_delay {*}$outside -clock_fall -min 0 $link_inputs
set_output_delay {*}$outside -clock_fall -max 250 $link_outputs
set_output_delay {*}$outside -clock_fall -min 0 $link_outputs
