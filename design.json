{
  "top": "lazulite_tte",
  "files": [
    "rtl/common/tte_pkg.sv",
    "rtl/common/tte_clock_gate.sv",
    "rtl/common/tte_ram_128x64.sv",
    "rtl/common/tte_ram_64x256.sv",
    "rtl/common/tte_reset_sync.sv",
    "rtl/common/tte_sync.sv",
    "rtl/cluster/tte_bank.sv",
    "rtl/cluster/tte_bank_arbiter.sv",
    "rtl/cluster/tte_class_sums.sv",
    "rtl/cluster/tte_cluster.sv",
    "rtl/cluster/tte_command_port.sv",
    "rtl/cluster/tte_lane.sv",
    "rtl/cluster/tte_node_compare.sv",
    "rtl/cluster/tte_result_port.sv",
    "rtl/cluster/tte_return_crossbar.sv",
    "rtl/cluster/tte_thread_picker.sv",
    "rtl/top/lazulite_tte.sv",
    "rtl/top/tte_band_stage.sv",
    "rtl/top/tte_dispatcher.sv",
    "rtl/top/tte_node_loader.sv",
    "rtl/top/tte_reg_core.sv",
    "rtl/top/tte_reg_front.sv",
    "rtl/top/tte_reset_seq.sv",
    "rtl/top/tte_result_path.sv",
    "rtl/top/tte_result_queue.sv",
    "rtl/top/tte_sample_buffer.sv",
    "rtl/top/tte_stream_in.sv",
    "rtl/top/tte_sum_fifo.sv",
    "rtl/top/tte_tag_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ck_reg",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tte_tb",
    "files": [
      "tb/tte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=reload +reg_period_ns=10.07 +reg_phase_ns=4.113",
      "+test=registers",
      "+test=reset_core +reg_period_ns=9.93 +reg_phase_ns=6.271 +seed=2",
      "+test=reset_reg +reg_period_ns=10.07 +reg_phase_ns=1.459 +seed=3",
      "+test=packets",
      "+test=classes",
      "+test=fullcluster",
      "+test=forest +reg_period_ns=9.95 +seed=4",
      "+test=loop",
      "+test=timing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tte_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "tte_cluster"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lazulite_tte/setup.tcl",
    "sdc": [
      "constraints/lazulite_tte.func.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_cycles_per_sample_at_4_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "52.5 TOPS/W 1.7GHz Reconfigurable XGBoost Inference Accelerator based on Modular-Unit-Tree with Dynamic Data and Compute Gating"
    ]
  }
}
