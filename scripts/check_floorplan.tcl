source [file join [file dirname [info script]] .. flow settings.tcl]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/place/$design.def"}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}
proc microns {box} {
    global dbu
    list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}
proc near {a b} {
    expr {abs($a - $b) < 0.006}
}

# outline and core
lassign [microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_mm2 [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0) / 1e6}]
set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
verdict outline [expr {$die_mm2 <= $outline_max_mm2 && abs($ratio - $outline_ratio) <= 0.01}] \
    [format "%.3f mm2, width to height %.4f" $die_mm2 $ratio]
set planned_core [lmap value $core_area {format %.3f $value}]
set core [lmap value [list $core_x0 $core_y0 $core_x1 $core_y1] {format %.3f $value}]
verdict core [expr {$core eq $planned_core}] "core $core, planned $planned_core"

# banks: master, name, orientation, edges
set banks [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0
        && [regexp {u_(sample|response|factor|vector)_bank(\d+)} [$inst getName] -> kind index]} {
        dict set banks $kind$index $inst
    }
}
verdict banks [expr {[dict size $banks] == 14}] "[dict size $banks] of 14 found"

proc pin_edge {inst} {
    set box [$inst getBBox]
    set east 0
    set west 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMax] == [$box xMax]} {
            incr east
        } elseif {[$pin xMin] == [$box xMin]} {
            incr west
        } else {
            return other
        }
    }
    expr {$east > 0 && $west == 0 ? "east" : ($west > 0 && $east == 0 ? "west" : "both")}
}

set planned [dict create]
foreach column $macro_columns {
    lassign $column space_name space north south edge
    dict set planned $north [list $edge north]
    dict set planned $south [list $edge south]
}
foreach bank $vector_banks {
    lassign $bank name side edge
    dict set planned $name [list $edge $side]
}
set halos [dict create]
foreach name [lsort [dict keys $planned]] {
    if {![dict exists $banks $name]} {
        verdict "bank $name" 0 "missing"
        continue
    }
    set inst [dict get $banks $name]
    lassign [dict get $planned $name] edge side
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set status [$inst getPlacementStatus]
    set found [pin_edge $inst]
    set flush [expr {[string match vector* $name] ? [near $x1 $core_x1]
        : ($side eq "north" ? [near $y1 $core_y1] : [near $y0 $core_y0])}]
    verdict "bank $name" [expr {$found eq $edge && $flush && $status in {FIRM LOCKED COVER}}] \
        "pins face $found (planned $edge), [$inst getOrient], $status, [format {%.2f %.2f %.2f %.2f} $x0 $y0 $x1 $y1]"

    # keep-out on each side: pin edge, back edge unless at the core edge, short ends
    set west [expr {$edge eq "west" ? $halo_pin : ([near $x0 $core_x0] ? 0.0 : $halo_back)}]
    set east [expr {$edge eq "east" ? $halo_pin : ([near $x1 $core_x1] ? 0.0 : $halo_back)}]
    set south [expr {[near $y0 $core_y0] ? 0.0 : $halo_end}]
    set north [expr {[near $y1 $core_y1] ? 0.0 : $halo_end}]
    dict set halos $name [list [expr {$x0 - $west}] [expr {$y0 - $south}] [expr {$x1 + $east}] [expr {$y1 + $north}]]
}

# keep-outs hold no cell, and every cell is placed
set intruders {}
set unplaced 0
set cell_um2 0.0
set macro_um2 0.0
set halo_boxes [dict values $halos]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set um2 [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_um2 [expr {$macro_um2 + $um2}]
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_um2 [expr {$cell_um2 + $um2}]
    }
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    foreach box $halo_boxes {
        lassign $box hx0 hy0 hx1 hy1
        if {$x0 < $hx1 - 0.001 && $x1 > $hx0 + 0.001 && $y0 < $hy1 - 0.001 && $y1 > $hy0 + 0.001} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
verdict keep-outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside a bank keep-out [lrange $intruders 0 4]"

# utilization as the plan counts it: cells without fill and tap, and macros, over the core
set core_um2 [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_um2 + $macro_um2) / $core_um2}]
lassign $utilization_band_pct low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% (band %.0f to %.0f%%, planned %.0f%%)" $utilization $low $high $utilization_target_pct]

# density of each slice of the core, west to east: cells over the free rows
set slices {}
set column_x $core_x0
foreach column $macro_columns {
    lassign $column space_name space north
    lassign [microns [[dict get $banks $north] getBBox]] x0 y0 x1
    if {$x0 > $column_x} {
        lappend slices $space_name $column_x $x0
    }
    lappend slices "$north column" $x0 $x1
    set column_x $x1
}
lappend slices east_strip $column_x $core_x1
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        lappend hard_blockages [microns [$blockage getBBox]]
    }
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}
}
set dense {}
set report {}
foreach {name x0 x1} $slices {
    set slice [list $x0 $core_y0 $x1 $core_y1]
    set free 0.0
    foreach row [$block getRows] {
        set piece [microns [$row getBBox]]
        set area [overlap $piece $slice]
        if {$area == 0} {
            continue
        }
        lassign $piece px0 py0 px1 py1
        set piece [list [expr {max($px0, $x0)}] $py0 [expr {min($px1, $x1)}] $py1]
        foreach box $hard_blockages {
            set area [expr {$area - [overlap $piece $box]}]
        }
        set free [expr {$free + $area}]
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        lassign [microns [$inst getBBox]] cx0 cy0 cx1 cy1
        if {($cx0 + $cx1) / 2 >= $x0 && ($cx0 + $cx1) / 2 < $x1} {
            set used [expr {$used + ($cx1 - $cx0) * ($cy1 - $cy0)}]
        }
    }
    set density [expr {$free > 0 ? $used / $free : 0.0}]
    lappend report [format "%s %.0f um wide %.2f" $name [expr {$x1 - $x0}] $density]
    if {$density > $slice_density_max} {
        lappend dense $name
    }
}
verdict "slice density" [expr {[llength $dense] == 0}] \
    "[join $report {, }] (limit $slice_density_max)"

