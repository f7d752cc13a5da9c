# scan stage: scan flops, a first global placement, chains stitched by location

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/stage.tcl

load_stage 2_grid
spare_place_groups
scan_swap_flops
global_placement -density $place_density -skip_io
scan_stitch $scan_chains $results_dir/scan_chains.txt
global_connect
save_stage 3_scan 1
