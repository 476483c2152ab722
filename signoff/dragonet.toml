include = "signoff/dragonet.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/dragonet_chip.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"

[[timing.macro_pin]]
name = ["pad_vout_data*/pad", "pad_vout_hs/pad", "pad_vout_vs/pad", "pad_vout_field/pad", "pad_adc_clamp/pad", "pad_spi_miso/pad", "pad_irq/pad", "pad_scan_out*/pad"]
reason = "the board's 10 pF load is above the output pad's Liberty max_capacitance of 2.1 pF but inside its delay tables, which reach 15 pF"

# pins that the specification budgets in one mode only, timed in the other as the tester or board drives them

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["adc_data*", "spi_mosi", "spi_cs_n"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["vout_*", "adc_clamp", "spi_miso", "irq"]
modes = ["shift"]
output_ns = [0.0, 20.0]
