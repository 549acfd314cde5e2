source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_dir $build_dir/stitch
file mkdir $stage_dir

read_db $build_dir/place/$design.odb
read_slow_libraries
read_sdc $sdc_file
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc center_of {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc is_repeater {master} {
    regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]
}

proc output_of {inst} {
    $inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
}

# the clock port behind a flop: through buffers and clock gates up to a root multiplexer, whose
# functional input names the domain
set clock_roots [dict create]
proc clock_root {net} {
    global clock_roots clock_mux_pattern
    set name [$net getName]
    if {[dict exists $clock_roots $name]} {
        return [dict get $clock_roots $name]
    }
    set root ""
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] {
            set root [$bterm getName]
        }
    } else {
        set inst [$driver getInst]
        if {[string match $clock_mux_pattern [$inst getName]]} {
            foreach bterm [[[$inst findITerm A0] getNet] getBTerms] {
                set root [$bterm getName]
            }
        } else {
            foreach pin {CLK A} {
                set iterm [$inst findITerm $pin]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    set root [clock_root [$iterm getNet]]
                    break
                }
            }
        }
    }
    dict set clock_roots $name $root
    return $root
}

# scan flops by domain
set scan_masters [lmap {plain scan} $scan_flop_map {set scan}]
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)\d+$} $master -> prefix] || $prefix ni $scan_masters} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan flop [$inst getName] has no clock"
    }
    set root [clock_root $clock_net]
    if {$root eq ""} {
        error "no clock port found behind [$inst getName]"
    }
    lassign [center_of $inst] x y
    if {$root eq $fabric_clock_port} {
        lappend fabric_flops [list $inst $x $y]
    } else {
        lappend core_flops [list $inst $x $y]
    }
}
set flop_count [expr {[llength $core_flops] + [llength $fabric_flops]}]
puts "stitch: [llength $core_flops] core-domain and [llength $fabric_flops] fabric-domain scan flops"

# a serpentine over the core in horizontal bands, north to south, the last band running east;
# a band height of sqrt(3 A / N) balances the zigzag within bands against the runs between them
set core [$block getCoreArea]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_um2 [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
proc serpentine {items} {
    global core_y1 core_height core_um2
    set band_height [expr {sqrt(3.0 * $core_um2 / max(1, [llength $items]))}]
    set band_count [expr {int(ceil($core_height / $band_height))}]
    set keyed {}
    foreach item $items {
        lassign $item object x y
        set band [expr {max(0, min($band_count - 1, int(($core_y1 - $y) / $band_height)))}]
        set key [expr {($band_count - 1 - $band) % 2 == 0 ? $x : -$x}]
        lappend keyed [list $band $key $item]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

# the same walk over the box of a few items, for the flops of one clock net
proc local_serpentine {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set y1 [tcl::mathfunc::max {*}$ys]
    set height [expr {max(1.0, $y1 - [tcl::mathfunc::min {*}$ys])}]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set band_height [expr {max(1.0, sqrt(3.0 * $width * $height / max(1, [llength $items])))}]
    set band_count [expr {int(ceil($height / $band_height))}]
    set keyed {}
    foreach item $items {
        lassign $item object x y
        set band [expr {max(0, min($band_count - 1, int(($y1 - $y) / $band_height)))}]
        set key [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list $band $key $item]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

# core flops in runs by clock net (a clock gate's output or the root), so that a link of the chain
# crosses between gated branches only at the end of a run; a walk across branches gave each link
# the skew between them, and shift-mode hold repair put about 4,500 buffers on those links
set clock_groups [dict create]
foreach item $core_flops {
    dict lappend clock_groups [[[lindex $item 0] findITerm CLK] getNet] $item
}
set group_centers {}
dict for {net items} $clock_groups {
    set count [llength $items]
    set x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]]] / $count}]
    set y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]]] / $count}]
    lappend group_centers [list $net $x $y]
}
set path {}
foreach center [serpentine $group_centers] {
    lappend path {*}[local_serpentine [dict get $clock_groups [lindex $center 0]]]
}
puts "stitch: [dict size $clock_groups] clock nets among the core-domain flops"

# chain sizes: the flops shared evenly, the fabric-domain flops counted in the last chain
set sizes {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend sizes [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count)}]
}
if {[lindex $sizes end] < [llength $fabric_flops]} {
    error "[llength $fabric_flops] fabric-domain flops do not fit one chain of [lindex $sizes end]"
}
if {[lindex $sizes 0] > $scan_chain_max} {
    error "$flop_count flops need chains of [lindex $sizes 0], over $scan_chain_max"
}

