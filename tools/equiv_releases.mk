# rtl of release 1.1 against the rtl of release 1.0, both from the reset
# Both come from the history, since release 1.2 changes the function. Release 1.1 is also
# synthesized there, which gives the netlist that both proofs share and its hints; that netlist
# is the base netlist of the layout (flow/base).

EQUIV_BASE_COMMIT ?= b5c383e
EQUIV_RELEASE_COMMIT ?= 4c21e52
EQUIV_RELEASES_BUDGET ?= 1800
EQUIV_RELEASES_DIR = $(EQUIV_DIR)/releases
EQUIV_BASE_SOURCE = $(EQUIV_RELEASES_DIR)/base_source
EQUIV_BASE_REFERENCE = $(EQUIV_RELEASES_DIR)/base_reference/dragonet_chip.v
EQUIV_BAD_DIR = $(EQUIV_RELEASES_DIR)/bad
EQUIV_RELEASE_SOURCE = $(EQUIV_RELEASES_DIR)/release_source
EQUIV_RELEASE_REFERENCE = $(EQUIV_RELEASES_DIR)/release_reference/dragonet_chip.v
EQUIV_RELEASE_NETLIST = $(EQUIV_RELEASE_SOURCE)/synth/dragonet_chip.v
EQUIV_RELEASE_HINTS = $(EQUIV_RELEASE_SOURCE)/synth/stages

# The reset chain has five stages: two in the core reset synchronizer, the soft reset register and
# two in the video reset synchronizer.
EQUIV_RESET_CYCLES = 5

# The checker compares pads at their pins, so a clock, reset or constant would stop at its pad.
# These pads pass their port straight to the core in both designs. scan_en reaches no register
# before the layout inserts scan, so its pad drives nothing in the reference and stays.
EQUIV_THROUGH_PADS = rst_n core_clk vid_clk spi_clk scan_clk test_mode

# An edge at which a register's clear ends is taken as settled (race: hold), because every core_clk
# and vid_clk reset is released by a flop of its own clock and is timed for removal. Under race: free
# the coefficient registers, whose gates are open in reset, load at the edge that releases
# core_rst_n, where release 1.0 holds them. The SPI port's reset is the pad itself, so an rst_n
# release at a spi_clk edge is left unjudged here.
EQUIV_RELEASES_RACE ?= hold

EQUIV_RELEASES_JOB = $(PYTHON) tools/equiv_job.py $(addprefix --lib ,$(EQUIV_LIBS)) \
	--remove-port scan_out --constant scan_en=0 --constant test_mode=0 \
	--mode reset --reset rst_n=0 --reset-cycles $(EQUIV_RESET_CYCLES) --race $(EQUIV_RELEASES_RACE) \
	$(foreach port,$(EQUIV_THROUGH_PADS),--bypass pad_$(port)/pad/p2c --reference-bypass pad_$(port)/pad/p2c) \
	--threads $(EQUIV_THREADS) --budget $(EQUIV_RELEASES_BUDGET)

.PHONY: equiv-releases equiv-releases-base equiv-releases-own equiv-releases-bad equiv-base-reference \
	equiv-release-source

# the base release's rtl, from the history
equiv-base-reference:
	rm -rf $(EQUIV_BASE_SOURCE) && mkdir -p $(EQUIV_BASE_SOURCE) $(dir $(EQUIV_BASE_REFERENCE))
	git archive $(EQUIV_BASE_COMMIT) rtl design.json | tar -x -C $(EQUIV_BASE_SOURCE)
	cd $(EQUIV_BASE_SOURCE) && $(EQUIV_WRITE_REFERENCE) \
		--findings $(abspath $(dir $(EQUIV_BASE_REFERENCE)))/findings.txt -o $(abspath $(EQUIV_BASE_REFERENCE)) \
		$$($(PYTHON) $(CURDIR)/scripts/design_files.py rtl) > $(abspath $(dir $(EQUIV_BASE_REFERENCE)))/ref.log 2>&1 \
		|| (tail -20 $(dir $(EQUIV_BASE_REFERENCE))/ref.log; exit 1)

