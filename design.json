{
  "top": "trk",
  "files": [
    "rtl/trk_clock_gate.sv",
    "rtl/trk_sync.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_sram_2p.sv",
    "rtl/trk_sram_1p.sv",
    "rtl/trk_lane.sv",
    "rtl/trk_regfile.sv",
    "rtl/trk_recip_seed.sv",
    "rtl/trk_schedule_rom.sv",
    "rtl/trk_datapath.sv",
    "rtl/trk_sequencer.sv",
    "rtl/trk_state_port.sv",
    "rtl/trk_dump_buffer.sv",
    "rtl/trk_ingest.sv",
    "rtl/trk_nco.sv",
    "rtl/trk_fifo_write.sv",
    "rtl/trk_fifo_read.sv",
    "rtl/trk_fifo_clear.sv",
    "rtl/trk_packet_parser.sv",
    "rtl/trk_packet_commit.sv",
    "rtl/trk_packet_builder.sv",
    "rtl/trk_packet_status.sv",
    "rtl/trk_packet.sv",
    "rtl/trk_fabric_if.sv",
    "rtl/trk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.982,
      "target_ns": 6.982
    },
    {
      "port": "fab_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trk_tb",
    "files": [
      "tb/trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=overlap",
      "+test=cmdstall",
      "+test=handover",
      "+test=boundary35",
      "+test=echo",
      "+test=errors",
      "+test=fabreset",
      "+test=corereset",
      "+test=fabcut",
      "+test=releaserace",
      "+test=handoverbusy"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/trk_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/trk_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_epoch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}