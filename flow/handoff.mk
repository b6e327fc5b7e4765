.PHONY: handoff handoff-readback handoff-cases pin-orders

# HAND-OFF VIEWS
# Every input is a variable, so a copy of the final databases can stand in for the flow's.
HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_PART_FINAL ?= build/flow/rake_part/6_final
HANDOFF_TOP_FINAL ?= build/flow/rake_top/6_final
HANDOFF_PART_VIEWS ?= build/flow/rake_part/views
HANDOFF_SKY130 ?= $(SKY130_BUILD)
HANDOFF_RUN ?=
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads 2
HANDOFF_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=2
HANDOFF_LOG = $(HANDOFF_WORK)/$(notdir $@).log

# Typical parasitics are the plain extraction, the others carry their corner's name.
handoff_spef = $(if $(filter typ,$(2)),$(1).spef,$(1)_$(2).spef)

# The SDC files that sign-off names for a level's mode.
HANDOFF_MODE_SDC = python3 -c 'import sys, tomllib; modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
  print(" ".join(next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[2])))'

HANDOFF_FILES = $(foreach level,rake_part rake_top,$(addprefix $(HANDOFF)/$(level)/$(level), \
  .gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) _pins.txt)) \
  $(addprefix $(HANDOFF)/sky130/,rake_part.v rake_top.v cells.md)

# A hand-off folder carries a manifest only once its views have read back.
handoff: $(HANDOFF_FILES)
	rm -f $(HANDOFF)/MANIFEST.tsv
	scripts/handoff_readback.sh $(HANDOFF) $(HANDOFF_WORK)/readback
	python3 scripts/handoff_manifest.py --root $(HANDOFF) --run "$(HANDOFF_RUN)" --out $(HANDOFF)/MANIFEST.tsv $(HANDOFF_FILES)

handoff-readback:
	scripts/handoff_readback.sh $(HANDOFF) $(HANDOFF_WORK)/readback

# COPIES FROM EACH LEVEL
define handoff_copies
$(HANDOFF)/$(1)/$(1).gds: $(2).gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(2).v
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_typ.spef: $(2).spef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1)_fast.spef: $(HANDOFF)/$(1)/$(1)_%.spef: $(2)_%.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_pins.txt: $(2).odb scripts/pin_order.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)
	PIN_ORDER_DB=$(2).odb PIN_ORDER_OUT=$$@ $(HANDOFF_OPENROAD) scripts/pin_order.tcl > $$(HANDOFF_LOG) 2>&1 \
	  || { tail -20 $$(HANDOFF_LOG); exit 1; }
endef

$(eval $(call handoff_copies,rake_part,$(HANDOFF_PART_FINAL)))
$(eval $(call handoff_copies,rake_top,$(HANDOFF_TOP_FINAL)))

