# rudp_link: what make needs to build the partition

rudp_link_short := link
rudp_link_top := rudp_link
rudp_link_out := build/flow_link
rudp_link_rtl := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/link/*.sv))
rudp_link_include :=
rudp_link_macros := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
rudp_link_synth_sdc := constraints/rudp_link/func.sdc
rudp_link_sdc := $(wildcard constraints/rudp_link/*.sdc)
rudp_link_flow := $(wildcard flow/rudp_link/*.tcl)
rudp_link_signoff := signoff/rudp_link.toml
rudp_link_clocks := core_clk
rudp_link_reset := core_rst_n
rudp_link_views_stage := 6_final
rudp_link_rtl_top := rtl/link/rudp_link.sv
