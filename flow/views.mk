VIEWS_DIR = $(STAGE_DIR)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_DB ?= $(STAGE_DIR)/final.odb
VIEWS_GDS ?= $(STAGE_DIR)/final.gds
VIEWS_NETLIST ?= $(STAGE_DIR)/final.v
VIEWS_SIGNOFF_SPEF ?= $(GCU_ROOT)/build/signoff/gcu-$(VARIANT)/parasitics
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
# the stage that writes the final database; left empty, the views are built from the files as they are
VIEWS_AFTER ?= gds

VIEWS_ENV = $(STAGE_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(abspath $(VIEWS_DB))
VIEWS_SCRIPTS = $(FLOW_SCRIPTS) $(GCU_ROOT)/flow/views_corner.tcl
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/gcu_$(corner).spef)

# Sign-off's parasitics serve only when all three are newer than the database, since it
# extracts them from its own copy of the database.
signoff_spef_current = $(foreach corner,$(VIEWS_CORNERS),[ $(VIEWS_SIGNOFF_SPEF)/$(corner).spef -nt $(VIEWS_DB) ] &&) true

.PHONY: views liberty-check liberty-check-bad

views: $(VIEWS_WORK)/gds.stamp $(VIEWS_WORK)/netlist.stamp $(VIEWS_WORK)/abstract.stamp \
  $(VIEWS_WORK)/spef.stamp $(VIEWS_WORK)/liberty.stamp $(VIEWS_WORK)/sdc.stamp

$(VIEWS_WORK)/gds.stamp: gcu-stage-force $(VIEWS_AFTER)
	$(call staged,$@,$(VIEWS_GDS),$(VARIANT),$(VIEWS_DIR)/gcu.gds,\
	  cp $(VIEWS_GDS) $(VIEWS_DIR)/gcu.gds)

$(VIEWS_WORK)/netlist.stamp: gcu-stage-force $(VIEWS_AFTER)
	$(call staged,$@,$(VIEWS_NETLIST),$(VARIANT),$(VIEWS_DIR)/gcu.v,\
	  cp $(VIEWS_NETLIST) $(VIEWS_DIR)/gcu.v)

$(VIEWS_WORK)/abstract.stamp: gcu-stage-force $(VIEWS_AFTER)
	$(call staged,$@,$(VIEWS_DB) $(FLOW_SCRIPTS) $(GCU_ROOT)/flow/views_abstract.tcl,$(VARIANT),$(VIEWS_DIR)/gcu.lef,\
	  cd $(VIEWS_WORK) && $(VIEWS_ENV) $(OPENROAD) -log abstract.log $(GCU_ROOT)/flow/views_abstract.tcl)

