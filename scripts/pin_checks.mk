# Pin sides of the top

PIN_OUT := $(PROJECT_DIR)/build/pins
PIN_ODB := $(TOP_RESULTS)/2_floorplan.odb
pin_check = CHECK_ODB=$(PIN_ODB) CHECK_PRE_TCL=$(1) \
  openroad -no_init -no_splash -exit $(PROJECT_DIR)/scripts/check_top_pins.tcl

.PHONY: ci-pins-chlorite_btp pins-bad-chlorite_btp

# Hold the result and register pins to the notch's inner edges and the snapshot pins to the west edge
ci-pins-chlorite_btp: floorplan-chlorite_btp
	$(call pin_check,)

# The check must fail on the old pins, on the die's east edge at the hub's height
pins-bad-chlorite_btp: floorplan-chlorite_btp
	@echo "pins-bad-chlorite_btp: checking the pins of tests/cases/top_pins_bad, which must fail"
	@mkdir -p $(PIN_OUT)
	@rm -f $(PIN_OUT)/bad_passed
	@{ $(call pin_check,$(PROJECT_DIR)/tests/cases/top_pins_bad/east_edge.tcl) && \
	  touch $(PIN_OUT)/bad_passed; } 2>&1 | tee $(PIN_OUT)/bad.log
	@if [ -e $(PIN_OUT)/bad_passed ]; then echo "pins-bad-chlorite_btp: the check passed pins on the east edge"; exit 1; fi
	@grep -q "^check_top_pins: FAIL 143 result and register pins are off the notch's inner edges" $(PIN_OUT)/bad.log && \
	  grep -q "^check_top_pins: FAIL 143 result and register pins touch the die boundary" $(PIN_OUT)/bad.log || \
	  { echo "pins-bad-chlorite_btp: the check failed, but not on the 143 pins off the notch"; exit 1; }
	@echo "pins-bad-chlorite_btp: the check failed on the east-edge pins, as it must"
