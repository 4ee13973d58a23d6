# Mode switches of the flow (flow/tech/modes.tcl), on tests/cases/mode_switch

.PHONY: mode-switch mode-switch-bad

# The flow's switch to shift and back keeps the functional constraints
mode-switch:
	MODE_SWITCH=flow sta -no_splash -exit $(PROJECT_DIR)/scripts/test_mode_switch.tcl

# The earlier hold step's switch (unset the clock-to-clock exceptions, read
# the shift file, read the functional file) must fail on all three counts
mode-switch-bad:
	@echo "mode-switch-bad: replaying the earlier switch, which must fail"
	@mkdir -p build/mode_switch
	@if MODE_SWITCH=unset_crossings sta -no_splash -exit $(PROJECT_DIR)/scripts/test_mode_switch.tcl \
	  > build/mode_switch/bad.log 2>&1; then \
	  cat build/mode_switch/bad.log; echo "mode-switch-bad: the test passed the earlier switch"; exit 1; fi
	@cat build/mode_switch/bad.log
	@grep -q 'mode-switch: FAIL (shift, check, crossing)' build/mode_switch/bad.log || \
	  { echo "mode-switch-bad: the test failed, but not on all three counts"; exit 1; }
	@echo "mode-switch-bad: the test failed on the earlier switch, as it must"
