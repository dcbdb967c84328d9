{
  "top": "slc_bank",
  "files": [
    "rtl/slc_bank.v",
    "rtl/slc_bank_bist.v",
    "rtl/slc_bank_intake.v",
    "rtl/slc_bank_out.v",
    "rtl/slc_bist_collar.v",
    "rtl/slc_clock_gate.v",
    "rtl/slc_data_ecc_decode.v",
    "rtl/slc_data_ecc_encode.v",
    "rtl/slc_lfsr.v",
    "rtl/slc_rf_128x64.v",
    "rtl/slc_rf_64x64.v",
    "rtl/slc_sram_256x128.v",
    "rtl/slc_sram_256x32.v",
    "rtl/slc_sram_64x256.v",
    "rtl/slc_subbank.v",
    "rtl/slc_subbank_miss.v",
    "rtl/slc_subbank_out.v",
    "rtl/slc_tag_ecc_decode.v",
    "rtl/slc_tag_ecc_encode.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "slc_tb",
    "files": [
      "rtl/slc_axi_front.v",
      "rtl/slc_clock_mux.v",
      "rtl/slc_control.v",
      "rtl/slc_egress.v",
      "rtl/slc_egress_row.v",
      "rtl/slc_egress_skid.v",
      "rtl/slc_ingress.v",
      "rtl/slc_mem_if.v",
      "rtl/slc_mem_if_queue.v",
      "rtl/slc_policy.v",
      "rtl/slc_regs.v",
      "rtl/slc_reset.v",
      "rtl/slc_shadow.v",
      "rtl/slc_slice.v",
      "rtl/slc_sync2.v",
      "rtl/slc_test_clock.v",
      "rtl/slc_top_bist.v",
      "model/slc_model_pkg.sv",
      "tb/slc_mesh_stop.sv",
      "tb/slc_memory_agent.sv",
      "tb/slc_axi_master.sv",
      "tb/slc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=collide",
      "+test=pressure",
      "+test=ecc +stuck_bit:u_bank0.u_subbank1.u_data_g0_h1.u_cell=151,105,0",
      "+test=policy",
      "+test=shadow",
      "+test=bist",
      "+test=scan",
      "+test=reset",
      "+test=regs",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/slc_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slc_bank.tcl",
    "sdc": [
      "constraints/slc_bank/func.sdc"
    ]
  },
  "goal": {
    "figure": "read_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