# pins: edge, stretch and layer
set corridor_y0 [lindex [dict get $halos sample1] 3]
set corridor_y1 [lindex [dict get $halos sample0] 1]
set spans [dict create corridor [list $corridor_y0 $corridor_y1]]
set column_x $core_x0
foreach column $macro_columns {
    lassign $column space_name space north south
    set x0 [lindex [microns [[dict get $banks $north] getBBox]] 0]
    dict set spans $space_name [list $column_x $x0]
    set column_x [lindex [microns [[dict get $banks $north] getBBox]] 2]
}
dict set spans east_strip [list $column_x $core_x1]
set edge_layers [dict create west $io_hor_layer east $io_hor_layer south $io_ver_layer north $io_ver_layer]
set misplaced {}
set checked 0
foreach group $pin_groups {
    lassign $group edge span patterns
    lassign [dict get $spans $span] begin end
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match} {
            continue
        }
        incr checked
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} {
            lappend misplaced "$name ([llength $pins] pins)"
            continue
        }
        set boxes [[lindex $pins 0] getBoxes]
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        lassign [microns $box] x0 y0 x1 y1
        switch $edge {
            west {set on_edge [near $x0 $die_x0]}
            east {set on_edge [near $x1 $die_x1]}
            south {set on_edge [near $y0 $die_y0]}
            north {set on_edge [near $y1 $die_y1]}
        }
        set position [expr {$edge in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
        if {!$on_edge || $position < $begin || $position > $end || $layer ne [dict get $edge_layers $edge]} {
            lappend misplaced "$name at [format {%.2f %.2f} $x0 $y0] on $layer"
        }
    }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
verdict pins [expr {[llength $misplaced] == 0 && $checked == $signal_ports}] \
    "$checked of $signal_ports ports checked, [llength $misplaced] off their edge or layer [lrange $misplaced 0 4]"

# layers: signals within the planned layers, supply pins on TopMetal1, nothing on a banned layer
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
verdict "signal layers" [expr {$top_signal <= [[$tech findLayer Metal5] getRoutingLevel]}] \
    "routing layers [join $signal_layers -]"
set banned {}
set supply_pins {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set layers [list [$box getTechLayer]]
            } elseif {[$box getTechVia] ne "NULL"} {
                set layers [list [[$box getTechVia] getBottomLayer] [[$box getTechVia] getTopLayer]]
            } else {
                set layers [list [[$box getBlockVia] getBottomLayer] [[$box getBlockVia] getTopLayer]]
            }
            foreach layer $layers {
                if {[$layer getName] in $banned_layers} {
                    lappend banned "[$net getName] special wire"
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
                lappend banned "[$net getName] signal wire on [$layer getName]"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in $banned_layers} {
                lappend banned "[$bterm getName] pin"
            }
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_pins $layer
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in $banned_layers} {
        lappend banned "obstruction"
    }
}
verdict "banned layers" [expr {[llength $banned] == 0}] \
    "[llength $banned] shapes on [join $banned_layers { }] [lrange $banned 0 4]"
set supply_layers [lsort -unique $supply_pins]
verdict "supply pins" [expr {$supply_layers eq [list $supply_pin_layer]}] \
    "[llength $supply_pins] supply pin shapes on [join $supply_layers { }]"

# scan: no plain flop is left, and every scan enable comes from the port through buffers and inverter pairs
set plain 0
set scan_flops 0
set stray_enables {}
set loose_inputs 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {plain_prefix scan_prefix} $scan_flop_map {
        if {[string match ${plain_prefix}* $master]} {
            incr plain
        }
        if {![string match ${scan_prefix}* $master]} {
            continue
        }
        incr scan_flops
        if {[[$inst findITerm SCD] getNet] eq "NULL"} {
            incr loose_inputs
        }
        set net [[$inst findITerm SCE] getNet]
        set root ""
        set inversions 0
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            set port [lindex [$net getBTerms] 0]
            if {$port ne ""} {
                set root [$port getName]
                break
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[string match sg13g2_inv_* $master]} {
                incr inversions
            } elseif {![string match sg13g2_buf_* $master]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$root ne $scan_enable_port || $inversions % 2 != 0} {
            lappend stray_enables [$inst getName]
        }
    }
}
verdict "scan flops" [expr {$plain == 0 && $scan_flops > 0 && $loose_inputs == 0}] \
    "$scan_flops scan flops, $plain plain flops, $loose_inputs scan inputs unconnected"
verdict "scan enable" [expr {[llength $stray_enables] == 0}] \
    "[llength $stray_enables] scan enables not driven from $scan_enable_port [lrange $stray_enables 0 4]"

if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