# the fabric-domain flops close the last chain, nearest neighbour first from its last core flop
proc nearest_walk {start flops} {
    lassign $start x y
    set order {}
    while {[llength $flops] > 0} {
        set best 0
        set best_distance Inf
        for {set i 0} {$i < [llength $flops]} {incr i} {
            lassign [lindex $flops $i] inst fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        lassign [lindex $flops $best] inst x y
        lappend order $inst
        set flops [lreplace $flops $best $best]
    }
    return $order
}

set chains {}
set first 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set size [lindex $sizes $chain]
    if {$chain == $scan_chain_count - 1} {
        set size [expr {$size - [llength $fabric_flops]}]
    }
    set segment [lrange $path $first [expr {$first + $size - 1}]]
    incr first $size
    set members [lmap entry $segment {lindex $entry 0}]
    if {$chain == $scan_chain_count - 1 && [llength $fabric_flops] > 0} {
        set last [lindex $segment end]
        set crossing_from [[lindex $members end] getName]
        set members [concat $members [nearest_walk [lrange $last 1 2] $fabric_flops]]
        set crossing_to [[lindex $members [llength $segment]] getName]
    }
    lappend chains $members
}

# a chain must not end on a synchroniser, whose output then reaches a port: the last flop that
# is not one moves to the end
set chains [lmap members $chains {
    set index [expr {[llength $members] - 1}]
    while {$index >= 0 && [string match $synchroniser_pattern [[lindex $members $index] getName]]} {
        incr index -1
    }
    if {$index < 0} {
        error "a chain holds only synchroniser flops"
    }
    if {$index != [llength $members] - 1} {
        set flop [lindex $members $index]
        set members [concat [lreplace $members $index $index] [list $flop]]
    }
    set members
}]

# stitch: scan_in[i] -> SCD ... Q -> SCD ... Q -> scan_out[i]
set stitched 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
    set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "no scan ports for chain $chain"
    }
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block [$in_port getName]]
        $in_port connect $in_net
    }
    set previous $in_net
    foreach inst $members {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $previous
        }
        incr stitched
    }

    # the RTL ties scan_out low through a buffer, which now takes the last flop
    set out_net [$out_port getNet]
    set driver [driver_of $out_net]
    if {$driver ne "NULL" && [is_repeater [[$driver getInst] getMaster]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer] "scan_out_buf_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $out_net
        set box [$out_port getBBox]
        $buffer setLocation [$box xMin] [$box yMax]
        $buffer setPlacementStatus PLACED
    }

    # and each scan input gets a buffer of its own at the pin; the functional mode leaves scan_in
    # untimed, so setup repair would take the buffer out again
    set box [$in_port getBBox]
    set buffer [insert_buffer -net [$in_net getName] -buffer_cell $scan_port_buffer \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 5.0}]] \
        -buffer_name scan_in_buf_$chain -net_name scan_in_buf_${chain}_net]
    set_dont_touch $buffer
}
if {$stitched != $flop_count} {
    error "stitched $stitched flops of $flop_count"
}

