# Physical flow stages

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
PLATFORM_DIR := $(PROJECT_DIR)/build/platform
FLOW_BUILD := $(PROJECT_DIR)/build/flow
FLOW_BLOCKS := cov_partition

# Runs repeat exactly only at a fixed thread count
FLOW_THREADS := 8

# ORFS for one block: $(call orfs,BLOCK[,THREADS]) TARGET
orfs = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(or $(2),$(FLOW_THREADS))

# Content hash of a stage's inputs, the recipe of its .hash file
# The file is rewritten only when the hash changes, so a stage reruns on new
# contents and not on new dates, as in a fresh checkout over a kept build.
# The new hash goes to a file of the shell's own, since make signoff runs
# checks beside the flow and two makes may hash the same stage at once.
hash_inputs = @mkdir -p $(@D); sha1sum $(filter-out FORCE,$^) | cut -c1-40 | sha1sum > $@.new$$$$; \
  cmp -s $@.new$$$$ $@ && rm $@.new$$$$ || mv $@.new$$$$ $@

# Platform, generated from the installed kit
PLATFORM_HASH := $(FLOW_BUILD)/platform.hash
$(PLATFORM_HASH): $(addprefix $(FLOW_DIR)/tech/, make_platform.sh make_tracks.tcl fastroute.tcl tech.tcl setRC.tcl) FORCE
	$(hash_inputs)
$(PLATFORM_DIR)/config.mk: $(PLATFORM_HASH)
	$(FLOW_DIR)/tech/make_platform.sh $(PLATFORM_DIR)

.PHONY: platform FORCE
platform: $(PLATFORM_DIR)/config.mk
FORCE:

# Stages of one block, each rerun when the contents of its inputs change
# A stage's stamp holds the hash it was run from, and so enters the next hash.
define block_stages
$(1)_STAMPS := $(FLOW_BUILD)/$(1)/stamps
$(1)_RESULTS := $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
$(1)_SETTINGS := $(PLATFORM_HASH) $(FLOW_DIR)/$(1)/config.mk $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/tech/rc_corners.tcl
$(1)_RTL := $$(addprefix $(PROJECT_DIR)/, $$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/$(1).json))

$$($(1)_STAMPS)/synth.hash: $$($(1)_SETTINGS) $$($(1)_RTL) $(PROJECT_DIR)/constraints/$(1).func.sdc FORCE
	$$(hash_inputs)
$$($(1)_STAMPS)/floorplan.hash: $$($(1)_STAMPS)/synth $(wildcard $(FLOW_DIR)/$(1)/die_area.tcl \
    $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/$(1)/tapcell.tcl \
    $(FLOW_DIR)/$(1)/port_diodes.tcl $(FLOW_DIR)/$(1)/pdn.tcl) $(FLOW_DIR)/tech/scan.tcl FORCE
	$$(hash_inputs)
$$($(1)_STAMPS)/place.hash: $$($(1)_STAMPS)/floorplan $(wildcard $(FLOW_DIR)/$(1)/place.tcl $(FLOW_DIR)/$(1)/resize.tcl) \
    $(FLOW_DIR)/tech/after_repair.tcl FORCE
	$$(hash_inputs)
$$($(1)_STAMPS)/cts.hash: $$($(1)_STAMPS)/place $(wildcard $(FLOW_DIR)/$(1)/clock.tcl \
    $(FLOW_DIR)/$(1)/hold.tcl) $(FLOW_DIR)/tech/modes.tcl $(PROJECT_DIR)/constraints/$(1).shift.sdc FORCE
	$$(hash_inputs)
$$($(1)_STAMPS)/grt.hash: $$($(1)_STAMPS)/cts $(wildcard $(FLOW_DIR)/$(1)/route.tcl $(FLOW_DIR)/$(1)/port_diodes.tcl) \
    $(FLOW_DIR)/tech/sram_diodes.tcl FORCE
	$$(hash_inputs)
$$($(1)_STAMPS)/route.hash: $$($(1)_STAMPS)/grt $(addprefix $(FLOW_DIR)/tech/, antenna_margin.tcl \
    antenna_margin_on.tcl antenna_margin_off.tcl) FORCE
	$$(hash_inputs)
$$($(1)_STAMPS)/final.hash: $$($(1)_STAMPS)/route $$($(1)_FINAL_AFTER) FORCE
	$$(hash_inputs)

