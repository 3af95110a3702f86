# Bad input of the spare ECO script: a fix that resizes a logic cell needs new base layers, so the
# script must stop before writing anything (make check-spare-eco-faults-link).
[[ord::get_db_block] findInst _15783_] swapMaster [[ord::get_db] findMaster sg13g2_nor3_2]
new_net eco_case_a
spare_connect spare_0_2_inv A _00016_
spare_connect spare_0_2_inv Y eco_case_a