# release 1.1's rtl, reference and synthesized netlist, from the history
equiv-release-source:
	rm -rf $(EQUIV_RELEASE_SOURCE) && mkdir -p $(EQUIV_RELEASE_SOURCE)/synth $(dir $(EQUIV_RELEASE_REFERENCE))
	git archive $(EQUIV_RELEASE_COMMIT) rtl design.json constraints tools/synth.tcl tests/unit/control/kit_cells.sv \
		| tar -x -C $(EQUIV_RELEASE_SOURCE)
	cd $(EQUIV_RELEASE_SOURCE) && files="$$($(PYTHON) $(CURDIR)/scripts/design_files.py rtl)" && \
		$(EQUIV_WRITE_REFERENCE) --findings $(abspath $(dir $(EQUIV_RELEASE_REFERENCE)))/findings.txt \
		-o $(abspath $(EQUIV_RELEASE_REFERENCE)) $$files > $(abspath $(dir $(EQUIV_RELEASE_REFERENCE)))/ref.log 2>&1 && \
		$(SYNTH) tools/synth.tcl synth constraints/func.sdc $$files > synth/synth.log 2>&1 \
		|| (tail -20 $(EQUIV_RELEASE_SOURCE)/synth/synth.log; exit 1)
	gunzip -c flow/base/dragonet_chip_1.1.v.gz | tail -n +2 > $(EQUIV_RELEASE_SOURCE)/base_netlist_body.v
	tail -n +2 $(EQUIV_RELEASE_NETLIST) | cmp - $(EQUIV_RELEASE_SOURCE)/base_netlist_body.v \
		&& echo "release 1.1 synthesized from $(EQUIV_RELEASE_COMMIT): equal to the base netlist of the layout"

# Both proofs share release 1.1's synthesized netlist: equal to the 1.0 rtl and to the 1.1 rtl
# from the reset, so the two rtl are equal from the reset.
equiv-releases: equiv-base-reference equiv-release-source
	$(EQUIV_RELEASES_JOB) --work $(EQUIV_RELEASES_DIR)/base --reference $(EQUIV_BASE_REFERENCE) \
		--netlist $(EQUIV_RELEASE_NETLIST) --hints $(EQUIV_RELEASE_HINTS)
	$(EQUIV_RELEASES_JOB) --work $(EQUIV_RELEASES_DIR)/own --reference $(EQUIV_RELEASE_REFERENCE) \
		--netlist $(EQUIV_RELEASE_NETLIST) --hints $(EQUIV_RELEASE_HINTS)
	($(call EQUIV_RUN,$(EQUIV_RELEASES_DIR)/base); exit $$status); base=$$?; \
	($(call EQUIV_RUN,$(EQUIV_RELEASES_DIR)/own); exit $$status); own=$$?; \
	test "$$base" = 0 && test "$$own" = 0

equiv-releases-base: equiv-base-reference equiv-release-source
	$(EQUIV_RELEASES_JOB) --work $(EQUIV_RELEASES_DIR)/base --reference $(EQUIV_BASE_REFERENCE) \
		--netlist $(EQUIV_RELEASE_NETLIST) --hints $(EQUIV_RELEASE_HINTS)
	$(call EQUIV_RUN,$(EQUIV_RELEASES_DIR)/base); exit $$status

equiv-releases-own: equiv-release-source
	$(EQUIV_RELEASES_JOB) --work $(EQUIV_RELEASES_DIR)/own --reference $(EQUIV_RELEASE_REFERENCE) \
		--netlist $(EQUIV_RELEASE_NETLIST) --hints $(EQUIV_RELEASE_HINTS)
	$(call EQUIV_RUN,$(EQUIV_RELEASES_DIR)/own); exit $$status

# A copy of release 1.1's rtl with the read term dropped from the SPI request gate, synthesized
# and checked against the 1.0 rtl, which must give a difference (exit 1).
equiv-releases-bad: equiv-base-reference equiv-release-source
	rm -rf $(EQUIV_BAD_DIR) && mkdir -p $(EQUIV_BAD_DIR)/synth
	cp -r $(EQUIV_RELEASE_SOURCE)/rtl $(EQUIV_BAD_DIR)/rtl
	$(PYTHON) tests/cases/equiv_bad_gate_enable.py $(EQUIV_RELEASE_SOURCE)/rtl/spi_port.sv $(EQUIV_BAD_DIR)/rtl/spi_port.sv \
		--gate u_request_gate --term issue_read
	$(SYNTH) tools/synth.tcl $(EQUIV_BAD_DIR)/synth constraints/func.sdc \
		$(addprefix $(EQUIV_BAD_DIR)/,$(RTL_FILES)) > $(EQUIV_BAD_DIR)/synth/synth.log 2>&1 \
		|| (tail -30 $(EQUIV_BAD_DIR)/synth/synth.log; exit 1)
	$(EQUIV_RELEASES_JOB) --work $(EQUIV_BAD_DIR)/check --reference $(EQUIV_BASE_REFERENCE) \
		--netlist $(EQUIV_BAD_DIR)/synth/dragonet_chip.v --hints $(EQUIV_BAD_DIR)/synth/stages
	$(call EQUIV_RUN,$(EQUIV_BAD_DIR)/check); test "$$status" = 1
