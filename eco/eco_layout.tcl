source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
set_thread_count $thread_count
set eco_dir [file normalize $::env(ECO_OUT)]
set stage_dir $eco_dir/edit
set route_dir $eco_dir/route
set final_dir $eco_dir/final
file mkdir $stage_dir $route_dir $final_dir

read_db $::env(ECO_START_DB)
read_corner_libraries
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
source $::env(ECO_DELTA)
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open $stage_dir/edit.txt w]

proc note {text} {
    global log
    puts $text
    puts $log $text
}

proc center_of {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc iterm_center {iterm} {
    center_of [$iterm getInst]
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_repeater {master} {
    regexp {^sg13g2_(buf|dlygate)} [$master getName]
}

proc output_of {inst} {
    $inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
}

# names as the database holds them: brackets that are not a bus index are escaped
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# registers of the start database by their RTL name, without the cell kind's suffix
set registers [dict create]
set start_insts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set start_insts $name 1
    if {[regexp {^(.*?)\$_[A-Z0-9_]+_$} $name -> base]} {
        dict set registers [string map {\\ {}} $base] $inst
    }
}
proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "no register $name in the start database"
    }
    dict get $registers $name
}

# the net that the logic behind an input port reads: past the port's buffer and hold delays
proc port_logic_net {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set net [$bterm getNet]
    while 1 {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        if {[llength $loads] != 1 || ![is_repeater [[[lindex $loads 0] getInst] getMaster]]} {
            return $net
        }
        set net [[output_of [[lindex $loads 0] getInst]] getNet]
    }
}

# delta ports: a register's output, a port, or a register's data pin that the delta takes over
set port_nets [dict create]
set taken_pins [dict create]
foreach {port direction} $delta_ports {
    if {$port in {clk rst_n}} {
        continue
    }
    if {![dict exists $delta_sources [regsub {\[\d+\]$} $port {}]]} {
        error "delta port $port has no source in eco_settings.tcl"
    }
    lassign [dict get $delta_sources [regsub {\[\d+\]$} $port {}]] kind target
    regexp {\[(\d+)\]$} $port -> bit
    if {[info exists bit]} {
        set target [string map [list %b $bit] $target]
        unset bit
    }
    switch $kind {
        q {
            dict set port_nets $port [[[register $target] findITerm Q] getNet]
        }
        port {
            dict set port_nets $port [port_logic_net $target]
        }
        d {
            dict set port_nets $port [[[register $target] findITerm D] getNet]
        }
        d_pin {
            set pin [[register $target] findITerm D]
            dict set taken_pins $port $pin
        }
        default {
            error "delta port $port: unknown source kind $kind"
        }
    }
}

# the delta's cells; register data pins that it takes over are cut from their old drivers first
dict for {port pin} $taken_pins {
    $pin disconnect
}
set new_nets [dict create]
proc delta_net {name} {
    global block new_nets port_nets
    if {[dict exists $port_nets $name]} {
        return [dict get $port_nets $name]
    }
    if {![dict exists $new_nets $name]} {
        set net_name "eco_net_[regsub -all {[^A-Za-z0-9_]} $name _]"
        set net [odb::dbNet_create $block $net_name]
        if {$net eq "NULL"} {
            error "net $net_name exists already"
        }
        dict set new_nets $name $net
    }
    dict get $new_nets $name
}

set new_insts {}
set new_flops {}
set clock_pins {}
set reset_pins {}
foreach cell $delta_cells {
    lassign $cell name master_name connections
    set master [$db findMaster $master_name]
    foreach {plain scan} $scan_flop_map {
        if {[string match ${plain}* $master_name]} {
            set master [$db findMaster [string map [list $plain $scan] $master_name]]
        }
    }
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    if {$inst eq "NULL"} {
        error "instance $name exists already"
    }
    lappend new_insts $inst
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$net_name eq "clk"} {
            lappend clock_pins $iterm
        } elseif {$net_name eq "rst_n"} {
            lappend reset_pins $iterm
        } elseif {[string match <const*> $net_name]} {
            error "cell $name: constant on pin $pin"
        } else {
            $iterm connect [delta_net $net_name]
        }
    }
    if {[$inst findITerm SCE] ne "NULL"} {
        lappend new_flops $inst
    }
}
dict for {port pin} $taken_pins {
    if {![dict exists $new_nets $port]} {
        error "the delta does not drive $port"
    }
    $pin connect [dict get $new_nets $port]
}
note "edit: [llength $new_insts] cells of the delta, [llength $new_flops] of them registers, [dict size $taken_pins] data pins taken over"

