FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_NETLIST ?= $(FLOW_BUILD)/base_netlist.v
FLOW_SDC ?= $(FLOW_ROOT)/constraints/func.sdc
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/dragonet/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/dragonet/base
ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/dragonet/eco
ECO_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/dragonet/eco
SCAN_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/dragonet/scan
FINAL_RESULTS = $(SCAN_RESULTS)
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
	macro_place.tcl rows.tcl pdn.tcl pad_straps.tcl supply_check.tcl)
PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb \
	$(addprefix $(FLOW_ROOT)/flow/,scan_stitch.tcl place_repair.tcl place_report.tcl)

# Release 1.2 is an ECO on the routed layout of release 1.1, and release 1.3 a metal-only ECO on
# that of 1.2, so the layout starts from 1.1's synthesized netlist and not from the RTL.
BASE_NETLIST_SOURCE = $(FLOW_ROOT)/flow/base/dragonet_chip_1.1.v.gz

$(FLOW_BUILD)/base_netlist.v: $(BASE_NETLIST_SOURCE)
	mkdir -p $(FLOW_BUILD)
	gunzip -c $< > $@

.PHONY: floorplan place check-floorplan

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.def $(FLOW_BUILD)/placed.png

# the core side from 54% utilization of the netlist of the RTL freeze (7340a3d), held for later netlists
FLOORPLAN_CORE_SIDE ?= 1619.1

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
# the core cut to 95% of its side, which pushes the utilization over the ceiling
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

# clock tree, routing and GDS, each stage from the database of the one before
CTS_INPUTS = $(FLOW_RESULTS)/3_place.def \
	$(addprefix $(FLOW_ROOT)/flow/,cts_repair.tcl clock_report.tcl stage_timing.tcl)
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

# the base layout, release 1.1's, as DEF
BASE_DEF = $(FLOW_BUILD)/base.def

.PHONY: base eco-function

base: $(BASE_DEF)

$(BASE_DEF): $(FLOW_RESULTS)/6_final.def
	cp $< $@

# logical ECO: the same patch on the base netlist, for the equivalence check against the RTL
ECO_NETLIST = $(BUILD)/eco/logical.v

.PHONY: eco-logical

eco-logical: $(ECO_NETLIST)

$(ECO_NETLIST): $(FLOW_NETLIST) $(addprefix $(FLOW_ROOT)/flow/,eco_patch.tcl eco_logical.tcl)
	mkdir -p $(dir $@)
	LAYOUT_LEFS="$(FLOW_LEFS)" LAYOUT_LIBS="$(EQUIV_LIBS)" ECO_BASE_NETLIST=$(FLOW_NETLIST) ECO_NETLIST=$@ \
		ECO_PATCH=$(FLOW_ROOT)/flow/eco_patch.tcl DRAGONET_FLOW=$(FLOW_ROOT)/flow $(PNR_SESSION) $(FLOW_ROOT)/flow/eco_logical.tcl \
		> $(dir $@)/logical.log 2>&1 || (tail -20 $(dir $@)/logical.log; rm -f $@; exit 1)
	grep '^eco patch' $(dir $@)/logical.log

# The base must be release 1.1's: its netlist as synthesis of 4c21e52 wrote it (but its first
# line), and its routed DEF as signoff-13 wrote it, byte for byte. Release 1.2's final DEF must
# be signoff-15's, and its GDS, which the fill writes without time stamps, the one that two builds
# of it gave alike (signoff-15's own GDS differs from it in its time stamps only). The digests are
# those of the netlist in flow/base, of the final.def of signoff-13 and signoff-15, and of that GDS.
BASE_DIGESTS = $(FLOW_ROOT)/flow/base/digests.sha256

.PHONY: base-check base-check-netlist eco-patch-bad

base-check-netlist: $(FLOW_NETLIST)
	cd $(FLOW_BUILD) && grep base_netlist.v $(BASE_DIGESTS) | sha256sum -c -

base-check: $(FLOW_NETLIST) $(BASE_DEF) $(RELEASE12_DEF) $(RELEASE12_GDS)
	cd $(FLOW_BUILD) && sha256sum -c $(BASE_DIGESTS)

