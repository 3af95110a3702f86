# Hand-off SDC of one mode: the project's constraints read on the final layout and written again with
# every value resolved, each exception under the reason that the project's files give it
source [file join [file dirname [info script]] session.tcl]

namespace eval ::handoff {
    variable origin {}
    variable calls {}
    variable folder {}

    variable section
    array set section {
        create_clock clocks create_generated_clock clocks set_clock_uncertainty clocks set_clock_latency clocks
        set_clock_transition clocks set_propagated_clock clocks
        set_timing_derate variation
        set_case_analysis mode set_logic_zero mode set_logic_one mode set_logic_dc mode
        set_driving_cell environment set_drive environment set_load environment set_input_transition environment
        set_port_fanout_number environment set_fanout_load environment
        set_max_transition rules set_max_fanout rules set_max_capacitance rules set_min_capacitance rules
        set_input_delay ports set_output_delay ports
        set_false_path exceptions set_multicycle_path exceptions set_max_delay exceptions set_min_delay exceptions
        set_clock_groups exceptions set_disable_timing exceptions set_clock_sense exceptions set_sense exceptions
        set_data_check exceptions set_clock_gating_check exceptions set_max_time_borrow exceptions
        set_min_pulse_width exceptions group_path exceptions
    }
    variable label
    array set label {
        clocks "clocks" variation "on-chip variation" mode "mode" environment "drivers and loads"
        rules "design rules" ports "port delays" exceptions "exceptions"
    }
    variable query_kind
    array set query_kind {Pin get_pins Port get_ports Clock get_clocks Instance get_cells Net get_nets LibertyCell get_lib_cells}

    # file and line of the project's command that led here; empty when a library proc made the call
    proc site {} {
        for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
            set frame [info frame $level]
            set type [dict get $frame type]
            if {$type eq "proc"} { return {} }
            if {$type eq "source" && [dict exists $frame file]} {
                return [list [file normalize [dict get $frame file]] [dict get $frame line]]
            }
        }
        return {}
    }

    proc number {value} {
        regsub {(\.\d*?)0+$} [format %.6f $value] {\1} text
        if {[string match *. $text]} { append text 0 }
        if {$text in {0.0 -0.0} && $value != 0} { error "$value is below the 1e-6 that the hand-off writes" }
        expr {$text eq "-0.0" ? "0.0" : $text}
    }

    # One argument as the hand-off writes it: a query for objects, a number, or a quoted word
    proc word {value} {
        variable origin
        variable query_kind
        if {[dict exists $origin $value]} { return "\[[dict get $origin $value]\]" }
        if {[regexp {^\s*(_[0-9a-f]+_p_\w+\s*)+$} $value]} {
            set kinds [lsort -unique [lmap object $value { regsub {^_[0-9a-f]+_p_} $object {} }]]
            if {[llength $kinds] != 1 || ![info exists query_kind($kinds)]} { error "cannot name objects of kind $kinds" }
            set names [lmap object $value { expr {$kinds eq "Clock" ? [get_name $object] : [get_full_name $object]} }]
            return "\[[list $query_kind($kinds) [expr {[llength $names] == 1 ? [lindex $names 0] : $names}]]\]"
        }
        if {[string is double -strict $value] && ![string is integer -strict $value]} { return [number $value] }
        return [list $value]
    }

    proc query {command real args} {
        set result [uplevel 1 [list $real {*}$args]]
        if {$result ne "" && ![regexp {_p_\w} $args]} {
            set words {}
            foreach value $args {
                # pattern lists as plain words, on one line
                if {[lindex $words end] ne "-filter" && ![catch {llength $value}]} { set value [join $value] }
                lappend words [regsub -all {\s+} [string trim $value] " "]
            }
            dict set ::handoff::origin $result [list $command {*}$words]
        }
        return $result
    }

    proc constraint {command real args} {
        set site [site]
        if {[llength $site] && [file dirname [lindex $site 0]] eq $::handoff::folder} {
            lappend ::handoff::calls [list $command {*}$site [lmap value $args { word $value }]]
        }
        uplevel 1 [list $real {*}$args]
    }

    proc wrap {command handler} {
        rename ::$command ::handoff::real_$command
        interp alias {} ::$command {} ::handoff::$handler $command ::handoff::real_$command
    }

    variable lines
    array set lines {}
    proc source_lines {file} {
        variable lines
        if {![info exists lines($file)]} {
            set channel [open $file]
            set lines($file) [split [read $channel] \n]
            close $channel
        }
        return $lines($file)
    }

    # The comment lines right above a command, or above the commands that run on into it: {first line} {text}
    proc comment_above {file line} {
        set text [source_lines $file]
        set at [expr {$line - 2}]
        while {$at >= 0 && [string trim [lindex $text $at]] ne "" && ![string match "#*" [string trim [lindex $text $at]]]} { incr at -1 }
        set block {}
        while {$at >= 0 && [string match "#*" [string trim [lindex $text $at]]]} {
            set block [linsert $block 0 [string trim [lindex $text $at]]]
            incr at -1
        }
        list [expr {$at + 2}] $block
    }

    proc blank_between {file from to} {
        set text [source_lines $file]
        for {set at $from} {$at < $to - 1} {incr at} {
            if {[string trim [lindex $text $at]] eq ""} { return 1 }
        }
        return 0
    }
}

