SHELL := /bin/bash
JOBS ?= 4

# SOURCE DATES
# A kept build folder is built again only where the content of a source changed, not where a new
# checkout gave it a new date (scripts/source_dates.py). Sub-makes of this Makefile skip it.
ifeq ($(MAKELEVEL),0)
$(if $(shell python3 scripts/source_dates.py && echo ok),,$(error source_dates: the sources' dates could not be kept))
endif

.PHONY: ci check-source-dates check-reset-cross check-reset-cross-cases check-reset-pulse check-reset-pulse-cases check-function check-function-part check-function-top check-early signoff-part signoff-top clean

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

ci: check-function-part check-function-top part-place check-floorplan check-early check-source-dates \
  check-reset-cross check-reset-cross-cases check-reset-pulse check-reset-pulse-cases check-antenna-gds-cases

# RESET CROSSINGS OF THE APB HANDSHAKE
check-reset-cross:
	tests/unit/reset_cross/run.sh rtl build/unit_reset_cross

check-reset-cross-cases:
	tests/cases/reset_cross/run.sh build/cases/reset_cross

# SHORT RST_N PULSES AT THE APB PORT
check-reset-pulse:
	tests/unit/reset_pulse/run.sh rtl build/unit_reset_pulse

check-reset-pulse-cases:
	tests/cases/reset_pulse/run.sh build/cases/reset_pulse

check-source-dates:
	tests/cases/source_dates/run.sh

# SIGN-OFF
# Each level is built to GDS first. The partition's views for the top come from its final database.
signoff-part: part-final
	signoff run signoff/rake_part.toml -j $(JOBS)

signoff-top: top-final
	signoff run signoff/rake_top.toml -j $(JOBS)

# The whole chain from a clean checkout: both levels to GDS, both sign-off runs with their records,
# the project's own checks on the final netlists and databases, the sky130 reference with the TPC
# comparison, and the hand-off views. The partition's sign-off runs while the top is built; the
# top's waits for it, since its lvs and levels checks read the partition's run under
# build/signoff/rake_part. The checks and views run beside the top's sign-off. Each sign-off run's
# log is a target that appears only once the run has ended, so an interrupted chain goes on from
# where it stopped. A verdict does not stop what follows it; the chain fails at its end if either
# level is not SIGNOFF PASS. The flow's folders are written out here, since flow/flow.mk, which names
# them, is included below and prerequisites are expanded as they are read.
SIGNOFF_JOBS ?= 6
SIGNOFF_SOURCES = $(shell git ls-files rtl tb model designs signoff flow/sdc)
FINAL_CHECKS = check-own check-own-cases sky130-synth tpc-compare tpc-compare-bad handoff
FINAL_NETLISTS = TPC_IHP_PART=build/flow/rake_part/6_final.v TPC_IHP_TOP=build/flow/rake_top/6_final.v

build/signoff_part.log: build/flow/rake_part/6_final.gds $(SIGNOFF_SOURCES)
	signoff run signoff/rake_part.toml -j $(SIGNOFF_JOBS) --record > $@.partial 2>&1; \
	  mv $@.partial $@; tail -3 $@

build/signoff_top.log: build/flow/rake_top/6_final.gds build/signoff_part.log $(SIGNOFF_SOURCES)
	signoff run signoff/rake_top.toml -j $(SIGNOFF_JOBS) --record > $@.partial 2>&1; \
	  mv $@.partial $@; tail -3 $@

signoff: part-final
	$(MAKE) --no-print-directory -j 2 build/signoff_part.log top-final
	$(MAKE) --no-print-directory -j 4 -k build/signoff_top.log $(FINAL_CHECKS) $(FINAL_NETLISTS); checks=$$?; \
	  for level in part top; do tail -1 build/signoff_$$level.log; done; \
	  test $$checks -eq 0 || { echo "signoff: a check or view above failed"; exit 1; }; \
	  for level in part top; do tail -1 build/signoff_$$level.log | grep -q '^SIGNOFF PASS' || exit 1; done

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
