{
  "top": "aare_bin",
  "files": [
    "rtl/aare_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1rw_256x64.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/lane_arbiter.sv",
    "rtl/lane_bank.sv",
    "rtl/lane_queue.sv",
    "rtl/lane_readout.sv",
    "rtl/lane_recip.sv",
    "rtl/lane_row.sv",
    "rtl/lane_setup.sv",
    "rtl/lane_walker.sv",
    "rtl/bin_lane.sv",
    "build/eco/src/rtl/cmp_header_queue.sv",
    "build/eco/src/rtl/cmp_pass_control.sv",
    "build/eco/src/rtl/cmp_queue.sv",
    "build/eco/src/rtl/cmp_scan.sv",
    "build/eco/src/rtl/cmp_scatter_slice.sv",
    "build/eco/src/rtl/bin_compactor.sv",
    "rtl/top_input_queue.sv",
    "rtl/top_pass_control.sv",
    "rtl/top_port_stage.sv",
    "rtl/top_registers.sv",
    "rtl/top_reset_pin.sv",
    "rtl/top_reset_tap.sv",
    "rtl/aare_bin.sv"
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
      "build/eco/src/tb/aare_ref_pkg.sv",
      "build/eco/src/tb/aare_bin_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=random +seed=1 +cases=build/eco/src/tests/cases",
      "+test=random +seed=2 +cases=build/eco/src/tests/cases",
      "+test=fill +cases=build/eco/src/tests/cases",
      "+test=banks +cases=build/eco/src/tests/cases",
      "+test=config +cases=build/eco/src/tests/cases",
      "+test=edge +cases=build/eco/src/tests/cases",
      "+test=full +cases=build/eco/src/tests/cases",
      "+test=reset +cases=build/eco/src/tests/cases",
      "+test=regs +cases=build/eco/src/tests/cases",
      "+test=random +seed=67 +cases=build/eco/src/tests/cases",
      "+test=random +seed=945 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/aare_ref_pkg.sv",
  "macros": [
    "bin_lane",
    "bin_compactor",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/aare_bin_func.sdc"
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