# MODE CONSTRAINTS
# The project's SDC files pick their mode from SIGNOFF_MODE, so each copy starts by setting it.
$(HANDOFF)/%.sdc: signoff/rake_part.toml signoff/rake_top.toml $(wildcard flow/sdc/*.sdc)
	mkdir -p $(@D)
	sdc_files=$$($(HANDOFF_MODE_SDC) signoff/$(*D).toml $(lastword $(subst _, ,$(*F)))) || exit 1; \
	  { echo "set ::env(SIGNOFF_MODE) $(lastword $(subst _, ,$(*F)))"; cat $$sdc_files; } > $@.partial && mv $@.partial $@

# PARTITION ABSTRACT AND TIMING MODELS
# The flow's own scripts write them, one corner loaded in each session.
HANDOFF_PART_ORFS = PART_VIEW_SOURCE=$(abspath $(HANDOFF_PART_FINAL)).odb HANDOFF_VIEWS=$(abspath $(HANDOFF_WORK))/rake_part \
  $(HANDOFF_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rake_part/config.mk WORK_HOME=$(abspath $(HANDOFF_WORK))/rake_part_orfs \
  run RUN_SCRIPT=$(CURDIR)/flow/handoff/part_views.tcl RUN_LOG_NAME_STEM=$(notdir $@)

$(HANDOFF)/rake_part/rake_part.lef: flow/handoff/part_views.tcl flow/rake_top/part_abstract.tcl flow/rake_top/settings.tcl \
  flow/rake_part/settings.tcl $(HANDOFF_PART_FINAL).odb
	mkdir -p $(@D) $(HANDOFF_WORK)/rake_part
	HANDOFF_VIEW=abstract $(HANDOFF_PART_ORFS) CORNERS=typ > $(HANDOFF_LOG) 2>&1 || { tail -20 $(HANDOFF_LOG); exit 1; }
	cp $(HANDOFF_WORK)/rake_part/rake_part.lef $@

$(HANDOFF)/rake_part/rake_part_%.lib: flow/handoff/part_views.tcl flow/rake_top/part_timing.tcl flow/rake_top/settings.tcl \
  flow/sdc/rake_part.sdc $(HANDOFF_PART_FINAL).odb $(HANDOFF_PART_FINAL)_slow.spef $(HANDOFF_PART_FINAL)_fast.spef $(HANDOFF_PART_FINAL).spef
	mkdir -p $(@D) $(HANDOFF_WORK)/rake_part
	HANDOFF_VIEW=timing $(HANDOFF_PART_ORFS) CORNERS=$* > $(HANDOFF_LOG) 2>&1 || { tail -20 $(HANDOFF_LOG); exit 1; }
	cp $(HANDOFF_WORK)/rake_part/rake_part_$*.lib $@

# TOP ABSTRACT AND TIMING MODELS
# The top's models take the partition's views of the same corner, as the top's flow did.
$(HANDOFF)/rake_top/rake_top.lef: flow/handoff/top_abstract.tcl $(HANDOFF_TOP_FINAL).odb
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_TOP_FINAL).odb HANDOFF_LEF=$@ $(HANDOFF_OPENROAD) $< > $(HANDOFF_LOG) 2>&1 \
	  || { tail -20 $(HANDOFF_LOG); exit 1; }

$(HANDOFF)/rake_top/rake_top_%.lib: flow/handoff/top_timing.tcl flow/rake_top/settings.tcl flow/sdc/rake_top.sdc \
  $(HANDOFF_TOP_FINAL).odb $(HANDOFF_PART_VIEWS)/rake_part_%.lib $(HANDOFF_TOP_FINAL)_slow.spef $(HANDOFF_TOP_FINAL)_fast.spef $(HANDOFF_TOP_FINAL).spef
	mkdir -p $(@D) $(HANDOFF_WORK)/rake_top
	HANDOFF_DB=$(abspath $(HANDOFF_TOP_FINAL)).odb HANDOFF_PART_VIEWS=$(abspath $(HANDOFF_PART_VIEWS)) \
	  HANDOFF_SPEF=$(abspath $(call handoff_spef,$(HANDOFF_TOP_FINAL),$*)) HANDOFF_LIB=$(abspath $(HANDOFF_WORK))/rake_top/rake_top_$*.lib \
	  $(HANDOFF_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rake_top/config.mk WORK_HOME=$(abspath $(HANDOFF_WORK))/rake_top_orfs \
	  run RUN_SCRIPT=$(CURDIR)/$< RUN_LOG_NAME_STEM=rake_top_$* CORNERS=$* > $(HANDOFF_LOG) 2>&1 || { tail -20 $(HANDOFF_LOG); exit 1; }
	cp $(HANDOFF_WORK)/rake_top/rake_top_$*.lib $@

# SKY130 REFERENCE
# The reference netlists and their cell table are the sky130 targets' own outputs.
$(HANDOFF)/sky130/%: $(HANDOFF_SKY130)/%
	mkdir -p $(@D)
	cp $< $@

# PIN ORDERS
pin-orders: doc/pins/rake_part.txt doc/pins/rake_top.txt

doc/pins/rake_part.txt: $(HANDOFF)/rake_part/rake_part_pins.txt
	mkdir -p $(@D)
	cp $< $@

doc/pins/rake_top.txt: $(HANDOFF)/rake_top/rake_top_pins.txt
	mkdir -p $(@D)
	cp $< $@

# BAD VIEWS
# Each case damages one view in a linked copy of the hand-off folder, and the read-back must fail.
handoff-cases:
	tests/cases/handoff/run.sh $(HANDOFF) $(HANDOFF_WORK)/cases
