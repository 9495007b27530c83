{
  "top": "regulus_ht",
  "files": [
    "rtl/rht_sync.sv",
    "rtl/rht_reset_sync.sv",
    "rtl/rht_clock_gate.sv",
    "rtl/rht_sram_bank.sv",
    "rtl/rht_regs.sv",
    "rtl/rht_reg_bridge.sv",
    "rtl/rht_distance_unit.sv",
    "rtl/rht_select.sv",
    "rtl/rht_weighting.sv",
    "rtl/rht_input_stage.sv",
    "rtl/rht_line_buffer.sv",
    "rtl/rht_output_stage.sv",
    "rtl/regulus_ht.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pix_clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "pix_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "regulus_ht_tb",
    "files": ["tb/regulus_ht_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=5",
      "+test=stalls +seed=23",
      "+test=reset_pix",
      "+test=reset_cfg",
      "+test=regs",
      "+test=pages",
      "+test=apply",
      "+test=reset_race",
      "+test=flags",
      "+test=short_reset",
      "+test=reset_cfg +cfg_pulse_ns=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rht_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/regulus_ht_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_pixel", "claimed": 3.0},
  "lineage": {"kind": "own", "documents": []}
}