# an input net that would pass the fanout limit gives the delta's loads a buffer of their own
set input_buffers 0
foreach {port direction} $delta_ports {
    if {$direction ne "input" || ![dict exists $port_nets $port]} {
        continue
    }
    set net [dict get $port_nets $port]
    if {[load_count $net] <= $max_fanout} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [lsearch -exact $new_insts [$iterm getInst]] >= 0} {
            lappend loads $iterm
        }
    }
    set index $input_buffers
    insert_buffer -buffer_cell $delta_buffer -load_pins [lmap iterm $loads {$iterm getName}] \
        -buffer_name eco_input_buf_$index -net_name eco_input_buf_${index}_net
    set buffer [[driver_of [[lindex $loads 0] getNet]] getInst]
    if {![string match eco_input_buf_* [$buffer getName]]} {
        error "the buffer of net [$net getName] is [$buffer getName]"
    }
    lappend new_insts $buffer
    incr input_buffers
    if {[load_count $net] > $max_fanout} {
        error "net [$net getName] of delta port $port keeps [load_count $net] loads"
    }
}
note "edit: $input_buffers input nets of the delta buffered for the fanout limit"

# first places: each cell at the mean of the pins that it meets, the placed ones fixed
proc pin_places {inst placed} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [dict exists $placed $other_inst]} {
                lappend points [dict get $placed $other_inst]
            }
        }
    }
    return $points
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst isPlaced]} {
        dict set placed $inst [center_of $inst]
    }
}
set free [dict create]
foreach inst $new_insts {
    if {![dict exists $placed $inst]} {
        dict set free $inst {}
    }
}
for {set round 0} {$round < 20} {incr round} {
    set positions [dict create]
    dict for {inst unused} $free {
        set points [pin_places $inst $placed]
        if {[llength $points] > 0} {
            set sum_x 0.0
            set sum_y 0.0
            foreach point $points {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
            }
            dict set positions $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
        }
    }
    dict for {inst position} $positions {
        dict set placed $inst $position
    }
}
foreach inst $new_insts {
    if {![dict exists $placed $inst]} {
        error "no place for [$inst getName]"
    }
    lassign [dict get $placed $inst] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# legal places for the new cells alone: fill cells are taken out, the start cells locked, and the
# fill cells that no new cell covers are put back as they were
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set covered {}
foreach inst $new_insts {
    set box [$inst getBBox]
    lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set dropped {}
foreach filler $fillers {
    lassign $filler name master_name location orient status
    set master [$db findMaster $master_name]
    lassign $location x y
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set overlap 0
    foreach box $covered {
        lassign $box bx1 by1 bx2 by2
        if {$x < $bx2 && $bx1 < $x2 && $y < $by2 && $by1 < $y2} {
            set overlap 1
            break
        }
    }
    if {$overlap} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
note "edit: [llength $fillers] fill cells, $restored put back, [llength $dropped] under new cells replaced"

# the new registers' clock and reset: the nearest leaf of the free core tree, and the nearest core
# reset net, that still have room under the fanout limit
proc clock_is_free_core {net} {
    global core_clock_port clock_mux_pattern
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                return [expr {[$bterm getName] eq $core_clock_port}]
            }
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match $clock_mux_pattern [$inst getName]]} {
            set net [[$inst findITerm A0] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return 0
        }
    }
}

set leaves [dict create]
set reset_nets [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    set net [$clock getNet]
    if {![dict exists $leaves $net]} {
        set driver [driver_of $net]
        if {$driver ne "NULL" && [clock_is_free_core $net]} {
            dict set leaves $net [center_of [$driver getInst]]
        }
    }
}

# the core reset tree: up from a register of the core reset through its repeaters to the root,
# then every net of the tree below; a register without a reset has its pin on a tie cell instead
set reset_net [[[register $reset_reference] findITerm RESET_B] getNet]
while 1 {
    set driver [driver_of $reset_net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
        break
    }
    set reset_net [[[$driver getInst] findITerm A] getNet]
}
set reset_depths [dict create]
set queue [list $reset_net 0]
while {[llength $queue] > 0} {
    set queue [lassign $queue net depth]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [lsearch -exact $new_insts $inst] >= 0} {
            continue
        }
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            lappend queue [[output_of $inst] getNet] [expr {$depth + 1}]
        } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
            dict set reset_nets $net [center_of $inst]
            dict set reset_depths $net $depth
        }
    }
}
note "edit: [dict size $leaves] leaves of the free core tree, [dict size $reset_nets] core reset nets at registers"

proc nearest_with_room {candidates point limit} {
    lassign $point x y
    set best NULL
    set best_distance Inf
    dict for {net place} $candidates {
        if {[load_count $net] >= $limit} {
            continue
        }
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no net with room near $point"
    }
    list $best $best_distance
}

set clock_distances {}
foreach iterm $clock_pins {
    lassign [nearest_with_room $leaves [iterm_center $iterm] $max_fanout] net distance
    $iterm connect $net
    lappend clock_distances $distance
    note [format "clock: %s on %s, %.1f um from its driver" [[$iterm getInst] getName] [$net getName] $distance]
}
proc key_less {a b} {
    foreach x $a y $b {
        if {$x < $y} {
            return 1
        }
        if {$x > $y} {
            return 0
        }
    }
    return 0
}