# Run each stage through ORFS's do- targets, which skip ORFS's own date checks
# Synthesis starts from a clean folder, where ORFS remakes every step anyway.
# The platform is made before ORFS reads it; its hash is in the synthesis hash.
$$($(1)_STAMPS)/synth: $$($(1)_STAMPS)/synth.hash | $(PLATFORM_DIR)/config.mk
	$$(call orfs,$(1)) clean_synth
	$$(call orfs,$(1)) synth
	cp $$< $$@

$$($(1)_STAMPS)/floorplan: $$($(1)_STAMPS)/floorplan.hash
	$$(call orfs,$(1)) clean_floorplan
	$$(call orfs,$(1)) do-floorplan
	cp $$< $$@

$$($(1)_STAMPS)/place: $$($(1)_STAMPS)/place.hash
	$$(call orfs,$(1)) clean_place
	$$(call orfs,$(1)) do-place
	cp $$< $$@

$$($(1)_STAMPS)/cts: $$($(1)_STAMPS)/cts.hash
	$$(call orfs,$(1)) clean_cts
	$$(call orfs,$(1)) do-cts
	cp $$< $$@

$$($(1)_STAMPS)/grt: $$($(1)_STAMPS)/grt.hash
	$$(call orfs,$(1)) clean_route
	$$(call orfs,$(1)) do-grt
	cp $$< $$@

# A level that sets $(1)_ROUTE_ECO mends the router's last markers by a
# metal-only ECO (flow/tech/eco_drc.tcl) before fill. A level that sets
# $(1)_ROUTE_THREADS runs its detailed routing at that fixed thread count,
# and $(1)_ROUTE_SETTINGS gives it further ORFS variables.
$$($(1)_STAMPS)/route: $$($(1)_STAMPS)/route.hash
	rm -f $$($(1)_RESULTS)/5_route_routed.odb
	$$(call orfs,$(1),$$($(1)_ROUTE_THREADS)) do-5_2_route $$($(1)_ROUTE_SETTINGS)
	$$(if $$($(1)_ROUTE_ECO),$$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/tech/eco_drc.tcl RUN_LOG_NAME_STEM=5_2_eco \
	  ECO_ODB=$$($(1)_RESULTS)/5_2_route.odb \
	  ECO_DRC=$(FLOW_BUILD)/$(1)/reports/ihp-sg13g2/$(1)/base/5_route_drc.rpt)
	$$(call orfs,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $$< $$@

# A level that sets $(1)_GDS_ARGS gives the GDS merge its own inputs.
$$($(1)_STAMPS)/final: $$($(1)_STAMPS)/final.hash
	$$(call orfs,$(1)) do-finish
	$$(call orfs,$(1)) do-gds $$($(1)_GDS_ARGS)
	cp $$< $$@

# Timing views, one session a corner, and the abstract
# With several corners loaded, a view gets the slow corner's clock-to-output.
$(1)_VIEWS := $(FLOW_BUILD)/$(1)/views
$$($(1)_STAMPS)/views.hash: $$($(1)_STAMPS)/final $(FLOW_DIR)/$(1)/views.tcl $(FLOW_DIR)/tech/abstract_antenna.tcl $(FLOW_DIR)/tech/join_views.py FORCE
	$$(hash_inputs)
$$($(1)_STAMPS)/views: $$($(1)_STAMPS)/views.hash
	rm -rf $$($(1)_VIEWS)
	for corner in slow fast typ; do \
	  $$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/$(1)/views.tcl RUN_LOG_NAME_STEM=views_$$$$corner \
	    CORNERS=$$$$corner VIEWS_DIR=$$($(1)_VIEWS); \
	  test -s $$($(1)_VIEWS)/$(1)_$$$$corner.lib || exit 1; \
	done
	test -s $$($(1)_VIEWS)/$(1).lef
	cp $$< $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) views-$(1)
.PHONY: elapsed-$(1) report-place-$(1) ci-place-$(1) check-floorplan-bad-$(1)
synth-$(1): $$($(1)_STAMPS)/synth
floorplan-$(1): $$($(1)_STAMPS)/floorplan
place-$(1): $$($(1)_STAMPS)/place
cts-$(1): $$($(1)_STAMPS)/cts
grt-$(1): $$($(1)_STAMPS)/grt
route-$(1): $$($(1)_STAMPS)/route
final-$(1): $$($(1)_STAMPS)/final
views-$(1): $$($(1)_STAMPS)/views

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
