FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
BASE_NETLIST = $(abspath $(FLOW_BUILD)/../synth_base/dragonet_chip.v)

# Release 1.4's layout must rebuild byte for byte as the ECOs' base, so every goal that builds
# it turns the scan_out gate off, since its chains end on the pads, keeps the grid generator's via
# arrays over the pads, synthesizes release 1.4's RTL, and reads release 1.4's functional
# constraints, whose scan_out bound and hold exception match no path once the pads are gated.
# flow/base/release14_func.sdc is constraints/func.sdc of a8159cf, and flow/base/rtl holds the
# files of a8159cf's RTL that release 1.6 changed, each written by git show.
RELEASE14_SDC = $(FLOW_ROOT)/flow/base/release14_func.sdc
BASE_RTL_CHANGED = rtl/canceller.sv rtl/reference_averager.sv
BASE_RTL_FILES = $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(BASE_RTL_CHANGED)),flow/base/$(file),$(file)))
# Any other goal that reads the release's layout, such as a single check after make gds, needs
# RELEASE_LAYOUT=1, or make takes the layout from synthesis as its base and rebuilds it.
BASE_LAYOUT_GOALS = gds eco-scanout eco-function eco-rules base-check signoff

ifneq ($(filter $(BASE_LAYOUT_GOALS),$(MAKECMDGOALS))$(RELEASE_LAYOUT),)
export SCAN_OUT_GATE = 0
export PAD_VIAS_KEPT = 1
export FLOW_SDC = $(RELEASE14_SDC)
export FLOW_NETLIST = $(BASE_NETLIST)
endif

FLOW_NETLIST ?= $(FLOW_ROOT)/build/synth/dragonet_chip.v
FLOW_SDC ?= $(FLOW_ROOT)/constraints/func.sdc
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/dragonet/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/dragonet/base
ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/dragonet/eco15
FUNCTION_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/dragonet/eco16
RULES_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/dragonet/eco17
FINAL_RESULTS = $(RULES_RESULTS)
PYTHON ?= python3
LAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))

include $(FLOW_ROOT)/tools/flow_tools.mk

PLATFORM_ROOT = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
FLOW_LEFS = $(PLATFORM_ROOT)/lef/sg13g2_tech.lef $(PLATFORM_ROOT)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_ROOT)/lef/sg13g2_io.lef $(PLATFORM_ROOT)/lef/bondpad_70x70.lef $(SRAM_LEFS)

FLOW_VARIABLES = DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
	DRAGONET_ROOT=$(FLOW_ROOT) DRAGONET_BUILD=$(FLOW_BUILD) \
	DRAGONET_NETLIST=$(FLOW_NETLIST) DRAGONET_SDC=$(FLOW_SDC) \
	NUM_CORES=$(PNR_THREADS) $(PNR_FLOW_VARIABLES)

# synthesis runs outside the stock flow, so its steps are marked as made
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(FLOW_VARIABLES) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_BUILD)/floorplan.mk \
	$(addprefix $(FLOW_ROOT)/flow/,config.mk pads.tcl pad_ring.tcl tracks.tcl scan_swap.tcl \
	macro_place.tcl rows.tcl pdn.tcl pad_straps.tcl pad_vias.tcl supply_check.tcl)
PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb \
	$(addprefix $(FLOW_ROOT)/flow/,scan_stitch.tcl place_repair.tcl place_report.tcl)

.PHONY: floorplan place check-floorplan

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.def $(FLOW_BUILD)/placed.png

# the core side of the outline chosen from the trial placements (specification, Floorplan)
FLOORPLAN_CORE_SIDE ?= 1416

$(FLOW_BUILD)/floorplan.mk: $(FLOW_NETLIST) $(FLOW_ROOT)/flow/floorplan.py $(FLOW_ROOT)/flow/pads.tcl
	mkdir -p $(FLOW_BUILD)
	$(PYTHON) $(FLOW_ROOT)/flow/floorplan.py --netlist $(FLOW_NETLIST) --pads $(FLOW_ROOT)/flow/pads.tcl \
		$(addprefix --lef ,$(FLOW_LEFS)) --core-side $(FLOORPLAN_CORE_SIDE) --output $@

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOORPLAN_INPUTS)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan

$(FLOW_RESULTS)/3_place.def: $(PLACE_INPUTS)
	$(FLOW_MAKE) do-place

$(FLOW_BUILD)/placed.png: $(FLOW_RESULTS)/3_place.def $(FLOW_ROOT)/flow/picture.py
	$(LAYOUT_PYTHON) $(FLOW_ROOT)/flow/picture.py --def $< $(addprefix --lef ,$(FLOW_LEFS)) \
		--png $@

