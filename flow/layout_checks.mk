DB ?= $(STAGE_DIR)/final.odb
FLOORPLAN_DB ?= $(STAGE_DIR)/floorplan.odb
BASE_DB ?= $(GCU_BUILD)/base/$(notdir $(DB))
STRIP_DB ?= $(GCU_BUILD)/strip/$(notdir $(DB))
CLOCK_BAD_SOURCE ?= $(STAGE_DIR)/cts.odb
CLOCK_CORNERS = SS TT FF
# sign-off's extracted parasitics, SS.spef, TT.spef and FF.spef; without them the clock check
# extracts from a routed database or estimates from placement
SIGNOFF_PARASITICS = $(GCU_ROOT)/build/signoff/gcu-$(VARIANT)/parasitics
SPEF_DIR ?=

CHECKS_DIR = $(GCU_ROOT)/build/checks
CHECK_DIR = $(CHECKS_DIR)/$(VARIANT)
CHECK_ENV = FLOW_HOME=$(FLOW_HOME) GCU_ROOT=$(GCU_ROOT) GCU_BUILD=$(GCU_BUILD) VARIANT=$(VARIANT) SDC_FUNC=$(SDC_FUNC)
CHECK_OPENROAD = timeout 2h openroad -no_init -no_splash -threads $(THREADS) -exit
CHECK_SCRIPTS = $(GCU_ROOT)/scripts

# $(1) log, $(2) command. The check's own lines are shown and the tool's output stays in the
# log. The shell variable status holds the outcome.
define session
{ $(2); } > $(1) 2>&1; status=$$?; \
grep -E '^(PASS|FAIL|clock|utilization|slvt|pins)[ :]|^\[ERROR|^Error' $(1); \
if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(1); then \
  echo "FAIL $(notdir $(basename $(1))): stopped with status $$status, see $(1)"; status=1; fi
endef

# $(1) database, $(2) folder of parasitics or empty, $(3) log prefix; one session a corner
define clock_sessions
failed=0; for corner in $(CLOCK_CORNERS); do \
  $(call session,$(CHECK_DIR)/$(3)_$$corner.log,cd $(CHECK_DIR) && $(CHECK_ENV) CHECK_DB=$(abspath $(1)) CORNER=$$corner \
    $(if $(2),SPEF=$(abspath $(2))/$$corner.spef) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/clock_check.tcl); \
  [ $$status -eq 0 ] || failed=1; \
done
endef

# $(1) case script, $(2) source database, $(3) bad database
make_bad = $(CHECK_ENV) SOURCE_DB=$(abspath $(2)) BAD_DB=$(3) \
  $(CHECK_OPENROAD) $(GCU_ROOT)/tests/cases/$(1) > $(3:.odb=.log) 2>&1 || { echo "$(1) failed, see $(3:.odb=.log)"; exit 1; }

.PHONY: clock-check clock-check-bad utilization-check utilization-check-bad slvt-check slvt-check-bad \
  pin-compare pin-compare-bad pin-release-compare pin-release-compare-bad layout-rules layout-rules-bad

clock-check: $(CHECK_SCRIPTS)/clock_check.tcl
	@mkdir -p $(CHECK_DIR)
	@$(call clock_sessions,$(DB),$(SPEF_DIR),clock); exit $$failed

# one tracker bank's read clock made late must fail every corner, on that pin
clock-check-bad: $(CHECK_SCRIPTS)/clock_check.tcl $(GCU_ROOT)/tests/cases/clock_late_macro.tcl
	@mkdir -p $(CHECK_DIR)
	@$(call make_bad,clock_late_macro.tcl,$(CLOCK_BAD_SOURCE),$(CHECK_DIR)/clock_late_macro.odb)
	@$(call clock_sessions,$(CHECK_DIR)/clock_late_macro.odb,,clock_late_macro); \
	for corner in $(CLOCK_CORNERS); do \
	  log=$(CHECK_DIR)/clock_late_macro_$$corner.log; \
	  grep -q "^FAIL clock $$corner: insertion" $$log && grep -q "^clock $$corner: latest .* at u_tracker.*/rclk," $$log || \
	    { echo "the clock check did not refuse the late macro clock at $$corner for that reason"; exit 1; }; \
	done
	@echo "the clock check refused the late macro clock at every corner"

