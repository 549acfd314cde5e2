source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_dir $build_dir/route
set final_dir $build_dir/final
file mkdir $stage_dir $final_dir

read_db $build_dir/shift/$design.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]

# global route, which must end without overflow
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
set report $stage_dir/timing.rpt
set stream [open $report w]
puts $stream [format "global route: setup %.3f ns slow, hold %.3f ns fast" \
    [worst_slack_at max slow] [worst_slack_at min fast]]

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
set antenna_count [check_antennas -report_file $stage_dir/antenna_global.rpt]
puts $stream "antenna violations on the global routes after repair: $antenna_count"

# detailed route
detailed_route -output_drc $stage_dir/drc_route.rpt -verbose 1

# fill cells, no decap
filler_placement $fill_cells
global_connect
check_placement -verbose

# a fresh check of the layout as it is written, fill included; the report lists one violation to
# a line that names its type
set drc_report $stage_dir/drc.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
    error "the router wrote no violation report"
}
set stream_drc [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type} [read $stream_drc]]
close $stream_drc
puts $stream "router violations: $drc_count"
set antenna_count [check_antennas -report_file $stage_dir/antenna.rpt]
puts $stream "antenna violations: $antenna_count"

write_db $stage_dir/$design.odb
write_def $final_dir/$design.def

# timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules -for_timing
puts $stream [format "routed: setup %.3f ns slow, hold %.3f ns fast, hold %.3f ns slow" \
    [worst_slack_at max slow] [worst_slack_at min fast] [worst_slack_at min slow]]
close $stream
report_tns >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set stream [open $report]
puts [read $stream]
close $stream
