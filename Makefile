# Mersin-WCE build

SHELL := /bin/bash
BUILD := build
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

-include flow/tile.mk
-include flow/top.mk