# The patch on three bad base netlists, each of which must stop it with its own message: a register
# renamed, a register's Q net named otherwise (as for a register kept as its complement), and a
# netlist that holds the patch already.
ECO_BAD_NETLISTS = $(BUILD)/eco/bad
ECO_PATCH_BAD_CASES = renamed:'0 registers named u_core.u_lms_engine.offered_ref' \
	complement:'the Q net of u_core.u_lms_engine.upd_valid' twice:'the patch is applied already'

eco-patch-bad: $(FLOW_NETLIST) $(ECO_NETLIST)
	mkdir -p $(ECO_BAD_NETLISTS)
	sed 's/u_core\.u_lms_engine\.offered_ref\$$_DFFE/u_core.u_lms_engine.offered_reg$$_DFFE/' $(FLOW_NETLIST) \
		> $(ECO_BAD_NETLISTS)/renamed.v
	sed 's/\\u_core\.u_lms_engine\.upd_valid /\\u_core.u_lms_engine.upd_valid_n /' $(FLOW_NETLIST) \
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

# logical ECO of release 1.3: the test enable patch on release 1.2's logical ECO, every SCE on
# the scan_en pad net
SCAN_NETLIST = $(BUILD)/eco/scan_logical.v

.PHONY: eco-scan-logical eco-scan-patch-bad

eco-scan-logical: $(SCAN_NETLIST)

$(SCAN_NETLIST): $(ECO_NETLIST) $(addprefix $(FLOW_ROOT)/flow/,eco_scan_patch.tcl eco_logical.tcl)
	mkdir -p $(dir $@)
	LAYOUT_LEFS="$(FLOW_LEFS)" LAYOUT_LIBS="$(EQUIV_LIBS)" ECO_BASE_NETLIST=$(ECO_NETLIST) ECO_NETLIST=$@ \
		ECO_PATCH=$(FLOW_ROOT)/flow/eco_scan_patch.tcl $(PNR_SESSION) $(FLOW_ROOT)/flow/eco_logical.tcl \
		> $(dir $@)/scan_logical.log 2>&1 || (tail -20 $(dir $@)/scan_logical.log; rm -f $@; exit 1)
	grep '^eco scan patch' $(dir $@)/scan_logical.log

# The test enable patch on three bad netlists, each of which must stop it with its own message:
# one that holds the patch already, one with a gate's SCE on a register's output, and one with a
# gate's SCE behind an inverter of test_mode.
SCAN_BAD_NETLISTS = $(BUILD)/eco/scan_bad
SCAN_BAD_GATE = u_core.u_spi_port.u_request_gate.gate_cell
SCAN_PATCH_BAD_CASES = twice:'the patch is applied already' \
	other:'not to pad_test_mode' inverted:'1 inversions from pad_test_mode'

eco-scan-patch-bad: $(ECO_NETLIST) $(SCAN_NETLIST)
	mkdir -p $(SCAN_BAD_NETLISTS)
	cp $(SCAN_NETLIST) $(SCAN_BAD_NETLISTS)/twice.v
	$(PYTHON) tests/cases/scan_patch_bad.py --netlist $(ECO_NETLIST) --gate '$(SCAN_BAD_GATE)' \
		--other $(SCAN_BAD_NETLISTS)/other.v --inverted $(SCAN_BAD_NETLISTS)/inverted.v
	for case in $(SCAN_PATCH_BAD_CASES); do \
		name=$${case%%:*}; message=$${case#*:}; \
		LAYOUT_LEFS="$(FLOW_LEFS)" LAYOUT_LIBS="$(EQUIV_LIBS)" ECO_BASE_NETLIST=$(SCAN_BAD_NETLISTS)/$$name.v \
			ECO_NETLIST=$(SCAN_BAD_NETLISTS)/$$name.out.v ECO_PATCH=$(FLOW_ROOT)/flow/eco_scan_patch.tcl \
			$(PNR_SESSION) $(FLOW_ROOT)/flow/eco_logical.tcl > $(SCAN_BAD_NETLISTS)/$$name.log 2>&1; \
		if [ -f $(SCAN_BAD_NETLISTS)/$$name.out.v ] || ! grep -q "$$message" $(SCAN_BAD_NETLISTS)/$$name.log; then \
			echo "eco-scan-patch-bad: $$name was not stopped"; exit 1; fi; \
		echo "eco-scan-patch-bad: $$name stopped: $$(grep -o 'eco scan patch: .*' $(SCAN_BAD_NETLISTS)/$$name.log | head -1)"; \
	done

# function ECO of release 1.2 and the spare cells, on the base after its hold ECO
# The stage writes the fill database of the flow variant eco, whose final report and GDS merge
# are the stock steps.
ECO_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco

eco-function: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_4_eco.odb \
		$(addprefix $(FLOW_ROOT)/flow/,eco_function.tcl eco_patch.tcl spare_cells.tcl route_layers.tcl)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco.sdc $(ECO_RESULTS)/
	rm -f $@
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_function.tcl RUN_LOG_NAME_STEM=5_5_eco_function
	test -f $@

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW_MAKE) do-6_report

