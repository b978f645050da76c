{
  "top": "che_branch",
  "files": [
    "rtl/che_sram_1024x64.sv",
    "rtl/che_write_queue.sv",
    "rtl/che_pilot_extract.sv",
    "rtl/che_pilot_buffer.sv",
    "rtl/che_time_filter.sv",
    "rtl/che_freq_interp.sv",
    "rtl/che_noise_tracker.sv",
    "rtl/che_weight.sv",
    "rtl/che_clock_gate.sv",
    "rtl/che_data_delay.sv",
    "rtl/che_branch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "che_tb",
    "files": [
      "rtl/che_reset_sync.sv",
      "rtl/che_input_port.sv",
      "rtl/che_wake.sv",
      "rtl/che_pilot_sign.sv",
      "rtl/che_burst_monitor.sv",
      "rtl/che_register_port.sv",
      "rtl/che_station.sv",
      "rtl/che_product.sv",
      "rtl/che_combiner.sv",
      "rtl/che_output_port.sv",
      "rtl/che_enable_line.sv",
      "rtl/che_top.sv",
      "model/che_model_pkg.sv",
      "tb/che_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=gaps +seed=3",
      "+test=mode +seed=4",
      "+test=restart +seed=5",
      "+test=early +seed=6",
      "+test=late +seed=7",
      "+test=outside +seed=8",
      "+test=registers +seed=9",
      "+test=reset +seed=10",
      "+test=noise +seed=11",
      "+test=enable +seed=12"
    ],
    "instance": "dut.u_branch0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/che_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/che_branch.func.sdc",
      "constraints/che_branch.ports.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
