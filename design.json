{
  "top": "vdec",
  "files": [
    "rtl/vdec_clock_gate.sv",
    "rtl/vdec_coef_buffer.sv",
    "rtl/vdec_dequant.sv",
    "rtl/vdec_dequant_lane.sv",
    "rtl/vdec_dispatch.sv",
    "rtl/vdec_engine.sv",
    "rtl/vdec_engine_codeword.sv",
    "rtl/vdec_engine_fifo.sv",
    "rtl/vdec_idct.sv",
    "rtl/vdec_idct_multiply.sv",
    "rtl/vdec_idct_output.sv",
    "rtl/vdec_idct_pass.sv",
    "rtl/vdec_inverse_scan.sv",
    "rtl/vdec_quant_matrix.sv",
    "rtl/vdec_reader.sv",
    "rtl/vdec_reg_bridge.sv",
    "rtl/vdec_regs.sv",
    "rtl/vdec_reset_sync.sv",
    "rtl/vdec_sram_256x32.sv",
    "rtl/vdec_sram_512x32.sv",
    "rtl/vdec_sync.sv",
    "rtl/vdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdec_tb",
    "files": [
      "tb/vdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=sizes",
      "+test=damaged",
      "+test=quant",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vdec_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/vdec_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
