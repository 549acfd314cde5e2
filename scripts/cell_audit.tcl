#!/usr/bin/env tclsh
# usage: tclsh scripts/cell_audit.tcl APPROVED_LIST NETLIST.v|DESIGN.def|LAYOUT.gds

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/cell_audit.tcl APPROVED_LIST NETLIST.v|DESIGN.def|LAYOUT.gds"
    exit 2
}
lassign $argv approved_path design_path

proc fail {message} {
    puts stderr "cell_audit: $message"
    puts "CELL AUDIT FAIL"
    exit 1
}

proc slurp {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# approved list
set approved [dict create]
foreach line [split [slurp $approved_path] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    dict set approved [lindex $line 0] [lindex $line 1]
}
if {[dict size $approved] == 0} { fail "$approved_path lists no cells" }

# {instance cell} pairs of a structural Verilog netlist; instances of its own modules are levels
proc verilog_instances {text} {
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\(\*.*?\*\)} $text {} text
    set modules [regexp -all -inline {\mmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $text]
    set own {}
    foreach {match name} $modules { lappend own $name }

    set keywords {module endmodule input output inout wire reg tri supply0 supply1 assign
                  parameter localparam defparam specify endspecify function endfunction task
                  endtask initial always generate endgenerate genvar integer real time wand wor}
    set found {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        regsub {^endmodule\s*} $statement {} statement
        if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[[^\]]*\]\s*)?\(} \
                $statement -> cell params instance]} continue
        if {$cell in $keywords} continue
        if {$cell in $own} continue
        lappend found [list [string trim $instance] $cell]
    }
    return $found
}

# {instance cell} pairs of the COMPONENTS section of a DEF
proc def_instances {text} {
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < $start} { fail "no COMPONENTS section" }
    set section [string range $text $start $end]
    set found {}
    foreach statement [split $section ";"] {
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> instance cell]} {
            lappend found [list $instance $cell]
        }
    }
    if {![regexp {COMPONENTS\s+(\d+)\s*;} $section -> declared]} { fail "COMPONENTS has no count" }
    if {$declared != [llength $found]} {
        fail "COMPONENTS declares $declared instances, [llength $found] read"
    }
    return $found
}

# {place cell} pairs of the references in the top structure of a GDS, and the structures
# defined in the file that hold no references (the router's vias)
proc gds_instances {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    set size [string length $data]
    set offset 0
    set structures [dict create]
    set current ""
    set reference ""
    while {$offset + 4 <= $size} {
        binary scan $data @${offset}Sucucu length type datatype
        if {$length < 4 || $offset + $length > $size} { fail "$path: broken record at byte $offset" }
        set body [string range $data [expr {$offset + 4}] [expr {$offset + $length - 1}]]
        switch -- $type {
            6 {
                set current [string trimright $body "\0"]
                dict set structures $current {}
            }
            10 - 11 { set reference {} }
            18 { lappend reference [string trimright $body "\0"] }
            16 {
                if {[llength $reference] == 1} {
                    binary scan $body II x y
                    lappend reference "$x,$y"
                }
            }
            17 {
                if {$reference ne "" && $current ne ""} {
                    dict lappend structures $current $reference
                }
                set reference ""
            }
            4 { break }
        }
        incr offset $length
    }
    if {[dict size $structures] == 0} { fail "$path: no structures" }

    # the top is the structure that nothing references
    set referenced {}
    dict for {name references} $structures {
        foreach entry $references { lappend referenced [lindex $entry 0] }
    }
    set tops {}
    foreach name [dict keys $structures] {
        if {$name ni $referenced} { lappend tops $name }
    }
    if {[llength $tops] != 1} { fail "$path: expected one top structure, found [llength $tops]" }

    set found {}
    foreach entry [dict get $structures [lindex $tops 0]] {
        lassign $entry cell place
        lappend found [list "at $place" $cell]
    }
    return [list $found $structures]
}

switch -glob -- [string tolower $design_path] {
    *.v - *.v.gz - *.sv {
        set instances [verilog_instances [slurp $design_path]]
        set shapes_only {}
    }
    *.def {
        set instances [def_instances [slurp $design_path]]
        set shapes_only {}
    }
    *.gds - *.gds2 {
        if {![file readable $design_path]} { fail "cannot read $design_path" }
        lassign [gds_instances $design_path] instances structures
        set shapes_only {}
        dict for {name references} $structures {
            if {[llength $references] == 0} { lappend shapes_only $name }
        }
    }
    default { fail "unknown file kind: $design_path" }
}
if {[llength $instances] == 0} { fail "no instances found in $design_path" }

# in a GDS, a structure of plain shapes that is no library cell is a via of the router
set offending 0
set counts [dict create]
foreach entry $instances {
    lassign $entry instance cell
    dict incr counts $cell
    if {[dict exists $approved $cell]} continue
    if {$cell in $shapes_only && ![string match sg13g2_* $cell] && ![string match RM_IHPSG13_* $cell]} continue
    puts "off the list: $instance $cell"
    incr offending
}

# in a DEF, every output of a clock-tree-only cell must drive a net that the DEF marks as a clock
set misplaced 0
set clock_only_instances [dict create]
foreach entry $instances {
    lassign $entry instance cell
    if {[dict exists $approved $cell] && [dict get $approved $cell] eq "clock_tree"} {
        dict set clock_only_instances $instance $cell
    }
}
if {[string match -nocase *.def $design_path] && [dict size $clock_only_instances]} {
    set channel [open $design_path r]
    set in_nets 0
    set header ""
    set checked 0
    while {[gets $channel line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^NETS\s} $line]} { set in_nets 1 }
            continue
        }
        if {[regexp {^END NETS} $line]} break
        if {[regexp {^\s*-\s} $line]} { set header "" }
        if {$header eq "done"} continue
        append header " " $line
        if {[string first "+" $line] < 0 && [string first ";" $line] < 0} continue
        set use [expr {[regexp {\+\s+USE\s+CLOCK} $header] ? "clock" : "other"}]
        foreach {match instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $header] {
            if {[dict exists $clock_only_instances $instance] && $pin in {X Y}} {
                incr checked
                if {$use ne "clock"} {
                    puts "not on a clock net: $instance [dict get $clock_only_instances $instance]"
                    incr misplaced
                }
            }
        }
        set header done
    }
    close $channel
    if {$checked != [dict size $clock_only_instances]} {
        fail "found the outputs of $checked of [dict size $clock_only_instances] clock-tree-only cells in the NETS section"
    }
    puts "cell audit: $checked clock-tree-only cells checked for a clock net on their output"
}

puts "cell audit: [llength $instances] instances of [dict size $counts] cells in [file tail $design_path]"
foreach cell [lsort [dict keys $counts]] {
    puts [format "cell audit: %-36s %8d" $cell [dict get $counts $cell]]
}
if {$misplaced} {
    puts "cell audit: $misplaced clock-tree-only cells off the clock tree"
    puts "CELL AUDIT FAIL"
    exit 1
}
if {$offending} {
    puts "cell audit: $offending instances off the approved list"
    puts "CELL AUDIT FAIL"
    exit 1
}
puts "CELL AUDIT PASS"
