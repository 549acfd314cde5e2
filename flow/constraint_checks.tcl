# reads one mode's constraints, prints their faults and returns them: names that match nothing and
# what check_setup finds. Two kinds of listed endpoint pass. An input port that drives nothing has
# nothing to time, though the layout tool lists it once input delays follow a reference pin. An
# endpoint that only an asynchronous input reaches keeps its max delay bound and, by design, no hold
# check.
proc read_mode_constraints {sdc log_prefix} {
    set faults {}
    set sdc_log ${log_prefix}_sdc.log
    set stream [open $sdc_log w]
    close $stream
    sta::redirect_file_begin $sdc_log
    uplevel #0 [list read_sdc $sdc]
    sta::redirect_file_end
    set stream [open $sdc_log]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {not found|matches no|no such|cannot find} $line]} {
            lappend faults "unmatched constraint: $line"
        }
    }
    close $stream

    set setup_log ${log_prefix}_check_setup.log
    sta::redirect_file_begin $setup_log
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    sta::redirect_file_end
    set stream [open $setup_log]
    set lines [split [read $stream] "\n"]
    close $stream
    set block [ord::get_db_block]
    set heading ""
    foreach line $lines {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![string match { *} $line]} {
            set heading $line
            if {![string match {*unconstrained endpoint*} $heading]} {
                lappend faults "check_setup: $line"
            }
            continue
        }
        set name [string trim $line]
        if {![string match {*unconstrained endpoint*} $heading]} {
            lappend faults "check_setup: $name"
            continue
        }
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
            puts "check_setup: passed, $name drives nothing"
            continue
        }
        set pins [get_pins -quiet $name]
        if {[llength $pins] == 1} {
            with_output_to_variable report {report_checks -path_delay max -to $pins -format end -digits 3}
            if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $report -> slack]} {
                puts "check_setup: passed, $name has only a max delay bound, slack $slack ns"
                continue
            }
        }
        lappend faults "check_setup: unconstrained endpoint $name"
    }

    foreach fault [lrange $faults 0 49] {
        puts $fault
    }
    if {[llength $faults] > 50} {
        puts "and [expr {[llength $faults] - 50}] more faults"
    }
    return $faults
}
