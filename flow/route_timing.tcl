source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] constraint_checks.tcl]
set_thread_count $thread_count
set stage_dir $build_dir/route/timing
file mkdir $stage_dir

# one mode and one corner a session: a mode's constraints cannot be unread, and with both corners
# loaded a clock's latency can take the slow corner's delays at the fast one
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set mode_sdcs [dict create func $sdc_file shift $shift_sdc_file]
if {![dict exists $mode_sdcs $mode]} {
    error "no mode $mode; the modes are [dict keys $mode_sdcs]"
}
if {![dict exists $corners $corner]} {
    error "no corner $corner; the corners are [dict keys $corners]"
}
set name ${mode}_$corner

read_db $build_dir/route/$design.odb
read_corner_libraries [list $corner]
source $rc_file
set ::clock_tree_built 1

# constraints that match nothing, unconstrained endpoints and other setup faults
set faults [read_mode_constraints [dict get $mode_sdcs $mode] $stage_dir/$name]
set_propagated_clock [all_clocks]

# the routed wires as the flow extracts them
extract_parasitics -ext_model_file $rcx_rules -for_timing
set report $stage_dir/$name.rpt
report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded >> $report

puts [format "routed %s %s: setup %.3f ns, hold %.3f ns" $mode $corner \
    [worst_slack_at max $corner] [worst_slack_at min $corner]]
puts "routed $mode $corner: constraint faults [llength $faults]"
