SHELL := /bin/bash
JOBS ?= 4

.PHONY: ci check-function check-function-part check-function-top check-early signoff-part signoff-top clean

# FUNCTION
check-function: check-function-part check-function-top

check-function-part:
	signoff run signoff/rake_part.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/rake_part.function

check-function-top:
	signoff run signoff/rake_top.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/rake_top.function

# CONSTRAINTS BEFORE ROUTING
check-early: part-place top-synth
	signoff run signoff/rake_part.toml -j $(JOBS) --early build/flow/rake_part/3_place.odb
	signoff run signoff/rake_top.toml -j $(JOBS) --early build/flow/rake_top/1_synth.v

ci: check-function-part check-function-top part-place check-floorplan check-early

# SIGN-OFF
# Each level is built to GDS first. The partition's views for the top come from its final database.
signoff-part: part-final
	signoff run signoff/rake_part.toml -j $(JOBS)

signoff-top: top-final
	signoff run signoff/rake_top.toml -j $(JOBS)

# The whole chain from a clean checkout: both levels to GDS, both sign-off runs with their records,
# the project's own checks on the final netlists and databases, and the sky130 reference with the
# TPC comparison. The partition's sign-off runs while the top is built; the top's waits for it,
# since its lvs and levels checks read the partition's run under build/signoff/rake_part. A
# sign-off verdict does not stop the checks that follow it.
SIGNOFF_JOBS ?= 6
signoff: part-final
	signoff run signoff/rake_part.toml -j $(SIGNOFF_JOBS) --record > build/signoff_part.log 2>&1 & \
	  part=$$!; $(MAKE) --no-print-directory top-final; built=$$?; wait $$part; \
	  tail -3 build/signoff_part.log; test $$built -eq 0
	-signoff run signoff/rake_top.toml -j $(SIGNOFF_JOBS) --record > build/signoff_top.log 2>&1; tail -3 build/signoff_top.log
	$(MAKE) --no-print-directory check-own check-own-cases sky130-synth tpc-compare tpc-compare-bad \
	  TPC_IHP_PART=build/flow/rake_part/6_final.v TPC_IHP_TOP=build/flow/rake_top/6_final.v

clean:
	rm -rf build/flow build/signoff build/checks build/sky130

include flow/flow.mk
include flow/top.mk
include flow/checks.mk
include flow/sky130.mk
include flow/handoff.mk

# PICTURES
build/flow/rake_part/3_place.png: build/flow/rake_part/3_place.odb scripts/layout_picture.sh scripts/layout_picture.py scripts/layout_boxes.tcl
	scripts/layout_picture.sh $< $@
