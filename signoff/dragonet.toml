include = "signoff/dragonet.limits.toml"
design = "design.json"
patience = 3

# the build folder, so that a layout built elsewhere can be judged (-D build=FOLDER)
[vars]
build = "build"

[files]
synth = "$build/synth/dragonet_chip.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

# Release 1.7 is release 1.6's final layout with the grid generator's via arrays over the pads
# taken out and the metal layers filled again; release 1.6 is a metal-only function ECO on release
# 1.5's layout, which is a metal-only ECO on release 1.4's. All three are rebuilt from their commits
# and held to signoff-19's, signoff-21's and signoff-22's DEFs by digest (make base-check). The
# check holds every listed layer, so the list names every layer of the DEF but those of the removed
# via arrays, TopMetal1, TopVia2 and TopMetal2. Releases 1.4 to 1.6 kept release 1.3's board pinout, so ports and pin
# order against release 1.6 keep that pinout too.
[frozen]
start = "$build/flow/release16.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1"]
reason = "via arrays over the pads that break the kit's TopVia2 rules removed, no other change to the database"

# The layout holds the pad cells and the flow's bond pads, which the kit's list of LEFs lacks.
# Their models come with the kit, so they are not listed as macros.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# The extra rules run on one core each, and a release of over 10,000 cells leaves them out, so
# every run leaves them out as well.
[decks]
extra_rules = false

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

# clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_video_input.u_input_fifo.wr_gray", "u_core.u_video_input.u_input_fifo.rd_gray", "u_core.u_video_output.u_fifo.wr_gray", "u_core.u_video_output.u_fifo.rd_gray"]
reason = "Gray-coded pointers of the input and output FIFOs, one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_port.req_toggle", "u_core.u_register_file.spi_ack_toggle", "u_core.u_video_input.overflow_toggle", "u_core.u_video_output.underflow_toggle"]
reason = "toggles of the SPI request and acknowledge handshake and of the FIFO overflow and underflow events"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sync_separator.clamp_gate", "u_core.u_video_output.flush_request", "u_core.u_video_output.flushed", "u_core.u_video_output.started", "u_core.u_video_output.pipe_fresh"]
reason = "level flags that stay in one state for many cycles of the receiving clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core.u_clock_reset.video_reset_hold_n", "u_core.u_video_input.core_alive", "u_core.u_video_input.write_enable", "u_core.u_video_output.core_active", "u_core.u_video_output.vid_active"]
reason = "reset chains: each request clears only a reset synchronizer, whose release is synchronized"

# The raw reset clears every register at once, so it is no synchronizer chain. Its release
# reaches the core_clk and vid_clk registers through their reset synchronizers. The SPI port
# takes it directly, which is safe because spi_clk does not run outside a frame and the armed
# flag drops a frame that is under way at the release.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
reason = "asynchronous assertion in every domain, release synchronized in core_clk and vid_clk, and taken directly by the SPI port, which sees no spi_clk edge outside a frame and drops a frame under way at the release by its armed flag"

# In test mode the reset multiplexers pass the raw reset to every register, and with scan_en free
# the shift mode also times the capture cycle, whose functional paths carry it to data pins.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "raw reset in test mode: the tester holds it inactive through shift and capture and moves it only with scan_clk stopped, and the shift constraints bound its delay to 50 ns"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_video_input.u_input_fifo.storage", "u_core.u_video_output.u_fifo.storage"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_port.req_addr", "u_core.u_spi_port.req_wdata", "u_core.u_spi_port.req_write", "u_core.u_register_file.spi_ack_rdata"]
reason = "SPI address, data and direction held while the request toggle is in flight, and read data held while the acknowledge toggle is"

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
input_ns = [2.0, 20.0]

[[timing.port]]
name = ["vout_*", "adc_clamp", "irq"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# the miso register launches on the falling edge in shift mode as well
[[timing.port]]
name = ["spi_miso"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# hand-off tables, each written to build/reports by make reports and committed under doc/handoff

[[rebuilt]]
committed = "doc/handoff/pad_list.rst"
built = "$build/reports/pad_list.rst"

# built by make signoff from a timing run of this command ahead of the whole run
[[rebuilt]]
committed = "doc/handoff/io_budgets.rst"
built = "$build/reports/io_budgets.rst"

# planted faults of this design's own hazards

[[fault]]
name = "update_bus_fix_out"
patch = "tests/faults/update_bus_fix_out.patch"
command = "make unit-lms"
says = "enable_take: FAIL"

[[fault]]
name = "synchronizer_stage_dropped"
patch = "tests/faults/synchronizer_stage_dropped.patch"
build = "make fault-netlist-def"
fails = "crossings:synchroniser/u_core.u_spi_port.req_toggle"

[[fault]]
name = "clock_gate_test_enable_on_test_mode"
build = "python3 tests/cases/clock_gate_test_pin.py --netlist build/flow/results/ihp-sg13g2/dragonet/eco17/6_final.v --pad pad_test_mode --gate u_core.u_canceller.u_slot_start_gate.gate_cell --output build/flow/results/ihp-sg13g2/dragonet/eco17/6_final.v"
command = "make scan-capture"
says = "SCAN CAPTURE FAIL"
needs = ["build/flow/results/ihp-sg13g2/dragonet/eco17/6_final.v", "build/flow/reports/ihp-sg13g2/dragonet/base/scan_chains.rpt"]
