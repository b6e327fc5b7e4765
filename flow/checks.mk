.PHONY: check-own check-own-cases check-scan-part check-scan-top check-scan-cases check-xprop check-xprop-cases \
  check-flat-timing check-flat-timing-synth check-flat-timing-cases check-utilisation check-utilisation-cases \
  check-antenna-gds check-antenna-gds-part check-antenna-gds-top check-antenna-gds-cases

CHECKS = build/checks
CHECK_PART_FINAL ?= build/flow/rake_part/6_final
CHECK_TOP_FINAL ?= build/flow/rake_top/6_final
CHECK_PART_NETLIST ?= $(CHECK_PART_FINAL).v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_FINAL).v
CHECK_PART_DB ?= $(CHECK_PART_FINAL).odb
CHECK_TOP_DB ?= $(CHECK_TOP_FINAL).odb
CHECK_STA = sta -no_init -exit -threads 4
CHECK_OPENROAD = openroad -exit -no_init -no_splash -threads 1
CHECK_VERDICTS = grep -E '^(PASS|FAIL|NOTE|[a-z_]+:)'

check-own: check-scan-part check-scan-top check-xprop check-flat-timing check-utilisation check-antenna-gds

check-own-cases: check-scan-cases check-xprop-cases check-flat-timing-cases check-utilisation-cases check-antenna-gds-cases

# NETLISTS FROM DATABASES
# Any stage's database can stand in for a final netlist, for example build/checks/rake_part_3_place.v.
$(CHECKS)/rake_part_%.v: build/flow/rake_part/%.odb
	mkdir -p $(CHECKS)
	echo "read_db $<; write_verilog $@" | $(CHECK_OPENROAD) > $(CHECKS)/rake_part_$*.log 2>&1

$(CHECKS)/rake_top_%.v: build/flow/rake_top/%.odb
	mkdir -p $(CHECKS)
	echo "read_db $<; write_verilog $@" | $(CHECK_OPENROAD) > $(CHECKS)/rake_top_$*.log 2>&1

# SCAN SHIFT
check-scan-part:
	scripts/scan_shift.sh $(CHECKS)/scan_part rake_part $(CHECK_PART_NETLIST)

check-scan-top:
	scripts/scan_shift.sh $(CHECKS)/scan_top rake_top $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST)

check-scan-cases:
	tests/cases/scan_shift/run.sh $(CHECK_PART_DB) $(CHECKS)/scan_shift_cases rake_part

# X PROPAGATION
# Four-state simulation of the final netlists. Icarus cannot read some of the RTL's selects.
check-xprop:
	scripts/xprop_sim.sh $(CHECKS)/xprop $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST)

check-xprop-cases:
	tests/cases/xprop/run.sh $(CHECKS)/xprop_cases $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST)

# FLAT TIMING
# One session for each mode and corner, with both levels' netlists and each level's parasitics at
# that corner's capacitance, as sign-off reads them.
FLAT_FINAL = FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_PART_NETLIST=$(CHECK_PART_NETLIST)
FLAT_RUNS = func_slow func_fast shift_slow shift_fast

check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_RUNS))

check-flat-timing-%:
	mkdir -p $(CHECKS)/flat
	$(FLAT_FINAL) SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_TOP_SPEF=$(CHECK_TOP_FINAL)_$(word 2,$(subst _, ,$*)).spef FLAT_PART_SPEF=$(CHECK_PART_FINAL)_$(word 2,$(subst _, ,$*)).spef \
	  $(CHECK_STA) scripts/flat_timing.tcl > $(CHECKS)/flat/$*.log 2>&1; \
	  status=$$?; $(CHECK_VERDICTS) $(CHECKS)/flat/$*.log; exit $$status

# The synthesised netlists with ideal clocks, for the linking and the reports only.
check-flat-timing-synth:
	mkdir -p $(CHECKS)/flat
	FLAT_TOP_NETLIST=build/flow/rake_top/1_synth.v FLAT_PART_NETLIST=build/flow/rake_part/1_synth.v FLAT_IDEAL=1 \
	  SIGNOFF_MODE=func FLAT_CORNER=slow $(CHECK_STA) scripts/flat_timing.tcl > $(CHECKS)/flat/synth.log 2>&1; \
	  status=$$?; $(CHECK_VERDICTS) $(CHECKS)/flat/synth.log; exit $$status

check-flat-timing-cases:
	tests/cases/flat_timing/run.sh build/flow/rake_top/1_synth.v build/flow/rake_part/1_synth.v $(CHECKS)/flat_timing_cases

# UTILISATION AND CHANNELS
check-utilisation:
	UTIL_PART_DB=$(CHECK_PART_DB) UTIL_TOP_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) scripts/utilisation.tcl

check-utilisation-cases:
	tests/cases/utilisation/run.sh $(CHECK_PART_DB) $(CHECK_TOP_DB) $(CHECKS)/utilisation_cases

# ANTENNAS IN THE GDS
# A stricter copy of the kit's antenna deck on each level's GDS, with the wires and gates inside the
# SRAMs and the partitions, which check_antennas and sign-off do not see.
CHECK_PART_GDS ?= $(CHECK_PART_FINAL).gds
CHECK_TOP_GDS ?= $(CHECK_TOP_FINAL).gds

check-antenna-gds: check-antenna-gds-part check-antenna-gds-top

check-antenna-gds-part:
	scripts/antenna_gds.sh $(CHECK_PART_GDS) rake_part $(CHECKS)/antenna_part 4

check-antenna-gds-top:
	scripts/antenna_gds.sh $(CHECK_TOP_GDS) rake_top $(CHECKS)/antenna_top 4

# make ci has no GDS, so there the routed case is left out.
check-antenna-gds-cases:
	tests/cases/antenna_gds/run.sh $(CHECKS)/antenna_gds_cases $(if $(wildcard $(CHECK_PART_GDS)),$(CHECK_PART_GDS) rake_part)
