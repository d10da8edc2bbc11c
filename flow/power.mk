# the database's name: placed, cts, grt, routed, eco or final
STAGE ?= final
POWER_DIR ?= $(STAGE_DIR)
POWER_DB ?= $(STAGE_DIR)/$(if $(filter place,$(STAGE)),placed,$(STAGE)).odb
# without a SPEF the parasitics are estimated from placement
POWER_SPEF ?=
POWER_WORK = $(POWER_DIR)/power_$(STAGE)
POWER_NETLIST = $(POWER_DIR)/power_$(STAGE).v
POWER_REPORT = $(POWER_DIR)/power_$(STAGE).rpt
POWER_ENV = $(STAGE_ENV) POWER_STAGE=$(STAGE) POWER_DB=$(abspath $(POWER_DB)) \
  POWER_NETLIST=$(abspath $(POWER_NETLIST)) POWER_ACTIVITY=$(abspath $(POWER_WORK))/activity.txt \
  POWER_REPORT=$(abspath $(POWER_REPORT)) $(if $(POWER_SPEF),POWER_SPEF=$(abspath $(POWER_SPEF)))

.PHONY: power-report

# The target reads the database as a file and never starts a flow stage, so a missing database
# fails it.
power-report:
	@mkdir -p $(POWER_WORK)
	@rm -f $(POWER_REPORT)
	@for file in $(POWER_DB) $(POWER_SPEF); do \
	  [ -f $$file ] || { echo "FAIL power: $$file is missing" | tee $(POWER_REPORT); exit 1; }; \
	done
	@$(POWER_ENV) $(OPENROAD) $(GCU_ROOT)/flow/power_netlist.tcl > $(POWER_WORK)/netlist.log 2>&1 || \
	  { echo "FAIL power: no netlist from $(POWER_DB), see $(POWER_WORK)/netlist.log" | tee $(POWER_REPORT); exit 1; }
	@$(POWER_ENV) python3 $(GCU_ROOT)/scripts/power_activity.py $(POWER_NETLIST) $(POWER_WORK) \
	  > $(POWER_WORK)/activity.log 2>&1; status=$$?; \
	grep -v '^FAIL' $(POWER_WORK)/activity.log; \
	if [ $$status -ne 0 ]; then \
	  { grep '^FAIL' $(POWER_WORK)/activity.log || \
	    echo "FAIL power: the activity run stopped with status $$status, see $(POWER_WORK)/activity.log"; } | \
	    tee $(POWER_REPORT); \
	  exit 1; \
	fi
	@$(POWER_ENV) $(OPENROAD) $(GCU_ROOT)/flow/power_report.tcl > $(POWER_WORK)/report.log 2>&1; status=$$?; \
	cat $(POWER_REPORT) 2>/dev/null; \
	if [ $$status -ne 0 ] || ! grep -q '^POWER ' $(POWER_REPORT); then \
	  grep -q '^FAIL' $(POWER_REPORT) 2>/dev/null || \
	    echo "FAIL power: the power session stopped with status $$status, see $(POWER_WORK)/report.log" | \
	    tee -a $(POWER_REPORT); \
	  exit 1; \
	fi
