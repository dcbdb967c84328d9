{
  "top": "slc_slice",
  "files": [
    "rtl/slc_axi_front.v",
    "rtl/slc_bank.v",
    "rtl/slc_bank_bist.v",
    "rtl/slc_bank_intake.v",
    "rtl/slc_bank_out.v",
    "rtl/slc_bist_collar.v",
    "rtl/slc_clock_gate.v",
    "rtl/slc_clock_mux.v",
    "rtl/slc_control.v",
    "rtl/slc_data_ecc_decode.v",
    "rtl/slc_data_ecc_encode.v",
    "rtl/slc_egress.v",
    "rtl/slc_egress_row.v",
    "rtl/slc_egress_skid.v",
    "rtl/slc_ingress.v",
    "rtl/slc_lfsr.v",
    "rtl/slc_mem_if.v",
    "rtl/slc_mem_if_queue.v",
    "rtl/slc_policy.v",
    "rtl/slc_regs.v",
    "rtl/slc_reset.v",
    "rtl/slc_rf_128x64.v",
    "rtl/slc_rf_64x64.v",
    "rtl/slc_shadow.v",
    "rtl/slc_slice.v",
    "rtl/slc_sram_256x128.v",
    "rtl/slc_sram_256x32.v",
    "rtl/slc_sram_64x256.v",
    "rtl/slc_subbank.v",
    "rtl/slc_subbank_miss.v",
    "rtl/slc_subbank_out.v",
    "rtl/slc_sync2.v",
    "rtl/slc_tag_ecc_decode.v",
    "rtl/slc_tag_ecc_encode.v",
    "rtl/slc_test_clock.v",
    "rtl/slc_top_bist.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    },
    {
      "port": "axi_clk",
      "period_ns": 1.8018,
      "target_ns": 1.8018
    },
    {
      "port": "test_clk",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slc_tb",
    "files": [
      "model/slc_model_pkg.sv",
      "tb/slc_mesh_stop.sv",
      "tb/slc_memory_agent.sv",
      "tb/slc_axi_master.sv",
      "tb/slc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=collide",
      "+test=pressure",
      "+test=ecc +stuck_bit:u_bank1.u_subbank0.u_data_g1_h1.u_cell=77,101,1 +stuck_bit:u_bank3.u_subbank1.u_tag0.u_cell=21,226,1",
      "+test=policy",
      "+test=shadow",
      "+test=bist",
      "+test=scan +stuck_bit:u_bank3.u_subbank1.u_check_g1.u_cell=150,13,0",
      "+test=reset",
      "+test=regs +coupled_bit:u_control.u_shadow_stack0.u_cell=40,9,200",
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
    "fakeregfile_128x64",
    "slc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slc_slice.tcl",
    "sdc": [
      "constraints/slc_slice/func.sdc"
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
