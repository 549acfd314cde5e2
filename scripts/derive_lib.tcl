#!/usr/bin/env tclsh
# usage: tclsh scripts/derive_lib.tcl OUT_DIR [MACRO ...]

if {[llength $argv] < 1} {
    puts stderr "usage: tclsh scripts/derive_lib.tcl OUT_DIR \[MACRO ...\]"
    exit 2
}
set out_dir [lindex $argv 0]
set macros [lrange $argv 1 end]

if {![info exists env(PDK_ROOT)]} {
    puts stderr "derive_lib: PDK_ROOT is not set"
    exit 2
}
set kit_dir [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lib]
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# kept for the clock tree builder only
set clock_only {sg13g2_buf_16 sg13g2_inv_16}

proc fail {message} {
    puts stderr "derive_lib: $message"
    exit 1
}

# cell groups of one Liberty file, as {head cells tail} with each cell {name lines depths}
#
# braces inside quoted strings do not count, and a quoted string may run over several lines, as
# the statetables of the clock gates do
proc read_liberty {path} {
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel

    set depth 0
    set quoted 0
    set head {}
    set cells {}
    set tail {}
    set current {}
    set in_comment 0
    foreach line $lines {
        set line_depth $depth
        set open 0
        set close 0
        set pieces [split $line "\""]
        for {set index 0} {$index < [llength $pieces]} {incr index} {
            if {$index > 0} { set quoted [expr {!$quoted}] }
            if {$quoted} continue
            set text [lindex $pieces $index]
            # block comments appear only in the file header
            if {$in_comment} {
                set end [string first "*/" $text]
                if {$end < 0} continue
                set text [string range $text [expr {$end + 2}] end]
                set in_comment 0
            }
            set start [string first "/*" $text]
            if {$start >= 0} {
                if {[string first "*/" $text $start] < 0} { set in_comment 1 }
                regsub -all {/\*.*?(\*/|$)} $text {} text
            }
            incr open [regexp -all {\{} $text]
            incr close [regexp -all {\}} $text]
        }
        set depth [expr {$depth + $open - $close}]
        if {$depth < 0} { fail "$path: unbalanced braces" }

        if {$current eq "" && $line_depth == 1 &&
            [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            set current [list $name [list $line] [list $line_depth]]
        } elseif {$current ne ""} {
            lset current 1 end+1 $line
            lset current 2 end+1 $line_depth
        } elseif {[llength $cells] == 0} {
            lappend head $line
        } else {
            lappend tail $line
        }
        if {$current ne "" && $depth == 1} {
            lappend cells $current
            set current {}
        }
    }
    if {$depth != 0 || $quoted || $current ne ""} { fail "$path: file ends inside a group" }
    if {[llength $cells] == 0} { fail "$path: no cell groups found" }
    return [list $head $cells $tail]
}

# what a cell is, from the attributes and groups directly under it
proc classify {cell} {
    lassign $cell name lines depths
    set inputs 0
    set kind logic
    set pin_direction ""
    set tie 0
    set preset 0
    foreach line $lines depth $depths {
        if {$depth == 2} {
            if {[regexp {^\s*pin\s*\(} $line]} { set pin_direction "" }
            if {[regexp {^\s*ff\s*\(} $line]} { set kind register }
            if {[regexp {^\s*latch\s*\(} $line]} { set kind latch }
            if {[regexp {^\s*statetable\s*\(} $line] && $kind eq "logic"} { set kind latch }
            if {[regexp {clock_gating_integrated_cell} $line]} { set kind clock_gate }
            if {[regexp {is_filler_cell\s*:\s*true} $line]} { set kind fill }
            if {[regexp {is_decap_cell\s*:\s*true} $line]} { set kind decap }
            if {[regexp {cell_footprint\s*:\s*"?antennanp} $line]} { set kind antenna }
        }
        if {$depth == 3} {
            if {[regexp {^\s*direction\s*:\s*"?input} $line]} { incr inputs }
            if {[regexp {^\s*function\s*:\s*"[01]"} $line]} { set tie 1 }
            if {[regexp {^\s*preset\s*:} $line]} { set preset 1 }
        }
    }
    if {$tie && $kind eq "logic"} { set kind tie }
    return [list $kind $inputs $preset]
}

# why a cell is left out, or empty if it stays
proc barred {name kind inputs preset} {
    if {$kind eq "logic" && $inputs == 4} { return "four-input logic" }
    if {[string match sg13g2_mux4_* $name]} { return "4:1 mux" }
    if {$kind eq "register" && $preset} { return "flop with asynchronous set" }
    if {$kind eq "latch"} { return "latch" }
    return ""
}

file mkdir $out_dir

set removed {}
set approved {}
foreach corner $corners {
    set source [file join $kit_dir sg13g2_stdcell_$corner.lib]
    if {![file readable $source]} { fail "missing $source" }
    lassign [read_liberty $source] head cells tail

    set kept_lines {}
    set removed_here {}
    set approved_here {}
    foreach cell $cells {
        set name [lindex $cell 0]
        lassign [classify $cell] kind inputs preset
        set reason [barred $name $kind $inputs $preset]
        if {$reason ne ""} {
            lappend removed_here [list $name $reason]
            continue
        }
        lappend kept_lines {*}[lindex $cell 1]
        if {$kind eq "decap"} continue
        if {$name in $clock_only} { set kind clock_tree }
        lappend approved_here [list $name $kind]
    }

    # every corner must bar and keep the same cells
    if {$removed eq ""} {
        set removed $removed_here
        set approved $approved_here
    } elseif {$removed ne $removed_here || $approved ne $approved_here} {
        fail "$source: its cells differ from those of the first corner"
    }

    set target [file join $out_dir sg13g2_stdcell_$corner.lib]
    set channel [open $target.tmp w]
    puts $channel "/* derived by scripts/derive_lib.tcl from the kit's [file tail $source]: [llength $removed_here] cells removed */"
    puts $channel [join $head "\n"]
    puts $channel [join $kept_lines "\n"]
    puts -nonewline $channel [join $tail "\n"]
    close $channel
    file rename -force $target.tmp $target
}

foreach name $clock_only {
    if {[lsearch -index 0 $approved $name] < 0} { fail "$name is missing from the library" }
}

set channel [open [file join $out_dir dont_use.txt] w]
puts $channel [join $clock_only "\n"]
close $channel

set channel [open [file join $out_dir removed_cells.txt] w]
foreach entry $removed { puts $channel [join $entry "\t"] }
close $channel

set channel [open [file join $out_dir approved_cells.txt] w]
puts $channel "# generated by scripts/derive_lib.tcl: cell and use"
foreach entry $approved { puts $channel [join $entry "\t"] }
foreach name $macros { puts $channel "$name\tmacro" }
close $channel

puts "derive_lib: [llength $approved] cells approved, [llength $removed] removed, [llength $macros] macros"
