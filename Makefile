SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

include tools/tools.mk

# content stamps
# a stage runs again when the contents of its inputs or settings change, never for their dates alone
# $(call stamp,SUM FILE,INPUT FILES,SETTINGS)
define stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2 && printf '%s\n' "$3"; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

.PHONY: FORCE help
FORCE:

help:
	@echo "make slice-synth | slice-floorplan | slice-pdn | slice-scan | slice-global-place | slice-place | slice-picture | slice-abstract"

include flow/port_slice.mk
-include flow/rockwood.mk