$(ECO_RESULTS)/6_1_merged.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW_MAKE) do-klayout_tech do-klayout do-gds-merged

# release 1.2's layout, the start of release 1.3, as DEF and as GDS with seal ring and full fill
RELEASE12_DEF = $(FLOW_BUILD)/release12.def
RELEASE12_GDS = $(FLOW_BUILD)/release12.gds

$(RELEASE12_GDS): $(ECO_RESULTS)/6_1_merged.gds $(FLOW_BUILD)/seal_ring.gds $(FLOW_ROOT)/flow/fill.py
	$(LAYOUT_PYTHON) $(FLOW_ROOT)/flow/fill.py --gds $< --def $(ECO_RESULTS)/6_final.def \
		--top dragonet_chip --seal $(FLOW_BUILD)/seal_ring.gds --output $@ > $(FLOW_BUILD)/release12_fill.log \
		|| (cat $(FLOW_BUILD)/release12_fill.log; rm -f $@; exit 1)
	cat $(FLOW_BUILD)/release12_fill.log

$(RELEASE12_DEF): $(ECO_RESULTS)/6_final.def
	cp $< $@

# test enable ECO of release 1.3, in metal only, on release 1.2's final database
# The first stage moves the test enables, routes the nets whose pins changed with every other
# net's wires held, and splices their wiring into its DEF. The second makes the variant's fill
# database from that DEF and checks it, and the final report and GDS merge are the stock steps.
SCAN_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=scan

.PHONY: eco-scan

eco-scan: $(SCAN_RESULTS)/6_1_fill.odb

