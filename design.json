{
  "top": "compactor",
  "files": [
    "rtl/compactor_pkg.sv",
    "rtl/sram_256x32.sv",
    "rtl/buffer_select.sv",
    "rtl/offset_table.sv",
    "rtl/digit_histogram.sv",
    "rtl/scatter_queue.sv",
    "rtl/receive_queue.sv",
    "rtl/through_stage.sv",
    "rtl/bank_control.sv",
    "rtl/bank.sv",
    "rtl/lane_buffer.sv",
    "rtl/crossbar_allocator.sv",
    "rtl/crossbar.sv",
    "rtl/drain_unit.sv",
    "rtl/nibble_packer.sv",
    "rtl/size_list.sv",
    "rtl/delta_coder.sv",
    "rtl/axi_write_master.sv",
    "rtl/fill_distributor.sv",
    "rtl/prefix_sum.sv",
    "rtl/chunk_sequencer.sv",
    "rtl/lite_registers.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/compactor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lite_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "compactor_tb",
    "files": [
      "tb/sram_probe.sv",
      "tb/chunk_reference.sv",
      "tb/scene_generator.sv",
      "tb/axi_slave_model.sv",
      "tb/axi_monitor.sv",
      "tb/lite_monitor.sv",
      "tb/bench_report.sv",
      "tb/compactor_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=uniform +then=dense",
      "+test=mesh +then=walk",
      "+test=binorder +then=bin_runs",
      "+test=shapes",
      "+test=axi +seed=3",
      "+test=core_reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=lite_reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+9",
      "+test=latency",
      "+test=settings +seed=11",
      "+test=through +seed=13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram7_256x32",
    "bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/compactor/config.mk",
    "sdc": [
      "constraints/compactor_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunk_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
