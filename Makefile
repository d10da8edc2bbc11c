SHELL := /bin/bash
.DEFAULT_GOAL := place

VARIANT ?= base
THREADS ?= 8
SIGNOFF = signoff run signoff/gcu.toml

include flow/flow.mk
include flow/gate_checks.mk
include flow/layout_checks.mk
include flow/views.mk
-include model/model.mk

.PHONY: bench early ci signoff own-checks

# testbench, lock and mutants on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

# constraints and taps on the placed database
early: place
	$(SIGNOFF) -D variant=$(VARIANT) --early build/gcu/$(VARIANT)/placed.odb

ci: bench check-floorplan check-floorplan-bad early

# the whole sign-off of one revision: the command, then the project's own checks, each run even
# when an earlier one fails
OWN_CHECKS = scan-flush reset-xcheck clock-check utilization-check slvt-check
signoff: gds
	status=0; \
	$(SIGNOFF) -D variant=$(VARIANT) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check VARIANT=$(VARIANT) SPEF_DIR=$(SIGNOFF_PARASITICS) || status=1; \
	done; \
	exit $$status

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check VARIANT=$(VARIANT) || status=1; done; \
	exit $$status
