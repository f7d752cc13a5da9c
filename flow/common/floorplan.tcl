# floorplan stage: outline, macros, pins and taps

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/stage.tcl

read_physical_libraries
read_libraries
read_verilog [flow_setting FLOW_NETLIST]
link_design $design
read_constraints

# outline, tracks, macros and pins
source $flow_dir/$level/floorplan.tcl

tapcell -distance $tap_spacing -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
repair_row_taps
report_utilization floorplan
save_stage 1_floorplan
