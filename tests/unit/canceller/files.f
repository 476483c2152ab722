rtl/clock_gate.sv
tests/unit/control/kit_cells.sv
rtl/sram_256x32.sv
rtl/tap_unit.sv
rtl/coefficient_bank.sv
rtl/history_sequencer.sv
rtl/canceller.sv
tests/unit/canceller/tb_canceller.sv
