# Setup and hold of the flat engine in one mode at one corner

source $::env(CHECK_SETTINGS)
source [file dirname [file normalize [info script]]]/flat_design.tcl

if {[catch {
  load_flat_design

  if {$corner eq "SS"} {
    figure setup_wns [worst_slack -max]
    figure setup_tns [total_negative_slack -max]
    puts "paths setup"
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance} -digits 1 > $report_dir/setup_$mode.txt
  }
  figure hold_wns [worst_slack -min]
  figure hold_tns [total_negative_slack -min]
  puts "paths hold"
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance} -digits 1 > $report_dir/hold_${mode}_$corner.txt
  puts "paths end"
} message]} {
  puts "error: $message"
  exit 1
}
