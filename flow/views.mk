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
VIEWS_SCRIPTS = $(FLOW_SCRIPTS) $(GCU_ROOT)/flow/final_vt.tcl $(GCU_ROOT)/flow/views_corner.tcl
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/gcu_$(corner).spef)
VIEWS_LIBERTY = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(VIEWS_DIR)/gcu_$(mode)_$(corner).lib $(VIEWS_DIR)/gcu_$(mode)_$(corner)_early.lib))

# Sign-off's parasitics serve only when all three are newer than the database, since it
# extracts them from its own copy of the database.
signoff_spef_current = $(foreach corner,$(VIEWS_CORNERS),[ $(VIEWS_SIGNOFF_SPEF)/$(corner).spef -nt $(VIEWS_DB) ] &&) true

.PHONY: views liberty-check liberty-check-all liberty-check-bad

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

# a late and an early model of each mode and corner, one session each
$(VIEWS_WORK)/liberty.stamp: gcu-stage-force $(VIEWS_WORK)/spef.stamp
	$(call staged,$@,$(VIEWS_WORK)/spef.stamp $(VIEWS_SCRIPTS) $(GCU_ROOT)/flow/views.tcl $(SDC_FUNC) $(SDC_SHIFT) \
	  /opt/signoff/sdc.tcl,$(VARIANT) $(VIEWS_MODES) $(VIEWS_CORNERS),$(VIEWS_LIBERTY),\
	  cd $(VIEWS_WORK) && for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    $(VIEWS_ENV) MODE=$$mode CORNER=$$corner $(OPENROAD) -log liberty_$${mode}_$$corner.log \
	      $(GCU_ROOT)/flow/views.tcl || exit 1; \
	  done; done)

$(VIEWS_WORK)/sdc.stamp: gcu-stage-force $(VIEWS_WORK)/spef.stamp
	$(call staged,$@,$(VIEWS_WORK)/spef.stamp $(VIEWS_SCRIPTS) $(GCU_ROOT)/flow/views_sdc.tcl $(SDC_FUNC) $(SDC_SHIFT) \
	  /opt/signoff/sdc.tcl,$(VARIANT),$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/gcu_$(mode).sdc),\
	  cd $(VIEWS_WORK) && for mode in $(VIEWS_MODES); do \
	    $(VIEWS_ENV) MODE=$$mode $(OPENROAD) -log sdc_$$mode.log $(GCU_ROOT)/flow/views_sdc.tcl || exit 1; \
	  done)

# The timing models of one mode and corner against the flat database at the ports. The flat side
# writes its table and a top module for the models, and the model side compares.
LIBERTY_CHECK_MODE ?= func
LIBERTY_CHECK_CORNER ?= SS
LIBERTY_CHECK_RUN = $(LIBERTY_CHECK_MODE)_$(LIBERTY_CHECK_CORNER)
LIBERTY_CHECK_DIR = $(STAGE_DIR)/views_check
LIBERTY_CHECK_ENV = $(STAGE_ENV) MODE=$(LIBERTY_CHECK_MODE) CORNER=$(LIBERTY_CHECK_CORNER) CHECK_DIR=$(LIBERTY_CHECK_DIR)
LIBERTY_MODEL = $(LIBERTY_CHECK_ENV) SIDE=model timeout 1h sta -no_init -no_splash -exit $(GCU_ROOT)/scripts/liberty_check.tcl
LIBERTY_LATE = $(VIEWS_DIR)/gcu_$(LIBERTY_CHECK_RUN).lib
LIBERTY_EARLY = $(VIEWS_DIR)/gcu_$(LIBERTY_CHECK_RUN)_early.lib
LIBERTY_FLAT = $(LIBERTY_CHECK_DIR)/flat_$(LIBERTY_CHECK_RUN)

