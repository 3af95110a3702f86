# rudp_link power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The TopMetal1 straps are the partition's supply pins and the top's north-south feeders, so they
# run over the full height at the same x in every instance: a VSS strap every 128 um from 24 um
# into the core (centred at x = 33.6 um on the die), each with its VDD strap 64 um east, 10 um wide.
# That is 12 straps of 10 um on each rail across the 1540 um width.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 54.0 -pitch 128.0 -offset 24.0 -extend_to_boundary

# The rails join the straps directly. Six cuts across keep the stacks from the rails to TopMetal1 narrow, so Metal2 and Metal4 still
# pass under most of each strap.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 6

# SRAM grid
# The SRAMs' supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4 along their pin edge.
# Metal5 straps every 8 um over each macro cross them and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $::macro_masters -voltage_domains CORE \
    -halo [list $::macro_halo_x $::macro_halo_y] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
