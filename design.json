{
  "top": "baliem_l1d",
  "files": [
    "rtl/l1d_pkg.sv",
    "rtl/l1d_secded_pkg.sv",
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_axi_clock.sv",
    "rtl/l1d_secded_encode.sv",
    "rtl/l1d_secded_decode.sv",
    "rtl/l1d_data_ram.sv",
    "rtl/l1d_tag_ram.sv",
    "rtl/l1d_array_copy.sv",
    "rtl/l1d_result_queue.sv",
    "rtl/l1d_plru.sv",
    "rtl/l1d_error_log.sv",
    "rtl/l1d_load_pipe.sv",
    "rtl/l1d_store_buffer.sv",
    "rtl/l1d_fill_buffer.sv",
    "rtl/l1d_tag_control.sv",
    "rtl/l1d_csr.sv",
    "rtl/l1d_bus_stages.sv",
    "rtl/baliem_l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_baliem_l1d",
    "files": [
      "tb/l1d_ref_model.sv",
      "tb/tb_baliem_l1d.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=miss_fill +seed=1",
      "+test=store_buffer +seed=1",
      "+test=invalidate +seed=1",
      "+test=error_inject +seed=1",
      "+test=error_count +seed=1",
      "+test=way_disable +seed=1",
      "+test=back_pressure +seed=1",
      "+test=core_reset +seed=1",
      "+test=csr_reset +seed=1",
      "+test=cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/l1d_ref_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/baliem_l1d_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Storage Systems of Mainframes",
      "Study of Implementation Method of Data Cache for Superscalar Processors"
    ]
  }
}
