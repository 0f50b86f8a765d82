{
  "top": "nvc_channel",
  "files": [
    "rtl/nvc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/bch_encoder.sv",
    "rtl/bch_syndrome.sv",
    "rtl/bch_chien.sv",
    "rtl/bch_correct.sv",
    "rtl/onfi_sequencer.sv",
    "rtl/onfi_datapath.sv",
    "rtl/channel_control.sv",
    "rtl/nvc_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tinamou_nvc_tb",
    "files": [
      "rtl/bm_solver.sv",
      "rtl/solver_slice.sv",
      "rtl/solver_arbiter.sv",
      "rtl/striper.sv",
      "rtl/gatherer.sv",
      "rtl/block_allocator.sv",
      "rtl/map_group.sv",
      "rtl/vault_control.sv",
      "rtl/reg_file.sv",
      "rtl/sram_1p_256x32.sv",
      "rtl/tinamou_nvc.sv",
      "model/bch_model_pkg.sv",
      "model/format_model_pkg.sv",
      "tb/nand_die_model.sv",
      "tb/nand_channel_model.sv",
      "tb/axil_master.sv",
      "tb/axis_source.sv",
      "tb/axis_sink.sv",
      "tb/tinamou_nvc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=uncorrectable",
      "+test=factory_bad",
      "+test=program_fail",
      "+test=power_fail",
      "+test=record_errors",
      "+test=restore_length",
      "+test=contention",
      "+test=resets",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=control"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bch_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nvc_channel/config.mk",
    "sdc": [
      "constraints/nvc_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dump_cycles_per_codeword",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
