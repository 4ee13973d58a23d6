# Checks on the routed levels

# Both checks read the flow's results as they stand and build none of them.
# Run them after final-cov_partition, and flat timing after final-chlorite_btp.

.PHONY: rc-correlation rc-correlation-bad flat-timing flat-timing-bad flat-timing-tolerance-bad

# Wire RC correlation
RC_OUT := $(PROJECT_DIR)/build/rc
RC_ODB ?= $(cov_partition_RESULTS)/6_final.odb
RC_RUN ?=
rc_check = RC_ODB=$(RC_ODB) RC_RUN="$(RC_RUN)" RC_PLATFORM=$(PLATFORM_DIR) RC_SETTINGS=$(1) RC_OUT=$(2) \
  openroad -no_init -no_splash -exit $(PROJECT_DIR)/scripts/rc_correlation.tcl

# Hold the platform's settings to OpenRCX on the routed partition
rc-correlation:
	$(call rc_check,$(PLATFORM_DIR)/setRC.tcl,$(RC_OUT))

# The routed top against the platform's values with the top's own on top
.PHONY: rc-correlation-chlorite_btp
rc-correlation-chlorite_btp: RC_ODB = $(chlorite_btp_RESULTS)/6_final.odb
rc-correlation-chlorite_btp:
	RC_LEVEL_SETTINGS=$(FLOW_DIR)/chlorite_btp/wire_rc_routed.tcl \
	  $(call rc_check,$(PLATFORM_DIR)/setRC.tcl,$(RC_OUT)/chlorite_btp)

# The correlation must read a level's own values: one wrong layer in them must fail it
.PHONY: rc-correlation-level-bad
rc-correlation-level-bad:
	@echo "rc-correlation-level-bad: checking tests/cases/rc_level_bad, which must fail on Metal4"
	@mkdir -p $(RC_OUT)/level_bad
	@rm -f $(RC_OUT)/level_bad/passed
	@{ RC_LEVEL_SETTINGS=$(PROJECT_DIR)/tests/cases/rc_level_bad/wire_rc.tcl \
	  $(call rc_check,$(PLATFORM_DIR)/setRC.tcl,$(RC_OUT)/level_bad) && \
	  touch $(RC_OUT)/level_bad/passed; } 2>&1 | tee $(RC_OUT)/level_bad/check.log
	@if [ -e $(RC_OUT)/level_bad/passed ]; then echo "rc-correlation-level-bad: the check passed bad settings"; exit 1; fi
	@grep -q '^rc_correlation: FAIL Metal4 ' $(RC_OUT)/level_bad/check.log || \
	  { echo "rc-correlation-level-bad: the check failed, but not on Metal4"; exit 1; }

# The correlation must fail on settings with one wrong layer
rc-correlation-bad:
	@echo "rc-correlation-bad: checking tests/cases/rc_settings_bad, which must fail on Metal3"
	@mkdir -p $(RC_OUT)/bad
	@rm -f $(RC_OUT)/bad/passed
	@{ $(call rc_check,$(PROJECT_DIR)/tests/cases/rc_settings_bad/setRC.tcl,$(RC_OUT)/bad) && \
	  touch $(RC_OUT)/bad/passed; } 2>&1 | tee $(RC_OUT)/bad/check.log
	@if [ -e $(RC_OUT)/bad/passed ]; then echo "rc-correlation-bad: the check passed bad settings"; exit 1; fi
	@grep -q '^rc_correlation: FAIL Metal3 ' $(RC_OUT)/bad/check.log || \
	  { echo "rc-correlation-bad: the check failed, but not on Metal3"; exit 1; }
	@echo "rc-correlation-bad: the check failed on Metal3, as it must"

# Flat timing
FLAT_OUT := $(PROJECT_DIR)/build/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_INSTANCES := u_part0 u_part1 u_part2 u_part3
# Parasitics of each corner as sign-off extracts them (maximum RC at the slow
# corner, minimum at the fast), from each level's last full sign-off run. The
# flow's own 6_final.spef is nominal, and timed the top's slow corner 0.48 ns
# better than sign-off in run top-signoff-1.
FLAT_TOP_PARASITICS ?= $(PROJECT_DIR)/build/signoff/chlorite_btp/parasitics
FLAT_BLOCK_PARASITICS ?= $(PROJECT_DIR)/build/signoff/cov_partition/parasitics
flat_spef_name_slow := slow_1p08V_125C.spef
flat_spef_name_fast := fast_1p32V_m40C.spef
flat_liberty_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(TOP_SRAM_VIEWS)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
flat_liberty_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(TOP_SRAM_VIEWS)/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
FLAT_NETLISTS := $(FLAT_OUT)/netlists/chlorite_btp.v $(FLAT_OUT)/netlists/cov_partition.v

