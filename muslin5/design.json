{
  "top": "muslin_chip",
  "files": [
    "build/muslin5/src/rtl/muslin_pkg.sv",
    "build/muslin5/src/rtl/adc_capture.sv",
    "build/muslin5/src/rtl/amplitude_scale.sv",
    "build/muslin5/src/rtl/clock_gate.sv",
    "build/muslin5/src/rtl/clock_mux.sv",
    "build/muslin5/src/rtl/clock_reset.sv",
    "build/muslin5/src/rtl/complex_mixer.sv",
    "build/muslin5/src/rtl/cordic_vector.sv",
    "build/muslin5/src/rtl/correlator.sv",
    "build/muslin5/src/rtl/mem_bist.sv",
    "build/muslin5/src/rtl/muslin_chip.sv",
    "build/muslin5/src/rtl/muslin_core.sv",
    "build/muslin5/src/rtl/phase_engine.sv",
    "build/muslin5/src/rtl/phase_unwrap.sv",
    "build/muslin5/src/rtl/point_buffer.sv",
    "build/muslin5/src/rtl/port_tx.sv",
    "build/muslin5/src/rtl/range_walk.sv",
    "build/muslin5/src/rtl/reference_store.sv",
    "build/muslin5/src/rtl/reg_bank.sv",
    "build/muslin5/src/rtl/reset_sync.sv",
    "build/muslin5/src/rtl/sample_fifo_read.sv",
    "build/muslin5/src/rtl/sine_table.sv",
    "build/muslin5/src/rtl/spi_core_side.sv",
    "build/muslin5/src/rtl/spi_slave.sv",
    "build/muslin5/src/rtl/sram_512x16.sv",
    "build/muslin5/src/rtl/sram_512x64.sv",
    "build/muslin5/src/rtl/sync_2ff.sv",
    "build/muslin5/src/rtl/table_port.sv",
    "build/muslin5/src/rtl/tone_gen.sv",
    "build/muslin5/src/rtl/vector_normalize.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "muslin_tb",
    "files": [
      "build/muslin5/src/tb/adc_source.sv",
      "build/muslin5/src/tb/spi_master.sv",
      "build/muslin5/src/tb/port_receiver.sv",
      "build/muslin5/src/tb/port_monitor.sv",
      "build/muslin5/src/tb/muslin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/muslin5"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stress +seed=1",
      "+test=idle +seed=1",
      "+test=long_point +seed=1",
      "+test=saturation +seed=1",
      "+test=reference +seed=1",
      "+test=spi_tables +seed=1",
      "+test=bist +seed=1",
      "+test=backpressure +seed=1",
      "+test=resets +seed=1",
      "+test=overrun +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/muslin.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_point_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