utilization-check: $(CHECK_SCRIPTS)/utilization.tcl
	@mkdir -p $(CHECK_DIR)
	@$(call session,$(CHECK_DIR)/utilization.log,$(CHECK_ENV) FLOORPLAN_DB=$(abspath $(FLOORPLAN_DB)) \
	  CHECK_DB=$(abspath $(DB)) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/utilization.tcl); exit $$status

# a final database whose core is cut 8 um short must fail
utilization-check-bad: $(CHECK_SCRIPTS)/utilization.tcl $(GCU_ROOT)/tests/cases/utilization_short_core.tcl
	@mkdir -p $(CHECK_DIR)
	@$(call make_bad,utilization_short_core.tcl,$(DB),$(CHECK_DIR)/utilization_short_core.odb)
	@$(call session,$(CHECK_DIR)/utilization_short_core_check.log,$(CHECK_ENV) \
	  FLOORPLAN_DB=$(abspath $(FLOORPLAN_DB)) CHECK_DB=$(CHECK_DIR)/utilization_short_core.odb \
	  $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/utilization.tcl); \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL utilization .* on utilization_short_core.odb" $(CHECK_DIR)/utilization_short_core_check.log; then \
	  echo "the utilization check did not refuse the short core for that reason"; exit 1; fi
	@echo "the utilization check refused the short core"

slvt-check: $(CHECK_SCRIPTS)/slvt_share.tcl
	@mkdir -p $(CHECK_DIR)
	@$(call session,$(CHECK_DIR)/slvt.log,CHECK_DB=$(abspath $(DB)) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/slvt_share.tcl); \
	exit $$status

# two logic cells in five swapped to SLVT must fail the share
slvt-check-bad: $(CHECK_SCRIPTS)/slvt_share.tcl $(GCU_ROOT)/tests/cases/slvt_heavy.tcl
	@mkdir -p $(CHECK_DIR)
	@$(call make_bad,slvt_heavy.tcl,$(DB),$(CHECK_DIR)/slvt_heavy.odb)
	@$(call session,$(CHECK_DIR)/slvt_heavy_check.log,CHECK_DB=$(CHECK_DIR)/slvt_heavy.odb \
	  $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/slvt_share.tcl); \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL slvt: .* are SLVT" $(CHECK_DIR)/slvt_heavy_check.log; then \
	  echo "the SLVT check did not refuse the swapped cells for that reason"; exit 1; fi
	@echo "the SLVT check refused the swapped cells"

# the hand-off table: strip against base, by the file name of DB
pin-compare: $(CHECK_SCRIPTS)/pin_compare.tcl
	@mkdir -p $(CHECKS_DIR)
	@$(call session,$(CHECKS_DIR)/pin_compare.log,BASE_DB=$(abspath $(BASE_DB)) STRIP_DB=$(abspath $(STRIP_DB)) \
	  PIN_TABLE=$(CHECKS_DIR)/pin_compare_$(basename $(notdir $(DB))).txt \
	  $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/pin_compare.tcl); exit $$status

# a north pin one track east and two east pins swapped must both be found
pin-compare-bad: $(CHECK_SCRIPTS)/pin_compare.tcl $(GCU_ROOT)/tests/cases/pins_moved.tcl
	@mkdir -p $(CHECKS_DIR)
	@$(call make_bad,pins_moved.tcl,$(STRIP_DB),$(CHECKS_DIR)/pins_moved.odb)
	@$(call session,$(CHECKS_DIR)/pins_moved_check.log,BASE_DB=$(abspath $(BASE_DB)) STRIP_DB=$(CHECKS_DIR)/pins_moved.odb \
	  PIN_TABLE=$(CHECKS_DIR)/pins_moved.txt $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/pin_compare.tcl); \
	if [ $$status -eq 0 ] || ! grep -q "^pins: cmd_valid (north): moved" $(CHECKS_DIR)/pins_moved_check.log || \
	    ! grep -q "^pins: the east pins are not in the base revision's order" $(CHECKS_DIR)/pins_moved_check.log; then \
	  echo "the pin comparison did not find both changes"; exit 1; fi
	@echo "the pin comparison refused the moved pins"