# Final netlists that keep the antenna diodes, which the SPEF files name
final_netlist = NETLIST_ODB=$(1) NETLIST_OUT=$(2) openroad -no_init -no_splash -exit $(PROJECT_DIR)/scripts/final_netlist.tcl
$(FLAT_OUT)/netlists/chlorite_btp.v: $(TOP_RESULTS)/6_final.odb
	$(call final_netlist,$<,$@)
$(FLAT_OUT)/netlists/cov_partition.v: $(cov_partition_RESULTS)/6_final.odb
	$(call final_netlist,$<,$@)

# One mode at one corner: $(call flat_run,MODE,CORNER,PARTITION_SPEF,OUT)
flat_run = mkdir -p $(4); { FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBERTY="$(flat_liberty_$(2))" \
  FLAT_SDC=$(PROJECT_DIR)/constraints/chlorite_btp.$(1).sdc \
  FLAT_TOP=chlorite_btp FLAT_TOP_NETLIST=$(FLAT_OUT)/netlists/chlorite_btp.v \
  FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(flat_spef_name_$(2)) \
  FLAT_BLOCK=cov_partition FLAT_BLOCK_NETLIST=$(FLAT_OUT)/netlists/cov_partition.v FLAT_BLOCK_SPEF=$(3) \
  FLAT_BLOCK_VIEW=$(cov_partition_VIEWS)/cov_partition_$(2).lib FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_OUT=$(4) \
  sta -no_init -no_splash -exit $(PROJECT_DIR)/scripts/flat_timing.tcl || touch $(4)/failed; } 2>&1 | tee $(4)/$(1)_$(2).log

# Time the top with its partitions as logic, in every mode and corner
flat-timing: $(FLAT_NETLISTS) $(TOP_SRAM_LIBS)
	@rm -f $(FLAT_OUT)/failed
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,$(mode),$(corner),$(FLAT_BLOCK_PARASITICS)/$(flat_spef_name_$(corner)),$(FLAT_OUT));))
	@if [ -e $(FLAT_OUT)/failed ]; then echo "flat-timing: FAILED, logs in $(FLAT_OUT)"; exit 1; fi
	@echo "flat-timing: passed in every mode and corner"

# Flat timing must fail when a partition's parasitics are missing
flat-timing-bad: $(FLAT_NETLISTS) $(TOP_SRAM_LIBS)
	@echo "flat-timing-bad: timing with tests/cases/flat_spef_one_net, which must fail"
	@rm -f $(FLAT_OUT)/bad/failed
	@$(call flat_run,func,slow,$(PROJECT_DIR)/tests/cases/flat_spef_one_net/cov_partition.spef,$(FLAT_OUT)/bad)
	@if [ ! -e $(FLAT_OUT)/bad/failed ]; then echo "flat-timing-bad: the check passed bad parasitics"; exit 1; fi
	@grep -q '^flat_timing: FAIL .* driven nets have no parasitics' $(FLAT_OUT)/bad/func_slow.log || \
	  { echo "flat-timing-bad: the check failed, but not on the missing parasitics"; exit 1; }
	@echo "flat-timing-bad: the check failed on the missing parasitics, as it must"

# Flat timing must fail to agree with the views when the partition's wires carry three times their capacitance
flat-timing-tolerance-bad: $(FLAT_NETLISTS) $(TOP_SRAM_LIBS)
	@echo "flat-timing-tolerance-bad: timing with the partition's capacitance scaled threefold, which must fail"
	@mkdir -p $(FLAT_OUT)/scaled
	@rm -f $(FLAT_OUT)/scaled/failed
	sed 's/^\*C_UNIT .*/*C_UNIT 3.36 PF/' $(FLAT_BLOCK_PARASITICS)/$(flat_spef_name_slow) > $(FLAT_OUT)/scaled/cov_partition.spef
	@grep -q '^\*C_UNIT 3.36 PF' $(FLAT_OUT)/scaled/cov_partition.spef || \
	  { echo "flat-timing-tolerance-bad: no C_UNIT line to scale"; exit 1; }
	@$(call flat_run,func,slow,$(FLAT_OUT)/scaled/cov_partition.spef,$(FLAT_OUT)/scaled)
	@if [ ! -e $(FLAT_OUT)/scaled/failed ]; then echo "flat-timing-tolerance-bad: the check passed scaled parasitics"; exit 1; fi
	@grep -q '^flat_timing: FAIL clk_core setup slack .* on the views, .* apart (at most' $(FLAT_OUT)/scaled/func_slow.log || \
	  { echo "flat-timing-tolerance-bad: the check failed, but not on the flat and view setup disagreeing"; exit 1; }
	@echo "flat-timing-tolerance-bad: the check failed on flat timing that disagrees with the views, as it must"

