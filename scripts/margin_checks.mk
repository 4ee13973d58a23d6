# Stage margins and layout measures

MARGIN_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MARGIN_BUILD := $(MARGIN_PROJECT)/build/margins
MARGIN_PLATFORM := $(MARGIN_PROJECT)/build/platform
MARGIN_BLOCKS := cov_partition chlorite_btp

# Stage whose database the layout measures read: floorplan, place, cts, grt, route or final
MEASURE_STAGE ?= final

.PHONY: $(addprefix margins-,$(MARGIN_BLOCKS)) $(addprefix measure-,$(MARGIN_BLOCKS)) margins-bad measure-bad

# Setup slack of every stage against the plan's margins
# These read what the flow left in build/flow and run no flow stage, so a
# stage that was not run fails here.
define margin_targets
margins-$(1):
	cd $(MARGIN_PROJECT) && python3 scripts/stage_margins.py $(1)

measure-$(1): | $(MARGIN_PLATFORM)/config.mk
	@mkdir -p $(MARGIN_BUILD)/$(1)
	cd $(MARGIN_PROJECT) && MEASURE_BLOCK=$(1) MEASURE_STAGE=$(MEASURE_STAGE) TMPDIR=/tmp \
	  openroad -no_init -no_splash -log $(MARGIN_BUILD)/$(1)/measure_$(MEASURE_STAGE).log \
	  -exit scripts/measure_layout.tcl
endef
$(foreach block,$(MARGIN_BLOCKS),$(eval $(call margin_targets,$(block))))

# The margin check on a stand-in flow folder, which must fail with the listed verdicts
margins-bad:
	@echo "margins-bad: checking the stand-in flow of tests/cases/margins_bad, which must fail"
	@rm -rf $(MARGIN_BUILD)/margins_bad
	@mkdir -p $(MARGIN_BUILD)/margins_bad/flow
	@cd $(MARGIN_BUILD)/margins_bad/flow && awk '/^# /{ next } \
	  /^== /{ if (file) close(file); file = $$2; system("mkdir -p $$(dirname " file ")"); printf "" > file; next } \
	  { print >> file }' $(MARGIN_PROJECT)/tests/cases/margins_bad/flow.txt
	@cd $(MARGIN_PROJECT) && if python3 scripts/stage_margins.py cov_partition \
	  --flow $(MARGIN_BUILD)/margins_bad/flow --out $(MARGIN_BUILD)/margins_bad; then \
	  echo "margins-bad: the check passed a flow that misses its margins"; exit 1; fi
	@tail -n +2 $(MARGIN_BUILD)/margins_bad/stage_margins.tsv | cut -f1,4 \
	  | diff - $(MARGIN_PROJECT)/tests/cases/margins_bad/expected.tsv \
	  || { echo "margins-bad: the verdicts differ from tests/cases/margins_bad/expected.tsv"; exit 1; }
	@echo "margins-bad: the check failed, as it must, with the expected verdicts"

# The layout measures on stand-ins, which must fail: a top with a 60 um channel
# and a partition near 28% utilization, measured without clock figures
measure-bad: | $(MARGIN_PLATFORM)/config.mk
	@echo "measure-bad: measuring the stand-in top of tests/cases/channel_wide, which must fail"
	@rm -rf $(MARGIN_BUILD)/channel_wide
	cd $(MARGIN_PROJECT) && MOCK_PLATFORM=$(MARGIN_PLATFORM) MOCK_ODB=$(MARGIN_BUILD)/channel_wide/chlorite_btp.odb \
	  openroad -no_init -no_splash -exit tests/cases/channel_wide/floorplan.tcl \
	  > $(MARGIN_BUILD)/channel_wide.log 2>&1 || { cat $(MARGIN_BUILD)/channel_wide.log; exit 1; }
	@cd $(MARGIN_PROJECT) && if MEASURE_BLOCK=chlorite_btp MEASURE_STAGE=floorplan \
	  MEASURE_ODB=$(MARGIN_BUILD)/channel_wide/chlorite_btp.odb MEASURE_OUT=$(MARGIN_BUILD)/channel_wide \
	  openroad -no_init -no_splash -log $(MARGIN_BUILD)/channel_wide/measure.log -exit scripts/measure_layout.tcl; then \
	  echo "measure-bad: the measure passed a 60 um channel"; exit 1; fi
	@grep -q '^measure_layout: FAIL u_part2 north edge to u_part3: 60.00 um wide' $(MARGIN_BUILD)/channel_wide/measure.log \
	  || { echo "measure-bad: the measure failed, but not on the channel between u_part2 and u_part3"; exit 1; }
	@echo "measure-bad: the measure failed on the wide channel, as it must"
	@echo "measure-bad: measuring the stand-in partition of tests/cases/utilization_low, which must fail"
	@rm -rf $(MARGIN_BUILD)/utilization_low
	cd $(MARGIN_PROJECT) && MOCK_PLATFORM=$(MARGIN_PLATFORM) MOCK_ODB=$(MARGIN_BUILD)/utilization_low/cov_partition.odb \
	  openroad -no_init -no_splash -exit tests/cases/utilization_low/floorplan.tcl \
	  > $(MARGIN_BUILD)/utilization_low.log 2>&1 || { cat $(MARGIN_BUILD)/utilization_low.log; exit 1; }
	@cd $(MARGIN_PROJECT) && if MEASURE_BLOCK=cov_partition MEASURE_STAGE=final MEASURE_CORNERS= \
	  MEASURE_ODB=$(MARGIN_BUILD)/utilization_low/cov_partition.odb MEASURE_OUT=$(MARGIN_BUILD)/utilization_low \
	  openroad -no_init -no_splash -log $(MARGIN_BUILD)/utilization_low/measure.log -exit scripts/measure_layout.tcl; then \
	  echo "measure-bad: the measure passed a partition near 28% utilization"; exit 1; fi
	@grep -q '^measure_layout: FAIL utilization 2[0-9.]*% is outside 51% to 55%' $(MARGIN_BUILD)/utilization_low/measure.log \
	  || { echo "measure-bad: the measure failed, but not on utilization"; exit 1; }
	@echo "measure-bad: the measure failed on utilization, as it must"