$(SCAN_RESULTS)/5_6_eco_scan.def: $(ECO_RESULTS)/6_final.def \
		$(addprefix $(FLOW_ROOT)/flow/,eco_scan.tcl eco_scan_patch.tcl scan_en_delay.tcl eco_scan_route.tcl \
		def_splice.py route_layers.tcl)
	mkdir -p $(SCAN_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(SCAN_RESULTS)/release12.odb
	cp $(ECO_RESULTS)/6_final.sdc $(SCAN_RESULTS)/release12.sdc
	rm -f $@
	$(SCAN_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_scan.tcl RUN_LOG_NAME_STEM=5_6_eco_scan \
		ECO_SCAN_SPEF=$(ECO_RESULTS)/6_final.spef ECO_SCAN_PYTHON=$(PYTHON)
	test -f $@

$(SCAN_RESULTS)/6_1_fill.odb: $(SCAN_RESULTS)/5_6_eco_scan.def $(FLOW_ROOT)/flow/eco_scan_finish.tcl
	rm -f $@
	$(SCAN_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_scan_finish.tcl RUN_LOG_NAME_STEM=5_7_eco_scan_finish
	test -f $@

$(SCAN_RESULTS)/6_final.def: $(SCAN_RESULTS)/6_1_fill.odb
	cp $(SCAN_RESULTS)/6_1_fill.sdc $(SCAN_RESULTS)/6_final.sdc
	$(SCAN_FLOW_MAKE) do-6_report

$(SCAN_RESULTS)/6_1_merged.gds: $(SCAN_RESULTS)/6_final.def
	$(SCAN_FLOW_MAKE) do-klayout_tech do-klayout do-gds-merged

# The fill of release 1.2 stays on every layer that the ECO left alone, and only the metal layers
# that its wires used before or after are filled again.
$(FINAL_GDS): $(SCAN_RESULTS)/6_1_merged.gds $(RELEASE12_GDS) $(FLOW_BUILD)/seal_ring.gds $(FLOW_ROOT)/flow/fill.py
	$(LAYOUT_PYTHON) $(FLOW_ROOT)/flow/fill.py --gds $< --def $(SCAN_RESULTS)/6_final.def \
		--top dragonet_chip --seal $(FLOW_BUILD)/seal_ring.gds --keep-fill $(RELEASE12_GDS) \
		--layers $$(cat $(SCAN_RESULTS)/5_7_eco_scan_layers.txt) --output $@ > $(FLOW_BUILD)/fill.log \
		|| (cat $(FLOW_BUILD)/fill.log; rm -f $@; exit 1)
	cat $(FLOW_BUILD)/fill.log

$(FINAL_DEF): $(SCAN_RESULTS)/6_final.def
	cp $< $@

# release 1.2's DEF and GDS as well, the frozen start and the base of the ECO report
gds: $(RELEASE12_DEF) $(RELEASE12_GDS) $(FINAL_GDS) $(FINAL_DEF)

# sign-off from a clean checkout, every stage first
# SIGNOFF_RECORD=--record writes the run's figures into runs/signoff.csv in place of comparing
# them, for the first run on a new layout.
SIGNOFF_RECORD ?=
# The own checks, the hand-off views and the reports are made whatever the verdict, and any miss
# fails the target. The port slack of the I/O budget table comes from a timing run of the sign-off
# command ahead of the whole run, so that the whole run's rebuilt check judges the table built from
# this layout. The reports are then made again from the whole run. Checks of the layout that need
# no argument go into SIGNOFF_LAYOUT_CHECKS, each made on its own.
SIGNOFF_BAD_INPUTS = eco-patch-bad eco-scan-patch-bad
SIGNOFF_LAYOUT_CHECKS = scan-shift-bad exceptions-bad check-layers equiv-routed equiv-logical-bad \
	gate-distance gate-distance-bad spare-list-bad test-enable-count test-enable-count-bad \
	scan-capture scan-capture-bad scan-en-delay-bad eco-report eco-report-bad

signoff:
	$(MAKE) synth
	$(MAKE) gds
	$(MAKE) eco-logical eco-scan-logical
	status=0; \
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
	$(SCAN_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_layout.tcl RUN_LOG_NAME_STEM=handoff_layout \
		HANDOFF_DIR=$(HANDOFF_DIR)
	HANDOFF_LEFS="$(FLOW_LEFS)" HANDOFF_DEF=$(FINAL_DEF) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RULES="$(HANDOFF_RULES)" \
		$(EXTRACTOR) $(FLOW_ROOT)/flow/handoff_parasitics.tcl > $(HANDOFF_DIR)/views/parasitics.log 2>&1 \
		|| (tail -20 $(HANDOFF_DIR)/views/parasitics.log; exit 1)
	for mode in func shift; do \
		grep -v '^set_driving_cell' $(FLOW_ROOT)/constraints/$$mode.sdc > $(HANDOFF_DIR)/views/$${mode}_without_drivers.sdc || exit 1; \
		for corner in $(HANDOFF_CORNERS); do \
			$(SCAN_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_liberty.tcl RUN_LOG_NAME_STEM=handoff_$${mode}_$$corner \
				HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_DIR)/views/$${mode}_without_drivers.sdc \
				HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner || exit 1; \
		done; \
	done
	for file in $(HANDOFF_VIEWS); do test -s $(HANDOFF_DIR)/$$file || { echo "missing view $$file"; exit 1; }; done
	ls -l $(HANDOFF_DIR)