$(VIEWS_WORK)/spef.stamp: gcu-stage-force $(VIEWS_AFTER)
	$(call staged,$@,$(VIEWS_DB) $(wildcard $(VIEWS_SIGNOFF_SPEF)/*.spef) $(FLOW_SCRIPTS) \
	  $(GCU_ROOT)/flow/views_extract.tcl,$(VARIANT),$(VIEWS_SPEF),\
	  if $(signoff_spef_current); then \
	    for corner in $(VIEWS_CORNERS); do cp $(VIEWS_SIGNOFF_SPEF)/$$corner.spef $(VIEWS_DIR)/gcu_$$corner.spef || exit 1; done; \
	    echo "spef: copied from $(VIEWS_SIGNOFF_SPEF)"; \
	  else \
	    echo "spef: no current sign-off parasitics in $(VIEWS_SIGNOFF_SPEF) so OpenRCX extracts them"; \
	    cd $(VIEWS_WORK) && $(VIEWS_ENV) $(OPENROAD) -log extract.log $(GCU_ROOT)/flow/views_extract.tcl; \
	  fi)

$(VIEWS_WORK)/liberty.stamp: gcu-stage-force $(VIEWS_WORK)/spef.stamp
	$(call staged,$@,$(VIEWS_WORK)/spef.stamp $(VIEWS_SCRIPTS) $(GCU_ROOT)/flow/views.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl,\
	  $(VARIANT),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/gcu_$(corner).lib),\
	  cd $(VIEWS_WORK) && for corner in $(VIEWS_CORNERS); do \
	    $(VIEWS_ENV) CORNER=$$corner $(OPENROAD) -log liberty_$$corner.log $(GCU_ROOT)/flow/views.tcl || exit 1; \
	  done)

$(VIEWS_WORK)/sdc.stamp: gcu-stage-force $(VIEWS_WORK)/spef.stamp
	$(call staged,$@,$(VIEWS_WORK)/spef.stamp $(VIEWS_SCRIPTS) $(GCU_ROOT)/flow/views_sdc.tcl $(SDC_FUNC) $(SDC_SHIFT) \
	  /opt/signoff/sdc.tcl,$(VARIANT),$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/gcu_$(mode).sdc),\
	  cd $(VIEWS_WORK) && for mode in $(VIEWS_MODES); do \
	    $(VIEWS_ENV) MODE=$$mode $(OPENROAD) -log sdc_$$mode.log $(GCU_ROOT)/flow/views_sdc.tcl || exit 1; \
	  done)

# The timing model against the flat database at the ports, at one corner. The flat side writes
# its table and a top module for the model, and the model side compares.
LIBERTY_CHECK_CORNER ?= SS
LIBERTY_CHECK_DIR = $(STAGE_DIR)/views_check
LIBERTY_CHECK_ENV = $(STAGE_ENV) CORNER=$(LIBERTY_CHECK_CORNER) CHECK_DIR=$(LIBERTY_CHECK_DIR)
LIBERTY_MODEL = $(LIBERTY_CHECK_ENV) SIDE=model timeout 1h sta -no_init -no_splash -exit $(GCU_ROOT)/scripts/liberty_check.tcl

$(LIBERTY_CHECK_DIR)/flat.stamp: gcu-stage-force $(VIEWS_WORK)/spef.stamp
	$(call staged,$@,$(VIEWS_WORK)/spef.stamp $(VIEWS_SCRIPTS) $(GCU_ROOT)/scripts/liberty_check.tcl $(SDC_FUNC) \
	  /opt/signoff/sdc.tcl,$(VARIANT) $(LIBERTY_CHECK_CORNER),$(LIBERTY_CHECK_DIR)/flat_$(LIBERTY_CHECK_CORNER).txt,\
	  $(LIBERTY_CHECK_ENV) SIDE=flat CHECK_DB=$(abspath $(VIEWS_DB)) SPEF=$(VIEWS_DIR)/gcu_$(LIBERTY_CHECK_CORNER).spef \
	    timeout 1h openroad -no_init -no_splash -threads $(THREADS) -exit $(GCU_ROOT)/scripts/liberty_check.tcl \
	    > $(LIBERTY_CHECK_DIR)/flat.log 2>&1 || \
	  { tail -5 $(LIBERTY_CHECK_DIR)/flat.log; echo "FAIL liberty: the flat timing stopped; see $(LIBERTY_CHECK_DIR)/flat.log"; exit 1; })

liberty-check: $(VIEWS_WORK)/liberty.stamp $(LIBERTY_CHECK_DIR)/flat.stamp
	@LIBERTY=$(VIEWS_DIR)/gcu_$(LIBERTY_CHECK_CORNER).lib $(LIBERTY_MODEL) > $(LIBERTY_CHECK_DIR)/model.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|liberty) ' $(LIBERTY_CHECK_DIR)/model.log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(LIBERTY_CHECK_DIR)/model.log; then \
	  echo "FAIL liberty: the model timing stopped with status $$status, see $(LIBERTY_CHECK_DIR)/model.log"; fi; \
	exit $$status

# A model with one input's setup and another's hold moved by 25 ps must fail on those two and on
# no other input arc.
liberty-check-bad: $(VIEWS_WORK)/liberty.stamp $(LIBERTY_CHECK_DIR)/flat.stamp $(GCU_ROOT)/tests/cases/liberty_moved_arcs.tcl
	@tclsh $(GCU_ROOT)/tests/cases/liberty_moved_arcs.tcl $(VIEWS_DIR)/gcu_$(LIBERTY_CHECK_CORNER).lib \
	  $(LIBERTY_CHECK_DIR)/moved_arcs.lib
	@LIBERTY=$(LIBERTY_CHECK_DIR)/moved_arcs.lib $(LIBERTY_MODEL) > $(LIBERTY_CHECK_DIR)/moved_arcs.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "the Liberty check accepted the moved arcs"; exit 1; fi; \
	grep -q '^FAIL liberty .*: cmd_valid setup rise: ' $(LIBERTY_CHECK_DIR)/moved_arcs.log && \
	  grep -q '^FAIL liberty .*: bar_ready hold rise: ' $(LIBERTY_CHECK_DIR)/moved_arcs.log && \
	  [ "$$(grep -c '^FAIL liberty .*: [^ ]* \(setup\|hold\) ' $(LIBERTY_CHECK_DIR)/moved_arcs.log)" = 2 ] || \
	  { cat $(LIBERTY_CHECK_DIR)/moved_arcs.log; echo "the Liberty check failed for another reason"; exit 1; }
	@grep '^FAIL liberty .*: [^ ]* \(setup\|hold\) ' $(LIBERTY_CHECK_DIR)/moved_arcs.log
	@echo "the Liberty check refused the moved arcs"

# The pin table of doc/integration.rst, by edge, from the final database (committed as
# doc/pins_$(VARIANT).rst, written by scripts/pin_table.tcl)
.PHONY: pin-table
pin-table: $(VIEWS_AFTER)
	PIN_DB=$(abspath $(VIEWS_DB)) PIN_RST=$(GCU_ROOT)/doc/pins_$(VARIANT).rst \
	  PIN_TITLE="Pins of the $(VARIANT) revision by edge, from its final database" \
	  $(OPENROAD) $(GCU_ROOT)/scripts/pin_table.tcl > $(STAGE_DIR)/pin_table.log 2>&1 || \
	  { tail -3 $(STAGE_DIR)/pin_table.log; exit 1; }
	@grep '^pins:' $(STAGE_DIR)/pin_table.log