$(LIBERTY_FLAT).stamp: gcu-stage-force $(VIEWS_WORK)/spef.stamp
	$(call staged,$@,$(VIEWS_WORK)/spef.stamp $(VIEWS_SCRIPTS) $(GCU_ROOT)/scripts/liberty_check.tcl $(SDC_FUNC) \
	  $(SDC_SHIFT) /opt/signoff/sdc.tcl,$(VARIANT) $(LIBERTY_CHECK_RUN),$(LIBERTY_FLAT).txt,\
	  $(LIBERTY_CHECK_ENV) SIDE=flat CHECK_DB=$(abspath $(VIEWS_DB)) SPEF=$(VIEWS_DIR)/gcu_$(LIBERTY_CHECK_CORNER).spef \
	    timeout 1h openroad -no_init -no_splash -threads $(THREADS) -exit $(GCU_ROOT)/scripts/liberty_check.tcl \
	    > $(LIBERTY_FLAT).log 2>&1 || \
	  { tail -5 $(LIBERTY_FLAT).log; echo "FAIL liberty: the flat timing stopped; see $(LIBERTY_FLAT).log"; exit 1; })

liberty-check: $(VIEWS_WORK)/liberty.stamp $(LIBERTY_FLAT).stamp
	@LIBERTY=$(LIBERTY_LATE) LIBERTY_EARLY=$(LIBERTY_EARLY) $(LIBERTY_MODEL) \
	  > $(LIBERTY_CHECK_DIR)/model_$(LIBERTY_CHECK_RUN).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|liberty) ' $(LIBERTY_CHECK_DIR)/model_$(LIBERTY_CHECK_RUN).log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(LIBERTY_CHECK_DIR)/model_$(LIBERTY_CHECK_RUN).log; then \
	  echo "FAIL liberty: the model timing stopped with status $$status, see $(LIBERTY_CHECK_DIR)/model_$(LIBERTY_CHECK_RUN).log"; fi; \
	exit $$status

# every mode and corner, each in its own sessions
liberty-check-all:
	@status=0; \
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	  $(MAKE) --no-print-directory -C $(GCU_ROOT) liberty-check LIBERTY_CHECK_MODE=$$mode LIBERTY_CHECK_CORNER=$$corner \
	    || status=1; \
	done; done; \
	exit $$status

# The top reads setup from the late model and hold from the early one. Copies with the setup of
# one input moved in the late model, and the hold of another input and one output's early
# clock-to-output moved in the early model, each by 25 ps, must fail on those three arcs alone.
LIBERTY_MOVED = $(LIBERTY_CHECK_DIR)/moved_$(LIBERTY_CHECK_RUN)
liberty-check-bad: $(VIEWS_WORK)/liberty.stamp $(LIBERTY_FLAT).stamp $(GCU_ROOT)/tests/cases/liberty_moved_arcs.tcl
	@tclsh $(GCU_ROOT)/tests/cases/liberty_moved_arcs.tcl $(LIBERTY_LATE) $(LIBERTY_EARLY) \
	  $(LIBERTY_MOVED).lib $(LIBERTY_MOVED)_early.lib
	@LIBERTY=$(LIBERTY_MOVED).lib LIBERTY_EARLY=$(LIBERTY_MOVED)_early.lib $(LIBERTY_MODEL) > $(LIBERTY_MOVED).log 2>&1; \
	if [ $$? -eq 0 ]; then echo "the Liberty check accepted the moved arcs"; exit 1; fi; \
	grep -q '^FAIL liberty .*: cmd_valid setup rise: ' $(LIBERTY_MOVED).log && \
	  grep -q '^FAIL liberty .*: bar_ready hold rise: ' $(LIBERTY_MOVED).log && \
	  grep -q '^FAIL liberty .*: cmd_credit early rise: ' $(LIBERTY_MOVED).log && \
	  [ "$$(grep -c '^FAIL liberty .*: [^ ]* \(setup\|hold\|late\|early\) ' $(LIBERTY_MOVED).log)" = 3 ] || \
	  { cat $(LIBERTY_MOVED).log; echo "the Liberty check failed for another reason"; exit 1; }
	@grep '^FAIL liberty .*: [^ ]* \(setup\|hold\|late\|early\) ' $(LIBERTY_MOVED).log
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
