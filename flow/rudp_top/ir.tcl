# rudp_top first static IR estimate of both rails, fed at the supply taps

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/rudp_top/setup.tcl

set stage $::env(FLOW_REPORT_STAGE)
set ::clock_tree_built [expr {$stage ni {1_floorplan 2_global_place 3_place}}]
load_top_stage $stage typ
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement
set_power_activity -global -activity $::estimate_activity

# power estimate
# The top's own cells and macros come from the timer. Each partition is counted as its planned
# cells at the top's average power a standard cell, plus one dual-port and two single-port macros
# at the top's average power a macro.
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && [$master getType] ni {CORE_ANTENNACELL CORE_SPACER}} { incr cells }
}
with_output_to_variable text { report_power }
set groups {}
foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
        dict set groups $group $total
    }
}
set cell_power [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
set macro_power [expr {[dict get $groups Macro] / 4.0}]
set partition_power [expr {$::partition_cells * $cell_power / $cells + 3 * $macro_power}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
    }
}
set total [expr {[dict get $groups Total] + 4 * $partition_power}]
puts [format "ir: top cells %.2f mW over %d cells, macros %.2f mW each, partition %.2f mW, block %.2f mW" \
    [expr {$cell_power * 1e3}] $cells [expr {$macro_power * 1e3}] [expr {$partition_power * 1e3}] [expr {$total * 1e3}]]

# taps
# Each tap of the grid script is a source at the supply's own voltage.
set supply 1.2
set taps [open $::flow_out/taps.txt]
set sources {VDD {} VSS {}}
foreach line [split [read $taps] "\n"] {
    if {[llength $line] != 4} continue
    lassign $line net edge x y
    dict lappend sources $net [list $x $y]
}
close $taps
set out [open $::flow_out/reports/$stage.ir.rpt w]
foreach {net volts} [list VDD $supply VSS 0.0] {
    set file $::flow_out/$net.vsrc
    set vsrc [open $file w]
    foreach point [dict get $sources $net] { puts $vsrc [format "%.3f, %.3f, 10.0, %.3f" {*}$point $volts] }
    close $vsrc
    with_output_to_variable text {
        analyze_power_grid -net $net -vsrc $file -voltage_file $::flow_out/reports/$stage.$net.voltage.csv
    }
    puts $text
    if {![regexp {Worstcase IR drop\s*:\s*(\S+)\s*(\S+)} $text -> drop unit]} { error "ir: no worst-case drop for $net" }
    set scale [dict get {V 1.0 mV 1e-3 uV 1e-6} $unit]
    set percent [expr {100.0 * $drop * $scale / $supply}]
    puts $out [format "%s worst static drop %.2f mV, %.3f%% of %.2f V, at %.1f mW for the block" $net [expr {$drop * $scale * 1e3}] \
        $percent $supply [expr {$total * 1e3}]]
}
close $out
puts [exec cat $::flow_out/reports/$stage.ir.rpt]
