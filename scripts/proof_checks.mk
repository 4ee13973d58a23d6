# Structural proof of the partition's scan_out false path

.PHONY: prove-scan-out prove-scan-out-bad prove-scan-out-top-bad

PROOF_OUT := $(PROJECT_DIR)/build/proof
PROOF_PARTITION_ODB := $(FLOW_BUILD)/cov_partition/results/ihp-sg13g2/cov_partition/base/6_final.odb
PROOF_TOP_ODB := $(FLOW_BUILD)/chlorite_btp/results/ihp-sg13g2/chlorite_btp/base/6_final.odb
prove_scan_out = openroad -no_init -no_splash -exit $(PROJECT_DIR)/scripts/prove_scan_out.tcl

# Follow every partition scan_out on the top and every scan_in in the partition
# The top's final database is read once it exists, else its placement. PROVE_TOP_ODB and
# PROVE_PARTITION_ODB in the environment name others.
prove-scan-out:
	@mkdir -p $(PROOF_OUT)
	@rm -f $(PROOF_OUT)/failed
	@{ $(prove_scan_out) || touch $(PROOF_OUT)/failed; } 2>&1 | tee $(PROOF_OUT)/prove_scan_out.log
	@if [ -e $(PROOF_OUT)/failed ]; then echo "prove-scan-out: FAILED, log in $(PROOF_OUT)/prove_scan_out.log"; exit 1; fi

# The proof must fail on a partition whose scan_in[1] also reaches a functional D pin
prove-scan-out-bad:
	@echo "prove-scan-out-bad: building tests/cases/scan_out_proof_bad from $(PROOF_PARTITION_ODB)"
	@mkdir -p $(PROOF_OUT)
	@rm -f $(PROOF_OUT)/cov_partition_bad.odb $(PROOF_OUT)/bad_passed
	@BAD_SOURCE_ODB=$(PROOF_PARTITION_ODB) BAD_OUT_ODB=$(PROOF_OUT)/cov_partition_bad.odb \
	  openroad -no_init -no_splash -exit $(PROJECT_DIR)/tests/cases/scan_out_proof_bad/make_bad.tcl
	@{ PROVE_PARTITION_ODB=$(PROOF_OUT)/cov_partition_bad.odb $(prove_scan_out) && \
	  touch $(PROOF_OUT)/bad_passed; } 2>&1 | tee $(PROOF_OUT)/prove_scan_out_bad.log
	@if [ -e $(PROOF_OUT)/bad_passed ]; then echo "prove-scan-out-bad: the proof passed a bad partition"; exit 1; fi
	@grep -q '^prove_scan_out: FAIL cov_partition scan_in\[1\] reaches D of ' $(PROOF_OUT)/prove_scan_out_bad.log || \
	  { echo "prove-scan-out-bad: the proof failed, but not on scan_in[1] reaching a D pin"; exit 1; }
	@echo "prove-scan-out-bad: the proof failed on scan_in[1], as it must"

# The proof must fail on a top whose crossing lockup latch also reaches a functional D pin
prove-scan-out-top-bad:
	@echo "prove-scan-out-top-bad: building tests/cases/scan_out_proof_bad (make_bad_top.tcl) from $(PROOF_TOP_ODB)"
	@mkdir -p $(PROOF_OUT)
	@rm -f $(PROOF_OUT)/chlorite_btp_bad.odb $(PROOF_OUT)/top_bad_passed
	@BAD_SOURCE_ODB=$(PROOF_TOP_ODB) BAD_OUT_ODB=$(PROOF_OUT)/chlorite_btp_bad.odb \
	  openroad -no_init -no_splash -exit $(PROJECT_DIR)/tests/cases/scan_out_proof_bad/make_bad_top.tcl
	@test -e $(PROOF_OUT)/chlorite_btp_bad.odb || { echo "prove-scan-out-top-bad: no bad top was written"; exit 1; }
	@{ PROVE_TOP_ODB=$(PROOF_OUT)/chlorite_btp_bad.odb PROVE_PARTITION_ODB=$(PROOF_PARTITION_ODB) $(prove_scan_out) && \
	  touch $(PROOF_OUT)/top_bad_passed; } 2>&1 | tee $(PROOF_OUT)/prove_scan_out_top_bad.log
	@if [ -e $(PROOF_OUT)/top_bad_passed ]; then echo "prove-scan-out-top-bad: the proof passed a bad top"; exit 1; fi
	@grep -q '^prove_scan_out: FAIL u_part3/scan_out\[3\] through scan_lockup_crossing_3 reaches D of ' $(PROOF_OUT)/prove_scan_out_top_bad.log || \
	  { echo "prove-scan-out-top-bad: the proof failed, but not on the crossing latch reaching a D pin"; exit 1; }
	@echo "prove-scan-out-top-bad: the proof failed on the crossing latch, as it must"
