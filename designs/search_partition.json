{
  "top": "search_partition",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/window_bank.sv",
    "rtl/current_bank.sv",
    "rtl/write_path.sv",
    "rtl/packet_table.sv",
    "rtl/search_sequencer.sv",
    "rtl/pixel_aligner.sv",
    "rtl/difference_lanes.sv",
    "rtl/sad_accumulator.sv",
    "rtl/local_best.sv",
    "rtl/search_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "boomslang_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/fifo.sv",
      "rtl/skid_buffer.sv",
      "rtl/reset_control.sv",
      "rtl/recon_steering.sv",
      "rtl/packet_broadcast.sv",
      "rtl/pixel_sum.sv",
      "rtl/weight_divider.sv",
      "rtl/weight_estimator.sv",
      "rtl/exp_golomb_length.sv",
      "rtl/result_merge.sv",
      "rtl/result_queue.sv",
      "rtl/register_file.sv",
      "rtl/ring_node.sv",
      "rtl/boomslang.sv",
      "tb/boomslang_model.sv",
      "tb/boomslang_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=stress +seed=1",
      "+test=rows +seed=2",
      "+test=texture +seed=3",
      "+test=weights +seed=4",
      "+test=field +seed=5",
      "+test=extremes +seed=6",
      "+test=ring +seed=7",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/boomslang_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/search_partition/settings.tcl",
    "sdc": [
      "constraints/search_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_macroblock_at_8",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
