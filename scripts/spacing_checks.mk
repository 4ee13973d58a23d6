# Normalize unit product spacing checks

SPACING_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SPACING_OUT := $(SPACING_PROJECT)/build/spacing

.PHONY: squarer-spacing squarer-spacing-bad

# Every bench run with the checker bound into the normalize unit, then the unit bench on both
# bad cases spread to the minimum spacings, which must give the reference model's norms
squarer-spacing:
	cd $(SPACING_PROJECT) && python3 scripts/squarer_spacing.py --design designs/chlorite_btp.json \
	  --out $(SPACING_OUT)/chlorite_btp
	cd $(SPACING_PROJECT) && python3 scripts/squarer_spacing.py --unit tests/cases/squarer_spacing_bad \
	  --spacing-floor 2 --out $(SPACING_OUT)/squarer_spacing_spread
	cd $(SPACING_PROJECT) && python3 scripts/squarer_spacing.py --unit tests/cases/sweep_spacing_bad \
	  --spacing-floor 3 --out $(SPACING_OUT)/sweep_spacing_spread

# The checker must fail on products one cycle apart, and on a sweep two cycles after the last
squarer-spacing-bad:
	@echo "squarer-spacing-bad: running the unit bench on tests/cases/squarer_spacing_bad, which must fail"
	@mkdir -p $(SPACING_OUT)
	@cd $(SPACING_PROJECT) && { python3 scripts/squarer_spacing.py --unit tests/cases/squarer_spacing_bad \
	  --out $(SPACING_OUT)/squarer_spacing_bad; \
	  echo $$? > $(SPACING_OUT)/squarer_spacing_bad.status; } 2>&1 | tee $(SPACING_OUT)/squarer_spacing_bad.log
	@if [ "$$(cat $(SPACING_OUT)/squarer_spacing_bad.status)" = 0 ]; then \
	  echo "squarer-spacing-bad: the bench passed products one cycle apart"; exit 1; \
	fi
	@grep -q "BENCH FAIL normalize unit: products 1 cycle apart at cycle [0-9]* (products 12 and 13)" \
	  $(SPACING_OUT)/squarer_spacing_bad.log || \
	  { echo "squarer-spacing-bad: the bench failed, but not on products 12 and 13 one cycle apart"; exit 1; }
	@echo "squarer-spacing-bad: running the unit bench on tests/cases/sweep_spacing_bad, which must fail"
	@cd $(SPACING_PROJECT) && { python3 scripts/squarer_spacing.py --unit tests/cases/sweep_spacing_bad \
	  --out $(SPACING_OUT)/sweep_spacing_bad; \
	  echo $$? > $(SPACING_OUT)/sweep_spacing_bad.status; } 2>&1 | tee $(SPACING_OUT)/sweep_spacing_bad.log
	@if [ "$$(cat $(SPACING_OUT)/sweep_spacing_bad.status)" = 0 ]; then \
	  echo "squarer-spacing-bad: the bench passed a sweep two cycles after the last"; exit 1; \
	fi
	@grep -q "BENCH FAIL normalize unit: a sweep's first product 2 cycles after the previous sweep's last" \
	  $(SPACING_OUT)/sweep_spacing_bad.log || \
	  { echo "squarer-spacing-bad: the bench failed, but not on the sweep two cycles after the last"; exit 1; }
	@echo "squarer-spacing-bad: the checker failed both cases, as it must"
