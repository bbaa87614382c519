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

ci: model function xcheck tile-ci early
	@echo "ci: every check passed"