check-floorplan: $(FLOW_RESULTS)/3_place.def
	$(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --def $< --config $(FLOW_ROOT)/flow/config.mk \
		--floorplan $(FLOW_BUILD)/floorplan.mk --pads $(FLOW_ROOT)/flow/pads.tcl \
		--interface $(FLOW_ROOT)/doc/interface.rst $(addprefix --lef ,$(FLOW_LEFS)) \
		> $(FLOW_BUILD)/check_floorplan.log; status=$$?; grep -v '^pass' $(FLOW_BUILD)/check_floorplan.log; exit $$status

# the floorplan check on two bad floorplans of the same placement: the core moved by 10 um, and
# the core cut to 95% of its side, which pushes the utilization over the ceiling; then the same
# placement judged with the scan_out gate off, which must fail every chain that it ends
FLOORPLAN_BAD_DIR = $(FLOW_BUILD)/floorplan_bad

.PHONY: check-floorplan-bad

check-floorplan-bad: $(FLOW_RESULTS)/3_place.def
	mkdir -p $(FLOORPLAN_BAD_DIR)
	awk '/^export CORE_AREA/ {$$4 += 10; $$6 += 10} {print}' $(FLOW_BUILD)/floorplan.mk > $(FLOORPLAN_BAD_DIR)/moved.mk
	awk '/^export CORE_AREA/ {$$6 = $$4 + 0.95 * ($$6 - $$4); $$7 = $$5 + 0.95 * ($$7 - $$5)} {print}' \
		$(FLOW_BUILD)/floorplan.mk > $(FLOORPLAN_BAD_DIR)/small.mk
	for case in moved:outline small:utilization; do \
		$(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --def $< --config $(FLOW_ROOT)/flow/config.mk \
			--floorplan $(FLOORPLAN_BAD_DIR)/$${case%%:*}.mk --pads $(FLOW_ROOT)/flow/pads.tcl \
			--interface $(FLOW_ROOT)/doc/interface.rst $(addprefix --lef ,$(FLOW_LEFS)) \
			> $(FLOORPLAN_BAD_DIR)/$${case%%:*}.log; status=$$?; \
		if [ $$status = 0 ] || ! grep -q "^FAIL  $${case##*:}:" $(FLOORPLAN_BAD_DIR)/$${case%%:*}.log; then \
			echo "check-floorplan-bad: $${case%%:*} floorplan not caught"; exit 1; fi; \
		grep "^FAIL  $${case##*:}:" $(FLOORPLAN_BAD_DIR)/$${case%%:*}.log; \
	done
	SCAN_OUT_GATE=$(if $(filter 0,$(SCAN_OUT_GATE)),1,0) $(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --def $< \
		--config $(FLOW_ROOT)/flow/config.mk --floorplan $(FLOW_BUILD)/floorplan.mk --pads $(FLOW_ROOT)/flow/pads.tcl \
		--interface $(FLOW_ROOT)/doc/interface.rst $(addprefix --lef ,$(FLOW_LEFS)) > $(FLOORPLAN_BAD_DIR)/gate.log; \
	if [ $$? = 0 ] || [ $$(grep -c '^FAIL  scan: chain [0-3] runs from' $(FLOORPLAN_BAD_DIR)/gate.log) != 4 ]; then \
		echo "check-floorplan-bad: the scan_out gate setting not caught"; exit 1; fi
	grep '^FAIL  scan: chain 0 runs from' $(FLOORPLAN_BAD_DIR)/gate.log

# clock tree, routing and GDS, each stage from the database of the one before
CTS_INPUTS = $(FLOW_RESULTS)/3_place.def \
	$(addprefix $(FLOW_ROOT)/flow/,cts_repair.tcl clock_report.tcl stage_timing.tcl spare_place.tcl spare_cells.tcl)
GRT_INPUTS = $(FLOW_RESULTS)/4_cts.odb $(addprefix $(FLOW_ROOT)/flow/,route_layers.tcl route_report.tcl)

.PHONY: cts grt route gds signoff

cts: $(FLOW_RESULTS)/4_cts.odb

grt: $(FLOW_RESULTS)/5_1_grt.odb

route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/4_cts.odb: $(CTS_INPUTS)
	$(FLOW_MAKE) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(GRT_INPUTS)
	$(FLOW_MAKE) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# GDS: the stock merge, then the kit's seal ring and the fill, both written flat into the top cell
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
FINAL_DEF = $(FLOW_BUILD)/final.def
FINAL_GDS = $(FLOW_BUILD)/final.gds


# hold ECO on the routed database
# The stage takes the parasitics of this build's last sign-off run where they were extracted from
# the routed layout itself, and the router's own extraction otherwise.
ECO_PARASITICS ?= $(abspath $(FLOW_BUILD)/../signoff/dragonet/parasitics)
ECO_HOLD_MARGIN ?= 0.05

.PHONY: eco

eco: $(FLOW_RESULTS)/5_4_eco.odb

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_ROOT)/flow/eco_hold.tcl \
		$(FLOW_ROOT)/flow/route_layers.tcl $(FLOW_ROOT)/constraints/shift.sdc $(FLOW_ROOT)/tools/flow_tools.mk
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_PARASITICS=$(ECO_PARASITICS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_REPAIR_ARGS="$(PNR_ECO_REPAIR_ARGS)"
	test -f $@

# The chip's metal fill is drawn into the GDS, so the stock fill step is a plain copy, and the
# ECO's database takes its place ahead of the final report.
$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_4_eco.odb
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/6_final.sdc
	$(FLOW_MAKE) do-6_report

$(FLOW_BUILD)/seal_ring.gds: $(FLOW_BUILD)/floorplan.mk
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
		-r $(KIT_SCRIPTS)/sealring.py -rd output=$@ \
		-rd width=$$(awk '/^export DIE_AREA/ {print $$6 - $$4}' $<) \
		-rd height=$$(awk '/^export DIE_AREA/ {print $$7 - $$5}' $<)


$(FLOW_RESULTS)/6_1_merged.gds: $(FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE) do-klayout_tech do-klayout do-gds-merged


.PHONY: synth-base

synth-base: $(BASE_NETLIST)

$(BASE_NETLIST): $(addprefix $(FLOW_ROOT)/,$(BASE_RTL_FILES)) $(RELEASE14_SDC) $(FLOW_ROOT)/tools/synth.tcl
	mkdir -p $(dir $@)
	cd $(FLOW_ROOT) && $(SYNTH) tools/synth.tcl $(dir $@) $(RELEASE14_SDC) $(BASE_RTL_FILES) > $(dir $@)synth.log 2>&1 \
		|| (tail -30 $(dir $@)synth.log; exit 1)

# release 1.4's layout, the start of the scan_out ECO, as DEF and as GDS with seal ring and full fill
RELEASE14_DEF = $(FLOW_BUILD)/release14.def
RELEASE14_GDS = $(FLOW_BUILD)/release14.gds

$(RELEASE14_GDS): $(FLOW_RESULTS)/6_1_merged.gds $(FLOW_BUILD)/seal_ring.gds $(FLOW_ROOT)/flow/fill.py
	$(LAYOUT_PYTHON) $(FLOW_ROOT)/flow/fill.py --gds $< --def $(FLOW_RESULTS)/6_final.def --narrow-fill \
		--top dragonet_chip --seal $(FLOW_BUILD)/seal_ring.gds --output $@ > $(FLOW_BUILD)/release14_fill.log \
		|| (cat $(FLOW_BUILD)/release14_fill.log; rm -f $@; exit 1)
	cat $(FLOW_BUILD)/release14_fill.log

$(RELEASE14_DEF): $(FLOW_RESULTS)/6_final.def
	cp $< $@

# The bases must be release 1.4's layout as signoff-19 built it from commit a8159cf, release 1.5's
# as signoff-21 built it from 99d4e8b and release 1.6's as signoff-22 built it from 2b715ec, which
# their final DEFs' digests show, and the GDS of releases 1.5 and 1.6, whose fill the next ECO keeps.
# The bad input is the final DEF.
RELEASE14_DIGEST = 5223b793248bcba9b05032532ee76a213f49f5ccfceaacf8c686d38e3a97cfb0
RELEASE15_DIGEST = 5416efa4ba1cdffa83ea1c6d0877c2dfb9155ac0e1d749a2ac226597ecd9809b
RELEASE15_GDS_DIGEST = 0850167ae8b09e2fcd4ce18d93fe19e7f2f4ea938605394ac2cdc01cb0aa4fdc
RELEASE16_DIGEST = ec992f11a38f5ca0de482afb14d85c8de8c85ffe10e6610b3a435ab5d7cfa0d4
RELEASE16_GDS_DIGEST = f170ecc565b98f2f77d8974e9285fa1895bb5a525f1bba60088fd4dc23f29185

.PHONY: base-check base-check-bad

base-check: $(RELEASE14_DEF) $(RELEASE15_DEF) $(RELEASE15_GDS) $(RELEASE16_DEF) $(RELEASE16_GDS)
	echo "$(RELEASE14_DIGEST)  $(RELEASE14_DEF)" | sha256sum -c -
	echo "$(RELEASE15_DIGEST)  $(RELEASE15_DEF)" | sha256sum -c -
	echo "$(RELEASE15_GDS_DIGEST)  $(RELEASE15_GDS)" | sha256sum -c -
	echo "$(RELEASE16_DIGEST)  $(RELEASE16_DEF)" | sha256sum -c -
	echo "$(RELEASE16_GDS_DIGEST)  $(RELEASE16_GDS)" | sha256sum -c -

base-check-bad: $(FINAL_DEF)
	for digest in $(RELEASE14_DIGEST) $(RELEASE15_DIGEST) $(RELEASE16_DIGEST); do \
		if echo "$$digest  $(FINAL_DEF)" | sha256sum -c - > /dev/null 2>&1; then \
			echo "base-check-bad: $(FINAL_DEF) has the digest of a base"; exit 1; fi; \
	done
	echo "base-check-bad: $(FINAL_DEF) passes as neither base"

# scan_out ECO of release 1.5, in metal only, on release 1.4's final database (flow variant
# eco15). The first stage gates the scan_out pads in spare and2 cells, applies the function patches
# listed in ECO_FUNCTION_PATCHES, routes the nets whose pins changed with every other net's wires
# held, and splices their wiring into its DEF. The second makes the variant's fill database from
# that DEF and checks it, and the final report and GDS merge are the stock steps.
ECO_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco15 DRAGONET_SDC=$(FLOW_ROOT)/constraints/func.sdc
ECO_LOG = $(FLOW_BUILD)/logs/ihp-sg13g2/dragonet/eco15/5_6_eco_scanout.log
ECO_FUNCTION_PATCHES ?=

.PHONY: eco-scanout

eco-scanout: $(RELEASE15_DEF) $(RELEASE15_GDS)

$(ECO_RESULTS)/5_6_eco_scanout.def: $(FLOW_RESULTS)/6_final.def $(ECO_FUNCTION_PATCHES) \
		$(addprefix $(FLOW_ROOT)/flow/,eco_scanout.tcl eco_query.tcl scan_out_gate.tcl spare_take.tcl eco_metal_route.tcl \
		eco_route_held.tcl def_splice.py route_layers.tcl)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/release14.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/release14.sdc
	rm -f $@
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_scanout.tcl RUN_LOG_NAME_STEM=5_6_eco_scanout \
		ECO_PYTHON=$(PYTHON) ECO_SPARE_REACH=$(ECO_SPARE_REACH) ECO_FUNCTION_PATCHES="$(abspath $(ECO_FUNCTION_PATCHES))"
	test -f $@

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/5_6_eco_scanout.def $(FLOW_ROOT)/flow/eco_metal_finish.tcl
	rm -f $@
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_metal_finish.tcl RUN_LOG_NAME_STEM=5_7_eco_scanout_finish \
		ECO_STAGE=5_6_eco_scanout ECO_FINISH_STAGE=5_7_eco_scanout ECO_BASE_SDC=release14.sdc
	test -f $@

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW_MAKE) do-6_report

$(ECO_RESULTS)/6_1_merged.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW_MAKE) do-klayout_tech do-klayout do-gds-merged

# The fill of release 1.4 stays on every layer that the ECO left alone, and only the metal layers
# that its wires used before or after are filled again.
RELEASE15_DEF = $(FLOW_BUILD)/release15.def
RELEASE15_GDS = $(FLOW_BUILD)/release15.gds

$(RELEASE15_GDS): $(ECO_RESULTS)/6_1_merged.gds $(RELEASE14_GDS) $(FLOW_BUILD)/seal_ring.gds $(FLOW_ROOT)/flow/fill.py
	$(LAYOUT_PYTHON) $(FLOW_ROOT)/flow/fill.py --gds $< --def $(ECO_RESULTS)/6_final.def --narrow-fill \
		--top dragonet_chip --seal $(FLOW_BUILD)/seal_ring.gds --keep-fill $(RELEASE14_GDS) \
		--layers $$(cat $(ECO_RESULTS)/5_7_eco_scanout_layers.txt) --output $@ > $(FLOW_BUILD)/release15_fill.log \
		|| (cat $(FLOW_BUILD)/release15_fill.log; rm -f $@; exit 1)
	cat $(FLOW_BUILD)/release15_fill.log

$(RELEASE15_DEF): $(ECO_RESULTS)/6_final.def
	cp $< $@

# Function ECO of release 1.6, in metal only, on release 1.5's final database (flow variant eco16):
# the function patches of FUNCTION_PATCHES, each in the spare cells of the group nearest to its
# pins, then the same routing, splice, finish and checks as the scan_out ECO.
FUNCTION_PATCHES = $(addprefix $(FLOW_ROOT)/flow/,eco_avg_address.tcl eco_coef_read.tcl)
FUNCTION_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco16 DRAGONET_SDC=$(FLOW_ROOT)/constraints/func.sdc
FUNCTION_LOG = $(FLOW_BUILD)/logs/ihp-sg13g2/dragonet/eco16/5_8_eco_function.log

.PHONY: eco-function

eco-function: $(RELEASE16_DEF) $(RELEASE16_GDS)

$(FUNCTION_RESULTS)/5_8_eco_function.def: $(ECO_RESULTS)/6_final.def $(FUNCTION_PATCHES) \
		$(addprefix $(FLOW_ROOT)/flow/,eco_function.tcl eco_query.tcl spare_take.tcl eco_metal_route.tcl \
		eco_route_held.tcl def_splice.py route_layers.tcl)
	mkdir -p $(FUNCTION_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(FUNCTION_RESULTS)/release15.odb
	cp $(ECO_RESULTS)/6_final.sdc $(FUNCTION_RESULTS)/release15.sdc
	rm -f $@
	$(FUNCTION_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_function.tcl RUN_LOG_NAME_STEM=5_8_eco_function \
		ECO_PYTHON=$(PYTHON) ECO_SPARE_REACH=$(ECO_SPARE_REACH) ECO_FUNCTION_PATCHES="$(FUNCTION_PATCHES)"
	test -f $@

$(FUNCTION_RESULTS)/6_1_fill.odb: $(FUNCTION_RESULTS)/5_8_eco_function.def $(FLOW_ROOT)/flow/eco_metal_finish.tcl
	rm -f $@
	$(FUNCTION_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_metal_finish.tcl RUN_LOG_NAME_STEM=5_9_eco_function_finish \
		ECO_STAGE=5_8_eco_function ECO_FINISH_STAGE=5_9_eco_function ECO_BASE_SDC=release15.sdc
	test -f $@

$(FUNCTION_RESULTS)/6_final.def: $(FUNCTION_RESULTS)/6_1_fill.odb
	cp $(FUNCTION_RESULTS)/6_1_fill.sdc $(FUNCTION_RESULTS)/6_final.sdc
	$(FUNCTION_FLOW_MAKE) do-6_report

$(FUNCTION_RESULTS)/6_1_merged.gds: $(FUNCTION_RESULTS)/6_final.def
	$(FUNCTION_FLOW_MAKE) do-klayout_tech do-klayout do-gds-merged

# The fill of release 1.5 stays on every layer that the function ECO left alone.
RELEASE16_DEF = $(FLOW_BUILD)/release16.def
RELEASE16_GDS = $(FLOW_BUILD)/release16.gds

$(RELEASE16_GDS): $(FUNCTION_RESULTS)/6_1_merged.gds $(RELEASE15_GDS) $(FLOW_BUILD)/seal_ring.gds $(FLOW_ROOT)/flow/fill.py
	$(LAYOUT_PYTHON) $(FLOW_ROOT)/flow/fill.py --gds $< --def $(FUNCTION_RESULTS)/6_final.def --narrow-fill \
		--top dragonet_chip --seal $(FLOW_BUILD)/seal_ring.gds --keep-fill $(RELEASE15_GDS) \
		--layers $$(cat $(FUNCTION_RESULTS)/5_9_eco_function_layers.txt) --output $@ > $(FLOW_BUILD)/release16_fill.log \
		|| (cat $(FLOW_BUILD)/release16_fill.log; rm -f $@; exit 1)
	cat $(FLOW_BUILD)/release16_fill.log

$(RELEASE16_DEF): $(FUNCTION_RESULTS)/6_final.def
	cp $< $@

# Rule ECO of release 1.7 on release 1.6's final database (flow variant eco17): the grid
# generator's via arrays over the pads, which break TV2.a and TV2.b, come out (flow/pad_vias.tcl),
# and the metal layers get the fill that M1Fil.a1 to M5Fil.a1 allow in place of the narrow fill of
# releases 1.4 to 1.6. No cell and no signal wire changes.
RULES_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco17 DRAGONET_SDC=$(FLOW_ROOT)/constraints/func.sdc
RULES_FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5

.PHONY: eco-rules

eco-rules: $(FINAL_DEF) $(FINAL_GDS)

$(RULES_RESULTS)/6_1_fill.odb: $(FUNCTION_RESULTS)/6_final.def $(addprefix $(FLOW_ROOT)/flow/,eco_rules.tcl pad_vias.tcl supply_check.tcl)
	mkdir -p $(RULES_RESULTS)
	cp $(FUNCTION_RESULTS)/6_final.odb $(RULES_RESULTS)/release16.odb
	cp $(FUNCTION_RESULTS)/6_final.sdc $(RULES_RESULTS)/release16.sdc
	rm -f $@
	$(RULES_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_rules.tcl RUN_LOG_NAME_STEM=5_10_eco_rules
	test -f $@

$(RULES_RESULTS)/6_final.def: $(RULES_RESULTS)/6_1_fill.odb
	cp $(RULES_RESULTS)/6_1_fill.sdc $(RULES_RESULTS)/6_final.sdc
	$(RULES_FLOW_MAKE) do-6_report

$(RULES_RESULTS)/6_1_merged.gds: $(RULES_RESULTS)/6_final.def
	$(RULES_FLOW_MAKE) do-klayout_tech do-klayout do-gds-merged

# The device and top metal fill of release 1.6 stays, and Metal1 to Metal5 are filled again.
$(FINAL_GDS): $(RULES_RESULTS)/6_1_merged.gds $(RELEASE16_GDS) $(FLOW_BUILD)/seal_ring.gds $(FLOW_ROOT)/flow/fill.py
	$(LAYOUT_PYTHON) $(FLOW_ROOT)/flow/fill.py --gds $< --def $(RULES_RESULTS)/6_final.def \
		--top dragonet_chip --seal $(FLOW_BUILD)/seal_ring.gds --keep-fill $(RELEASE16_GDS) \
		--layers $(RULES_FILL_LAYERS) --output $@ > $(FLOW_BUILD)/fill.log \
		|| (cat $(FLOW_BUILD)/fill.log; rm -f $@; exit 1)
	cat $(FLOW_BUILD)/fill.log

$(FINAL_DEF): $(RULES_RESULTS)/6_final.def
	cp $< $@

# the DEFs and GDS of releases 1.4 to 1.6 as well, the bases of the ECOs and the frozen start
gds: $(RELEASE14_DEF) $(RELEASE14_GDS) $(RELEASE15_DEF) $(RELEASE15_GDS) $(RELEASE16_DEF) $(RELEASE16_GDS) \
	$(FINAL_GDS) $(FINAL_DEF)

# The function patches of releases 1.2 and 1.6, found by query, on the synthesized netlist of
# release 1.4's RTL, which holds 1.2's fix already and lacks 1.6's: the patched netlist must be
# equivalent to the RTL of this tree, which shows the patches' queries on the layout's netlist.
ECO_NETLIST = $(BUILD)/eco/logical.v
ECO_LOGICAL_PATCHES = $(FLOW_ROOT)/flow/eco_patch.tcl $(FUNCTION_PATCHES)

.PHONY: eco-logical

eco-logical: $(ECO_NETLIST)

$(ECO_NETLIST): $(BASE_NETLIST) $(ECO_LOGICAL_PATCHES) $(addprefix $(FLOW_ROOT)/flow/,eco_query.tcl eco_logical.tcl)
	mkdir -p $(dir $@)
	LAYOUT_LEFS="$(FLOW_LEFS)" LAYOUT_LIBS="$(EQUIV_LIBS)" ECO_BASE_NETLIST=$(BASE_NETLIST) ECO_NETLIST=$@ \
		ECO_PATCH="$(ECO_LOGICAL_PATCHES)" DRAGONET_FLOW=$(FLOW_ROOT)/flow $(PNR_SESSION) $(FLOW_ROOT)/flow/eco_logical.tcl \
		> $(dir $@)/logical.log 2>&1 || (tail -20 $(dir $@)/logical.log; rm -f $@; exit 1)
	grep '^eco patch' $(dir $@)/logical.log

# Each patch of release 1.6 on the patched netlist, which holds it already, must stop.
.PHONY: eco-function-bad

eco-function-bad: $(ECO_NETLIST)
	mkdir -p $(ECO_BAD_NETLISTS)
	for patch in $(FUNCTION_PATCHES); do \
		name=$$(basename $$patch .tcl); \
		LAYOUT_LEFS="$(FLOW_LEFS)" LAYOUT_LIBS="$(EQUIV_LIBS)" ECO_BASE_NETLIST=$(ECO_NETLIST) \
			ECO_NETLIST=$(ECO_BAD_NETLISTS)/$$name.out.v ECO_PATCH=$$patch DRAGONET_FLOW=$(FLOW_ROOT)/flow \
			$(PNR_SESSION) $(FLOW_ROOT)/flow/eco_logical.tcl > $(ECO_BAD_NETLISTS)/$$name.log 2>&1; \
		if [ -f $(ECO_BAD_NETLISTS)/$$name.out.v ] || ! grep -q 'the patch is applied already' $(ECO_BAD_NETLISTS)/$$name.log; then \
			echo "eco-function-bad: $$name was not stopped"; exit 1; fi; \
		echo "eco-function-bad: $$name stopped: $$(grep -o 'eco patch: .*' $(ECO_BAD_NETLISTS)/$$name.log | head -1)"; \
	done

.PHONY: eco-patch-bad

# The patch of release 1.2 on three bad netlists, each of which must stop it with its own message: a
# register renamed, a register's Q net named otherwise (as for a register kept as its complement),
# and a netlist that holds the patch already.
ECO_BAD_NETLISTS = $(BUILD)/eco/bad
ECO_PATCH_BAD_CASES = renamed:'0 registers named u_core.u_lms_engine.offered_ref' \
	complement:'the Q net of u_core.u_lms_engine.upd_valid' twice:'the patch is applied already'

eco-patch-bad: $(BASE_NETLIST) $(ECO_NETLIST)
	mkdir -p $(ECO_BAD_NETLISTS)
	sed 's/u_core\.u_lms_engine\.offered_ref\$$_DFFE/u_core.u_lms_engine.offered_reg$$_DFFE/' $(BASE_NETLIST) \
		> $(ECO_BAD_NETLISTS)/renamed.v
	sed 's/\\u_core\.u_lms_engine\.upd_valid /\\u_core.u_lms_engine.upd_valid_n /' $(BASE_NETLIST) \
		> $(ECO_BAD_NETLISTS)/complement.v
	cp $(ECO_NETLIST) $(ECO_BAD_NETLISTS)/twice.v
	for case in $(ECO_PATCH_BAD_CASES); do \
		name=$${case%%:*}; message=$${case#*:}; \
		LAYOUT_LEFS="$(FLOW_LEFS)" LAYOUT_LIBS="$(EQUIV_LIBS)" ECO_BASE_NETLIST=$(ECO_BAD_NETLISTS)/$$name.v \
			ECO_NETLIST=$(ECO_BAD_NETLISTS)/$$name.out.v ECO_PATCH=$(FLOW_ROOT)/flow/eco_patch.tcl DRAGONET_FLOW=$(FLOW_ROOT)/flow \
			$(PNR_SESSION) $(FLOW_ROOT)/flow/eco_logical.tcl > $(ECO_BAD_NETLISTS)/$$name.log 2>&1; \
		if [ -f $(ECO_BAD_NETLISTS)/$$name.out.v ] || ! grep -q "$$message" $(ECO_BAD_NETLISTS)/$$name.log; then \
			echo "eco-patch-bad: $$name was not stopped"; exit 1; fi; \
		echo "eco-patch-bad: $$name stopped: $$(grep -o 'eco patch: .*' $(ECO_BAD_NETLISTS)/$$name.log | head -1)"; \
	done

# sign-off from a clean checkout, every stage first
# SIGNOFF_RECORD=--record writes the run's figures into runs/signoff.csv in place of comparing
# them, for the first run on a new layout.
SIGNOFF_RECORD ?=
# The own checks, the hand-off views and the reports are made whatever the verdict, and any miss
# fails the target. The port slack of the I/O budget table comes from a timing run of the sign-off
# command ahead of the whole run, so that the whole run's rebuilt check judges the table built from
# this layout. The reports are then made again from the whole run. Checks of the layout that need
# no argument go into SIGNOFF_LAYOUT_CHECKS, each made on its own.
# The layout is release 1.4's, rebuilt and checked by its digest, with the scan_out ECO of release
# 1.5 on it, also checked by digest, and the function ECO of release 1.6 on that.
SIGNOFF_BAD_INPUTS = eco-patch-bad base-check-bad
SIGNOFF_LAYOUT_CHECKS = scan-shift-bad exceptions-bad check-layers equiv-routed equiv-routed-bad \
	gate-distance gate-distance-bad spare-list-bad test-enable-count test-enable-count-bad \
	scan-capture scan-capture-bad pinout-extract-bad equiv-logical eco-rehearsal-bad \
	eco-scanout-bad eco-function-bad eco-report eco-report-bad spare-list-eco scan-out-quiet \
	scan-out-quiet-bad kit-drc kit-drc-bad

signoff:
	$(MAKE) synth
	$(MAKE) gds
	$(MAKE) eco-logical
	status=0; \
	$(MAKE) bench-locked || status=1; \
	$(MAKE) base-check || status=1; \
	for target in $(SIGNOFF_BAD_INPUTS); do $(MAKE) $$target || status=1; done; \
	$(MAKE) pad-list || status=1; \
	signoff run signoff/dragonet.toml --only slack -j $(SIGNOFF_THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/ports || status=1; \
	$(MAKE) io-budgets REPORTS_SIGNOFF=$(BUILD)/signoff/ports || status=1; \
	signoff run signoff/dragonet.toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/dragonet $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) checks CHECKS_SIGNOFF=$(BUILD)/signoff/dragonet || status=1; \
	$(MAKE) exceptions CHECKS_SIGNOFF=$(BUILD)/signoff/dragonet || status=1; \
	for target in $(SIGNOFF_LAYOUT_CHECKS); do $(MAKE) $$target || status=1; done; \
	$(MAKE) handoff || status=1; \
	$(MAKE) reports || status=1; \
	$(MAKE) handoff-check || status=1; \
	$(MAKE) pad-list-bad io-budgets-bad || status=1; \
	exit $$status

# hand-off views of the final layout
# The kit's extraction rules hold one model. The slow and fast corners extract with copies whose
# capacitance is scaled by 1.12 and 0.88, which is how the sign-off corners place maximum and
# minimum RC. Resistance stays nominal at every corner, as there. The extraction reads the routed
# DEF with the technology LEF's cut resistances, as the sign-off extraction does.
HANDOFF_DIR ?= $(abspath $(FLOW_BUILD)/../handoff)
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_RULES = typ_1p20V_25C $(PLATFORM_ROOT)/rcx_patterns.rules \
	slow_1p08V_125C $(HANDOFF_DIR)/views/slow.rules fast_1p32V_m40C $(HANDOFF_DIR)/views/fast.rules
HANDOFF_VIEWS = dragonet_chip.lef dragonet_chip.v dragonet_chip_physical.v dragonet_chip_func.sdc dragonet_chip_shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),dragonet_chip_$(corner).spef) \
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),dragonet_chip_$(mode)_$(corner).lib))

.PHONY: handoff

handoff: $(FINAL_RESULTS)/6_final.def $(FINAL_DEF) \
		$(addprefix $(FLOW_ROOT)/flow/,handoff_layout.tcl handoff_parasitics.tcl handoff_liberty.tcl corner_rules.py)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/views
	$(PYTHON) $(FLOW_ROOT)/flow/corner_rules.py --rules $(PLATFORM_ROOT)/rcx_patterns.rules --capacitance 1.12 \
		--output $(HANDOFF_DIR)/views/slow.rules
	$(PYTHON) $(FLOW_ROOT)/flow/corner_rules.py --rules $(PLATFORM_ROOT)/rcx_patterns.rules --capacitance 0.88 \
		--output $(HANDOFF_DIR)/views/fast.rules
	$(RULES_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_layout.tcl RUN_LOG_NAME_STEM=handoff_layout \
		HANDOFF_DIR=$(HANDOFF_DIR)
	HANDOFF_LEFS="$(FLOW_LEFS)" HANDOFF_DEF=$(FINAL_DEF) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RULES="$(HANDOFF_RULES)" \
		$(EXTRACTOR) $(FLOW_ROOT)/flow/handoff_parasitics.tcl > $(HANDOFF_DIR)/views/parasitics.log 2>&1 \
		|| (tail -20 $(HANDOFF_DIR)/views/parasitics.log; exit 1)
	for mode in func shift; do \
		grep -v '^set_driving_cell' $(FLOW_ROOT)/constraints/$$mode.sdc > $(HANDOFF_DIR)/views/$${mode}_without_drivers.sdc || exit 1; \
		for corner in $(HANDOFF_CORNERS); do \
			$(RULES_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_liberty.tcl RUN_LOG_NAME_STEM=handoff_$${mode}_$$corner \
				HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_DIR)/views/$${mode}_without_drivers.sdc \
				HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner || exit 1; \
		done; \
	done
	for file in $(HANDOFF_VIEWS); do test -s $(HANDOFF_DIR)/$$file || { echo "missing view $$file"; exit 1; }; done
	ls -l $(HANDOFF_DIR)

# Rehearsal of a metal-only ECO on this layout (flow variant rehearsal): the function patch of
# release 1.2 in the and2 and mux2 of the nearest spare group. The patch's function is in the
# RTL already, so the result must stay equivalent to it. The stage reads a copy of the final
# database and writes its own, and the layout's own final database and DEF stay as they are.
REHEARSAL_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/dragonet/rehearsal
REHEARSAL_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=rehearsal
REHEARSAL_DEF = $(FLOW_BUILD)/rehearsal.def
REHEARSAL_GDS = $(FLOW_BUILD)/rehearsal.gds

# two pitches of the spare grid (1,416 um / 9), as a Manhattan distance
ECO_SPARE_REACH ?= 315

.PHONY: eco-rehearsal eco-rehearsal-bad

eco-rehearsal: $(REHEARSAL_DEF) $(REHEARSAL_GDS)

$(REHEARSAL_RESULTS)/5_6_eco_rehearsal.def: $(FLOW_RESULTS)/6_final.def \
		$(addprefix $(FLOW_ROOT)/flow/,eco_rehearsal.tcl eco_patch.tcl eco_query.tcl spare_take.tcl eco_metal_route.tcl \
		eco_route_held.tcl def_splice.py route_layers.tcl)
	mkdir -p $(REHEARSAL_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(REHEARSAL_RESULTS)/release14.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(REHEARSAL_RESULTS)/release14.sdc
	rm -f $@
	$(REHEARSAL_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_rehearsal.tcl RUN_LOG_NAME_STEM=5_6_eco_rehearsal \
		ECO_PYTHON=$(PYTHON) ECO_SPARE_REACH=$(ECO_SPARE_REACH)
	test -f $@

$(REHEARSAL_RESULTS)/6_1_fill.odb: $(REHEARSAL_RESULTS)/5_6_eco_rehearsal.def $(FLOW_ROOT)/flow/eco_metal_finish.tcl
	rm -f $@
	$(REHEARSAL_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_metal_finish.tcl RUN_LOG_NAME_STEM=5_7_eco_rehearsal_finish \
		ECO_STAGE=5_6_eco_rehearsal ECO_FINISH_STAGE=5_7_eco_rehearsal ECO_BASE_SDC=release14.sdc
	test -f $@

$(REHEARSAL_RESULTS)/6_final.def: $(REHEARSAL_RESULTS)/6_1_fill.odb
	cp $(REHEARSAL_RESULTS)/6_1_fill.sdc $(REHEARSAL_RESULTS)/6_final.sdc
	$(REHEARSAL_FLOW_MAKE) do-6_report

$(REHEARSAL_RESULTS)/6_1_merged.gds: $(REHEARSAL_RESULTS)/6_final.def
	$(REHEARSAL_FLOW_MAKE) do-klayout_tech do-klayout do-gds-merged

# The layout's fill stays on every layer that the change left alone, and only the metal layers
# that the old or new wires used are filled again.
$(REHEARSAL_GDS): $(REHEARSAL_RESULTS)/6_1_merged.gds $(RELEASE14_GDS) $(FLOW_BUILD)/seal_ring.gds $(FLOW_ROOT)/flow/fill.py
	$(LAYOUT_PYTHON) $(FLOW_ROOT)/flow/fill.py --gds $< --def $(REHEARSAL_RESULTS)/6_final.def \
		--top dragonet_chip --seal $(FLOW_BUILD)/seal_ring.gds --keep-fill $(RELEASE14_GDS) \
		--layers $$(cat $(REHEARSAL_RESULTS)/5_7_eco_rehearsal_layers.txt) --output $@ \
		> $(FLOW_BUILD)/rehearsal_fill.log || (cat $(FLOW_BUILD)/rehearsal_fill.log; rm -f $@; exit 1)
	cat $(FLOW_BUILD)/rehearsal_fill.log

$(REHEARSAL_DEF): $(REHEARSAL_RESULTS)/6_final.def
	cp $< $@

# The patch and the spare choice on the final database must stop when a delay cell stands in place
# of the buffer after upd_valid, when no group lies within the reach (1 um here) and when the and2
# of every group has an input on a logic net (the held register's D), and must pass on the
# database as it is.
REHEARSAL_BAD_DIR = $(FLOW_BUILD)/rehearsal_bad
REHEARSAL_CASE = ECO_LAYOUT=$(FLOW_RESULTS)/6_final.odb ECO_FAULT=$(1) ECO_SPARE_REACH=$(2) \
	DRAGONET_FLOW=$(FLOW_ROOT)/flow $(PNR_SESSION) $(FLOW_ROOT)/tests/cases/spare_take_faults.tcl \
	> $(REHEARSAL_BAD_DIR)/$(1).log 2>&1

eco-rehearsal-bad: $(FLOW_RESULTS)/6_final.def
	mkdir -p $(REHEARSAL_BAD_DIR)
	$(call REHEARSAL_CASE,none,$(ECO_SPARE_REACH)) || { tail -5 $(REHEARSAL_BAD_DIR)/none.log; exit 1; }
	grep '^eco spare: ' $(REHEARSAL_BAD_DIR)/none.log
	for case in delay:$(ECO_SPARE_REACH):'eco patch: .* reaches the LMS clock enable and' \
			reach:1:'eco spare: no spare group within 1.0 um' \
			used:$(ECO_SPARE_REACH):'eco spare: spare_[0-9_]*_and2_0/A is already used, it is on '; do \
		name=$${case%%:*}; rest=$${case#*:}; reach=$${rest%%:*}; message=$${rest#*:}; \
		$(call REHEARSAL_CASE,$$name,$$reach); status=$$?; \
		if [ $$status = 0 ] || ! grep -q "$$message" $(REHEARSAL_BAD_DIR)/$$name.log; then \
			tail -5 $(REHEARSAL_BAD_DIR)/$$name.log; echo "eco-rehearsal-bad: $$name was not stopped (exit $$status)"; exit 1; fi; \
		echo "eco-rehearsal-bad: $$name stopped: $$(grep -o 'eco [a-z]*: .*' $(REHEARSAL_BAD_DIR)/$$name.log | tail -1)"; \
	done

# Spare cells of the rehearsal, whose used cells must be exactly those that the stage took.
REHEARSAL_LOG = $(FLOW_BUILD)/logs/ihp-sg13g2/dragonet/rehearsal/5_6_eco_rehearsal.log
REHEARSAL_SPARE_DEF ?= $(REHEARSAL_DEF)

.PHONY: spare-list-rehearsal

spare-list-rehearsal: $(REHEARSAL_SPARE_DEF)
	mkdir -p $(REPORTS_DIR)
	$(SPARE_LIST) --def $(REHEARSAL_SPARE_DEF) --run $(REPORTS_RUN) --output $(REPORTS_DIR)/spare_cells_rehearsal.rst \
		> $(REPORTS_DIR)/spare_cells_rehearsal.log; status=$$?; cat $(REPORTS_DIR)/spare_cells_rehearsal.log; exit $$status
	taken=$$(grep -o '^eco spare: .* is spare_[0-9a-z_]*$$' $(REHEARSAL_LOG) | sed 's/.* is //' | sort | paste -sd ' '); \
	used=$$(grep -o '[0-9]* used ([^)]*)' $(REPORTS_DIR)/spare_cells_rehearsal.log | sed 's/.*(//; s/)//; s/,//g'); \
	if [ -z "$$taken" ] || [ "$$taken" != "$$used" ]; then \
		echo "spare-list-rehearsal: the stage took '$$taken', the list marks '$$used'"; exit 1; fi; \
	echo "spare-list-rehearsal: used cells as taken: $$used"

# The scan_out patch must pass on release 1.4's final database, and must stop on the ECO's own,
# whose pads are gated already, with a reach of 10 um, which chain 2's detour of 44.6 um exceeds,
# and with input A of every spare and2 on a logic net.
SCANOUT_BAD_DIR = $(FLOW_BUILD)/eco_scanout_bad
SCANOUT_CASE = ECO_LAYOUT=$(2) ECO_FAULT=$(1) ECO_SPARE_REACH=$(3) SCAN_CHAINS=4 DRAGONET_FLOW=$(FLOW_ROOT)/flow \
	$(PNR_SESSION) $(FLOW_ROOT)/tests/cases/scan_out_gate_faults.tcl > $(SCANOUT_BAD_DIR)/$(1).log 2>&1

.PHONY: eco-scanout-bad

eco-scanout-bad: $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def
	mkdir -p $(SCANOUT_BAD_DIR)
	$(call SCANOUT_CASE,none,$(FLOW_RESULTS)/6_final.odb,$(ECO_SPARE_REACH)) || { tail -5 $(SCANOUT_BAD_DIR)/none.log; exit 1; }
	grep '^eco scan_out: pad_scan_out' $(SCANOUT_BAD_DIR)/none.log
	for case in gated:$(ECO_RESULTS)/6_final.odb:$(ECO_SPARE_REACH):'pad_scan_out0 is driven by spare_[0-9_]*and2_0 (sg13g2_and2_1), so it is gated already' \
			reach:$(FLOW_RESULTS)/6_final.odb:10:'the nearest free and2 for chain 2, spare_1_7_and2_0, adds 44.6 um' \
			used:$(FLOW_RESULTS)/6_final.odb:$(ECO_SPARE_REACH):'no free spare and2 is left for chain 0'; do \
		name=$${case%%:*}; rest=$${case#*:}; layout=$${rest%%:*}; rest=$${rest#*:}; reach=$${rest%%:*}; message=$${rest#*:}; \
		$(call SCANOUT_CASE,$$name,$$layout,$$reach); status=$$?; \
		if [ $$status = 0 ] || ! grep -q "$$message" $(SCANOUT_BAD_DIR)/$$name.log; then \
			tail -5 $(SCANOUT_BAD_DIR)/$$name.log; echo "eco-scanout-bad: $$name was not stopped (exit $$status)"; exit 1; fi; \
		echo "eco-scanout-bad: $$name stopped: $$(grep -o 'eco scan_out: .*' $(SCANOUT_BAD_DIR)/$$name.log | tail -1)"; \
	done

# Spare cells of the final layout, whose used cells must be exactly those that the scan_out and
# function ECO stages took.
SPARE_ECO_DEF ?= $(FINAL_DEF)

.PHONY: spare-list-eco

spare-list-eco: $(SPARE_ECO_DEF)
	mkdir -p $(REPORTS_DIR)
	$(SPARE_LIST) --def $(SPARE_ECO_DEF) --run $(REPORTS_RUN) --output $(REPORTS_DIR)/spare_cells.rst \
		> $(REPORTS_DIR)/spare_cells.log; status=$$?; cat $(REPORTS_DIR)/spare_cells.log; exit $$status
	taken=$$(grep -h -o -E '^eco (scan_out: .* takes? [^ ]* through|spare: [^ ]* is) spare_[0-9a-z_]*' $(ECO_LOG) $(FUNCTION_LOG) | sed 's/.* //' | sort | paste -sd ' '); \
	used=$$(grep -o '[0-9]* used ([^)]*)' $(REPORTS_DIR)/spare_cells.log | sed 's/.*(//; s/)//; s/,//g'); \
	if [ -z "$$taken" ] || [ "$$taken" != "$$used" ]; then \
		echo "spare-list-eco: the stage took '$$taken', the list marks '$$used'"; exit 1; fi; \
	echo "spare-list-eco: used cells as taken: $$used"
