SHELL := /bin/bash
.DEFAULT_GOAL := place

VARIANT ?= base
THREADS ?= 8
SIGNOFF = signoff run signoff/gcu.toml
SIGNOFF_BUILDS = signoff-build-base signoff-build-strip

include flow/flow.mk
include flow/gate_checks.mk
include flow/layout_checks.mk
include flow/views.mk
include flow/power.mk
-include model/model.mk

.PHONY: bench early ci signoff signoff-revision own-checks $(SIGNOFF_BUILDS)

# testbench, lock and mutants on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

# constraints and taps on the placed database
early: place
	$(SIGNOFF) -D variant=$(VARIANT) --early build/gcu/$(VARIANT)/placed.odb

ci: bench check-floorplan check-floorplan-bad layout-rules-bad drc-windows-bad early

# The whole sign-off: for each revision, the build to GDS with its ECO stage, the command, then
# the project's own checks, each run even when an earlier one fails. The strip is also compared
# pin by pin with the base revision. VARIANT on the command line signs off that revision alone.
# With `make -j2 signoff` the revisions are built to GDS side by side (the stages share the
# synthesis under a lock); the commands and checks then run one revision after the other. A build
# that fails here is tried again, and reported, by its revision's sign-off.
OWN_CHECKS = scan-flush reset-xcheck clock-check utilization-check slvt-check pin-release-compare layout-rules drc-windows
SIGNOFF_VARIANTS = $(if $(filter command line,$(origin VARIANT)),$(VARIANT),base strip)
signoff: $(addprefix signoff-build-,$(SIGNOFF_VARIANTS))
	status=0; \
	for variant in $(SIGNOFF_VARIANTS); do \
	  $(MAKE) --no-print-directory signoff-revision VARIANT=$$variant || status=1; \
	done; \
	exit $$status

# a static pattern rule, since make looks for no implicit rule for a phony target
$(SIGNOFF_BUILDS): signoff-build-%:
	-$(MAKE) --no-print-directory gds VARIANT=$*

signoff-revision: gds
	status=0; \
	$(SIGNOFF) -D variant=$(VARIANT) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check VARIANT=$(VARIANT) SPEF_DIR=$(SIGNOFF_PARASITICS) || status=1; \
	done; \
	if [ $(VARIANT) = strip ]; then \
	  $(MAKE) --no-print-directory gds VARIANT=base && $(MAKE) --no-print-directory pin-compare VARIANT=strip || status=1; \
	fi; \
	exit $$status

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check VARIANT=$(VARIANT) || status=1; done; \
	exit $$status
