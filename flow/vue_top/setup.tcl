# vue_top settings

set design vue_top
source $flow_dir/common/top_procs.tcl

# The partitions come in as abstracts, with a timing view for each corner.
set partitions {vue_tile vue_hub}
set partition_views [flow_setting FLOW_ABSTRACTS]

# arms of the central cross, from the partitions' sizes
set cross_min 10.0
set cross_max 12.0
set partition_halo 1.0
# span of the lower arm that holds the hub links' stations
set station_bottom 100.0
set station_top 160.0
set macro_halo $partition_halo
set tap_spacing 25.0
set place_density 0.60

# The top's own two chains follow the tiles' twelve and the hub's two.
set scan_chains 2
set scan_first_port 14

set routing_layers M1-M7
set hub_pin_layer M5
set loose_pin_layer M7
# offset and pitch of the M7 tracks
set loose_pin_tracks {0.016 0.064}
set strap_pitch 5.376
set mesh_pitch 10.8
set bump_pitch 40.0
