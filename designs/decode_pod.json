{
  "top": "decode_pod",
  "files": [
    "rtl/bit_intake.sv",
    "rtl/bit_lane.sv",
    "rtl/bit_recovery.sv",
    "rtl/bit_timing.sv",
    "rtl/can_stuff_scan.sv",
    "rtl/carry_select.sv",
    "rtl/carry_tree.sv",
    "rtl/chunk_builder.sv",
    "rtl/chunk_server.sv",
    "rtl/clock_gate.sv",
    "rtl/decode_pod.sv",
    "rtl/frame_decoder.sv",
    "rtl/frame_segment.sv",
    "rtl/packet_writer.sv",
    "rtl/pod_registers.sv",
    "rtl/pod_reset_control.sv",
    "rtl/record_ingest.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/synchronizer.sv",
    "rtl/threshold.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_bit",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_core",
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
      "port": "rst_bit_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "decode_engine_tb",
    "files": [
      "rtl/axil_registers.sv",
      "rtl/clock_buffer.sv",
      "rtl/clock_mux.sv",
      "rtl/clock_reset_unit.sv",
      "rtl/decode_engine.sv",
      "rtl/packet_arbiter.sv",
      "rtl/predicate_matcher.sv",
      "rtl/result_fifo.sv",
      "tb/decode_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=protocols",
      "+test=workload",
      "+test=latency",
      "+test=frameheavy",
      "+test=heavy_bits",
      "+test=backpressure",
      "+test=config_live",
      "+test=reset_single",
      "+test=reset_length",
      "+test=corners",
      "+test=timebase_guard"
    ],
    "instance": "dut.u_pod0"
  },
  "spec": "doc/specification.rst",
  "model": "model/dolly/decode.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pod/config.mk",
    "sdc": [
      "constraints/decode_pod.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_record_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}