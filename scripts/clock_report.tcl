source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

set db_file [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/route/$design.odb"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "[file dirname $db_file]/clocks_$corner.txt"}]
if {![file exists $db_file]} {
    error "no database $db_file"
}
if {![dict exists $corners $corner]} {
    error "no corner $corner; the corners are [dict keys $corners]"
}

read_db $db_file
read_corner_libraries [list $corner]
source $rc_file
set block [ord::get_db_block]
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [$inst getName]
    }
}

# every tree at once: without case analysis each root multiplexer passes both of its clocks
set tree_clocks {clk_core clk_fabric scan_clk}
foreach clock $tree_clocks {
    create_clock -name $clock -period 10.0 [get_ports $clock]
}
set_propagated_clock [all_clocks]

# extracted wires once routed, else estimates from the placement
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $rcx_rules -for_timing
} else {
    estimate_parasitics -placement
}

proc rise_arrival {pin clock} {
    global corner
    with_output_to_variable report {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

set stream [open $report_file w]
puts $stream "clock trees at the $corner corner, [expr {$routed ? {extracted} : {estimated}}] wires, $db_file"
puts $stream ""
puts $stream [format "%-11s %9s %9s %9s %9s %9s" clock registers min_ns mean_ns max_ns skew_ns]
set means [dict create]
foreach clock $tree_clocks {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[get_full_name [get_cells -of_objects $pin]] in $macro_names} {
            continue
        }
        set leaf [get_nets -of_objects $pin]
        if {[llength [get_pins -of_objects $leaf -filter "direction == input"]] > $cts_cluster_size} {
            error "no clock tree: [get_full_name $leaf] drives [llength [get_pins -of_objects $leaf -filter "direction == input"]] pins"
        }
        set arrival [rise_arrival [get_full_name $pin] $clock]
        if {$arrival eq ""} {
            error "$clock reaches [get_full_name $pin] without a rising edge"
        }
        lappend arrivals $arrival
    }
    if {[llength $arrivals] == 0} {
        error "$clock reaches no register at the $corner corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    dict set means $clock $mean
    puts $stream [format "%-11s %9d %9.3f %9.3f %9.3f %9.3f" $clock [llength $arrivals] $low $mean $high \
        [expr {$high - $low}]]
}

# macro offset: mean register arrival less each bank's clock arrival
puts $stream ""
puts $stream [format "%-28s %-10s %9s %9s" bank clock arrival_ns offset_ns]
set offsets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin "[$inst getName]/$bank_clock_pin"
    foreach clock {clk_core scan_clk} {
        set arrival [rise_arrival $pin $clock]
        if {$arrival eq ""} {
            error "$clock does not reach $pin"
        }
        set offset [expr {[dict get $means $clock] - $arrival}]
        if {$clock eq "clk_core"} {
            lappend offsets $offset
        }
        puts $stream [format "%-28s %-10s %9.3f %9.3f" [$inst getName] $clock $arrival $offset]
    }
}
if {[llength $offsets] == 0} {
    error "no bank clock pins"
}
puts $stream ""
puts $stream [format "macro offset on clk_core: mean %.3f ns, least %.3f ns, most %.3f ns" \
    [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [tcl::mathfunc::min {*}$offsets] \
    [tcl::mathfunc::max {*}$offsets]]
close $stream

set stream [open $report_file]
puts [read $stream]
close $stream
