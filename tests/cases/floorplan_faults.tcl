# A placed database with three planted faults, each of which the floorplan and scan check must
# report: the bitmap macro mirrored, a scan chain cut open, and a cell inside the payload's halo.

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl
read_db $::flow_out/$::env(FLOW_CHECK_STAGE).odb
set block [ord::get_db_block]

set bitmap [macro_of $::bitmap_master]
$bitmap setPlacementStatus PLACED
$bitmap setOrient MX
$bitmap setPlacementStatus FIRM

set flop [lindex [scan_flops] 100]
[$flop findITerm SCD] disconnect

set payload [[macro_of $::payload_master] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
        $inst setLocation [expr {[$payload xMin] - 2000}] [expr {[$payload yMin] - 3780}]
        break
    }
}

write_db $::env(FLOW_CHECK_DB)
