# Bad input of the spare ECO script: a fix that resizes a logic cell needs new base layers, so the
# script must stop before writing anything (make check-spare-eco-faults-link). The cell is found by
# its master, so the case does not depend on one layout's instance names.
set resized ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_nor3_1"} {
        set resized $inst
        break
    }
}
if {$resized eq ""} { error "no sg13g2_nor3_1 to resize" }
if {![$resized swapMaster [[ord::get_db] findMaster sg13g2_nor3_2]]} { error "[$resized getName] was not resized" }
new_net eco_case_a
spare_connect spare_0_2_inv A _00016_
spare_connect spare_0_2_inv Y eco_case_a
