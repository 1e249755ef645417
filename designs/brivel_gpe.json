{
  "top": "brivel_gpe",
  "files": [
    "rtl/gpe_pkg.sv",
    "rtl/gpe_clock_gate.sv",
    "rtl/gpe_sram_rule.sv",
    "rtl/gpe_sram_matrix.sv",
    "rtl/gpe_sram_counter.sv",
    "rtl/gpe_rule_match.sv",
    "rtl/gpe_rule_stage.sv",
    "rtl/gpe_front.sv",
    "rtl/gpe_admission.sv",
    "rtl/gpe_command.sv",
    "rtl/gpe_counter.sv",
    "rtl/gpe_verdict_queue.sv",
    "rtl/gpe_bist.sv",
    "rtl/gpe_pipe.sv",
    "rtl/gpe_sync.sv",
    "rtl/gpe_reset_sync.sv",
    "rtl/gpe_clock_mux.sv",
    "rtl/gpe_shift_gen.sv",
    "rtl/gpe_reg_slice.sv",
    "rtl/gpe_tap.sv",
    "rtl/gpe_bist_ctrl.sv",
    "rtl/gpe_ahb_slave.sv",
    "rtl/gpe_cmd_fabric.sv",
    "rtl/gpe_cmd_core.sv",
    "rtl/brivel_gpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "brivel_gpe_tb",
    "files": [
      "tb/gpe_model_pkg.sv",
      "tb/brivel_gpe_tb_ahb.sv",
      "tb/brivel_gpe_tb_tap.sv",
      "tb/brivel_gpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=readback",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=tap_reset",
      "+test=bist",
      "+test=bist_one_pipe",
      "+test=out_of_range",
      "+test=registers",
      "+test=tap_basic",
      "+test=shift",
      "+test=fabric_release,core_reset_ports"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/gpe_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "gpe_pipe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/brivel_gpe/setup.tcl",
    "sdc": [
      "constraints/brivel_gpe/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_cycle",
    "claimed": 6.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ]
}