# rudp_top: settings of the top's flow

set ::design rudp_top
set ::flow_sdc constraints/rudp_top/func.sdc
set ::mode_sdcs {
    func constraints/rudp_top/func.sdc
    scan_shift constraints/rudp_top/scan_shift.sdc
    scan_capture constraints/rudp_top/scan_capture.sdc
    mbist constraints/rudp_top/mbist.sdc
}

# macros, by master
set ::queue_master RM_IHPSG13_2P_512x32_c2_bm_bist
set ::descriptor_master RM_IHPSG13_1P_64x64_c2_bm_bist
set ::macro_masters [list $::queue_master $::descriptor_master]

# partitions
# The partition's abstract and timing views come from its own flow. Until they exist, FLOW_PARTITION_VIEWS
# points at a folder with rudp_link.lef and rudp_link_CORNER.lib of the same outline and pins.
set ::partition_master rudp_link
set ::partition_views $::env(FLOW_PARTITION_VIEWS)
set ::partitions {u_link0 u_link1 u_link2 u_link3}

proc read_partition_views {corners} {
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$option $::partition_views/${::partition_master}_$corner.lib
    }
}

proc load_top_stage {name corners} {
    read_timing $corners
    read_partition_views $corners
    read_db $::flow_out/$name.odb
    read_constraints
}

# floorplan
# The outline is frozen at 1736.64 x 3307.50 um, the figure of the specification's die area goal.
# floorplan.tcl still derives the width from the netlist as a report. The tree, which delays the
# top's registers to the partitions' own insertion delay, repair and hold buffers, antenna diodes,
# port buffers and spares took the scan-swapped netlist's 323,200 um2 to 419,600 um2 of routed
# cells once the chains were ordered by clock leaf (growth 1.30); the estimate keeps 1.31.
# Within the frozen die the core's east edge therefore moves one gcell (7.2 um) west, which keeps
# the top inside 54% +/- 1 and the strip's last gcell column whole, where the host pins' nets turn
# into the strip (3.84 um left that column split and one track short). The west margin stays, since
# the partitions' straps carry the locked taps.
set ::die_width 1736.64
set ::die_height 3307.50
set ::target_utilization 0.54
set ::area_growth 1.31
set ::core_margin_x 9.6
set ::core_margin_east 16.8
set ::core_margin_y 15.12
set ::channel_max 30.0
# The channels between the partitions of a pair carry the supply joins and a few nets only. Three
# rows leave the rest of the width to the strip, whose passage beside the descriptors is tightest.
set ::channel_rows 3
set ::partition_halo 5.0
# The west rows hold the link ports' buffers between the west pins and the partitions' link pins,
# on a TopMetal1 pair of their own.
set ::west_rows 9.6
set ::west_gap 4.8
set ::west_strap_width 2.0
set ::west_strap_spacing 2.0
set ::macro_halo_x 10.0
# The descriptor SRAMs draw NWell up to their short edges, so abutted copies leave 1.56 um of PWell
# between NWells of different nets against the kit's 1.8 um (NW.b1). Four sites apart, they keep it.
set ::descriptor_gap 1.92
set ::macro_halo_y 12.0
set ::band_channel_min 60.0
# Soft blockages: the strip's rows before the descriptor passage, and the microns beside each
# partition's pin edge
set ::passage_mouth 40.0
set ::pin_access 12.0

# Half of each layer's tracks is left for the strip's and band's own cells and the grid.
set ::route_share 0.5
set ::strip_layers {Metal2 Metal4 TopMetal1}
set ::band_layers {Metal3 Metal5}

# pins
set ::link_pins {link*_*}
set ::nack_pins {nack_*}
set ::east_pins {host_* core_clk core_rst_n}
set ::south_pins {cfg_* test_mode scan_en mbist_en scan_in* scan_out* mbist_done mbist_fail reg_clk reg_rst_n}
set ::pin_layer Metal3
# The host pins spread no further than this beyond the band, so the host bus crosses little of the strip.
set ::east_pin_reach 250.0
set ::south_pin_layers {Metal2 Metal4}

# routing layers
set ::signal_layers Metal2-TopMetal1
set ::clock_layers Metal3-Metal5

# scan
# Chains 16 to 18 shift on core_clk and chain 19 on reg_clk; 0 to 15 are the partitions'.
set ::scan_enable scan_en
set ::test_mode test_mode
set ::scan_chain_domains {16 core_clk 17 core_clk 18 core_clk 19 reg_clk}
set ::partition_chains 4
set ::scan_segment_max 120

# placement
set ::place_density 0.55

# spare cells
# Legalization moves a group a few microns, so groups are started 10 um inside the 150 um reach.
set ::spare_reach 140.0

# clock tree
set ::clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set ::clock_root_buffer sg13g2_buf_16
set ::clock_leaf_fanout 8
set ::clock_buffer_distance 100

# power grid
set ::tm2_width 14.0
set ::tm2_spacing 5.0
set ::tm2_pitch 42.0
set ::tm2_offset 10.0
# Extra TopMetal1 straps in the strip feed its rails. The east pair keeps clear of the core's last
# gcell column, where the host pins' nets turn into the strip. The west strap and its via stacks
# stay out of the gcell column beside the partitions' pin edge, the strip's busiest, which was one
# track short wherever a strap at 12 um took part of it.
set ::strip_strap_width 2.0
set ::strip_strap_inset 16.4
set ::strip_strap_spacing 5.0
set ::strip_east_margin 5.2
set ::tap_height $::tm2_width
set ::tap_overhang 5.0
# The supply taps are the ones that the specification's limits lock under [power] sources.
# FLOW_TAP_LIMITS names another file for the grid script's own bad-input case (make check-taps-faults-top).
set ::tap_limits [expr {[info exists ::env(FLOW_TAP_LIMITS)] ? $::env(FLOW_TAP_LIMITS) : "signoff/rudp_top.limits.toml"}]
set ::clock_max_skew 0.15
set ::hold_margin 0.1
set ::eco_slew_margin 30
# sign-off's slew limit, which chains from tie cells are judged against
set ::slew_limit 1.0
# Sign-off's largest RC reads paths slower than this extraction: 0.076 ns on a host_awready path of
# 1.4 ns of wire and logic, and 0.17 ns on a descriptor-offset compare whose two weak drivers see
# slews of 0.5 to 1.1 ns, where the extra 7% of wire load compounds. An aim of 0.2 ns left that
# path at +0.046 ns at sign-off, so the ECO aims 0.3 ns past zero.
set ::eco_setup_margin 0.3

# decap, as a share of the cell area, a little over the 5% asked so that rounding keeps it above
set ::decap_share 0.055

# global route
# The vertical layers keep nearly all their tracks: in the strip they carry the partitions' long
# nets, which have few pins, and a reserve of 0.1 to 0.2 there left the strip overflowing. Metal3
# carries most pin access and keeps the most. A reserve of 0.3 on it left single gcells of the
# strip one horizontal track short; 0.25 routes them. Metal2 kept 0.05 until the gcell of the strip
# beside link 1's core_clk pin, where the top's tree meets the pin and the strip's long nets pass
# the partition's edge, came out one vertical track short of 22 with the partition's final views.
set ::route_adjustments {Metal2 0.0 Metal3 0.25 Metal4 0.0 Metal5 0.1 TopMetal1 0.0}

# power estimate
# Before the full-load workload runs on a netlist, a partition is counted as 14,000 cells (the first
# plan; 17,337 were placed) at the top's own average power a cell, plus its three macros. Data
# toggle once in five cycles.
set ::partition_cells 14000
set ::estimate_activity 0.2
