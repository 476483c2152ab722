rtl/sram_256x48.sv
rtl/lms_multiplier.sv
rtl/lms_round.sv
rtl/lms_engine.sv
rtl/averager_window.sv
rtl/reference_averager.sv
tests/unit/lms/tb_lms.sv
