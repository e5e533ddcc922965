{
  "top": "muslin_chip",
  "files": [
    "rtl/muslin_pkg.sv",
    "rtl/adc_capture.sv",
    "rtl/amplitude_scale.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/complex_mixer.sv",
    "rtl/cordic_vector.sv",
    "rtl/correlator.sv",
    "rtl/mem_bist.sv",
    "rtl/muslin_chip.sv",
    "rtl/muslin_core.sv",
    "rtl/phase_engine.sv",
    "rtl/phase_unwrap.sv",
    "rtl/point_buffer.sv",
    "rtl/port_tx.sv",
    "rtl/range_walk.sv",
    "rtl/reference_store.sv",
    "rtl/reg_bank.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_fifo_read.sv",
    "rtl/sine_table.sv",
    "rtl/spi_core_side.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/table_port.sv",
    "rtl/tone_gen.sv",
    "rtl/vector_normalize.sv"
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
      "tb/adc_source.sv",
      "tb/spi_master.sv",
      "tb/port_receiver.sv",
      "tb/port_monitor.sv",
      "tb/muslin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
