# scan stage: a first global placement, then chains stitched by location

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/stage.tcl

load_stage 2_grid
global_placement -density $place_density -skip_io
scan_stitch $scan_chains $results_dir/scan_chains.txt
global_connect
save_stage 3_scan 1
