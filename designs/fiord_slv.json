{
  "top": "fiord_slv",
  "files": [
    "rtl/fiord_pkg.sv",
    "rtl/subnet_pkg.sv",
    "rtl/fiord_clock_gate.sv",
    "rtl/fiord_fma.sv",
    "rtl/fiord_fma_adder.sv",
    "rtl/fiord_fma_multiplier.sv",
    "rtl/fiord_fma_normalizer.sv",
    "rtl/fiord_recip.sv",
    "rtl/fiord_reset_sync.sv",
    "rtl/fiord_slv.sv",
    "rtl/fiord_sram.sv",
    "rtl/fiord_subnet.sv",
    "rtl/fiord_sync.sv",
    "rtl/schur_intake.sv",
    "rtl/schur_program.sv",
    "rtl/schur_sequencer.sv",
    "rtl/schur_store.sv",
    "rtl/subnet_block_buffer.sv",
    "rtl/subnet_conditioning.sv",
    "rtl/subnet_injections.sv",
    "rtl/subnet_lanes.sv",
    "rtl/subnet_link_table.sv",
    "rtl/subnet_regfile.sv",
    "rtl/subnet_sequencer.sv",
    "rtl/subnet_store.sv",
    "rtl/subnet_up_port.sv",
    "rtl/subnet_word_queue.sv",
    "rtl/top_apb_slave.sv",
    "rtl/top_collector.sv",
    "rtl/top_cross_apb.sv",
    "rtl/top_cross_core.sv",
    "rtl/top_distributor.sv",
    "rtl/top_regfile.sv",
    "rtl/top_reset.sv",
    "rtl/top_schur.sv",
    "rtl/top_sequencer.sv",
    "rtl/top_stream_in.sv",
    "rtl/top_stream_out.sv",
    "rtl/top_subnet_port.sv",
    "rtl/top_up_router.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fiord_tb",
    "files": [
      "tb/fiord_model_pkg.sv",
      "tb/fiord_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=star",
      "+test=chain_partial",
      "+test=stiff",
      "+test=apb",
      "+test=status",
      "+test=resets",
      "+test=arithmetic"
    ]
  },
  "macros": [
    "fakeram7_128x64",
    "fiord_subnet"
  ],
  "flow": {
    "config": "flow/fiord_slv/config.mk",
    "sdc": [
      "constraints/fiord_slv.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_solve_cycles",
    "claimed": null
  },
  "spec": "doc/specification.rst",
  "model": "tb/fiord_model_pkg.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
