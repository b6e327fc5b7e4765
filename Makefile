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
signoff-part:
	signoff run signoff/rake_part.toml -j $(JOBS)

signoff-top: signoff-part
	signoff run signoff/rake_top.toml -j $(JOBS)

clean:
	rm -rf build/flow build/signoff

include flow/flow.mk
include flow/top.mk

# PICTURES
build/flow/rake_part/3_place.png: build/flow/rake_part/3_place.odb scripts/layout_picture.sh scripts/layout_picture.py scripts/layout_boxes.tcl
	scripts/layout_picture.sh $< $@