# Strict antenna check of a level's GDS
# A copy of the kit's antenna deck, made at run time, counts a diode for a
# layer only when the layers up to that one join it (scripts/strict_antenna.py).
ANTENNA_OUT := $(PROJECT_DIR)/build/antenna
ANTENNA_THREADS := 4
.PHONY: strict-antenna-cov_partition strict-antenna-chlorite_btp strict-antenna-bad
strict-antenna-cov_partition strict-antenna-chlorite_btp: strict-antenna-%:
	python3 $(PROJECT_DIR)/scripts/strict_antenna.py --gds $($*_RESULTS)/6_final.gds --top $* \
	  --out $(ANTENNA_OUT)/$* --threads $(ANTENNA_THREADS)

# The check must fail on a gate whose diode only Metal3 joins, and on a gate
# whose ratio is just above the rule's limit, and must pass one just below it
strict-antenna-bad:
	@echo "strict-antenna-bad: checking tests/cases/antenna_bad, which must fail on gates B and C at Metal2 and pass gate D"
	@mkdir -p $(ANTENNA_OUT)/bad
	@rm -f $(ANTENNA_OUT)/bad/passed
	$(PYTHON_EXE) $(PROJECT_DIR)/tests/cases/antenna_bad/make_gds.py $(ANTENNA_OUT)/bad/antenna_bad.gds
	@{ python3 $(PROJECT_DIR)/scripts/strict_antenna.py --gds $(ANTENNA_OUT)/bad/antenna_bad.gds \
	  --top ANTENNA_BAD --out $(ANTENNA_OUT)/bad --threads 2 && touch $(ANTENNA_OUT)/bad/passed; } \
	  2>&1 | tee $(ANTENNA_OUT)/bad/check.log
	@if [ -e $(ANTENNA_OUT)/bad/passed ]; then echo "strict-antenna-bad: the check passed a bad layout"; exit 1; fi
	@grep -q '^FAIL  Ant.b_Metal2 .* polygon: (60.25,0;' $(ANTENNA_OUT)/bad/strict_antenna.txt || \
	  { echo "strict-antenna-bad: the check failed, but not on gate B at Metal2"; exit 1; }
	@grep -q '^FAIL  Ant.b_Metal2 *202.7 / 200  polygon: (200.25,0;' $(ANTENNA_OUT)/bad/strict_antenna.txt || \
	  { echo "strict-antenna-bad: the check did not fail gate C, at 202.7 against 200"; exit 1; }
	@if grep -q 'polygon: (260.25,0;' $(ANTENNA_OUT)/bad/strict_antenna.txt; then \
	  echo "strict-antenna-bad: the check flagged gate D, at 196.7 against 200"; exit 1; fi
	@echo "strict-antenna-bad: the check failed on gate B at Metal2 and on gate C at 202.7, and passed gate D, as it must"

# Nothing of the top in the notch
# The notch belongs to the beam-steering controller. The check takes the
# notch from the top's final database (the placement blockage at the die's
# northeast corner) and fails on any shape of the merged GDS inside it, the
# cells' own shapes included; the boundary layer (189/4) is allowed.
NOTCH_OUT := $(PROJECT_DIR)/build/notch
.PHONY: notch-clear notch-clear-bad
notch-clear:
	@mkdir -p $(NOTCH_OUT)
	NOTCH_ODB=$(chlorite_btp_RESULTS)/6_final.odb openroad -no_init -no_splash -exit \
	  $(PROJECT_DIR)/scripts/notch_box.tcl > $(NOTCH_OUT)/box.log 2>&1 || { cat $(NOTCH_OUT)/box.log; exit 1; }
	@grep -q '^notch_box: [0-9.]* [0-9.]* [0-9.]* [0-9.]*$$' $(NOTCH_OUT)/box.log || \
	  { cat $(NOTCH_OUT)/box.log; echo "notch_clear: FAIL no notch box read from the database"; exit 1; }
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/notch_clear.py --gds $(chlorite_btp_RESULTS)/6_final.gds --top chlorite_btp \
	  --box $$(sed -n 's/^notch_box: //p' $(NOTCH_OUT)/box.log) --allow 189/4

