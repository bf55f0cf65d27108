{
  "top": "algieba",
  "files": [
    "rtl/dsp_pkg.sv",
    "rtl/agu.sv",
    "rtl/algieba.sv",
    "rtl/alu_slot.sv",
    "rtl/async_fifo.sv",
    "rtl/booth_multiplier.sv",
    "rtl/carry_save_adder.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/data_memory.sv",
    "rtl/dsp_core.sv",
    "rtl/dsp_cpu.sv",
    "rtl/flag_flop.sv",
    "rtl/gpio.sv",
    "rtl/host_regs.sv",
    "rtl/leading_sign_count.sv",
    "rtl/loop_stack.sv",
    "rtl/lsu.sv",
    "rtl/mac_slot.sv",
    "rtl/mbist.sv",
    "rtl/memory_system.sv",
    "rtl/normalize_shifter.sv",
    "rtl/pad_bidir.sv",
    "rtl/pad_input.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/pad_output.sv",
    "rtl/pad_tristate.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/regfile.sv",
    "rtl/reset_request_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/round_saturate.sv",
    "rtl/sequencer.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tdm.sv",
    "rtl/tdm_frame.sv",
    "rtl/tdm_rx.sv",
    "rtl/tdm_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "tdm_bclk",
      "period_ns": 81.38,
      "target_ns": 81.38
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "algieba_tb",
    "files": [
      "model/algieba_asm_pkg.sv",
      "model/algieba_model_pkg.sv",
      "tb/algieba_bench_pkg.sv",
      "tb/algieba_bench_model_pkg.sv",
      "tb/spi_host.sv",
      "tb/tdm_source.sv",
      "tb/tdm_sink.sv",
      "tb/test_bist.sv",
      "tb/test_bypass.sv",
      "tb/test_gpio.sv",
      "tb/test_halt.sv",
      "tb/test_mac.sv",
      "tb/test_resets.sv",
      "tb/test_sequencer.sv",
      "tb/test_spi.sv",
      "tb/test_tdm.sv",
      "tb/test_tx_underrun.sv",
      "tb/test_workload.sv",
      "tb/algieba_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mac",
      "+test=bypass",
      "+test=sequencer",
      "+test=halt",
      "+test=resets",
      "+test=spi",
      "+test=tdm",
      "+test=tx_underrun",
      "+test=bist",
      "+test=gpio"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/algieba_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fir256_cycles",
    "claimed": 136
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Logic and Physical Synthesis Methodology for High Performance VLIW/SIMD DSP Core"
    ]
  }
}
