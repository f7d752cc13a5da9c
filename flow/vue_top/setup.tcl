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
# feed of the strip's rows: M4 straps by net, at centre and width in um,
# which run this far into the corners, and M3 ties to every rail at this
# pitch. The rows stop at 3.24 um, under the hub's halo; the top strap lies
# in the halo.
set strip_straps {VDD {0.27 0.312 0.81 0.312 2.97 0.312} VSS {1.62 0.312 2.16 0.312 3.78 0.312}}
set strip_strap_reach 21.6
set strip_tie_pitch 2.16
set hub_channel_min 4.320
# height of the root gates' enable registers over the centre node
set root_enable_reach 4.2
# span of the lower arm that holds the hub links' stations
set station_bottom 100.0
set station_top 160.0
set macro_halo $partition_halo
set tap_spacing 25.0
set place_density 0.60

# The top's own two chains follow the tiles' twelve and the hub's two.
set scan_chains 2
set scan_first_port 14

# Sign-off also judges the clock slew at TT, so the top's stages load the
# typical corner beside the other two.
proc read_libraries {} {
  define_corners slow fast typical
  foreach {corner libraries} {slow SS fast FF typical TT} {
    foreach file [corner_libraries $libraries] {
      read_liberty -corner $corner $file
    }
  }
}
# register clock slew limit of sign-off, and the flow's own, which keeps
# margin for sign-off's liberty, whose clock gate arcs lose their when
# conditions and came out 14 ps slower at TT
set clock_slew_limit 60.0
set clock_slew_target 45.0
# clock gates whose registers lie farther away than this get a buffer
# beside the far ones
set gate_reach 25.0

set routing_layers M1-M7
set hub_pin_layer M5
set loose_pin_layer M7
# offset and pitch of the M7 tracks
set loose_pin_tracks {0.016 0.064}
set loose_pin_spacing 4
set loose_pin_size {0.032 0.256}
# width of the clock port's pin, the second entry of its layer's width table
set clock_pin_width 0.160
set strap_pitch 5.376
set mesh_pitch 10.8
set bump_pitch 40.0

# dual-lane derivative
# The taller tiles stand 26 supply rows apart (supply_rows.tcl), and the
# hub links' stations keep to the middle of the longer lower arm.
if {$variant eq "dual"} {
  set tile_rows_apart 26
  # The upward arm is 0.528 um shorter, and its rows end 1 um inside it.
  set root_enable_reach 3.6
  set station_bottom 104.0
  set station_top 171.0
  # the strip's M5 kept free of straps only within 2 um of its M5 pins
  set strip_m5_spans 2.0
  # two more VDD straps in the hub's halo above the strip's rows, which end
  # at the corners' rows
  set strip_inner_straps {VDD {3.43 0.12 4.13 0.12}}
  # clock gates move to, and split off, scan lockup latches too
  set gate_loads_latches 1
  # spare groups, none in the port strip under the hub
  set spare_area_fraction 0.0125
  set spare_keep_out {{0 0 393.120 4.320}}
}
