# rudp_top: what make needs to build the top

rudp_top_short := top
rudp_top_top := rudp_top
rudp_top_out := build/flow_top
rudp_top_rtl := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
rudp_top_include :=
rudp_top_macros := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist rudp_link
rudp_top_blocks := rudp_link
rudp_top_block_out := build/flow_link
rudp_top_block_views := $(rudp_top_block_out)/views
rudp_top_views_stage := 6_final
rudp_top_synth_sdc := constraints/rudp_top/func.sdc
rudp_top_sdc := $(wildcard constraints/rudp_top/*.sdc)
rudp_top_flow := $(wildcard flow/rudp_top/*.tcl) signoff/rudp_top.limits.toml
rudp_top_signoff := signoff/rudp_top.toml
rudp_top_clocks := core_clk reg_clk
rudp_top_reset := core_rst_n
