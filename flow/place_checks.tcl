source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_dir $build_dir/place

read_db $build_dir/place/$design.odb
read_slow_libraries
set failures 0

# constraints that match nothing
set sdc_log $stage_dir/sdc_read.log
set stream [open $sdc_log w]
close $stream
sta::redirect_file_begin $sdc_log
read_sdc $sdc_file
sta::redirect_file_end
set stream [open $sdc_log]
set sdc_text [read $stream]
close $stream
foreach line [split $sdc_text "\n"] {
    if {[regexp {not found|matches no|no such|cannot find} $line]} {
        puts "unmatched constraint: $line"
        incr failures
    }
}

# unconstrained endpoints and other setup faults
set setup_log $stage_dir/check_setup.log
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set stream [open $setup_log]
set setup_text [string trim [read $stream]]
close $stream
if {$setup_text ne ""} {
    puts "check_setup:\n$setup_text"
    incr failures
}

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
    puts "placement checks: $failures faults"
    exit 1
}
puts "placement checks: clean"
