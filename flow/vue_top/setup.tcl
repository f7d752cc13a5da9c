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
# sizes tried for the ungated root of the hub's clock branch
set hub_root_candidates {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
# strip between the die's south edge and the hub, two outline steps, the
# rows in it that take the port buffers, and the least channel left between
# the hub and the lower tiles
set hub_strip 4.320
set port_buffer_rows 8
set hub_channel_min 4.320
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
set loose_pin_spacing 4
set loose_pin_size {0.032 0.256}
# width of the trunk and the H on M6 and M7, the second entry of their
# width tables; the clock port takes it too
set clock_wire_width 0.160
set strap_pitch 5.376
set mesh_pitch 10.8
set bump_pitch 40.0
