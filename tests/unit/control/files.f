rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/clock_reset.sv
rtl/spi_port.sv
rtl/register_file.sv
rtl/async_fifo.sv
rtl/sram_256x32.sv
rtl/sram_256x48.sv
tests/unit/control/kit_cells.sv
tests/unit/control/window_responder.sv
tests/unit/control/fifo_lane.sv
tests/unit/control/sram_check.sv
tests/unit/control/tb_control.sv
