{
  "top": "messina_pac",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/memory_2x16/acc_memory.sv",
    "rtl/rxa_input.sv",
    "rtl/sample_fifo.sv",
    "rtl/rxb_pipe.sv",
    "rtl/acq_seq.sv",
    "rtl/mf_tree.sv",
    "rtl/mf_code.sv",
    "rtl/mf_track.sv",
    "rtl/mf_lane.sv",
    "rtl/acc_bank.sv",
    "rtl/peak_search.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/messina_pac.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "clk_adc", "period_ns": 8.012, "target_ns": 8.012},
    {"port": "clk_reg", "period_ns": 15.625, "target_ns": 15.625}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_adc_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_messina_pac",
    "files": ["model/pac_model_pkg.sv", "tb/tb_messina_pac.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=windows",
      "+test=search",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=chain_b_overrun",
      "+test=event_time"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pac_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_sample_rate_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
