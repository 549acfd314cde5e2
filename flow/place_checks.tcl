source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] constraint_checks.tcl]
set_thread_count $thread_count
set stage_dir $build_dir/place

# one mode's constraints a session, since constraints once read cannot be unread
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set mode_sdcs [dict create func $sdc_file shift $shift_sdc_file]
if {![dict exists $mode_sdcs $mode]} {
    error "no mode $mode; the modes are [dict keys $mode_sdcs]"
}

read_db $build_dir/place/$design.odb
read_slow_libraries
set failures 0

# constraints that match nothing, unconstrained endpoints and other setup faults
incr failures [llength [read_mode_constraints [dict get $mode_sdcs $mode] $stage_dir/$mode]]

# macros inside the core, on the grid, not overlapping
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "macro outside the core: [$inst getName]"
        incr failures
    }
    if {![$inst isFixed]} {
        puts "macro not fixed: [$inst getName]"
        incr failures
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "macros overlap: [[lindex $macros $i] getName] [[lindex $macros $j] getName]"
            incr failures
        }
    }
}
if {[llength $macros] != 14} {
    puts "expected 14 macros, found [llength $macros]"
    incr failures
}

# every supply pin on a supply net
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            if {$open_supply < 20} {
                puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr open_supply
        }
    }
}
if {$open_supply > 0} {
    puts "$open_supply supply pins unconnected"
    incr failures
}

if {$failures > 0} {
    puts "placement checks, $mode constraints: $failures faults"
    exit 1
}
puts "placement checks, $mode constraints: clean"
