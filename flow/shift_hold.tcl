source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_dir $build_dir/shift
file mkdir $stage_dir

# shift mode: every register on scan_clk through both root multiplexers, so the chains are timed,
# among them the one link from the core tree into the fabric tree
read_db $build_dir/cts/$design.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc $shift_sdc_file
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set stream [open $build_dir/stitch/chains.txt]
regexp {link between the trees: (\S+) -> (\S+)} [read $stream] -> link_from link_to
close $stream

proc link_hold {} {
    global link_from link_to
    lmap corner {slow fast} {
        with_output_to_variable report {
            report_checks -path_delay min -scenes $corner -from [get_pins $link_from/CLK] \
                -to [get_pins $link_to/SCD] -format end -digits 3
        }
        if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $report -> slack]} {
            error "no hold check on the link $link_from -> $link_to at the $corner corner"
        }
        set slack
    }
}

set report $stage_dir/timing.rpt
set stream [open $report w]
puts $stream "link between the trees: $link_from -> $link_to"
puts $stream [format "before repair: hold %.3f ns slow, %.3f ns fast; link %.3f ns slow, %.3f ns fast" \
    [worst_slack_at min slow] [worst_slack_at min fast] {*}[link_hold]]

repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

estimate_parasitics -placement
puts $stream [format "after repair: hold %.3f ns slow, %.3f ns fast; link %.3f ns slow, %.3f ns fast" \
    [worst_slack_at min slow] [worst_slack_at min fast] {*}[link_hold]]
puts $stream [format "setup %.3f ns slow" [worst_slack_at max slow]]
close $stream
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -from [get_pins $link_from/CLK] -to [get_pins $link_to/SCD] \
    -format full_clock_expanded >> $report
set stream [open $report]
puts [read $stream]
close $stream
