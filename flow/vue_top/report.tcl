# placed top: setup at SS, the worst paths, the top's area and the feed points

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/stage.tcl

load_stage 4_place
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_paths slow 20
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1

report_top_utilization placed
write_feed_points M9 $bump_pitch $results_dir/feed_points.txt
