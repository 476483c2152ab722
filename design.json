{
  "top": "dragonet_chip",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/async_fifo.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/clock_reset.sv",
    "rtl/video_input.sv",
    "rtl/sync_separator.sv",
    "rtl/carrier_table.sv",
    "rtl/carrier_sine.sv",
    "rtl/carrier_nco.sv",
    "rtl/decimator.sv",
    "rtl/tap_unit.sv",
    "rtl/coefficient_bank.sv",
    "rtl/history_sequencer.sv",
    "rtl/canceller.sv",
    "rtl/lms_multiplier.sv",
    "rtl/lms_round.sv",
    "rtl/lms_engine.sv",
    "rtl/averager_window.sv",
    "rtl/reference_averager.sv",
    "rtl/interpolator.sv",
    "rtl/hilbert_filter.sv",
    "rtl/remixer.sv",
    "rtl/video_output.sv",
    "rtl/spi_port.sv",
    "rtl/register_file.sv",
    "rtl/dragonet_core.sv",
    "rtl/dragonet_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.407, "target_ns": 7.407},
    {"port": "vid_clk", "period_ns": 37.035, "target_ns": 37.035},
    {"port": "spi_clk", "period_ns": 100.0, "target_ns": 100.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "dragonet_chip_tb",
    "files": [
      "tb/dragonet_tb_pkg.sv",
      "tb/spi_frame_host.sv",
      "tb/video_source.sv",
      "tb/video_output_checker.sv",
      "tb/dragonet_chip_tb.sv"
    ],
    "inc": [],
    "data": ["tb/vectors"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pal",
      "+test=windows",
      "+test=saturation",
      "+test=average_ntsc",
      "+test=average_pal",
      "+test=spi +seed=1",
      "+test=resets +seed=1",
      "+test=reset_sweep +seed=2",
      "+test=starts",
      "+test=drift +seed=1",
      "+test=solve_pal"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dragonet.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
