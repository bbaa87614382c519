# Mersin-WCE build

SHELL := /bin/bash
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp

.PHONY: all FORCE
all:

# content stamps: a stamp is rewritten only when the content of its inputs changes,
# so that a stage is redone on a changed input and never on a changed date
$(BUILD)/stamps/%.sum: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(sort $(STAMP_$*)) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

FORCE:

include flow/tile.mk
include flow/top.mk

SIGNOFF_CORES := 8
CI := $(BUILD)/ci

.PHONY: ci model xcheck function early

# Reference model
model:
	python3 model/check_model.py
	python3 tests/gen_cases.py --out $(BUILD)/cases
	diff -r -x README.rst $(BUILD)/cases tests/cases

# RTL design, bench, coverage and mutants
function:
	signoff run signoff/wce_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI)/top-function
	signoff run signoff/wce_tile.toml --only lock,design --out $(CI)/tile-design

# Four-state reset simulation
xcheck:
	XCHECK_WORK=$(CI)/xcheck bash scripts/xcheck.sh

# Constraints and taps of both levels before routing
early: $(TILE)/5_place.odb $(TOP)/1_synth.v
	signoff run signoff/wce_tile.toml --early $(TILE)/5_place.odb -j $(SIGNOFF_CORES) --out $(CI)/tile-early
	signoff run signoff/wce_top.toml --early $(TOP)/1_synth.v -j $(SIGNOFF_CORES) --out $(CI)/top-early

# CI synthesizes the top against the views of the placed tile, which give the same ports, so
# that it stops at placement and needs no routed tile.
ci: model function xcheck tile-ci
	$(MAKE) --no-print-directory early TILE_ABSTRACT_SOURCE=5_place
	@echo "ci: every check passed"

# Full sign-off: both levels to layout, the sign-off command at each, then the project's own
# scripts. Every step runs, and the target fails at the end if any of them failed.
SIGNOFF_OUT := $(BUILD)/signoff
OWN_CHECKS := $(BUILD)/own_checks

.PHONY: signoff
signoff: $(HANDOFF)
	@mkdir -p $(OWN_CHECKS); rm -f $(OWN_CHECKS)/failed; \
	step() { name=$$1; shift; echo "== $$name"; "$$@" 2>&1 | tee $(OWN_CHECKS)/$$name.log; \
	  test $${PIPESTATUS[0]} -eq 0 || echo $$name >> $(OWN_CHECKS)/failed; }; \
	step signoff_tile signoff run signoff/wce_tile.toml -j $(SIGNOFF_CORES); \
	step signoff_top signoff run signoff/wce_top.toml -j $(SIGNOFF_CORES); \
	step flat_timing $(MAKE) --no-print-directory flat-timing; \
	step scan_shift bash scripts/scan_shift.sh; \
	step xcheck $(MAKE) --no-print-directory xcheck; \
	for level in wce_tile wce_top; do \
	  step vt_share_$$level openroad -exit -no_init -no_splash -db $(BUILD)/$$level/final.odb scripts/vt_share.tcl; \
	done; \
	step utilization_wce_tile env UTILIZATION_EXPECTED=58 openroad -exit -no_init -no_splash -db $(TILE)/2_floorplan.odb scripts/utilization.tcl; \
	step utilization_wce_top env UTILIZATION_EXPECTED=52 openroad -exit -no_init -no_splash -db $(TOP)/2_floorplan.odb scripts/utilization.tcl; \
	if test -s $(OWN_CHECKS)/failed; then echo "signoff: failed: $$(tr '\n' ' ' < $(OWN_CHECKS)/failed)"; exit 1; fi; \
	echo "signoff: every level and script passed"

# Flat timing of the top with every tile as its netlist, and the stall slack into each tile
FLAT_RUN ?= $(BUILD)
.PHONY: flat-timing
flat-timing: $(TILE)/final.odb $(TOP)/final.odb
	FLAT_BUILD=$(BUILD) FLAT_RUN=$(FLAT_RUN) sta -no_init -no_splash -exit scripts/flat_timing.tcl
