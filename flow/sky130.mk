SKY130_BUILD = build/sky130
SKY130_TIME = /usr/bin/time -a -o $(SKY130_BUILD)/runtimes.txt -f "$(notdir $@) %e s %M KB"

.PHONY: sky130-synth sky130-check-cases tpc-compare tpc-compare-bad

# SKY130 REFERENCE SYNTHESIS
# The IHP netlists are read, never rebuilt here, so they are no prerequisites.
IHP_PART_SYNTH ?= build/flow/rake_part/1_synth.v
IHP_TOP_SYNTH ?= build/flow/rake_top/1_synth.v

sky130-synth: $(SKY130_BUILD)/cells.md

SKY130_PART_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/sky130/rake_part.mk WORK_HOME=$(CURDIR)/$(SKY130_BUILD)/rake_part
SKY130_PART_NETLIST = $(CURDIR)/$(SKY130_BUILD)/rake_part/results/sky130hd/rake_part/base/1_2_yosys.v

$(SKY130_BUILD)/rake_part.v: flow/sky130/rake_part.mk flow/sky130/clocks.sdc $(wildcard rtl/common/*.sv rtl/sky130/*.sv rtl/part/*.sv designs/rake_part.json)
	mkdir -p $(SKY130_BUILD)/rake_part
	$(SKY130_PART_ORFS) clean_synth > $(SKY130_BUILD)/rake_part.log 2>&1
	$(SKY130_TIME) $(SKY130_PART_ORFS) $(SKY130_PART_NETLIST) >> $(SKY130_BUILD)/rake_part.log 2>&1 \
	  || { tail -20 $(SKY130_BUILD)/rake_part.log; exit 1; }
	cp $(SKY130_PART_NETLIST) $@

SKY130_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/sky130/rake_top.mk WORK_HOME=$(CURDIR)/$(SKY130_BUILD)/rake_top
SKY130_TOP_NETLIST = $(CURDIR)/$(SKY130_BUILD)/rake_top/results/sky130hd/rake_top/base/1_2_yosys.v

$(SKY130_BUILD)/rake_top.v: flow/sky130/rake_top.mk flow/sky130/clocks.sdc flow/rake_top/canonicalize.tcl $(wildcard rtl/common/*.sv rtl/sky130/*.sv rtl/part/*.sv rtl/top/*.sv designs/rake_top.json)
	mkdir -p $(SKY130_BUILD)/rake_top
	$(SKY130_TOP_ORFS) clean_synth > $(SKY130_BUILD)/rake_top.log 2>&1
	$(SKY130_TIME) $(SKY130_TOP_ORFS) $(SKY130_TOP_NETLIST) >> $(SKY130_BUILD)/rake_top.log 2>&1 \
	  || { tail -20 $(SKY130_BUILD)/rake_top.log; exit 1; }
	cp $(SKY130_TOP_NETLIST) $@

# The script fails on an inferred memory, a flop-built RAM or a clock gate off sdlclkp.
$(SKY130_BUILD)/cells.md: scripts/sky130_cells.py $(SKY130_BUILD)/rake_part.v $(SKY130_BUILD)/rake_top.v
	$(SKY130_TIME) python3 scripts/sky130_cells.py --ihp $(IHP_PART_SYNTH) $(IHP_TOP_SYNTH) \
	  --sky130 $(SKY130_BUILD)/rake_part.v $(SKY130_BUILD)/rake_top.v \
	  --rtl designs/rake_top.json --out $@ || { rm -f $@; exit 1; }
	cat $@

# Each altered copy of the sky130 netlists must fail the checks.
sky130-check-cases: $(SKY130_BUILD)/rake_part.v $(SKY130_BUILD)/rake_top.v
	python3 flow/sky130/check_cases.py --ihp $(IHP_PART_SYNTH) $(IHP_TOP_SYNTH) \
	  --sky130 $(SKY130_BUILD)/rake_part.v $(SKY130_BUILD)/rake_top.v \
	  --rtl designs/rake_top.json --out $(SKY130_BUILD)/cases

# TPC STREAM COMPARISON
# Pass the routed IHP netlists (6_final.v) once they exist.
TPC_IHP_PART ?= $(IHP_PART_SYNTH)
TPC_IHP_TOP ?= $(IHP_TOP_SYNTH)

tpc-compare: $(SKY130_BUILD)/rake_part.v $(SKY130_BUILD)/rake_top.v
	scripts/tpc_compare.sh $(TPC_IHP_PART) $(TPC_IHP_TOP) $(SKY130_BUILD)/rake_part.v $(SKY130_BUILD)/rake_top.v

# One TPC gate of the sky130 top is altered, and the comparison must fail.
tpc-compare-bad: $(SKY130_BUILD)/rake_part.v $(SKY130_BUILD)/rake_top.v
	scripts/tpc_compare.sh --alter $(TPC_IHP_PART) $(TPC_IHP_TOP) $(SKY130_BUILD)/rake_part.v $(SKY130_BUILD)/rake_top.v