# every signal pin and the die area against the committed list of release 1.0
PIN_RELEASE = 1.0
PIN_RELEASE_LIST = $(GCU_ROOT)/signoff/pins-$(PIN_RELEASE)-$(VARIANT).txt

pin-release-compare: $(CHECK_SCRIPTS)/pin_list.tcl $(PIN_RELEASE_LIST)
	@mkdir -p $(CHECK_DIR)
	@$(call session,$(CHECK_DIR)/pin_release.log,$(CHECK_ENV) PIN_DB=$(abspath $(DB)) PIN_LIST=$(CHECK_DIR)/pins.txt \
	  PIN_RELEASE=$(PIN_RELEASE) PIN_REFERENCE=$(PIN_RELEASE_LIST) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/pin_list.tcl); \
	exit $$status

# smem_wr_valid one track north must fail, as the only difference
pin-release-compare-bad: $(CHECK_SCRIPTS)/pin_list.tcl $(PIN_RELEASE_LIST) $(GCU_ROOT)/tests/cases/pin_moved_one.tcl
	@mkdir -p $(CHECK_DIR)
	@$(call make_bad,pin_moved_one.tcl,$(DB),$(CHECK_DIR)/pin_moved_one.odb)
	@$(call session,$(CHECK_DIR)/pin_moved_one_check.log,$(CHECK_ENV) PIN_DB=$(CHECK_DIR)/pin_moved_one.odb \
	  PIN_LIST=$(CHECK_DIR)/pin_moved_one.txt PIN_RELEASE=$(PIN_RELEASE) PIN_REFERENCE=$(PIN_RELEASE_LIST) \
	  $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/pin_list.tcl); \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL pins-$(PIN_RELEASE): smem_wr_valid moved by 0 " $(CHECK_DIR)/pin_moved_one_check.log || \
	    ! grep -q "^FAIL pins-$(PIN_RELEASE): 1 of [0-9]* pins differ" $(CHECK_DIR)/pin_moved_one_check.log; then \
	  echo "the release pin comparison did not find the moved pin alone"; exit 1; fi
	@echo "the release pin comparison refused the moved pin"

# line-end spacing on M1 to M3 and wire widths on M4 to M7, on the whole die
GDS ?= $(STAGE_DIR)/final.gds
LAYOUT_RULES = timeout 2h klayout -b -r $(CHECK_SCRIPTS)/layout_rules.drc -rd verdict=1 -rd threads=$(THREADS)

layout-rules: $(CHECK_SCRIPTS)/layout_rules.drc
	@mkdir -p $(CHECK_DIR)
	@$(call session,$(CHECK_DIR)/layout_rules.log,$(LAYOUT_RULES) -rd input=$(abspath $(GDS)) \
	  -rd report=$(CHECK_DIR)/layout_rules.lyrdb); exit $$status

