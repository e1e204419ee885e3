{
  "top": "bin_compactor",
  "files": [
    "build/bin_compactor_metal_eco/src/rtl/aare_pkg.sv",
    "build/bin_compactor_metal_eco/src/rtl/clock_gate.sv",
    "build/bin_compactor_metal_eco/src/rtl/sram_1rw_256x64.sv",
    "build/bin_compactor_metal_eco/src/rtl/sram_1r1w_128x64.sv",
    "build/bin_compactor_metal_eco/src/rtl/cmp_header_queue.sv",
    "build/bin_compactor_metal_eco/src/rtl/cmp_pass_control.sv",
    "build/bin_compactor_metal_eco/src/rtl/cmp_queue.sv",
    "build/bin_compactor_metal_eco/src/rtl/cmp_scan.sv",
    "build/bin_compactor_metal_eco/src/rtl/cmp_scatter_slice.sv",
    "build/bin_compactor_metal_eco/src/rtl/bin_compactor.sv"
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
      "rtl/lane_arbiter.sv",
      "rtl/lane_bank.sv",
      "rtl/lane_queue.sv",
      "rtl/lane_readout.sv",
      "rtl/lane_recip.sv",
      "rtl/lane_row.sv",
      "rtl/lane_setup.sv",
      "rtl/lane_walker.sv",
      "rtl/bin_lane.sv",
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
    "instance": "dut.u_compactor",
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
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bin_compactor_func.sdc"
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