# scan_en tree: the placement's repair left long chains of buffers, so its repeaters give way to a
# tree of small groups, formed along a serpentine at each level; loads behind an odd count of
# inverters get an inverter as their leaf driver
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set sinks {{} {}}
set old_repeaters {}
set queue [list $enable_net 0]
while {[llength $queue] > 0} {
    set queue [lassign $queue net parity]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_repeater $master]} {
            set output [output_of $inst]
            lappend queue [$output getNet] [expr {$parity ^ [string match *inv* [$master getName]]}]
            lappend old_repeaters $inst
        } else {
            lassign [center_of $inst] x y
            lset sinks $parity end+1 [list $iterm $x $y]
        }
    }
}
foreach inst $old_repeaters {
    set output [output_of $inst]
    set net [$output getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
foreach group $sinks {
    foreach sink $group {
        [lindex $sink 0] disconnect
    }
}

proc tree_level {pins level} {
    global block db dbu scan_enable_cells scan_enable_port scan_enable_fanout
    set drivers {}
    set ordered [serpentine $pins]
    for {set first 0} {$first < [llength $ordered]} {incr first $scan_enable_fanout} {
        set group [lrange $ordered $first [expr {$first + $scan_enable_fanout - 1}]]
        set index [llength $drivers]
        set name ${scan_enable_port}_tree_${level}_$index
        set cell [dict get $scan_enable_cells [expr {$level == 0 ? "leaf" : "branch"}]]
        if {$level == 0 && [lindex $pins 0 3] == 1} {
            set cell [dict get $scan_enable_cells invert]
            append name _n
        }
        set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
        # a net may not share its driver's name, or the written netlist can't be read back
        set net [odb::dbNet_create $block ${name}_net]
        [output_of $inst] connect $net
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $group {
            lassign $pin iterm x y
            $iterm connect $net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        lappend drivers [list [$inst findITerm A] $x $y 0]
    }
    return $drivers
}

set level_pins {}
foreach parity {0 1} {
    if {[llength [lindex $sinks $parity]] > 0} {
        set pins [lmap sink [lindex $sinks $parity] {concat $sink $parity}]
        set level_pins [concat $level_pins [tree_level $pins 0]]
    }
}
set level 1
while {[llength $level_pins] > $scan_enable_fanout} {
    set level_pins [tree_level $level_pins $level]
    incr level
}
foreach pin $level_pins {
    [lindex $pin 0] connect $enable_net
}
puts "stitch: scan_en tree of $level levels replaces [llength $old_repeaters] repeaters"

# buffers for the new links and ports, and sizes for the scan_en tree; scan_en sits under case analysis
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length -case_ports
detailed_placement
check_placement -verbose

# trace each chain from its input through repeaters, and count the flops met
proc next_scan_pins {net} {
    set scan_pins {}
    set ports {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend scan_pins $iterm
            } elseif {[is_repeater [$inst getMaster]]} {
                set output [output_of $inst]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
    }
    list $scan_pins $ports
}

set report [open $stage_dir/chains.txt w]
puts $report [format "%-6s %6s %10s  %-s" chain flops length_um "first / last"]
set traced 0
set longest 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set count 0
    set length 0.0
    set position {}
    set names {}
    while 1 {
        lassign [next_scan_pins $net] scan_pins ports
        if {"$scan_out_port\[$chain\]" in $ports && [llength $scan_pins] == 0} {
            break
        }
        if {[llength $scan_pins] != 1} {
            error "chain $chain: [llength $scan_pins] scan inputs after [llength $names] flops"
        }
        set inst [[lindex $scan_pins 0] getInst]
        lappend names [$inst getName]
        set here [center_of $inst]
        if {$position ne {}} {
            set length [expr {$length + abs([lindex $here 0] - [lindex $position 0]) + abs([lindex $here 1] - [lindex $position 1])}]
        }
        set position $here
        set net [[$inst findITerm Q] getNet]
        incr count
    }
    if {[string match $synchroniser_pattern [lindex $names end]]} {
        error "chain $chain ends on the synchroniser flop [lindex $names end]"
    }
    set longest [expr {max($longest, $count)}]
    incr traced $count
    puts $report [format "%-6d %6d %10.0f  %s / %s" $chain $count $length [lindex $names 0] [lindex $names end]]
}
puts $report "link between the trees: $crossing_from -> $crossing_to"
puts $report "scan flops $flop_count, traced $traced, longest chain $longest"
close $report
if {$traced != $flop_count} {
    error "traced $traced flops through the chains, the design has $flop_count"
}
if {$longest > $scan_chain_max} {
    error "a chain of $longest flops is over $scan_chain_max"
}

# scan_en tree
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set fanouts {}
set queue [list $enable_net]
set levels 0
set tree_cells 0
while {[llength $queue] > 0} {
    set next {}
    foreach net $queue {
        set loads [expr {[llength [$net getITerms]] - ([driver_of $net] ne "NULL")}]
        lappend fanouts $loads
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [is_repeater [$inst getMaster]]} {
                set output [output_of $inst]
                lappend next [$output getNet]
                incr tree_cells
            }
        }
    }
    set queue $next
    incr levels
}
set report [open $stage_dir/chains.txt a]
puts $report "scan_en tree: $tree_cells repeaters in $levels levels, largest fanout [tcl::mathfunc::max {*}$fanouts]"
close $report

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

set stream [open $stage_dir/chains.txt]
puts [read $stream]
close $stream
