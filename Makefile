SHELL := /bin/bash
.DEFAULT_GOAL := place

VARIANT ?= base
THREADS ?= 8
SIGNOFF = signoff run signoff/gcu.toml

include flow/flow.mk
-include model/model.mk

.PHONY: bench early ci signoff

# testbench, lock and mutants on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

# constraints and taps on the placed database
early: place
	$(SIGNOFF) -D variant=$(VARIANT) --early build/gcu/$(VARIANT)/placed.odb

ci: bench check-floorplan check-floorplan-bad early
