{
  "top": "dsr_lane",
  "files": [
    "rtl/common/dsr_pkg.sv",
    "rtl/common/dsr_gather_scheduler.sv",
    "rtl/common/dsr_interpolator.sv",
    "rtl/common/dsr_lane.sv",
    "rtl/common/dsr_lerp.sv",
    "rtl/common/dsr_plane_writer.sv",
    "rtl/common/dsr_tap_aligner.sv",
    "rtl/common/dsr_walker.sv",
    "rtl/ihp/clock_gate.sv",
    "rtl/ihp/slab_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "isabela_dsr_tb",
    "files": [
      "release/1.3/rtl/common/dsr_geometry_setup.sv",
      "release/1.3/rtl/common/dsr_pixel_distribution.sv",
      "eco/rtl/common/dsr_register_file.sv",
      "release/1.3/rtl/common/dsr_register_port.sv",
      "rtl/common/dsr_voxel_alignment.sv",
      "release/1.3/rtl/common/isabela_dsr.sv",
      "rtl/ihp/clock_mux.sv",
      "rtl/ihp/fifo_ram.sv",
      "rtl/ihp/reset_synchronizer.sv",
      "release/1.3/rtl/ihp/revision_code.sv",
      "rtl/ihp/synchronizer.sv",
      "tb/dsr_reference.sv",
      "release/1.3/tb/dsr_outcomes.sv",
      "release/1.3/tb/isabela_dsr_tb.sv"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +revision=00000201",
      "+test=registers +revision=00000201",
      "+test=resets +revision=00000201",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7 +revision=00000201",
      "+test=framing +revision=00000201",
      "+test=stalls +revision=00000201",
      "+test=stalls +seed=3 +revision=00000201",
      "+test=range +revision=00000201",
      "+test=geometry_begin +revision=00000201",
      "+test=stacks +revision=00000201",
      "+test=credit +revision=00000201",
      "+test=two_closes +revision=00000201"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/dsr_reference.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dsr_lane/config.tcl",
    "sdc": [
      "constraints/dsr_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_voxels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
