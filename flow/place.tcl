source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_dir $build_dir/place
file mkdir $stage_dir

read_db $build_dir/pdn/$design.odb
read_slow_libraries
read_sdc $sdc_file
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]

# a buffer at every port that switches, beside the pin, so that the outside sees one cell
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# setup repair removes buffers that it finds on no critical path, port buffers among them (three
# AHB inputs once met logic straight from the pin), so these stay as inserted
set port_buffers {}
foreach port [concat [all_inputs] [all_outputs]] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq "sg13g2_buf_2"} {
            lappend port_buffers $cell
        }
    }
}
puts "port buffers kept: [llength $port_buffers]"
set_dont_touch $port_buffers

# scan_clk is no clock in func, so repair would buffer its way to the root multiplexers like data
# and skew the shift-mode trees against each other (2.5 ns of shift hold once seen)
set scan_clock_nets [get_nets -of_objects [get_ports $scan_clock_port]]
foreach pin [get_pins -of_objects $scan_clock_nets -filter "direction == input"] {
    lappend scan_clock_nets [get_nets -of_objects \
        [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
}
set_dont_touch $scan_clock_nets

# a flop without a reset has its reset pin tied; with no separation, repair_design lets one tie
# cell serve the loads beside it within the fanout and slew limits (about 20,000 fewer tie cells
# than one a load, 4% of the placed area)
repair_tie_fanout

# global placement
global_placement -timing_driven -routability_driven -density $place_density \
    -random_seed $place_seed

# electrical repair; scan_en and test_mode sit under case analysis, and are buffered all the same
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length -case_ports

# setup repair at the slow corner; registers stay as synthesized
set_opt_config -area_per_period $repair_area_per_period -close_reachable 1
repair_timing -setup -skip_pin_swap -remap

# legal placement; the legalizer takes a partial blockage for a full one, so the pin strips turn
# soft (DEF allows no blockage that is both) and keep the cells that global placement left in them
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        $blockage setMaxDensity 0
        $blockage setSoft
    }
}
detailed_placement
check_placement -verbose
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# reports at the slow corner
estimate_parasitics -placement
set report $stage_dir/timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
    -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# utilization as the plan counts it, and each unit's cells
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set cell_um2 0.0
set macro_um2 0.0
set cells 0
set units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set um2 [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_um2 [expr {$macro_um2 + $um2}]
        continue
    }
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set cell_um2 [expr {$cell_um2 + $um2}]
    incr cells
    set unit [expr {[regexp {^\\?(u_[^./]+)[./]} [$inst getName] -> name] ? $name : "top"}]
    lassign [$inst getLocation] x y
    dict update units $unit entry {
        lassign [expr {[info exists entry] ? $entry : {0 0.0 0.0 0.0}}] count area sum_x sum_y
        set entry [list [incr count] [expr {$area + $um2}] [expr {$sum_x + $x * $um2}] [expr {$sum_y + $y * $um2}]]
    }
}
set core_um2 [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set stream [open $stage_dir/summary.txt w]
puts $stream [format "placed: %d cells, %.0f um2 of cells, %.0f um2 of macros, utilization %.1f%%" \
    $cells $cell_um2 $macro_um2 [expr {100.0 * ($cell_um2 + $macro_um2) / $core_um2}]]
puts $stream [format "worst slack %.3f ns, total negative slack %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $stream [format "%-20s %8s %10s %9s %9s" unit cells um2 x_um y_um]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count area sum_x sum_y
    puts $stream [format "%-20s %8d %10.0f %9.1f %9.1f" $unit $count $area \
        [expr {$sum_x / $area / $dbu}] [expr {$sum_y / $area / $dbu}]]
}
close $stream
set stream [open $stage_dir/summary.txt]
puts [read $stream]
close $stream
