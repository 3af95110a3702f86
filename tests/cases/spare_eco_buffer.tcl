# Metal-only ECO case on the final rudp_link layout (make spare-eco-link SPARE_ECO=this file)
# One load of net _00016_, the register read of u_link_regs.restart_highest[12], moves behind two
# spare inverters of group spare_0_2: its inverter, then its NAND with both inputs joined. The
# logic stays the same and only wires change. Net and cell names are those of release 1.0's layout.
new_net eco_case_a
new_net eco_case_b
spare_connect spare_0_2_inv A _00016_
spare_connect spare_0_2_inv Y eco_case_a
spare_connect spare_0_2_nand A eco_case_a
spare_connect spare_0_2_nand B eco_case_a
spare_connect spare_0_2_nand Y eco_case_b
pin_connect _09668_ B1 eco_case_b
