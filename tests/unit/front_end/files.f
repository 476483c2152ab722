rtl/clock_gate.sv
tests/unit/control/kit_cells.sv
rtl/synchronizer.sv
rtl/async_fifo.sv
rtl/carrier_sine.sv
rtl/sync_separator.sv
rtl/carrier_nco.sv
rtl/decimator.sv
rtl/video_input.sv
