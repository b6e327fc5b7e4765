.PHONY: top-views top-floorplan top-place top-cts top-route top-final

# PARTITION VIEWS
# Each corner's model is written in an openroad session that loads that corner alone.
VIEWS_BUILD = $(PART_BUILD)/views
VIEWS_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rake_part/config.mk WORK_HOME=$(CURDIR)/$(VIEWS_BUILD)/orfs
export PART_VIEW_SOURCE ?= $(PART_BUILD)/6_final.odb
VIEWS_COMMON = flow/common/load.tcl flow/rake_top/settings.tcl $(PART_VIEW_SOURCE)
# A view written again with the same content keeps its old date, so that a partition change inside
# the block (a clock sink buffer, say) does not send the top back to its floorplan.
VIEW_BEFORE = test ! -f $@ || cp -p $@ $@.before
VIEW_KEEP = if [ -f $@.before ] && cmp -s $@ $@.before; then touch -r $@.before $@; echo "$@ unchanged"; fi; rm -f $@.before
VIEWS = $(VIEWS_BUILD)/rake_part.lef $(foreach corner,slow typ fast,$(VIEWS_BUILD)/rake_part_$(corner).lib) \
  $(foreach corner,slow fast,$(VIEWS_BUILD)/rake_part_insertion_$(corner).txt)

top-views: $(VIEWS)

$(VIEWS_BUILD)/rake_part.lef: flow/rake_top/part_abstract.tcl $(VIEWS_COMMON)
	mkdir -p $(VIEWS_BUILD)
	$(VIEW_BEFORE)
	$(TIME) $(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/$< RUN_LOG_NAME_STEM=rake_part_lef CORNERS=typ > $(VIEWS_BUILD)/rake_part_lef.log 2>&1 \
	  || { tail -20 $(VIEWS_BUILD)/rake_part_lef.log; exit 1; }
	$(VIEW_KEEP)

$(VIEWS_BUILD)/rake_part_%.lib: flow/rake_top/part_timing.tcl flow/sdc/rake_part.sdc $(VIEWS_COMMON)
	mkdir -p $(VIEWS_BUILD)
	$(VIEW_BEFORE)
	$(TIME) $(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/$< RUN_LOG_NAME_STEM=rake_part_$* CORNERS=$* > $(VIEWS_BUILD)/rake_part_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_BUILD)/rake_part_$*.log; exit 1; }
	$(VIEW_KEEP)

# The registers' insertion behind the clk pin, which the top's tree balances against.
$(VIEWS_BUILD)/rake_part_insertion_%.txt: flow/rake_top/part_insertion.tcl flow/rake_top/clock_settings.tcl flow/sdc/rake_part.sdc $(VIEWS_COMMON)
	mkdir -p $(VIEWS_BUILD)
	$(VIEW_BEFORE)
	$(TIME) $(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/$< RUN_LOG_NAME_STEM=rake_part_insertion_$* CORNERS=$* > $(VIEWS_BUILD)/rake_part_insertion_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_BUILD)/rake_part_insertion_$*.log; exit 1; }
	$(VIEW_KEEP)

# TOP FLOORPLAN AND PLACEMENT
TOP_STAGE = $(TIME) $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$< RUN_LOG_NAME_STEM=$(basename $(notdir $@)) > $(basename $@).log 2>&1 \
  || { tail -20 $(basename $@).log; exit 1; }
TOP_COMMON = flow/common/load.tcl flow/rake_top/load.tcl flow/rake_top/settings.tcl flow/rake_top/clock_settings.tcl \
  flow/sdc/rake_top.sdc $(VIEWS)

top-floorplan: $(TOP_BUILD)/2_4_grid.odb

top-place: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/2_1_floorplan.odb: flow/rake_top/floorplan.tcl $(TOP_BUILD)/1_synth.v $(TOP_COMMON)
	$(TOP_STAGE)

$(TOP_BUILD)/2_2_pins.odb: flow/rake_top/pins.tcl $(TOP_BUILD)/2_1_floorplan.odb $(TOP_COMMON)
	$(TOP_STAGE)

$(TOP_BUILD)/2_3_scan.odb: flow/rake_top/scan.tcl $(TOP_BUILD)/2_2_pins.odb $(TOP_COMMON)
	$(TOP_STAGE)

$(TOP_BUILD)/2_4_grid.odb: flow/rake_top/grid.tcl $(TOP_BUILD)/2_3_scan.odb $(TOP_COMMON)
	$(TOP_STAGE)

$(TOP_BUILD)/3_1_global_place.odb: flow/rake_top/global_place.tcl $(TOP_BUILD)/2_4_grid.odb $(TOP_COMMON)
	$(TOP_STAGE)

$(TOP_BUILD)/3_2_stitch.odb: flow/rake_top/stitch.tcl $(TOP_BUILD)/3_1_global_place.odb $(TOP_COMMON)
	$(TOP_STAGE)

$(TOP_BUILD)/3_3_repair.odb: flow/rake_top/repair.tcl $(TOP_BUILD)/3_2_stitch.odb $(TOP_COMMON)
	$(TOP_STAGE)

$(TOP_BUILD)/3_place.odb: flow/rake_top/detail_place.tcl $(TOP_BUILD)/3_3_repair.odb $(TOP_COMMON)
	$(TOP_STAGE)

# TOP CLOCK TREE AND ROUTING
top-cts: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/4_cts.odb: flow/rake_top/cts.tcl $(TOP_BUILD)/3_place.odb $(TOP_COMMON)
	$(TOP_STAGE)

top-route: $(TOP_BUILD)/5_4_patch.odb

$(TOP_BUILD)/5_0_repair.odb: flow/rake_top/route_repair.tcl flow/rake_top/diodes.tcl $(TOP_BUILD)/4_cts.odb $(TOP_COMMON)
	$(TOP_STAGE)

$(TOP_BUILD)/5_1_grt.odb: flow/rake_top/global_route.tcl $(TOP_BUILD)/5_0_repair.odb $(TOP_COMMON)
	$(TOP_STAGE)

$(TOP_BUILD)/5_2_route.odb: flow/rake_top/detail_route.tcl $(TOP_BUILD)/5_1_grt.odb $(TOP_COMMON)
	$(TOP_STAGE)

$(TOP_BUILD)/5_3_antennas.odb: flow/rake_top/antennas.tcl $(TOP_BUILD)/5_2_route.odb $(TOP_COMMON)
	$(TOP_STAGE)

# TOP DATABASE AND GDS
# The partition's GDS is merged in as a macro.
top-final: $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/5_4_patch.odb: flow/rake_top/patch.tcl flow/rake_top/diodes.tcl flow/rake_top/extract.tcl $(TOP_BUILD)/5_3_antennas.odb $(TOP_COMMON)
	$(TOP_STAGE)

$(TOP_BUILD)/5_5_eco.odb: flow/rake_top/eco.tcl flow/rake_top/diodes.tcl flow/rake_top/extract_eco.tcl $(TOP_BUILD)/5_4_patch.odb $(TOP_COMMON)
	$(TOP_STAGE)

$(TOP_BUILD)/6_final.odb: flow/rake_top/final.tcl flow/rake_top/diodes.tcl $(TOP_BUILD)/5_5_eco.odb $(TOP_COMMON)
	$(TOP_STAGE)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(PART_BUILD)/6_final.gds
	$(TIME) $(TOP_ORFS) do-gds > $(TOP_BUILD)/6_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/6_gds.log; exit 1; }
	cp $(TOP_BUILD)/orfs/results/ihp-sg13g2/rake_top/base/6_final.gds $@