run_check handoff_sdc {
    set corners [read_final_layout]

    # The timer's own search for the SDC line of a warning trips over the wrappers' frames.
    proc ::sta::sdc_file_line {} { return 1 }
    foreach command [array names ::handoff::section] { ::handoff::wrap $command constraint }
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
                     all_clocks all_registers current_design} {
        ::handoff::wrap $command query
    }
    set sdc [input_file HANDOFF_SDC]
    set ::handoff::folder [file dirname [file normalize $sdc]]
    uplevel #0 [list source $sdc]

    set output {}
    lappend output "# Generated by make [input HANDOFF_TARGET]: the [input HANDOFF_LEVEL] constraints of mode [input CHECK_MODE], resolved on the final layout"
    lappend output "" "# units" "set_units -time ns -capacitance pF"

    # the project's order, by section; the clocks are propagated through the built tree
    set propagated 0
    set previous {}
    foreach call $::handoff::calls {
        lassign $call command file line words
        set section $::handoff::section($command)
        set text [join [concat [list $command] $words]]
        if {$command eq "set_propagated_clock"} {
            if {$propagated} continue
            set text "set_propagated_clock \[all_clocks\]"
        }
        if {$section in {clocks variation environment}} {
            set key $section
            set start $line
            set block {}
        } else {
            lassign [::handoff::comment_above $file $line] start block
            if {![llength $block] && $section in {mode exceptions}} {
                error "$file:$line: $command has no written reason above it"
            }
            set key [list $file $start]
        }
        lassign $previous last_key last_section last_file last_line
        if {$key ne $last_key} {
            if {$section ne $last_section} {
                if {$last_section eq "clocks" && !$propagated} {
                    lappend output "set_propagated_clock \[all_clocks\]"
                    set propagated 1
                }
                lappend output ""
                set title "# $::handoff::label($section)"
                if {![string equal -nocase [lindex $block 0] $title]} { lappend output $title }
                if {$section eq "ports" && [string match "*-reference_pin*" $text]} {
                    lappend output "# Each port delay counts from its clock's arrival at the register that -reference_pin names, the"
                    lappend output "# one nearest the clock's mean arrival at the registers, at the [join $corners { and }] corners together."
                    lappend output ""
                }
            } elseif {$file ne $last_file || [::handoff::blank_between $file $last_line $start]} {
                lappend output ""
            }
            lappend output {*}$block
        }
        if {$command eq "set_propagated_clock"} { set propagated 1 }
        lappend output $text
        set previous [list $key $section $file $line]
    }
    if {!$propagated} { error "no clock section to propagate the clocks in" }

    # It stands alone: no file, library proc or unresolved object.
    foreach text $output {
        if {[regexp {_p_[A-Z]\w*\M} $text] || [regexp {\msource\s} $text] || [regexp {/opt/|\.sdc\M|\.tcl\M} $text]} {
            error "not standalone: $text"
        }
    }

    set channel [open [input HANDOFF_SDC_OUT] w]
    puts $channel [join $output \n]
    close $channel
    puts "CHECK handoff_sdc [llength $::handoff::calls] PASS (commands written to [input HANDOFF_SDC_OUT])"
    exit 0
}
