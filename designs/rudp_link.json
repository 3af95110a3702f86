{
  "top": "rudp_link",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/mbist_march.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_dp_512x32.sv",
    "rtl/common/sram_sp_512x64.sv",
    "rtl/common/sram_sp_64x64.sv",
    "rtl/common/sync_bit.sv",
    "rtl/link/arrival.sv",
    "rtl/link/gap_scanner.sv",
    "rtl/link/link_clock_control.sv",
    "rtl/link/link_mbist.sv",
    "rtl/link/link_regs.sv",
    "rtl/link/link_rx.sv",
    "rtl/link/payload_path.sv",
    "rtl/link/pending_ranges.sv",
    "rtl/link/rudp_link.sv",
    "rtl/link/table_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rudp_top_tb",
    "files": [
      "rtl/top/cfg_port.sv",
      "rtl/top/clock_reset.sv",
      "rtl/top/descriptor_table.sv",
      "rtl/top/host_writer.sv",
      "rtl/top/link_port.sv",
      "rtl/top/nack_builder.sv",
      "rtl/top/range_collector.sv",
      "rtl/top/range_queue.sv",
      "rtl/top/reg_fabric.sv",
      "rtl/top/rudp_top.sv",
      "rtl/top/top_mbist.sv",
      "tb/rudp_tb_pkg.sv",
      "tb/rudp_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "instance": "dut.u_link0",
    "plusargs": [
      "+test=throughput",
      "+test=latency,ranges_held",
      "+test=full_load",
      "+test=ordering",
      "+test=restart,restart_held",
      "+test=loss",
      "+test=errors,version2",
      "+test=registers",
      "+test=resets,reset_cut",
      "+test=mbist,bist_cut",
      "+test=idle",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rudp_tb_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rudp_link/config.mk",
    "sdc": [
      "constraints/rudp_link/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
