# Scan shift and four-state simulations of the final netlists

NETLIST_CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NETLIST_CHECKS_OUT := $(NETLIST_CHECKS_PROJECT)/build/netlist_checks
NETLIST_CHECKS_FLOW := $(NETLIST_CHECKS_PROJECT)/build/flow
NETLIST_CHECKS_PARTITION := $(NETLIST_CHECKS_FLOW)/cov_partition/results/ihp-sg13g2/cov_partition/base/6_final.v
NETLIST_CHECKS_TOP := $(NETLIST_CHECKS_FLOW)/chlorite_btp/results/ihp-sg13g2/chlorite_btp/base/6_final.v

.PHONY: scan-flush-cov_partition scan-flush-chlorite_btp scan-flush-bad
.PHONY: four-state four-state-rtl four-state-cov_partition four-state-bad

# Shift a pattern through every chain of each level's final netlist
# These read the netlists that the flow leaves in build/flow and fail if they are missing.
scan-flush-cov_partition:
	cd $(NETLIST_CHECKS_PROJECT) && python3 scripts/scan_flush.py --level cov_partition \
	  --netlist $(NETLIST_CHECKS_PARTITION) --out $(NETLIST_CHECKS_OUT)/scan_flush_cov_partition

scan-flush-chlorite_btp:
	cd $(NETLIST_CHECKS_PROJECT) && python3 scripts/scan_flush.py --level chlorite_btp \
	  --netlist $(NETLIST_CHECKS_TOP) --partition-netlist $(NETLIST_CHECKS_PARTITION) \
	  --out $(NETLIST_CHECKS_OUT)/scan_flush_chlorite_btp

# No control output unknown after reset, on the top's RTL and on the partition's netlist
# The partition's RTL runs first, and the netlist must give its result signature.
four-state: four-state-rtl four-state-cov_partition

four-state-rtl:
	cd $(NETLIST_CHECKS_PROJECT) && python3 scripts/four_state.py --level chlorite_btp \
	  --design designs/chlorite_btp.json --out $(NETLIST_CHECKS_OUT)/four_state_rtl

four-state-cov_partition:
	cd $(NETLIST_CHECKS_PROJECT) && python3 scripts/four_state.py --level cov_partition \
	  --design designs/cov_partition.json --out $(NETLIST_CHECKS_OUT)/four_state_cov_partition_rtl
	cd $(NETLIST_CHECKS_PROJECT) && python3 scripts/four_state.py --level cov_partition \
	  --netlist $(NETLIST_CHECKS_PARTITION) --reference build/netlist_checks/four_state_cov_partition_rtl/simulation.log \
	  --out $(NETLIST_CHECKS_OUT)/four_state_cov_partition

# The scan check must fail on a broken link and on a stopped clock
scan-flush-bad:
	@echo "scan-flush-bad: running the scan check on tests/cases/scan_flush_bad, which must fail"
	@mkdir -p $(NETLIST_CHECKS_OUT)
	@cd $(NETLIST_CHECKS_PROJECT) && { python3 scripts/scan_flush.py --level cov_partition \
	  --netlist tests/cases/scan_flush_bad/cov_partition.v --out $(NETLIST_CHECKS_OUT)/scan_flush_bad; \
	  echo $$? > $(NETLIST_CHECKS_OUT)/scan_flush_bad.status; } 2>&1 | tee $(NETLIST_CHECKS_OUT)/scan_flush_bad.log
	@if [ "$$(cat $(NETLIST_CHECKS_OUT)/scan_flush_bad.status)" = 0 ]; then \
	  echo "scan-flush-bad: the check passed a bad netlist"; exit 1; \
	fi
	@grep -q "FAIL: chain 1: the chain stops after" $(NETLIST_CHECKS_OUT)/scan_flush_bad.log && \
	  grep -q "FAIL: chain 2: the pattern never came out" $(NETLIST_CHECKS_OUT)/scan_flush_bad.log || \
	  { echo "scan-flush-bad: the check failed, but not on the broken link and the stopped clock"; exit 1; }
	@echo "scan-flush-bad: the check failed, as it must"

# The four-state check must fail on a result valid without reset, and on results unlike the reference
four-state-bad:
	@echo "four-state-bad: running the four-state check on tests/cases/four_state_bad, which must fail"
	@mkdir -p $(NETLIST_CHECKS_OUT)
	@cd $(NETLIST_CHECKS_PROJECT) && { python3 scripts/four_state.py --level chlorite_btp \
	  --design tests/cases/four_state_bad/design.json --out $(NETLIST_CHECKS_OUT)/four_state_bad; \
	  echo $$? > $(NETLIST_CHECKS_OUT)/four_state_bad.status; } 2>&1 | tee $(NETLIST_CHECKS_OUT)/four_state_bad.log
	@if [ "$$(cat $(NETLIST_CHECKS_OUT)/four_state_bad.status)" = 0 ]; then \
	  echo "four-state-bad: the check passed a design whose res_valid stays unknown"; exit 1; \
	fi
	@grep -q "res_valid unknown at" $(NETLIST_CHECKS_OUT)/four_state_bad.log || \
	  { echo "four-state-bad: the check failed, but not on res_valid"; exit 1; }
	@echo "four-state-bad: running the partition's RTL against a wrong reference signature, which must fail"
	@cd $(NETLIST_CHECKS_PROJECT) && { python3 scripts/four_state.py --level cov_partition \
	  --design designs/cov_partition.json --reference tests/cases/four_state_bad/wrong_signature.txt \
	  --out $(NETLIST_CHECKS_OUT)/four_state_bad_reference; \
	  echo $$? > $(NETLIST_CHECKS_OUT)/four_state_bad.status; } 2>&1 | tee $(NETLIST_CHECKS_OUT)/four_state_bad_reference.log
	@if [ "$$(cat $(NETLIST_CHECKS_OUT)/four_state_bad.status)" = 0 ]; then \
	  echo "four-state-bad: the check passed results unlike the reference"; exit 1; \
	fi
	@grep -q "FAIL: the results differ from the reference run" $(NETLIST_CHECKS_OUT)/four_state_bad_reference.log || \
	  { echo "four-state-bad: the check failed, but not on the signature"; exit 1; }
	@echo "four-state-bad: the check failed, as it must"