# the reset tree is long where placement repair chained its buffers, so a new register takes the
# shallowest net with room within reach: the nearest net ended a chain of 25 buffers, 0.25 ns of
# recovery slack at the slow corner
foreach iterm $reset_pins {
    lassign [iterm_center $iterm] x y
    set best NULL
    set best_key {}
    dict for {net place} $reset_nets {
        if {[load_count $net] >= $max_fanout} {
            continue
        }
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        set key [list [expr {$distance > $reset_reach}] [dict get $reset_depths $net] $distance]
        if {$best eq "NULL" || [key_less $key $best_key]} {
            set best $net
            set best_key $key
        }
    }
    if {$best eq "NULL"} {
        error "no core reset net with room for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    note [format "reset: %s on %s, depth %d, %.1f um" [[$iterm getInst] getName] [$best getName] {*}[lrange $best_key 1 2]]
}

# scan: each new register is stitched in ahead of the nearest start register of the core domain
set scan_nets [dict create]
set enable_leaves [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0 || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    set enable [[$inst findITerm SCE] getNet]
    set driver [driver_of $enable]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq [dict get $scan_enable_cells leaf]} {
        dict set enable_leaves $enable [center_of [$driver getInst]]
    }
}
set chain_members [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst findITerm SCD] ne "NULL" && [dict exists $leaves [[$inst findITerm CLK] getNet]]} {
        dict set chain_members $inst [center_of $inst]
    }
}
foreach inst $new_flops {
    lassign [nearest_with_room $enable_leaves [center_of $inst] $max_fanout] enable
    [$inst findITerm SCE] connect $enable
    lassign [center_of $inst] x y
    set best NULL
    set best_distance Inf
    dict for {member place} $chain_members {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$distance < $best_distance && [[$member findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
            set best $member
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        dict for {member place} $chain_members {
            set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$distance < $best_distance} {
                set best $member
                set best_distance $distance
            }
        }
    }
    set next_scan [$best findITerm SCD]
    set link [$next_scan getNet]
    $next_scan disconnect
    [$inst findITerm SCD] connect $link
    $next_scan connect [[$inst findITerm Q] getNet]
    note [format "scan: %s ahead of %s, %.1f um" [$inst getName] [$best getName] $best_distance]
}

# the chains traced from their inputs, with the flops that each now holds
proc next_scan_pin {net} {
    set queue [list $net]
    set found {}
    set ports {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                lappend queue [[output_of $inst] getNet]
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
    }
    list $found $ports
}
file mkdir $eco_dir/stitch
set stream [open $eco_dir/stitch/chains.txt w]
puts $stream [format "%-6s %6s  %-s" chain flops "first / last"]
set traced 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set names {}
    while 1 {
        lassign [next_scan_pin $net] found ports
        if {[llength $found] == 0 && "$scan_out_port\[$chain\]" in $ports} {
            break
        }
        if {[llength $found] != 1} {
            error "chain $chain: [llength $found] scan inputs after [llength $names] flops"
        }
        set inst [lindex $found 0]
        lappend names [$inst getName]
        set net [[$inst findITerm Q] getNet]
    }
    if {[llength $names] > $scan_chain_max} {
        error "chain $chain holds [llength $names] flops, over $scan_chain_max"
    }
    incr traced [llength $names]
    puts $stream [format "%-6d %6d  %s / %s" $chain [llength $names] [lindex $names 0] [lindex $names end]]
}
puts $stream "scan flops traced $traced"
close $stream
note "scan: $traced flops traced through $scan_chain_count chains"

# a check that every pin of the new cells is connected
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            error "pin [$iterm getName] of a new cell is not connected"
        }
    }
}
global_connect
check_placement -verbose

set stream [open $stage_dir/new_cells.txt w]
foreach inst $new_insts {
    puts $stream "[$inst getName] [[$inst getMaster] getName] [center_of $inst]"
}
close $stream
write_db $stage_dir/$design.odb

# incremental route: the wires of every net whose pins changed are taken out and routed again
set touched [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched $net 1
        }
    }
}
dict for {port net} $port_nets {
    dict set touched $net 1
}
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "route: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $route_dir/congestion.rpt
set antenna_count [check_antennas -report_file $route_dir/antenna_global.rpt]
detailed_route -output_drc $route_dir/drc_route.rpt -verbose 1

set drc_report $route_dir/drc.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
    error "the router wrote no violation report"
}
set stream_drc [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type} [read $stream_drc]]
close $stream_drc
note "route: router violations $drc_count"
set antenna_count [check_antennas -report_file $route_dir/antenna.rpt]
note "route: antenna violations $antenna_count"

# fill cells in gaps that the router's own repairs left
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose
write_db $route_dir/$design.odb
write_def $final_dir/$design.def

extract_parasitics -ext_model_file $rcx_rules -for_timing
note [format "routed: setup %.3f ns slow, hold %.3f ns fast, hold %.3f ns slow" \
    [worst_slack_at max slow] [worst_slack_at min fast] [worst_slack_at min slow]]
close $log

# the paths through the new cells
set report $route_dir/timing.rpt
set stream [open $report w]
close $stream
set endpoints [lmap inst $new_flops {$inst findITerm D}]
foreach pin [concat $endpoints [dict values $taken_pins]] {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    report_checks -path_delay max -scenes slow -to [get_pins $name] -format end >> $report
    report_checks -path_delay min -scenes fast -to [get_pins $name] -format end >> $report
}
report_tns >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
