# Standard-cell power of a final netlist with parasitics, under the activity of one SAIF window
source [file join [file dirname [info script]] hierarchy.tcl]
package require json

run_check cell_power_mw {
    read_hierarchy
    read_saif -scope [input CHECK_SCOPE] [input_file CHECK_SAIF]

    sta::redirect_string_begin
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    puts $annotation

    sta::redirect_string_begin
    report_power -format json -digits 6
    set report [::json::json2dict [sta::redirect_string_end]]
    dict for {group values} $report {
        puts "power $group [dict get $values total]"
    }
    # Macros are left out on both sides of the comparison.
    set total [dict get $report Total total]
    set macro [dict get $report Macro total]
    set pad [dict get $report Pad total]
    puts [format "RESULT %.6f" [expr {1e3 * ($total - $macro - $pad)}]]
    exit 0
}
