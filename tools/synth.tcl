# Synthesis of one level at the slow corner.
# gatesyn tools/synth.tcl TOP OUT SDC SOURCES [BLACKBOX ..]
lassign $argv top out sdc sources
set boxes [lrange $argv 4 end]
file mkdir $out
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# libraries: the first Vt gives flops and clock gates, macros come last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vts {RVT LVT}
if {[info exists ::env(SYNTH_VTS)] && [string trim $::env(SYNTH_VTS)] ne ""} {
  set vts $::env(SYNTH_VTS)
}
set libraries {}
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib
foreach library $libraries { read_liberty $library }
set channel [open $out/libraries.txt w]
puts $channel [join $libraries \n]
close $channel

# cells kept out
# Every flop must have a scan twin (DFFHQN to SDFH), so the Q-output and
# set/reset flops go. Scan flops and lockup latches come later, in layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL* ICG*}
foreach vt [lrange $vts 1 end] {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  set_dont_use [list *DFF*_$tag ICG*_$tag]
}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# sources
set files {}
foreach line [split [string trim [read [set channel [open $sources]]]] \n] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $channel
set read_options [list -top $top]
foreach box $boxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$files

# registers as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n
set_reset_gates -where_needed

# clock gates on shared enables
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# Port delays count from the mean clock arrival at the registers (the SDC
# uses the sign-off helper), so no clock tree depth is charged at the ports.
set_layout_estimate -figures {latency 0}

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
write_hints $out/hints

write_netlist $out/netlist.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_design_area > $out/area.txt
write_register_record $out/registers.tsv
