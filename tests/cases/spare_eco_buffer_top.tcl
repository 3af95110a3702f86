# Metal-only ECO case on the final rudp_top layout (make spare-eco-top SPARE_ECO=this file)
# The load of net _11140_, in the read-data compare of a range queue's memory BIST, moves behind two
# spare inverters of group spare_10 in the centre band: its inverter, then its NAND with both inputs
# joined. The logic stays the same and only wires change. Net and cell names are those of
# release 1.0's layout.
new_net eco_case_a
new_net eco_case_b
spare_connect spare_10_inv A _11140_
spare_connect spare_10_inv Y eco_case_a
spare_connect spare_10_nand A eco_case_a
spare_connect spare_10_nand B eco_case_a
spare_connect spare_10_nand Y eco_case_b
pin_connect _21842_ A eco_case_b
