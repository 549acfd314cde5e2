source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_dir $build_dir/scan
file mkdir $stage_dir

# no constraints here: the SDC names flop pins, and the swap replaces those instances
read_db $build_dir/floorplan/$design.odb
read_slow_libraries

set db [ord::get_db]
set block [ord::get_db_block]
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
    error "no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# swap every flop for its scan twin
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {plain scan} $scan_flop_map {
        if {[regexp "^${plain}(\\d+)\$" $master -> drive]} {
            lappend flops [list $inst $scan$drive]
            break
        }
    }
}

set swapped 0
foreach flop $flops {
    lassign $flop inst scan_master
    set master [$db findMaster $scan_master]
    if {$master eq "NULL"} {
        error "no cell $scan_master"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable_net

    # until the chains are stitched, each flop shifts its own output
    set q [$inst findITerm Q]
    set q_net [$q getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "${name}_scan_q"]
        $q connect $q_net
    }
    [$inst findITerm SCD] connect $q_net
    incr swapped
}

set plain_left 0
foreach inst [$block getInsts] {
    foreach {plain scan} $scan_flop_map {
        if {[string match ${plain}* [[$inst getMaster] getName]]} {
            incr plain_left
        }
    }
}
if {$plain_left > 0} {
    error "$plain_left flops have no scan twin"
}
puts "scan: $swapped flops swapped, enable on [$enable_net getName] with [llength [$enable_net getITerms]] loads"

write_db $stage_dir/$design.odb
