source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_dir $build_dir/cts
file mkdir $stage_dir

read_db $build_dir/stitch/$design.odb
read_corner_libraries
read_sdc $sdc_file
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]

set db [ord::get_db]
set block [ord::get_db_block]

# the banks' clock pins leave the core net, so that the register tree is built without them
set core_root ""
set bank_pins {}
set macro_names {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm $bank_clock_pin]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "bank [$inst getName] has no clock"
    }
    if {$core_root ne "" && $net ne $core_root} {
        error "the banks' clock pins are on more than one net"
    }
    set core_root $net
    lappend bank_pins $pin
    lappend macro_names [$inst getName]
    $pin disconnect
}
if {[llength $bank_pins] == 0} {
    error "no bank clock pins"
}
puts "cts: [llength $bank_pins] bank clock pins taken off [$core_root getName]"

# register trees behind the root multiplexers; the multiplexers are the RTL's own cells and are
# not copied
unset_dont_use $clock_cells
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers \
    -root_buf $cts_root_buffer -no_gate_clones
set register_loads [lmap iterm [$core_root getITerms] {
    expr {[$iterm isOutputSignal] ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
}]

# the banks' branch of its own from the root multiplexer
set bank_net [odb::dbNet_create $block bank_clock]
$bank_net setSigType CLOCK
set bank_root [odb::dbInst_create $block [$db findMaster $cts_root_buffer] bank_clock_root]
[$bank_root findITerm A] connect $core_root
[$bank_root findITerm X] connect $bank_net
foreach iterm [$core_root getITerms] {
    if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        $bank_root setLocation [$box xMin] [$box yMax]
    }
}
$bank_root setPlacementStatus PLACED
foreach pin $bank_pins {
    $pin connect $bank_net
}
clock_tree_synthesis -clk_nets [$bank_net getName] -sink_clustering_size $cts_cluster_size \
    -buf_list $cts_buffers -no_gate_clones
set_dont_use $dont_use_cells
detailed_placement

# clock arrival at a pin, midway between early and late
proc clock_arrival {pin clock scene} {
    with_output_to_variable report {report_arrival -scene $scene -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        error "no arrival of $clock at $pin"
    }
    expr {($early + $late) / 2.0}
}

proc register_mean {clock scene} {
    global macro_names
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[get_full_name [get_cells -of_objects $pin]] in $macro_names} {
            continue
        }
        set sum [expr {$sum + [clock_arrival [get_full_name $pin] $clock $scene]}]
        incr count
    }
    if {$count == 0} {
        error "no registers on $clock"
    }
    expr {$sum / $count}
}

proc bank_mean {scene} {
    global core_clock_port bank_pins
    set sum 0.0
    foreach pin $bank_pins {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set sum [expr {$sum + [clock_arrival $name $core_clock_port $scene]}]
    }
    expr {$sum / [llength $bank_pins]}
}

# one more buffer between a root multiplexer and its register tree
proc delay_tree {loads} {
    global tree_delay_cell
    set cell [insert_buffer -buffer_cell $tree_delay_cell -load_pins [get_pins $loads] \
        -buffer_name register_clock_delay -net_name register_clock_delay_net]
    detailed_placement
    estimate_parasitics -placement
    list "[get_name $cell]/A"
}

# the banks' branch is about as fast as the register tree, so the register tree waits behind a
# chain of buffers until the banks lead it by the offset at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_cells 0
while 1 {
    set register_arrival [register_mean $core_clock_port slow]
    set lead [expr {$register_arrival - [bank_mean slow]}]
    puts [format "cts: registers %.3f ns, banks lead by %.3f ns at the slow corner" $register_arrival $lead]
    if {$lead > $bank_lead - $tree_delay_tolerance} {
        break
    }
    if {$delay_cells >= $tree_delay_cells_max} {
        error "the banks lead by [format %.3f $lead] ns after $delay_cells delay cells"
    }
    set register_loads [delay_tree $register_loads]
    incr delay_cells
}
puts "cts: $delay_cells delay cells ahead of the core register tree"

# the port behind a net, through the buffers that the tree builder put on long port nets
proc port_behind {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] findITerm A]
            }
        }
        if {$driver eq "" || $driver eq "NULL"} {
            error "no port behind [$net getName]"
        }
        set net [$driver getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# in shift mode every tree runs on scan_clk and port budgets count from the mean over all registers,
# so the other trees wait until they come within a gap of the core tree's mean
foreach mux [$block getInsts] {
    if {![string match $clock_mux_pattern [$mux getName]]} {
        continue
    }
    set clock [port_behind [[$mux findITerm A0] getNet]]
    if {$clock eq $core_clock_port} {
        continue
    }
    set root [[$mux findITerm X] getNet]
    set loads [lmap iterm [$root getITerms] {
        expr {[$iterm isOutputSignal] ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
    }]
    set cells 0
    while 1 {
        set arrival [register_mean $clock slow]
        puts [format "cts: %s registers %.3f ns, core registers %.3f ns at the slow corner" \
            $clock $arrival $register_arrival]
        if {$arrival > $register_arrival - $shift_tree_gap} {
            break
        }
        if {$cells >= $tree_delay_cells_max} {
            error "$clock is [format %.3f [expr {$register_arrival - $arrival}]] ns early after $cells delay cells"
        }
        set loads [delay_tree $loads]
        incr cells
    }
    puts "cts: $cells delay cells ahead of the $clock register tree"
}

# timing with the built tree: the SDC again, for port budgets from the mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
set_opt_config -area_per_period $repair_area_per_period -close_reachable 1
repair_timing -setup -skip_pin_swap -remap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# reports at both corners
estimate_parasitics -placement
set report $stage_dir/timing.rpt
set stream [open $report w]
foreach scene {slow fast} {
    set register_arrival [register_mean $core_clock_port $scene]
    set bank_arrival [bank_mean $scene]
    puts $stream [format "%s: setup %.3f ns, hold %.3f ns, bank lead %.3f ns (registers %.3f, banks %.3f)" \
        $scene [worst_slack_at max $scene] [worst_slack_at min $scene] \
        [expr {$register_arrival - $bank_arrival}] $register_arrival $bank_arrival]
}
close $stream
report_clock_latency -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set stream [open $report]
puts [read $stream]
close $stream