# The check must fail on a rail that reaches 0.22 um into the notch and on a
# shape that a subcell puts there, and must pass a plate that only touches it
notch-clear-bad:
	@echo "notch-clear-bad: checking tests/cases/notch_bad, which must fail on 8/0 and 1/0 and pass 10/0"
	@mkdir -p $(NOTCH_OUT)/bad
	@rm -f $(NOTCH_OUT)/bad/passed
	$(PYTHON_EXE) $(PROJECT_DIR)/tests/cases/notch_bad/make_gds.py $(NOTCH_OUT)/bad/notch_bad.gds
	@{ $(PYTHON_EXE) $(PROJECT_DIR)/scripts/notch_clear.py --gds $(NOTCH_OUT)/bad/notch_bad.gds --top NOTCH_BAD \
	  --box 100 100 200 200 --allow 189/4 && touch $(NOTCH_OUT)/bad/passed; } 2>&1 | tee $(NOTCH_OUT)/bad/check.log
	@if [ -e $(NOTCH_OUT)/bad/passed ]; then echo "notch-clear-bad: the check passed a bad layout"; exit 1; fi
	@grep -q '^notch_clear: FAIL layer 8/0: 1 shapes inside, 11.000 um2' $(NOTCH_OUT)/bad/check.log || \
	  { echo "notch-clear-bad: the check failed, but not on the Metal1 rail"; exit 1; }
	@grep -q '^notch_clear: FAIL layer 1/0: 1 shapes inside, 4.000 um2' $(NOTCH_OUT)/bad/check.log || \
	  { echo "notch-clear-bad: the check did not find the subcell's Activ"; exit 1; }
	@if grep -q 'layer 10/0' $(NOTCH_OUT)/bad/check.log; then \
	  echo "notch-clear-bad: the check flagged the Metal2 plate that only touches the notch"; exit 1; fi
	@echo "notch-clear-bad: the check failed on the Metal1 rail and the subcell's Activ, and passed the touching plate, as it must"

# Wide-line space rules of a level's GDS
# Rules M1.e, M1.f, Mn.e and Mn.f on Metal1 to Metal5, whole and untiled,
# where the sign-off command's DRC reported no M5.e marker on a layout that
# had 1099 (scripts/wide_space.py).
WIDE_OUT := $(PROJECT_DIR)/build/wide_space
WIDE_THREADS := 4
.PHONY: wide-space-cov_partition wide-space-chlorite_btp wide-space-bad
wide-space-cov_partition wide-space-chlorite_btp: wide-space-%:
	python3 $(PROJECT_DIR)/scripts/wide_space.py --gds $($*_RESULTS)/6_final.gds --top $* \
	  --out $(WIDE_OUT)/$* --threads $(WIDE_THREADS)

# The check must fail on a Metal5 pad 0.22 um from a strap, on two wide
# Metal3 lines 0.22 um apart in a subcell and on two Metal1 rails 0.20 um
# apart, and must pass a pad 0.24 um away, a run of exactly 1.0 um and two
# thin Metal4 lines
wide-space-bad:
	@echo "wide-space-bad: checking tests/cases/wide_space_bad, which must fail on M5.e, M3.e and M1.e and pass D, E and F"
	@mkdir -p $(WIDE_OUT)/bad
	@rm -f $(WIDE_OUT)/bad/passed
	$(PYTHON_EXE) $(PROJECT_DIR)/tests/cases/wide_space_bad/make_gds.py $(WIDE_OUT)/bad/wide_space_bad.gds
	@{ python3 $(PROJECT_DIR)/scripts/wide_space.py --gds $(WIDE_OUT)/bad/wide_space_bad.gds \
	  --top WIDE_BAD --out $(WIDE_OUT)/bad --threads 2 && touch $(WIDE_OUT)/bad/passed; } \
	  2>&1 | tee $(WIDE_OUT)/bad/check.log
	@if [ -e $(WIDE_OUT)/bad/passed ]; then echo "wide-space-bad: the check passed a bad layout"; exit 1; fi
	@grep -q '^wide_space: FAIL M5.e: 1 markers at (6.00, 2.11) in WIDE_BAD$$' $(WIDE_OUT)/bad/check.log || \
	  { echo "wide-space-bad: the check did not fail the Metal5 pad 0.22 um from the strap (A), and it alone"; exit 1; }
	@grep -q '^wide_space: FAIL M3.e: 1 markers at (1.50, 0.61) in INNER$$' $(WIDE_OUT)/bad/check.log || \
	  { echo "wide-space-bad: the check did not fail the Metal3 lines in the subcell (B)"; exit 1; }
	@grep -q '^wide_space: FAIL M1.e: 1 markers at (2.50, 20.54) in WIDE_BAD$$' $(WIDE_OUT)/bad/check.log || \
	  { echo "wide-space-bad: the check did not fail the Metal1 rails (C)"; exit 1; }
	@grep -q '^wide_space: FAIL 3 markers of ' $(WIDE_OUT)/bad/check.log || \
	  { echo "wide-space-bad: the check flagged more than faults A, B and C"; exit 1; }
	@echo "wide-space-bad: the check failed on faults A, B and C and passed D, E and F, as it must"
