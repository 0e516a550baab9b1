{
  "top": "demod",
  "files": [
    "rtl/demod_pkg.sv",
    "rtl/acc_crossbar.sv",
    "rtl/acq_control.sv",
    "rtl/axi_regs.sv",
    "rtl/back_end.sv",
    "rtl/bank_slice.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_reset.sv",
    "rtl/cordic_angle.sv",
    "rtl/demod.sv",
    "rtl/derotator.sv",
    "rtl/engine_magnitude.sv",
    "rtl/engine_phase.sv",
    "rtl/engine_rotator.sv",
    "rtl/engine_run_control.sv",
    "rtl/engine_short_list.sv",
    "rtl/engine_tap.sv",
    "rtl/freq_estimate.sv",
    "rtl/header_chips.sv",
    "rtl/hyp_engine.sv",
    "rtl/list_merge.sv",
    "rtl/partial_correlator.sv",
    "rtl/phasor_table.sv",
    "rtl/pilot_loop.sv",
    "rtl/reset_sync.sv",
    "rtl/rotator.sv",
    "rtl/sample_buffer.sv",
    "rtl/sample_fetch.sv",
    "rtl/soft_output.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/symbol_sequencer.sv",
    "rtl/symbol_store.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demod_tb",
    "files": [
      "tb/demod_ref_pkg.sv",
      "tb/axi_monitor.sv",
      "tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 24,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=reset_attempt",
      "+test=full_scale",
      "+test=residual",
      "+test=offsets",
      "+test=faults",
      "+test=overflow",
      "+test=back_end",
      "+test=readout"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/demod_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "hyp_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/demod_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}