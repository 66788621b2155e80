{
  "top": "pager_chip",
  "files": [
    "rtl/adc_capture.sv",
    "rtl/async_fifo.sv",
    "rtl/boundary_scan.sv",
    "rtl/carrier_loop.sv",
    "rtl/carrier_nco.sv",
    "rtl/checker_monitor.sv",
    "rtl/clock_gate.sv",
    "rtl/correlator_bank.sv",
    "rtl/correlator_lane.sv",
    "rtl/demodulator.sv",
    "rtl/derotator.sv",
    "rtl/halfband_decimator.sv",
    "rtl/hop_controller.sv",
    "rtl/host_interface.sv",
    "rtl/host_registers.sv",
    "rtl/input_stage.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_controller.sv",
    "rtl/parity_two_rail.sv",
    "rtl/pass_sequencer.sv",
    "rtl/peak_search.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_writer.sv",
    "rtl/scan_gate.sv",
    "rtl/sincos_table.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_512x16.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/state_arbiter.sv",
    "rtl/state_init.sv",
    "rtl/symbol_writer.sv",
    "rtl/sync_2ff.sv",
    "rtl/synth_serial.sv",
    "rtl/test_control.sv",
    "rtl/timing_interpolator.sv",
    "rtl/timing_loop.sv",
    "rtl/two_rail_cell.sv",
    "rtl/two_rail_tree.sv",
    "rtl/pager_core.sv",
    "rtl/pager_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "adc_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pager_chip_tb",
    "files": [
      "tb/pager_tb_pkg.sv",
      "tb/adc_source.sv",
      "tb/spi_host.sv",
      "tb/jtag_host.sv",
      "tb/port_monitor.sv",
      "tb/pager_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top",
      "tests/cases/mu_limits"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=banks",
      "+test=miso_phase",
      "+test=random_phase",
      "+test=mbist_resets",
      "+test=init_busy",
      "+test=pattern_parity",
      "+test=drift",
      "+test=mbist_host",
      "+test=scan_en_func",
      "+test=spi_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pager_model/chip.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "sg13g2_IOPadIn",
    "bondpad_70x70"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pager_chip.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}