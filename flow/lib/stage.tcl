# Saving and restoring flow stages

proc save_stage {name} {
    write_db $::flow_out/$name.odb
    write_def $::flow_out/$name.def
    write_verilog $::flow_out/$name.v
    write_sdc $::flow_out/$name.sdc
}

proc load_stage {name corners} {
    read_timing $corners
    read_db $::flow_out/$name.odb
    read_constraints
}

# Netlist with power pins, for simulation and equivalence of a stage
proc save_netlist {name} {
    write_verilog -include_pwr_gnd $::flow_out/$name.pwr.v
}
