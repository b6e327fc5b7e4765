{
  "top": "rake_part",
  "files": [
    "rtl/common/rake_pkg.sv",
    "rtl/common/rake_sync.sv",
    "rtl/ihp/rake_clock_gate.sv",
    "rtl/ihp/rake_sram_sp1024x64.sv",
    "rtl/ihp/rake_sram_tp512x32.sv",
    "rtl/part/rake_chest.sv",
    "rtl/part/rake_code_gen.sv",
    "rtl/part/rake_combiner.sv",
    "rtl/part/rake_despreader.sv",
    "rtl/part/rake_finger.sv",
    "rtl/part/rake_part.sv",
    "rtl/part/rake_part_dsp.sv",
    "rtl/part/rake_part_regs.sv",
    "rtl/part/rake_part_reset.sv",
    "rtl/part/rake_readout.sv",
    "rtl/part/rake_samp_ctrl.sv",
    "rtl/part/rake_sir.sv",
    "rtl/part/rake_sym_buffer.sv",
    "rtl/part/rake_sym_writer.sv",
    "rtl/part/rake_user_timing.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.016,
      "target_ns": 10.016
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rake_tb",
    "files": [
      "rtl/top/rake_apb_core.sv",
      "rtl/top/rake_apb_slave.sv",
      "rtl/top/rake_bus_join.sv",
      "rtl/top/rake_fht.sv",
      "rtl/top/rake_merger.sv",
      "rtl/top/rake_part_port.sv",
      "rtl/top/rake_queue.sv",
      "rtl/top/rake_samp_bcast.sv",
      "rtl/top/rake_skid.sv",
      "rtl/top/rake_tfci.sv",
      "rtl/top/rake_top.sv",
      "rtl/top/rake_top_reset.sv",
      "rtl/top/rake_tpc.sv",
      "model/rake_model_pkg.sv",
      "tb/rake_tb_pkg.sv",
      "tb/rake_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=apb_regs",
      "+test=resets",
      "+test=workload",
      "+test=stall_over"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rake_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rake_part/config.mk",
    "sdc": [
      "flow/sdc/rake_part.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
