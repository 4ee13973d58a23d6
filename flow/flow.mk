# Physical flow stages

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
PLATFORM_DIR := $(PROJECT_DIR)/build/platform
FLOW_BUILD := $(PROJECT_DIR)/build/flow
FLOW_BLOCKS := cov_partition

# Runs repeat exactly only at a fixed thread count
FLOW_THREADS := 8

# ORFS for one block: $(call orfs,BLOCK) TARGET
orfs = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(FLOW_THREADS)

# Platform, generated from the installed kit
$(PLATFORM_DIR)/config.mk: $(addprefix $(FLOW_DIR)/tech/, make_platform.sh make_tracks.tcl fastroute.tcl tech.tcl)
	$(FLOW_DIR)/tech/make_platform.sh $(PLATFORM_DIR)

.PHONY: platform FORCE
platform: $(PLATFORM_DIR)/config.mk
FORCE:

# Stages of one block, each rerun when its inputs change
define block_stages
$(1)_STAMPS := $(FLOW_BUILD)/$(1)/stamps
$(1)_RESULTS := $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
$(1)_SETTINGS := $(PLATFORM_DIR)/config.mk $(FLOW_DIR)/$(1)/config.mk $(FLOW_DIR)/$(1)/setup.tcl

# The RTL list is sign-off's for the block, rewritten only when it changes
$(1)_RTL := $$(addprefix $(PROJECT_DIR)/, $$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/$(1).json))
$$($(1)_STAMPS)/rtl_list: FORCE
	@mkdir -p $$(@D)
	@echo "$$($(1)_RTL)" | cmp -s - $$@ || echo "$$($(1)_RTL)" > $$@

$$($(1)_STAMPS)/synth: $$($(1)_SETTINGS) $$($(1)_STAMPS)/rtl_list $$($(1)_RTL) \
    $(PROJECT_DIR)/constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	$$(call orfs,$(1)) clean_synth
	$$(call orfs,$(1)) synth
	@touch $$@

$$($(1)_STAMPS)/floorplan: $$($(1)_STAMPS)/synth $(wildcard $(FLOW_DIR)/$(1)/die_area.tcl \
    $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/$(1)/pdn.tcl) $(FLOW_DIR)/tech/scan.tcl
	$$(call orfs,$(1)) clean_floorplan
	$$(call orfs,$(1)) floorplan
	@touch $$@

$$($(1)_STAMPS)/place: $$($(1)_STAMPS)/floorplan $(wildcard $(FLOW_DIR)/$(1)/place.tcl) \
    $(FLOW_DIR)/tech/after_repair.tcl
	$$(call orfs,$(1)) clean_place
	$$(call orfs,$(1)) place
	@touch $$@

$$($(1)_STAMPS)/cts: $$($(1)_STAMPS)/place $(wildcard $(FLOW_DIR)/$(1)/clock.tcl)
	$$(call orfs,$(1)) clean_cts
	$$(call orfs,$(1)) cts
	@touch $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) elapsed-$(1) report-place-$(1) ci-place-$(1) check-floorplan-bad-$(1)
synth-$(1): $$($(1)_STAMPS)/synth
floorplan-$(1): $$($(1)_STAMPS)/floorplan
place-$(1): $$($(1)_STAMPS)/place
cts-$(1): $$($(1)_STAMPS)/cts

elapsed-$(1):
	@$$(call orfs,$(1)) elapsed

# Worst setup paths after placement, with their depth and unit
report-place-$(1): place-$(1)
	REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc REPORT_PATHS=25 \
	  $$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/report_paths.tcl RUN_LOG_NAME_STEM=report_place

# Placed database held to the constraints, the macros, the supplies and the floorplan targets
# ORFS's run target pipes its log through tee, so the verdict is read from the log.
ci-place-$(1): place-$(1)
	@for mode in func shift; do \
	  echo "ci-place-$(1): checking the $$$$mode constraints on the placed database"; \
	  CHECK_SDC=$(PROJECT_DIR)/constraints/$(1).$$$$mode.sdc CHECK_ODB=$$($(1)_RESULTS)/3_place.odb \
	    $$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/check_stage.tcl RUN_LOG_NAME_STEM=check_place_$$$$mode; \
	  grep -q '^check_stage: PASS' $(FLOW_BUILD)/$(1)/logs/ihp-sg13g2/$(1)/base/check_place_$$$$mode.log || exit 1; \
	done
	CHECK_ODB=$$($(1)_RESULTS)/3_place.odb CHECK_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	  CHECK_SETUP=$(FLOW_DIR)/$(1)/setup.tcl CHECK_STAGE=place \
	  openroad -no_init -no_splash -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl

# The floorplan check must fail on settings that break the targets
check-floorplan-bad-$(1): place-$(1)
	@echo "check-floorplan-bad-$(1): running the check on tests/cases/floorplan_bad, which must fail"
	@if CHECK_ODB=$$($(1)_RESULTS)/3_place.odb CHECK_CONFIG=$(PROJECT_DIR)/tests/cases/floorplan_bad/config.mk \
	  CHECK_SETUP=$(PROJECT_DIR)/tests/cases/floorplan_bad/setup.tcl CHECK_STAGE=place \
	  openroad -no_init -no_splash -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-bad-$(1): the check passed bad settings"; exit 1; \
	else \
	  echo "check-floorplan-bad-$(1): the check failed, as it must"; \
	fi
endef

$(foreach block,$(FLOW_BLOCKS),$(eval $(call block_stages,$(block))))
