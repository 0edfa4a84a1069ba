# Avulsion-XCOR physical flow, synthesis through placement, for the base and cut revisions

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

THREADS ?= 8
REVISIONS := base cut
REVISION ?= $(REVISIONS)

BUILD := build/flow
KIT := $(BUILD)/kit
ORFS_WORK := $(BUILD)/orfs
SYNTH_RESULTS := $(ORFS_WORK)/results/sky130hd/xcor/base
SYNTH_DB := $(SYNTH_RESULTS)/1_synth.odb
SCAN_DB := $(BUILD)/scan/xcor_scan.odb

SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS := sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
KIT_LIBS := $(foreach master,$(SRAM_MASTERS),$(KIT)/$(master)_TT_1p8V_25C.lib)
KIT_LEFS := $(foreach master,$(SRAM_MASTERS),$(KIT)/$(master).lef)

XCOR_VERILOG ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

OPENROAD := openroad -no_init -threads $(THREADS) -exit
STAGE_ENV = XCOR_THREADS=$(THREADS) XCOR_BUILD=$(BUILD) XCOR_KIT=$(KIT) XCOR_SYNTH_DB=$(SYNTH_DB) \
	XCOR_NETLIST_DB=$(SCAN_DB)

.PHONY: all synth scan floorplan pdn place ci-place check-floorplan check-floorplan-bad clean-flow FORCE
all: place

# content stamps
# A stamp holds the sha256 of its inputs and is rewritten only when that changes, so a stage
# reruns when an input's content changes and never because a file was merely touched. The shared
# stamps (SRAM views, synthesis, scan) are visited by both revisions' makes in make signoff, so
# each make writes its own temporary file.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "stamp: $@ changed"; fi
endef

# SRAM run-time views
$(BUILD)/kit.sha: FORCE Makefile $(foreach master,$(SRAM_MASTERS),$(SRAM_VIEWS)/lib/$(master)_TT_1p8V_25C.lib $(SRAM_VIEWS)/lef/$(master).lef)
	$(call write_stamp)

$(KIT)/%_TT_1p8V_25C.lib: $(BUILD)/kit.sha
	@mkdir -p $(@D)
	grep -v 'max_transition *: *0.04;' $(SRAM_VIEWS)/lib/$*_TT_1p8V_25C.lib > $@

$(KIT)/%.lef: $(BUILD)/kit.sha
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $(SRAM_VIEWS)/lef/$*.lef > $@

# synthesis
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/synth.mk \
	WORK_HOME=$(CURDIR)/$(ORFS_WORK) XCOR_ROOT=$(CURDIR) XCOR_KIT=$(CURDIR)/$(KIT) \
	XCOR_VERILOG="$(abspath $(XCOR_VERILOG))" NUM_CORES=$(THREADS)

$(BUILD)/synth.sha: FORCE $(XCOR_VERILOG) flow/synth.mk constraints/xcor_func.sdc $(KIT_LIBS) $(KIT_LEFS)
	@test -n "$(XCOR_VERILOG)" || { echo "no RTL: design.json lists no files"; exit 1; }
	$(call write_stamp,$(XCOR_VERILOG))

$(SYNTH_DB): $(BUILD)/synth.sha
	rm -rf $(ORFS_WORK)
	$(ORFS_MAKE) synth 2>&1 | tee $(BUILD)/synth.log

synth: $(SYNTH_DB)
	@grep -m1 'Chip area' $(ORFS_WORK)/reports/sky130hd/xcor/base/synth_stat.txt || true

# scan
# The flops become scan flops and are stitched into nine chains once, independent of placement,
# and this netlist is frozen for both revisions.
$(BUILD)/scan.sha: FORCE $(SYNTH_DB) flow/scan.tcl $(KIT_LIBS)
	$(call write_stamp)

$(SCAN_DB): $(BUILD)/scan.sha
	$(STAGE_ENV) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/scan.log

