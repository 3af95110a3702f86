{
  "top": "rudp_link",
  "files": [
    "build/eco1/src/rtl/common/clock_gate.sv",
    "build/eco1/src/rtl/common/mbist_march.sv",
    "build/eco1/src/rtl/common/reset_sync.sv",
    "build/eco1/src/rtl/common/sram_dp_512x32.sv",
    "build/eco1/src/rtl/common/sram_sp_512x64.sv",
    "build/eco1/src/rtl/common/sram_sp_64x64.sv",
    "build/eco1/src/rtl/common/sync_bit.sv",
    "build/eco1/src/rtl/link/arrival.sv",
    "build/eco1/src/rtl/link/gap_scanner.sv",
    "build/eco1/src/rtl/link/link_clock_control.sv",
    "build/eco1/src/rtl/link/link_mbist.sv",
    "build/eco1/src/rtl/link/link_regs.sv",
    "build/eco1/src/rtl/link/link_rx.sv",
    "build/eco1/src/rtl/link/payload_path.sv",
    "build/eco1/src/rtl/link/pending_ranges.sv",
    "build/eco1/src/rtl/link/rudp_link.sv",
    "build/eco1/src/rtl/link/table_arbiter.sv"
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
      "build/eco1/src/rtl/top/cfg_port.sv",
      "build/eco1/src/rtl/top/clock_reset.sv",
      "build/eco1/src/rtl/top/descriptor_table.sv",
      "build/eco1/src/rtl/top/host_writer.sv",
      "build/eco1/src/rtl/top/link_port.sv",
      "build/eco1/src/rtl/top/nack_builder.sv",
      "build/eco1/src/rtl/top/range_collector.sv",
      "build/eco1/src/rtl/top/range_queue.sv",
      "build/eco1/src/rtl/top/reg_fabric.sv",
      "build/eco1/src/rtl/top/rudp_top.sv",
      "build/eco1/src/rtl/top/top_mbist.sv",
      "build/eco1/src/tb/rudp_tb_pkg.sv",
      "build/eco1/src/tb/rudp_top_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "instance": "dut.u_link0",
    "plusargs": [
      "+test=throughput",
      "+test=latency",
      "+test=full_load",
      "+test=ordering",
      "+test=restart",
      "+test=loss",
      "+test=errors,version2",
      "+test=registers",
      "+test=resets",
      "+test=mbist",
      "+test=idle",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/tb/rudp_tb_pkg.sv",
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
