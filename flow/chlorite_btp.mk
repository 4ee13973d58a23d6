# Top-level flow stages

# Folders of the top, included after flow/flow.mk, whose block stages it reuses
TOP_RESULTS := $(FLOW_BUILD)/chlorite_btp/results/ihp-sg13g2/chlorite_btp/base
TOP_PROVISIONAL := $(FLOW_BUILD)/chlorite_btp/partition_provisional
PARTITION_BASE := $(FLOW_BUILD)/cov_partition/results/ihp-sg13g2/cov_partition/base

# Partition views for the top
# The routed partition's own abstract and models (make views-cov_partition) are used once they exist.
# Until then partition_views.tcl writes provisional ones from its clock-tree database.
TOP_PARTITION_VIEWS := $(if $(wildcard $(FLOW_BUILD)/cov_partition/views/cov_partition.lef), \
  $(FLOW_BUILD)/cov_partition/stamps/views, \
  $(addprefix $(TOP_PROVISIONAL)/, cov_partition.lef cov_partition_slow.lib cov_partition_fast.lib))

$(TOP_PROVISIONAL)/cov_partition.lef: $(FLOW_BUILD)/cov_partition/stamps/cts $(FLOW_DIR)/chlorite_btp/partition_views.tcl
	@mkdir -p $(@D)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	    VIEW_ODB=$(PARTITION_BASE)/4_cts.odb VIEW_SDC=$(PROJECT_DIR)/constraints/cov_partition.func.sdc \
	    openroad -no_init -no_splash -exit $(FLOW_DIR)/chlorite_btp/partition_views.tcl \
	    > $(@D)/views_$$corner.log 2>&1 || exit 1; \
	done
$(TOP_PROVISIONAL)/cov_partition_slow.lib $(TOP_PROVISIONAL)/cov_partition_fast.lib: $(TOP_PROVISIONAL)/cov_partition.lef

# Weight-store SRAM Liberty with its output load limit in the file's unit
# The kit's view gives A_DOUT max_capacitance "6.4e-14", farads read as pF.
TOP_SRAM_VIEWS := $(FLOW_BUILD)/chlorite_btp/sram_views
TOP_SRAM_LIBS := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C, \
  $(TOP_SRAM_VIEWS)/RM_IHPSG13_1P_64x64_c2_bm_bist_$(corner).lib)
$(TOP_SRAM_VIEWS)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6\.4e-14" *;/max_capacitance : 0.064 ;/' $< > $@
	! grep -q '"6.4e-14"' $@

# Stages of the top, with the block stages' rules
# The top's route stage ends with the metal-only ECO of the router's last markers.
chlorite_btp_ROUTE_ECO := 1
# The top's detailed routing is the longest step of the flow and runs with
# nothing else of the flow beside it, so it takes 12 threads, pinned like
# FLOW_THREADS so that it repeats exactly (run top-route-6 took about 7
# minutes a pass at 8).
chlorite_btp_ROUTE_THREADS := 12
# Before detailed routing, the register file's gated clock nets lose the
# tree's double-spacing rule (flow/chlorite_btp/detail_route.tcl), and the
# router stops after 25 iterations, leaving any last markers to the
# metal-only ECO. Release-5b's router reached 9 markers by its 12th
# iteration and then held 7 for ten more, all on Metal2 between those
# nets and their neighbours in the register file's corner; release-3,
# the last top that routed clean, needed 10 iterations. The stage's antenna
# checks and repair rounds work from 10% under each limit, and the hook
# after it sets the limits back (flow/tech/antenna_margin.tcl).
chlorite_btp_ROUTE_SETTINGS := PRE_DETAIL_ROUTE_TCL=$(FLOW_DIR)/chlorite_btp/detail_route.tcl \
  POST_DETAIL_ROUTE_TCL=$(FLOW_DIR)/tech/antenna_margin_off.tcl DETAILED_ROUTE_END_ITERATION=25
# The GDS merge takes the routed partition's GDS beside the weight store's SRAM.
# Its content enters the hash of the top's final stage.
TOP_MERGED_GDS := $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds $(PARTITION_BASE)/6_final.gds
chlorite_btp_GDS_ARGS = ADDITIONAL_GDS="$(TOP_MERGED_GDS)"
# The hold ECO stage (flow/tech/eco_hold.tcl) runs between route and final.
chlorite_btp_FINAL_AFTER = $(chlorite_btp_STAMPS)/eco
$(eval $(call block_stages,chlorite_btp))

