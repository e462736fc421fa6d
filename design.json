{
  "top": "rangpur_pfb",
  "files": [
    "rtl/pfb_clock_gate.sv",
    "rtl/pfb_cordic_step.sv",
    "rtl/pfb_corr.sv",
    "rtl/pfb_corr_products.sv",
    "rtl/pfb_corr_requant.sv",
    "rtl/pfb_corr_sequencer.sv",
    "rtl/pfb_csr.sv",
    "rtl/pfb_csr_clk_side.sv",
    "rtl/pfb_csr_reg_side.sv",
    "rtl/pfb_fft.sv",
    "rtl/pfb_fft_butterfly.sv",
    "rtl/pfb_fft_delay.sv",
    "rtl/pfb_fft_position.sv",
    "rtl/pfb_fft_stage.sv",
    "rtl/pfb_fft_twiddle.sv",
    "rtl/pfb_fft_twiddle16_rom.sv",
    "rtl/pfb_fft_twiddle64_rom.sv",
    "rtl/pfb_fir.sv",
    "rtl/pfb_fir_window.sv",
    "rtl/pfb_input.sv",
    "rtl/pfb_jones.sv",
    "rtl/pfb_jones_dot.sv",
    "rtl/pfb_jones_sum.sv",
    "rtl/pfb_output.sv",
    "rtl/pfb_reset_sync.sv",
    "rtl/pfb_solver.sv",
    "rtl/pfb_solver_normalize.sv",
    "rtl/pfb_solver_update.sv",
    "rtl/pfb_sram_1p64x64.sv",
    "rtl/pfb_sram_2p256x16.sv",
    "rtl/pfb_sram_2p256x32.sv",
    "rtl/pfb_sync.sv",
    "rtl/rangpur_pfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.1428,
      "target_ns": 7.1428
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
    "top": "rangpur_pfb_tb",
    "files": [
      "tb/rangpur_pfb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/gaps.hex",
      "tests/cases/framing.hex",
      "tests/cases/clk_reset.hex",
      "tests/cases/reg_reset.hex",
      "tests/cases/collisions.hex",
      "tests/cases/solver.hex",
      "tests/cases/fft.hex",
      "tests/cases/sums.hex",
      "tests/cases/config.hex"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=framing",
      "+test=clk_reset",
      "+test=reg_reset",
      "+test=min_reset",
      "+test=collisions",
      "+test=solver",
      "+test=fft",
      "+test=sums",
      "+test=config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pfb_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rangpur_pfb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_swap_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
