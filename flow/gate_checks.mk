NETLIST ?= $(STAGE_DIR)/final.v
SCAN_CHAINS ?= $(dir $(NETLIST))scan_chains.txt
GATE_DIR = $(GCU_ROOT)/build/gate/$(VARIANT)
SCAN_FLUSH = python3 $(GCU_ROOT)/scripts/scan_flush.py
RESET_XCHECK = python3 $(GCU_ROOT)/scripts/reset_xcheck.py
GATE_FAULTS = python3 $(GCU_ROOT)/tests/cases/gate_faults.py

.PHONY: scan-flush scan-flush-bad reset-xcheck reset-xcheck-bad

# The checks read the netlist as a file and never start a flow stage, so a missing netlist
# fails the check.
scan-flush:
	$(SCAN_FLUSH) $(NETLIST) $(SCAN_CHAINS) $(GATE_DIR)/scan_flush

reset-xcheck:
	$(RESET_XCHECK) $(NETLIST) $(GATE_DIR)/reset_xcheck

# the flush must refuse a chain with one scan input cut, and a flop whose scan enable is cut
scan-flush-bad:
	@mkdir -p $(GATE_DIR)/scan_flush_bad
	$(GATE_FAULTS) scan_link $(NETLIST) $(SCAN_CHAINS) $(GATE_DIR)/scan_flush_bad/scan_link.v
	@if $(SCAN_FLUSH) $(GATE_DIR)/scan_flush_bad/scan_link.v $(SCAN_CHAINS) $(GATE_DIR)/scan_flush_bad/scan_link \
	  > $(GATE_DIR)/scan_flush_bad/scan_link.rpt 2>&1; then \
	  echo "scan_flush accepted a chain with a cut scan input"; exit 1; fi
	@grep -q "^chain 5: the output of .* reaches nothing" $(GATE_DIR)/scan_flush_bad/scan_link.rpt || \
	  { cat $(GATE_DIR)/scan_flush_bad/scan_link.rpt; echo "scan_flush failed for another reason"; exit 1; }
	@grep "^chain 5:\|FAIL" $(GATE_DIR)/scan_flush_bad/scan_link.rpt
	$(GATE_FAULTS) scan_enable $(NETLIST) $(SCAN_CHAINS) $(GATE_DIR)/scan_flush_bad/scan_enable.v
	@if $(SCAN_FLUSH) $(GATE_DIR)/scan_flush_bad/scan_enable.v $(SCAN_CHAINS) $(GATE_DIR)/scan_flush_bad/scan_enable \
	  > $(GATE_DIR)/scan_flush_bad/scan_enable.rpt 2>&1; then \
	  echo "scan_flush accepted a flop with a cut scan enable"; exit 1; fi
	@grep -q "^chain  9 .* FAIL" $(GATE_DIR)/scan_flush_bad/scan_enable.rpt && \
	  [ "$$(grep -c "^chain .* FAIL" $(GATE_DIR)/scan_flush_bad/scan_enable.rpt)" = 1 ] || \
	  { cat $(GATE_DIR)/scan_flush_bad/scan_enable.rpt; echo "scan_flush failed for another reason"; exit 1; }
	@grep "FAIL" $(GATE_DIR)/scan_flush_bad/scan_enable.rpt
	@echo "scan_flush refused both faulty netlists"

# the check must find cmd_credit unknown when its register's reset gate loses the reset input
reset-xcheck-bad:
	@mkdir -p $(GATE_DIR)/reset_xcheck_bad
	$(GATE_FAULTS) reset_gate $(NETLIST) $(SCAN_CHAINS) $(GATE_DIR)/reset_xcheck_bad/reset_gate.v
	@if $(RESET_XCHECK) $(GATE_DIR)/reset_xcheck_bad/reset_gate.v $(GATE_DIR)/reset_xcheck_bad/reset_gate \
	  > $(GATE_DIR)/reset_xcheck_bad/reset_gate.rpt 2>&1; then \
	  echo "reset_xcheck accepted a register without reset"; exit 1; fi
	@grep -q "^RESET XCHECK FAIL unknown cmd_credit" $(GATE_DIR)/reset_xcheck_bad/reset_gate.rpt || \
	  { cat $(GATE_DIR)/reset_xcheck_bad/reset_gate.rpt; echo "reset_xcheck failed for another reason"; exit 1; }
	@grep FAIL $(GATE_DIR)/reset_xcheck_bad/reset_gate.rpt
	@echo "reset_xcheck refused the faulty netlist"