# Setup, clock (slew and port skew) and hold ECOs on the filled, routed database, which final then reads
# It starts from the routed database that the route stage left, kept aside
# as 5_route_routed.odb, so that a change of an ECO script reruns them alone.
# Setup goes first, since its repair may take hold margin, and the clock
# repeaters move a few clock arrivals; the hold ECO then restores hold. The
# clock ECO loads the typical corner too, where the specification bounds
# clock slew.
TOP_TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(TOP_SRAM_VIEWS)/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib $(FLOW_BUILD)/cov_partition/views/cov_partition_typ.lib
$(chlorite_btp_STAMPS)/eco.hash: $(chlorite_btp_STAMPS)/route \
    $(addprefix $(FLOW_DIR)/tech/, eco_timing.tcl modes.tcl antenna_margin.tcl eco_setup.tcl eco_clock.tcl eco_hold.tcl \
      block_diodes.tcl port_registers.tcl) FORCE
	$(hash_inputs)
$(chlorite_btp_STAMPS)/eco: $(chlorite_btp_STAMPS)/eco.hash $(TOP_SRAM_LIBS)
	test -e $(TOP_RESULTS)/5_route_routed.odb || cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_routed.odb
	cp $(TOP_RESULTS)/5_route_routed.odb $(TOP_RESULTS)/5_route.odb
	$(call orfs,chlorite_btp) run RUN_SCRIPT=$(FLOW_DIR)/tech/eco_setup.tcl RUN_LOG_NAME_STEM=5_4_setup_eco \
	  ECO_ODB=$(TOP_RESULTS)/5_route.odb
	$(call orfs,chlorite_btp) run RUN_SCRIPT=$(FLOW_DIR)/tech/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_clock_eco \
	  ECO_ODB=$(TOP_RESULTS)/5_route.odb CORNERS="slow fast typ" TYP_LIB_FILES="$(TOP_TYP_LIBS)"
	$(call orfs,chlorite_btp) run RUN_SCRIPT=$(FLOW_DIR)/tech/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_hold_eco \
	  ECO_ODB=$(TOP_RESULTS)/5_route.odb
	cp $< $@
.PHONY: eco-chlorite_btp
eco-chlorite_btp: $(chlorite_btp_STAMPS)/eco

# Extra inputs of the top's stages, which enter their hashes
$(chlorite_btp_STAMPS)/synth.hash: $(TOP_PARTITION_VIEWS) $(TOP_SRAM_LIBS) $(FLOW_DIR)/chlorite_btp/top_files.py \
  $(FLOW_DIR)/chlorite_btp/wire_rc_routed.tcl \
  $(PROJECT_DIR)/designs/cov_partition.json
$(chlorite_btp_STAMPS)/floorplan.hash: $(addprefix $(FLOW_DIR)/chlorite_btp/, util.tcl spine.tcl pdn_done.tcl)
$(chlorite_btp_STAMPS)/place.hash: $(addprefix $(FLOW_DIR)/chlorite_btp/, resize.tcl scan.tcl) $(FLOW_DIR)/tech/repair.tcl
$(chlorite_btp_STAMPS)/grt.hash: $(addprefix $(FLOW_DIR)/chlorite_btp/, partition_diodes.tcl ties.tcl sram_edges.tcl) \
  $(addprefix $(FLOW_DIR)/tech/, repair.tcl block_diodes.tcl sram_diodes.tcl)
$(chlorite_btp_STAMPS)/route.hash: $(FLOW_DIR)/tech/eco_drc.tcl $(FLOW_DIR)/chlorite_btp/detail_route.tcl $(FLOW_DIR)/chlorite_btp.mk
$(chlorite_btp_STAMPS)/final.hash: $(TOP_MERGED_GDS)

# Constraints of the top on its synthesized netlist, before placement
.PHONY: early-chlorite_btp
early-chlorite_btp: synth-chlorite_btp
	cd $(PROJECT_DIR) && signoff run signoff/chlorite_btp.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out build/signoff/chlorite_btp.early -j 4
