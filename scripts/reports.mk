# hand-off reports of a routed layout and its sign-off run
# Each report is written to build/reports and compared with its committed copy in doc/handoff by
# the sign-off command's rebuilt check. make reports-update copies a new set over the committed one.

REPORTS_DIR ?= $(BUILD)/reports
REPORTS_DEF ?= $(FINAL_DEF)
REPORTS_SIGNOFF ?= $(BUILD)/signoff/dragonet
REPORTS_COMMITTED = doc/handoff
REPORTS_RUN ?= $(notdir $(abspath $(REPORTS_SIGNOFF)))
REPORTS_COMMIT ?= $(shell git rev-parse --short HEAD)
PAD_LIST = $(REPORTS_DIR)/pad_list.rst
REPORT_FILES = pad_list.rst

.PHONY: pad-list reports reports-update pad-list-bad

pad-list:
	mkdir -p $(REPORTS_DIR)
	test -s $(REPORTS_DEF)
	$(PYTHON) scripts/pad_list.py --def $(REPORTS_DEF) --pads flow/pads.tcl --interface doc/interface.rst \
		--lef $(PLATFORM_ROOT)/lef/sg13g2_io.lef --lef $(PLATFORM_ROOT)/lef/bondpad_70x70.lef --output $(PAD_LIST)

reports: pad-list
	ls $(REPORTS_DIR)

reports-update:
	mkdir -p $(REPORTS_COMMITTED)
	cp $(addprefix $(REPORTS_DIR)/,$(REPORT_FILES)) $(REPORTS_COMMITTED)/

# the pad list with two nets exchanged, a centre moved and a cell changed, held to the real GDS
pad-list-bad:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) tests/cases/pad_list_faults.py --pad-list $(PAD_LIST) --output $(CHECKS_DIR)/pad_list_faults.rst
	$(call CHECKS_EXPECT_FAIL,pad_list,$(CHECKS_LAYOUT_PYTHON) scripts/check_pad_ring.py --gds $(CHECKS_GDS) \
		--interface doc/interface.rst --pads flow/pads.tcl --pad-list $(CHECKS_DIR)/pad_list_faults.rst,'FAIL  4 mismatches')
