{
  "top": "carrier_recovery",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sincos_table.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/event_queue.sv",
    "rtl/sram_bank.sv",
    "rtl/input_derotator.sv",
    "rtl/header_correlator.sv",
    "rtl/frame_timing.sv",
    "rtl/pilot_estimator.sv",
    "rtl/slot_buffer.sv",
    "rtl/output_derotator.sv",
    "rtl/register_port.sv",
    "rtl/carrier_recovery.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
    "top": "carrier_recovery_tb",
    "files": [
      "tb/carrier_recovery_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=acquisition",
      "+test=tracking",
      "+test=gaps",
      "+test=idle",
      "+test=loop",
      "+test=idle_strobes",
      "+test=false_peaks",
      "+test=registers",
      "+test=core_reset",
      "+test=ack_reset",
      "+test=port_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/carrier_recovery_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Simple and Robust Carrier Frequency Recovery for DVB-S2 (ICACT 2010), section II"
    ]
  }
}
