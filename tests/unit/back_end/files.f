rtl/clock_gate.sv
tests/unit/control/kit_cells.sv
rtl/synchronizer.sv
rtl/async_fifo.sv
rtl/carrier_table.sv
rtl/interpolator.sv
rtl/hilbert_filter.sv
rtl/remixer.sv
rtl/video_output.sv
tests/unit/back_end/tb_back_end.sv
tests/unit/back_end/tb_video_output.sv
