# Hand-off views

# Every view is made from each level's final database and its last sign-off
# run as they stand. Nothing here runs a flow stage or sign-off, and a missing
# input fails the step that reads it. Run make handoff after make signoff.

HANDOFF_OUT := $(PROJECT_DIR)/build/handoff
HANDOFF_SIGNOFF := $(PROJECT_DIR)/build/signoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_THREADS := 4
handoff_py = python3 $(PROJECT_DIR)/scripts/handoff.py --handoff $(HANDOFF_OUT) --platform $(PLATFORM_DIR) \
  --jobs $(HANDOFF_THREADS)

# Log one tool session and stop on its failure: $(call handoff_logged,COMMAND,LOG)
handoff_logged = rm -f $(2).failed; { $(1) || touch $(2).failed; } 2>&1 | tee $(2); \
  if [ -e $(2).failed ]; then echo "handoff: FAILED, log in $(2)"; exit 1; fi

# Netlists, and the abstract where HANDOFF_ABSTRACT is set: $(call handoff_layout,LEVEL,ODB,SETTINGS)
handoff_layout = $(call handoff_logged,HANDOFF_LEVEL=$(1) HANDOFF_ODB=$(2) HANDOFF_OUT=$(HANDOFF_OUT)/$(1) $(3) \
  openroad -no_init -no_splash -exit $(PROJECT_DIR)/scripts/handoff_layout.tcl,$(HANDOFF_OUT)/$(1)/logs/layout.log)

.PHONY: handoff handoff-cov_partition handoff-chlorite_btp handoff-bad

handoff: handoff-cov_partition handoff-chlorite_btp

# Partition: its GDS, and the abstract and timing views that the top was built on
handoff-cov_partition:
	@test $(cov_partition_VIEWS)/cov_partition.lef -nt $(cov_partition_RESULTS)/6_final.odb || \
	  { echo "handoff: FAIL the partition's views are missing or older than its final database"; exit 1; }
	rm -rf $(HANDOFF_OUT)/cov_partition
	mkdir -p $(addprefix $(HANDOFF_OUT)/cov_partition/, gds lef lib logs)
	cp $(cov_partition_RESULTS)/6_final.gds $(HANDOFF_OUT)/cov_partition/gds/cov_partition.gds
	cp $(cov_partition_VIEWS)/cov_partition.lef $(HANDOFF_OUT)/cov_partition/lef/cov_partition.lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(cov_partition_VIEWS)/cov_partition_$$corner.lib $(HANDOFF_OUT)/cov_partition/lib/ || exit 1; \
	done
	$(call handoff_layout,cov_partition,$(cov_partition_RESULTS)/6_final.odb,)
	$(handoff_py) spef --level cov_partition --odb $(cov_partition_RESULTS)/6_final.odb \
	  --signoff $(HANDOFF_SIGNOFF)/cov_partition --out $(HANDOFF_OUT)/cov_partition/spef
	$(handoff_py) sdc --level cov_partition --odb $(cov_partition_RESULTS)/6_final.odb
	$(handoff_py) timing --level cov_partition --signoff $(HANDOFF_SIGNOFF)/cov_partition
	$(handoff_py) check --level cov_partition

# Top: the merged GDS, the abstract with the notch left free, and its own timing views
# Its views read the partition's, so the partition's hand-off comes first.
handoff-chlorite_btp: handoff-cov_partition
	rm -rf $(HANDOFF_OUT)/chlorite_btp
	mkdir -p $(addprefix $(HANDOFF_OUT)/chlorite_btp/, gds logs)
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF_OUT)/chlorite_btp/gds/chlorite_btp.gds
	$(call handoff_layout,chlorite_btp,$(TOP_RESULTS)/6_final.odb,HANDOFF_ABSTRACT=1 \
	  HANDOFF_CELL_LEFS="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	  $(HANDOFF_OUT)/cov_partition/lef/cov_partition.lef")
	$(handoff_py) spef --level chlorite_btp --odb $(TOP_RESULTS)/6_final.odb \
	  --signoff $(HANDOFF_SIGNOFF)/chlorite_btp --out $(HANDOFF_OUT)/chlorite_btp/spef
	$(handoff_py) sdc --level chlorite_btp --odb $(TOP_RESULTS)/6_final.odb
	$(handoff_py) views --level chlorite_btp --odb $(TOP_RESULTS)/6_final.odb
	$(handoff_py) timing --level chlorite_btp --signoff $(HANDOFF_SIGNOFF)/chlorite_btp
	$(handoff_py) check --level chlorite_btp

# The view check must fail on an empty folder, and on an empty GDS
handoff-bad:
	@echo "handoff-bad: checking an empty hand-off folder with an empty GDS, which must fail"
	@rm -rf $(HANDOFF_OUT)/bad
	@mkdir -p $(HANDOFF_OUT)/bad/cov_partition/gds
	@touch $(HANDOFF_OUT)/bad/cov_partition/gds/cov_partition.gds
	@rm -f $(HANDOFF_OUT)/bad/passed
	@{ python3 $(PROJECT_DIR)/scripts/handoff.py check --level cov_partition --dir $(HANDOFF_OUT)/bad/cov_partition && \
	  touch $(HANDOFF_OUT)/bad/passed; } 2>&1 | tee $(HANDOFF_OUT)/bad/check.log
	@if [ -e $(HANDOFF_OUT)/bad/passed ]; then echo "handoff-bad: the check passed an empty folder"; exit 1; fi
	@grep -q '^handoff: FAIL gds/cov_partition.gds is empty$$' $(HANDOFF_OUT)/bad/check.log && \
	  grep -q '^handoff: FAIL lef/cov_partition.lef is missing$$' $(HANDOFF_OUT)/bad/check.log && \
	  grep -q '^handoff: FAILED: 16 views of cov_partition missing or wrong' $(HANDOFF_OUT)/bad/check.log || \
	  { echo "handoff-bad: the check failed, but not on the empty GDS and the 15 missing views"; exit 1; }
	@echo "handoff-bad: the check failed on the empty folder, as it must"
