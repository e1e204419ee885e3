{
  "top": "bin_lane",
  "files": [
    "build/bin_lane_metal_eco/src/rtl/aare_pkg.sv",
    "build/bin_lane_metal_eco/src/rtl/clock_gate.sv",
    "build/bin_lane_metal_eco/src/rtl/sram_1rw_256x64.sv",
    "build/bin_lane_metal_eco/src/rtl/sram_1r1w_128x64.sv",
    "build/bin_lane_metal_eco/src/rtl/lane_arbiter.sv",
    "build/bin_lane_metal_eco/src/rtl/lane_bank.sv",
    "build/bin_lane_metal_eco/src/rtl/lane_queue.sv",
    "build/bin_lane_metal_eco/src/rtl/lane_readout.sv",
    "build/bin_lane_metal_eco/src/rtl/lane_recip.sv",
    "build/bin_lane_metal_eco/src/rtl/lane_row.sv",
    "build/bin_lane_metal_eco/src/rtl/lane_setup.sv",
    "build/bin_lane_metal_eco/src/rtl/lane_walker.sv",
    "build/bin_lane_metal_eco/src/rtl/bin_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "aare_bin_tb",
    "files": [
      "rtl/cmp_header_queue.sv",
      "rtl/cmp_pass_control.sv",
      "rtl/cmp_queue.sv",
      "rtl/cmp_scan.sv",
      "rtl/cmp_scatter_slice.sv",
      "rtl/bin_compactor.sv",
      "rtl/top_input_queue.sv",
      "rtl/top_pass_control.sv",
      "rtl/top_port_stage.sv",
      "rtl/top_registers.sv",
      "rtl/top_reset_pin.sv",
      "rtl/top_reset_tap.sv",
      "rtl/aare_bin.sv",
      "tb/aare_ref_pkg.sv",
      "tb/aare_bin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fill",
      "+test=banks",
      "+test=config",
      "+test=edge",
      "+test=full",
      "+test=reset",
      "+test=regs",
      "+test=random +seed=67",
      "+test=random +seed=945"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/aare_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bin_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
