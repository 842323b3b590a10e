{
  "top": "tlde",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_sp_512x64.v",
    "rtl/sram_tp_512x32.v",
    "rtl/mode_constants.v",
    "rtl/pilot_combiner.v",
    "rtl/pilot_store.v",
    "rtl/catmull_rom_filter.v",
    "rtl/interpolator.v",
    "rtl/twiddle_table.v",
    "rtl/twiddle_rom.v",
    "rtl/butterfly.v",
    "rtl/transform.v",
    "rtl/profile_banks.v",
    "rtl/peak_list.v",
    "rtl/peak_search.v",
    "rtl/txid_check.v",
    "rtl/result_stream.v",
    "rtl/cfg_port.v",
    "rtl/cfg_target.v",
    "rtl/reg_bank.v",
    "rtl/run_engine.v",
    "rtl/tlde.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tlde_tb",
    "files": [
      "tb/tlde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=burst",
      "+test=reset_dsp +seed=3",
      "+test=reset_cfg +seed=4",
      "+test=registers +seed=5",
      "+test=groups",
      "+test=frames",
      "+test=odd_pilots",
      "+test=separation",
      "+test=txid"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tlde_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tlde_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
