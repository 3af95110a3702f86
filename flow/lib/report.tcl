# Stage reports and the checks that stop the flow

proc report_stage {name} {
    set file $::flow_out/reports/$name.rpt
    set out [open $file w]
    puts $out "stage $name"
    puts $out "worst setup slack [format %.3f [sta::worst_slack -max]]"
    puts $out "total negative setup slack [format %.3f [sta::total_negative_slack -max]]"
    puts $out "instances [llength [[ord::get_db_block] getInsts]]"
    close $out
    report_design_area
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 10 -format end > $::flow_out/reports/$name.ends.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::flow_out/reports/$name.paths.rpt
}

# Every endpoint must be timed, every supply pin connected and every macro legal before the flow
# goes on. A constraint that matches nothing is caught by the run's log check.
# Before detailed placement the cells are off their rows, so the grid is checked as at the floorplan.
proc check_flow_rules {{timing 1} {legal 0}} {
    set failures {}

    if {$timing} {
        with_output_to_variable text {
            check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks
        }
        # Messages of the timer's first update can land in the text; only the report's own lines count.
        set lines [lsearch -all -inline -regexp [split $text "\n"] {^(?!\[INFO ).*\S}]
        if {[llength $lines]} {
            puts $text
            lappend failures "check_setup reports [llength $lines] lines"
        }
    }

    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }

    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro [$inst getName] lies outside the core"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend failures "macro [$inst getName] is not fixed"
        }
        foreach other [$block getInsts] {
            if {$other eq $inst || ![[$other getMaster] isBlock]} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend failures "macro [$inst getName] overlaps [$other getName]"
            }
        }
    }

    foreach net {VDD VSS} {
        set option [expr {$legal ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net {*}$option} message]} { lappend failures "$net grid: $message" }
    }

    if {[llength $failures]} {
        foreach failure $failures { puts "FLOW RULE: $failure" }
        error "[llength $failures] flow rule failures"
    }
    puts "flow rules: all endpoints constrained, supplies connected, macros legal"
}

# Chains from tie cells
# repair_design meets the fanout of a constant with chains of buffers and inverters from a tie
# cell. The flow's timer gives those nets no slew, since no arrival reaches them, but sign-off's
# timer starts each chain at zero and read 1.046 ns against its limit of 1 ns on one long net of
# the partition. The delay calculator needs no arrival, so every driver in such a chain is judged
# by it at the slow corner, and those over the limit given are returned as "name slew/limit".
proc tie_chain_slews {limit} {
    set block [ord::get_db_block]
    set queue [lmap inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        set inst
    }]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set next [$load getInst]
                if {![$load isInputSignal] || [$next isDoNotTouch]} continue
                if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$next getMaster] getName] -> kind]} continue
                lappend queue $next
                set output [expr {$kind eq "buf" ? "X" : "Y"}]
                with_output_to_variable report {
                    report_dcalc -corner slow -from [$next getName]/A -to [$next getName]/$output -digits 4
                }
                set slew 0.0
                foreach {- value} [regexp -all -inline {Slew = ([0-9.]+)} $report] { set slew [expr {max($slew, $value)}] }
                if {$slew > $limit} { lappend found "[$next getName] [format %.4f $slew]/[format %.2f $limit]" }
            }
        }
    }
    return $found
}
