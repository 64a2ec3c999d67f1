{
  "top": "wfbp_part",
  "files": [
    "rtl/wfbp_sync.v",
    "rtl/wfbp_clock_gate.v",
    "rtl/wfbp_sram_256x64.v",
    "rtl/wfbp_walk.v",
    "rtl/wfbp_lane_write_queue.v",
    "rtl/wfbp_lane_rays.v",
    "rtl/wfbp_lane_interp.v",
    "rtl/wfbp_lane_weight.v",
    "rtl/wfbp_lane.v",
    "rtl/wfbp_divider_stage.v",
    "rtl/wfbp_normalizer.v",
    "rtl/wfbp_voxel_acc.v",
    "rtl/wfbp_chain.v",
    "rtl/wfbp_part.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wfbp_tb",
    "files": [
      "rtl/wfbp_reset_sync.v",
      "rtl/wfbp_regs_core.v",
      "rtl/wfbp_regs.v",
      "rtl/wfbp_geometry.v",
      "rtl/wfbp_distributor.v",
      "rtl/wfbp_collector_buffer.v",
      "rtl/wfbp_collector.v",
      "rtl/wfbp_top.v",
      "tb/wfbp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=burst",
      "+test=angles",
      "+test=crop_error",
      "+test=two_pass",
      "+test=stalls",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=flush"
    ],
    "instance": "dut.u_part0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/wfbp_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wfbp_part/setup.tcl",
    "sdc": [
      "constraints/wfbp_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "rays_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
