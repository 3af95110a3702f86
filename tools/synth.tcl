# Synthesis of one level with gatesyn. Settings come from the environment that tools/tools.mk exports.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries
# The slow corner comes first, since the first library sets the units; the macros' views come last.
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) { read_lef -library $lef }
set_dont_use $::env(SYNTH_DONT_USE)

# design rules
# Registers keep their names and polarity so that the equivalence check and the sign-off RTL check
# can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# clock gates
# Enables become the kit's gate with a test enable; tools/hooks/test_enable.tcl ties its SCE pin to
# test_mode after the floorplan.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# sources
foreach dir $::env(SYNTH_INCLUDE) { read_rtl -include $dir }
# A hardened block named in SYNTH_BLACKBOXES keeps only its ports, for an early run of the level
# above before the block's views exist.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach box $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $box }
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)
link_design $top

foreach sdc $::env(SYNTH_SDC) { read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc] $sdc }

synthesize -stages $out/stages

# results
write_netlist $out/synth.v
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_design_area > $out/area.rpt
