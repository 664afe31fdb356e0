{
  "top": "katun_chip",
  "files": [
    "rtl/katun_pkg.sv",
    "rtl/bank_copies.sv",
    "rtl/cfg_tx.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/clk_rst.sv",
    "rtl/cnt_bank.sv",
    "rtl/crc8.sv",
    "rtl/frame_tx.sv",
    "rtl/katun_chip.sv",
    "rtl/katun_core.sv",
    "rtl/katun_match.sv",
    "rtl/match_class_select.sv",
    "rtl/match_pointers.sv",
    "rtl/match_round_robin.sv",
    "rtl/match_snapshot.sv",
    "rtl/match_status.sv",
    "rtl/mbist.sv",
    "rtl/op_queue.sv",
    "rtl/req_rx.sv",
    "rtl/reset_sync.sv",
    "rtl/secded_dec.sv",
    "rtl/secded_enc.sv",
    "rtl/slot_ctrl.sv",
    "rtl/spi_regs.sv",
    "rtl/spi_shift.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/voter.sv",
    "rtl/voter_op_port.sv",
    "rtl/voter_popcount.sv",
    "rtl/xchg_rx.sv",
    "rtl/xchg_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "req_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pa_clk",
      "period_ns": 14.5454,
      "target_ns": 14.5454
    },
    {
      "port": "pb_clk",
      "period_ns": 14.5454,
      "target_ns": 14.5454
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "katun_tb",
    "files": [
      "tb/katun_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_pin",
      "+test=reset_soft",
      "+test=reset_peer",
      "+test=reset_sweep +then=reset_edges",
      "+test=peers",
      "+test=overrun",
      "+test=startup",
      "+test=ecc_queue",
      "+test=bist",
      "+test=registers",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/katun.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "katun_match"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chip/config.mk",
    "sdc": [
      "sdc/chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