# an M4 wire 48 nm tall, an M5 wire 48 nm wide and an M2 line end 20 nm from a side must fail,
# and their legal twins must not
layout-rules-bad: $(CHECK_SCRIPTS)/layout_rules.drc $(GCU_ROOT)/tests/cases/layout_rules_bad.py
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON_EXE) $(GCU_ROOT)/tests/cases/layout_rules_bad.py $(CHECKS_DIR)/layout_rules_bad.gds
	@$(call session,$(CHECKS_DIR)/layout_rules_bad.log,$(LAYOUT_RULES) -rd input=$(CHECKS_DIR)/layout_rules_bad.gds \
	  -rd report=$(CHECKS_DIR)/layout_rules_bad.lyrdb); \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL layout rules on layout_rules_bad.gds: M1.S.3 0, M2.S.2 1, M2.S.3 0, M2.S.4 0, M2.S.5 0, M3.S.3 0, M3.S.4 0, M3.S.5 0, M4.W.3 1, M5.W.3 1, M6.W.3 0, M7.W.3 0; stock classes M1.S.2 0, M1.S.4 0, M1.S.5 0, M3.S.2 0$$" \
	    $(CHECKS_DIR)/layout_rules_bad.log; then \
	  echo "the layout rules did not find exactly the three faults"; exit 1; fi
	@echo "the layout rules refused the three faults and passed their twins"

# The sign-off command's drc reads a weighted draw of a fifth of this die's windows, and --seed
# draws others. A draw is run again only when a file that its report read has changed, and the
# check fails while a window is unread by every draw listed.
DRC_SEEDS_base = default 1 2 6 21 29 20 36 7 14 11 24 35 45 86 41 71 72 4 5 10 31 75 76 92 118
DRC_SEEDS_strip = default 27 21 37 23 40 9 14 8 33 5 20 32 43 53 45 96 1 2 41
DRC_WINDOWS_DIR = $(GCU_ROOT)/build/drc-windows/$(VARIANT)

.PHONY: drc-windows drc-windows-bad
drc-windows: $(CHECK_SCRIPTS)/drc_windows.py
	@mkdir -p $(DRC_WINDOWS_DIR) $(CHECK_DIR)
	@status=0; for seed in $(DRC_SEEDS_$(VARIANT)); do \
	  out=$(DRC_WINDOWS_DIR)/$$seed; \
	  if $(PYTHON_EXE) $(CHECK_SCRIPTS)/drc_windows.py --fresh $$out; then echo "drc draw $$seed: up to date"; continue; fi; \
	  $(SIGNOFF) -D variant=$(VARIANT) --only drc $$([ $$seed = default ] || echo --seed $$seed) -j $(THREADS) \
	    --out $$out > $$out.log 2>&1; \
	  echo "drc draw $$seed: $$(grep -E '^(PASS|FAIL|ERROR) +drc' $$out.log | head -1)"; \
	done; \
	$(call session,$(CHECK_DIR)/drc_windows.log,$(PYTHON_EXE) $(CHECK_SCRIPTS)/drc_windows.py \
	  build/gcu/$(VARIANT)/final.gds $(addprefix $(DRC_WINDOWS_DIR)/,$(DRC_SEEDS_$(VARIANT)))); exit $$status

# two made-up draws on a die of six windows: one whose drc failed, and three windows unread
drc-windows-bad: $(CHECK_SCRIPTS)/drc_windows.py $(GCU_ROOT)/tests/cases/drc_windows_bad.py
	@rm -rf $(CHECKS_DIR)/drc_windows_bad; mkdir -p $(CHECKS_DIR)/drc_windows_bad
	@$(PYTHON_EXE) $(GCU_ROOT)/tests/cases/drc_windows_bad.py $(CHECKS_DIR)/drc_windows_bad
	@$(call session,$(CHECKS_DIR)/drc_windows_bad.log,$(PYTHON_EXE) $(CHECK_SCRIPTS)/drc_windows.py \
	  $(CHECKS_DIR)/drc_windows_bad/die.gds $(CHECKS_DIR)/drc_windows_bad/a $(CHECKS_DIR)/drc_windows_bad/b); \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL: $(CHECKS_DIR)/drc_windows_bad/b: drc fail$$" $(CHECKS_DIR)/drc_windows_bad.log \
	  || ! grep -q "^FAIL: 3 windows unread: 2,0 0,1 1,1$$" $(CHECKS_DIR)/drc_windows_bad.log; then \
	  echo "the window check did not refuse the failed draw and the three unread windows"; exit 1; fi
	@echo "the window check refused the failed draw and the three unread windows"