scan: $(SCAN_DB)

# floorplan, pins, power grid and placement, once for each revision
define revision_rules
$(BUILD)/$(1)/floorplan.sha: FORCE $(SCAN_DB) flow/setup.tcl flow/floorplan.tcl
	$$(call write_stamp,$(1))

$(BUILD)/$(1)/2_1_floorplan.odb: $(BUILD)/$(1)/floorplan.sha
	REVISION=$(1) $(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/$(1)/floorplan.log

$(BUILD)/$(1)/pins.sha: FORCE $(BUILD)/$(1)/2_1_floorplan.odb flow/setup.tcl flow/pins.tcl
	$$(call write_stamp,$(1))

$(BUILD)/$(1)/2_2_pins.odb: $(BUILD)/$(1)/pins.sha
	REVISION=$(1) $(STAGE_ENV) $(OPENROAD) flow/pins.tcl 2>&1 | tee $(BUILD)/$(1)/pins.log

$(BUILD)/$(1)/pdn.sha: FORCE $(BUILD)/$(1)/2_2_pins.odb flow/setup.tcl flow/pdn.tcl
	$$(call write_stamp,$(1))

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/pdn.sha
	REVISION=$(1) $(STAGE_ENV) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/$(1)/pdn.log

$(BUILD)/$(1)/place.sha: FORCE $(BUILD)/$(1)/3_pdn.odb flow/setup.tcl flow/place.tcl constraints/xcor_func.sdc $(KIT_LIBS)
	$$(call write_stamp,$(1))

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/place.sha
	REVISION=$(1) $(STAGE_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/$(1)/place.log

floorplan-$(1): $(BUILD)/$(1)/2_2_pins.odb
pdn-$(1): $(BUILD)/$(1)/3_pdn.odb
place-$(1): $(BUILD)/$(1)/4_place.odb

check-floorplan-$(1): $(BUILD)/$(1)/4_place.odb $(if $(filter cut,$(1)),$(BUILD)/base/3_pdn.odb)
	REVISION=$(1) XCOR_PLACED_DB=$(BUILD)/$(1)/4_place.odb $(if $(filter cut,$(1)),XCOR_BASE_DB=$(BUILD)/base/3_pdn.odb) \
		$(STAGE_ENV) $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: floorplan-$(1) pdn-$(1) place-$(1) check-floorplan-$(1)
endef
$(foreach revision,$(REVISIONS),$(eval $(call revision_rules,$(revision))))

floorplan: $(foreach revision,$(REVISION),floorplan-$(revision))
pdn: $(foreach revision,$(REVISION),pdn-$(revision))
place: $(foreach revision,$(REVISION),place-$(revision))
check-floorplan: $(foreach revision,$(REVISION),check-floorplan-$(revision))

# CI: base revision through global placement
# place.tcl stops after global placement here and fails on SDC warnings, unconstrained endpoints
# and unconnected supplies; floorplan.tcl and pdn.tcl fail on illegal macros and open supplies.
ci-place: $(BUILD)/base/3_pdn.odb
	REVISION=base XCOR_STOP_AFTER=global $(STAGE_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/base/ci_place.log
	REVISION=base XCOR_PLACED_DB=$(BUILD)/base/4_1_global.odb XCOR_CHECK_STAGE=global $(STAGE_ENV) \
		$(OPENROAD) scripts/check_floorplan.tcl

# The floorplan check must reject a placed design that breaks one of its rules: a flipped macro
# (orientation) and a scan enable through an inverter (scan). Each bad case must give its own miss
# and no other. CI runs it on the globally placed database (FLOORPLAN_BAD_FROM=4_1_global).
FLOORPLAN_BAD_FROM ?= 4_place
FLOORPLAN_BAD_CASES := flip_macro:orientation enable_inverter:scan
check-floorplan-bad: $(BUILD)/base/$(FLOORPLAN_BAD_FROM).odb
	@set -e; for case in $(FLOORPLAN_BAD_CASES); do \
		name=$${case%%:*}; rule=$${case##*:}; bad=$(BUILD)/bad/$$name; mkdir -p $$bad; \
		XCOR_GOOD_DB=$(BUILD)/base/$(FLOORPLAN_BAD_FROM).odb XCOR_BAD_DB=$$bad/4_place.odb \
			$(OPENROAD) tests/cases/floorplan_bad/$$name.tcl; \
		if REVISION=base XCOR_PLACED_DB=$$bad/4_place.odb $(STAGE_ENV) \
			XCOR_CHECK_STAGE=$(if $(filter 4_1_global,$(FLOORPLAN_BAD_FROM)),global,detailed) \
			$(OPENROAD) scripts/check_floorplan.tcl > $$bad/check.log 2>&1; then \
			echo "check_floorplan passed the bad case $$name"; exit 1; fi; \
		grep "^MISS $$rule:" $$bad/check.log; \
		if grep '^MISS' $$bad/check.log | grep -v "^MISS $$rule:"; then \
			echo "check_floorplan missed more than the $$rule rule in $$name"; exit 1; fi; \
		echo "check_floorplan rejected the bad case $$name as expected"; \
	done

clean-flow:
	rm -rf $(BUILD)

# clock tree, routing, ECO round and final views
include flow/backend_rules.mk

# own checks
SCAN_NETLIST := $(BUILD)/scan/xcor_scan.v
SCAN_CHAINS := $(BUILD)/scan/xcor_scan.chains
CHECKS := build/checks

check-scan: $(SCAN_DB)
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS)/scan_shift

check-scan-bad: $(SCAN_DB)
	XCOR_SCAN_DB=$(SCAN_DB) scripts/expect_failure.sh scan_bad

check-four-state: $(SYNTH_DB) $(SCAN_DB)
	FOUR_STATE_WORK=$(CHECKS)/four_state_rtl scripts/four_state.sh
	FOUR_STATE_WORK=$(CHECKS)/four_state_synth scripts/four_state.sh $(SYNTH_RESULTS)/1_2_yosys.v

check-four-state-bad:
	scripts/expect_failure.sh four_state_bad

# formal proofs on the RTL (tests/formal), one thread each
check-formal:
	scripts/formal.sh config_cdc prove
	scripts/formal.sh config_cdc cover
	scripts/formal.sh tracker_window equivalence
	scripts/formal.sh tracker_window cover

check-formal-bad:
	scripts/expect_failure.sh status_snapshot_bad
	scripts/expect_failure.sh tracker_window_bad

check-edges: $(BUILD)/base/final.odb $(BUILD)/cut/final.odb
	XCOR_BASE_DB=$(BUILD)/base/final.odb XCOR_CUT_DB=$(BUILD)/cut/final.odb \
		$(OPENROAD) scripts/compare_edges.tcl

# pin tables of the integration notes and the README's placement picture
# RUN names the run that built the final databases, and FINAL_FROM can point at another
# build's flow folder (the databases of a run of record kept elsewhere).
FINAL_FROM ?= $(BUILD)
FINAL_DBS := $(foreach revision,$(REVISIONS),$(FINAL_FROM)/$(revision)/final.odb)

pin-tables: $(FINAL_DBS)
	@test -n "$(RUN)" || { echo "pin-tables: name the run that built the databases, as RUN=r30"; exit 1; }
	for revision in $(REVISIONS); do \
		REVISION=$$revision XCOR_RUN=$(RUN) XCOR_PIN_DB=$(FINAL_FROM)/$$revision/final.odb \
			XCOR_PIN_TABLE=doc/pins_$$revision.rst $(OPENROAD) scripts/pin_table.tcl; \
	done

placement-picture: $(FINAL_DBS)
	@test -n "$(RUN)" || { echo "placement-picture: name the run that built the databases, as RUN=r30"; exit 1; }
	XCOR_BASE_DB=$(FINAL_FROM)/base/final.odb XCOR_CUT_DB=$(FINAL_FROM)/cut/final.odb XCOR_RUN=$(RUN) \
		XCOR_PICTURE=runs/placement_$(RUN).png openroad -python -no_init -threads 2 -exit scripts/placement_picture.py

# clock and IR-drop tables of the integration notes, from sign-off's reports of both levels
# (make signoff writes them under build/signoff/; SIGNOFF_FROM can point at another build's)
SIGNOFF_FROM ?= build/signoff

integration-figures:
	@test -n "$(RUN)" || { echo "integration-figures: name the run whose sign-off wrote the reports, as RUN=r30"; exit 1; }
	python3 scripts/integration_figures.py $(RUN) $(SIGNOFF_FROM)/xcor/report.json \
		$(SIGNOFF_FROM)/xcor_cut/report.json doc/figures_clocks.rst doc/figures_ir.rst

# setup and hold slack through the SRAM macros, from the final databases and their extraction
sram-figures: $(FINAL_DBS)
	@test -n "$(RUN)" || { echo "sram-figures: name the run that built the databases, as RUN=r30"; exit 1; }
	python3 scripts/sram_figures.py $(RUN) $(FINAL_FROM) $(FINAL_FROM)/kit doc/figures_sram.rst

.PHONY: integration-figures sram-figures

# the cut's strip, 14 rows of 2.72 um, as flow/floorplan.tcl derives it
CUT_STRIP_UM := 38.08

check-lef-pins: $(BUILD)/base/views/xcor.lef $(BUILD)/cut/views/xcor.lef
	python3 scripts/compare_lef_pins.py $^ --strip $(CUT_STRIP_UM)

check-lef-pins-bad: $(BUILD)/base/views/xcor.lef $(BUILD)/cut/views/xcor.lef
	XCOR_STRIP=$(CUT_STRIP_UM) scripts/expect_failure.sh lef_pins_bad

define final_checks
# the ECO round's own verdict: clean, or its misses (flow/eco.tcl writes it and goes on)
check-eco-$(1): $(BUILD)/$(1)/6_eco.odb
	@verdict="$$$$(cat $(BUILD)/$(1)/eco/verdict.txt)"; echo "ECO round of $(1): $$$$verdict"; \
		case "$$$$verdict" in clean*) ;; *) exit 1 ;; esac
.PHONY: check-eco-$(1)

check-final-$(1): $(BUILD)/$(1)/final.odb
	scripts/scan_shift.sh $(BUILD)/$(1)/final.v $(SCAN_CHAINS) $(CHECKS)/scan_shift_$(1)
	FOUR_STATE_WORK=$(CHECKS)/four_state_$(1) scripts/four_state.sh $(BUILD)/$(1)/final.v
	REVISION=$(1) XCOR_PLACED_DB=$(BUILD)/$(1)/final.odb $(STAGE_ENV) $(OPENROAD) scripts/check_floorplan.tcl
.PHONY: check-final-$(1)
endef
$(foreach revision,$(REVISIONS),$(eval $(call final_checks,$(revision))))

.PHONY: check-scan check-scan-bad check-four-state check-four-state-bad check-formal check-formal-bad check-edges check-lef-pins check-lef-pins-bad pin-tables placement-picture

# committed views
# The Liberty, LEF and SDC views of both revisions are copied from the build into views/, where
# sign-off's rebuilt check compares them with the next build. make signoff never writes them:
# run this after the run of record, with its name (make views-commit RUN=r33).
views-commit:
	scripts/commit_views.sh "$(RUN)" $(filter-out %.spef,$(VIEW_FILES))

.PHONY: views-commit

# landing checks, the project's test command
ci:
	scripts/ci.sh

# whole sign-off: every level to GDS, the signoff command, then our own checks
signoff:
	scripts/signoff.sh

.PHONY: ci signoff
