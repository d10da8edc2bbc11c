GCU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow

VARIANT ?= base
THREADS ?= 8
GCU_BUILD ?= $(GCU_ROOT)/build/gcu
SYNTH_DIR = $(GCU_BUILD)/synth
STAGE_DIR = $(GCU_BUILD)/$(VARIANT)
ORFS_WORK = $(GCU_ROOT)/build/orfs

# sources
GCU_RTL ?= $(if $(wildcard $(GCU_ROOT)/design.json),$(addprefix $(GCU_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(GCU_ROOT)/design.json'))['files']))")),$(sort $(wildcard $(GCU_ROOT)/rtl/*.v $(GCU_ROOT)/rtl/*.sv)))
SDC_FUNC = $(GCU_ROOT)/constraints/gcu_func.sdc
SDC_SHIFT = $(GCU_ROOT)/constraints/gcu_shift.sdc

# the platform sets DONT_USE_CELLS after the design's configuration, so it is given here
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL
ORFS_SYNTH = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(GCU_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  GCU_ROOT=$(GCU_ROOT) GCU_RTL='$(GCU_RTL)' DONT_USE_CELLS='$(DONT_USE_CELLS)'

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
# the GUI draws nothing on Qt's offscreen platform, so it gets a virtual display
layout_image = LAYOUT_DB=$(1) LAYOUT_IMAGE=$(2) xvfb-run -a -s '-screen 0 1600x1200x24' \
  openroad -no_init -no_splash -no_settings -gui $(GCU_ROOT)/flow/layout_image.tcl > $(2)_image.log 2>&1
STAGE_ENV = FLOW_HOME=$(FLOW_HOME) GCU_ROOT=$(GCU_ROOT) GCU_BUILD=$(GCU_BUILD) VARIANT=$(VARIANT) THREADS=$(THREADS) \
  SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT)

# A stage runs again when the content of its inputs or its settings change, not their dates:
# the checkout is laid anew each session while build/ is kept. Its stamp holds the digest.
# Runs of both variants share the synthesis, so each stage holds a lock while it decides and runs.
# $(1) stamp, $(2) input files, $(3) settings text, $(4) outputs, $(5) command
define staged
	@mkdir -p $(dir $(1))
	@exec 9> $(1).lock; flock 9; \
	digest=$$( { echo '$(3)'; for f in $(2); do echo "$${f#$(GCU_ROOT)/}"; cat "$$f"; done; } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$digest" ] && ls $(4) >/dev/null 2>&1; then \
	  echo "$(notdir $(1:.stamp=)): up to date"; \
	else \
	  rm -f $(1); \
	  ( $(5) ) && echo $$digest > $(1); \
	fi
endef

FLOW_SCRIPTS = $(GCU_ROOT)/flow/kit.tcl
# the clock period reaches ABC from config.mk, so the constraints do not redo synthesis
SYNTH_INPUTS = $(GCU_RTL) $(GCU_ROOT)/flow/config.mk $(GCU_ROOT)/flow/synth.tcl
FLOORPLAN_INPUTS = $(SYNTH_DIR)/synth.stamp $(FLOW_SCRIPTS) $(GCU_ROOT)/flow/floorplan.tcl \
  $(GCU_ROOT)/flow/pdn.tcl $(SDC_FUNC)
PLACE_INPUTS = $(STAGE_DIR)/floorplan.stamp $(FLOW_SCRIPTS) $(GCU_ROOT)/flow/place.tcl \
  $(GCU_ROOT)/flow/scan.tcl $(GCU_ROOT)/flow/layout_image.tcl $(SDC_FUNC) $(SDC_SHIFT)

.PHONY: synth synth-units floorplan place check-floorplan check-floorplan-bad gcu-stage-force

gcu-stage-force:

synth: $(SYNTH_DIR)/synth.stamp
$(SYNTH_DIR)/synth.stamp: gcu-stage-force
	$(call staged,$@,$(SYNTH_INPUTS),$(DONT_USE_CELLS),$(SYNTH_DIR)/gcu.v,\
	  $(ORFS_SYNTH) FLOW_VARIANT=synth clean_synth >/dev/null && \
	  $(ORFS_SYNTH) FLOW_VARIANT=synth synth && \
	  cp $(ORFS_WORK)/results/asap7/gcu/synth/1_2_yosys.v $(SYNTH_DIR)/gcu.v && \
	  cp $(ORFS_WORK)/reports/asap7/gcu/synth/synth_stat.txt $(SYNTH_DIR)/synth_stat.txt)

# cell count by unit from a run that keeps each top-level unit as a module
synth-units: $(SYNTH_DIR)/units.stamp
$(SYNTH_DIR)/units.stamp: gcu-stage-force
	$(call staged,$@,$(SYNTH_INPUTS),$(DONT_USE_CELLS) units,$(SYNTH_DIR)/synth_units.txt,\
	  $(ORFS_SYNTH) FLOW_VARIANT=units SYNTH_UNIT_REPORT=1 clean_synth >/dev/null && \
	  $(ORFS_SYNTH) FLOW_VARIANT=units SYNTH_UNIT_REPORT=1 do-yosys-canonicalize do-yosys && \
	  cp $(ORFS_WORK)/reports/asap7/gcu/units/synth_units.txt $(SYNTH_DIR)/synth_units.txt)

floorplan: $(STAGE_DIR)/floorplan.stamp
$(STAGE_DIR)/floorplan.stamp: synth
	$(call staged,$@,$(FLOORPLAN_INPUTS),$(VARIANT),$(STAGE_DIR)/floorplan.odb,\
	  cd $(STAGE_DIR) && $(STAGE_ENV) $(OPENROAD) -log floorplan.log $(GCU_ROOT)/flow/floorplan.tcl)

place: $(STAGE_DIR)/place.stamp
$(STAGE_DIR)/place.stamp: floorplan
	$(call staged,$@,$(PLACE_INPUTS),$(VARIANT),$(STAGE_DIR)/placed.odb,\
	  cd $(STAGE_DIR) && $(STAGE_ENV) $(OPENROAD) -log place.log $(GCU_ROOT)/flow/place.tcl && \
	  $(call layout_image,$(STAGE_DIR)/placed.odb,$(STAGE_DIR)/placed))

# floorplan and scan targets on the placed database
CHECK_FLOORPLAN = $(STAGE_ENV) openroad -no_init -no_splash -exit -python $(GCU_ROOT)/scripts/check_floorplan.py
# the strip is also held to the base revision's pins on the west, north and south edges
check-floorplan: place
	$(if $(filter strip,$(VARIANT)),$(MAKE) --no-print-directory -f $(GCU_ROOT)/flow/flow.mk floorplan VARIANT=base)
	$(CHECK_FLOORPLAN) $(STAGE_DIR)/placed.odb $(VARIANT) $(if $(filter strip,$(VARIANT)),$(GCU_BUILD)/base/floorplan.odb)

# the check must refuse a macro turned R180 and a north pin in the eastern tenth
check-floorplan-bad: place
	PLACED_DB=$(STAGE_DIR)/placed.odb BAD_DB=$(STAGE_DIR)/bad_floorplan.odb \
	  openroad -no_init -no_splash -exit $(GCU_ROOT)/tests/cases/bad_floorplan.tcl > $(STAGE_DIR)/bad_floorplan.log 2>&1
	@if $(CHECK_FLOORPLAN) $(STAGE_DIR)/bad_floorplan.odb $(VARIANT) > $(STAGE_DIR)/bad_floorplan.rpt 2>&1; then \
	  echo "check_floorplan accepted the bad floorplan"; exit 1; fi
	@grep -q "is R180, not R0 or MY" $(STAGE_DIR)/bad_floorplan.rpt && \
	  grep -q "pin cmd_data\[0\] in the eastern tenth" $(STAGE_DIR)/bad_floorplan.rpt || \
	  { cat $(STAGE_DIR)/bad_floorplan.rpt; echo "check_floorplan failed for another reason"; exit 1; }
	@grep FAIL $(STAGE_DIR)/bad_floorplan.rpt
	@echo "check_floorplan refused the bad floorplan"

# clock tree, routing and the final database
CORNER_SCRIPTS = $(FLOW_SCRIPTS) $(GCU_ROOT)/flow/corners.tcl
CTS_INPUTS = $(STAGE_DIR)/place.stamp $(CORNER_SCRIPTS) $(GCU_ROOT)/flow/cts.tcl \
  $(GCU_ROOT)/flow/scan_reorder.tcl $(SDC_FUNC)
GRT_INPUTS = $(STAGE_DIR)/cts.stamp $(CORNER_SCRIPTS) $(GCU_ROOT)/flow/grt.tcl $(SDC_FUNC) \
  $(GCU_ROOT)/flow/congestion_image.tcl
DRT_INPUTS = $(STAGE_DIR)/grt.stamp $(CORNER_SCRIPTS) $(GCU_ROOT)/flow/drt.tcl
ECO_INPUTS = $(STAGE_DIR)/drt.stamp $(CORNER_SCRIPTS) $(GCU_ROOT)/flow/eco.tcl $(GCU_ROOT)/flow/eco_route.tcl \
  $(GCU_ROOT)/flow/eco_drt.tcl $(SDC_FUNC)
FINISH_INPUTS = $(STAGE_DIR)/eco.stamp $(CORNER_SCRIPTS) $(GCU_ROOT)/flow/finish.tcl $(GCU_ROOT)/flow/final_vt.tcl $(GCU_ROOT)/flow/layout_image.tcl

.PHONY: cts grt drt eco finish gds

cts: $(STAGE_DIR)/cts.stamp
$(STAGE_DIR)/cts.stamp: place
	$(call staged,$@,$(CTS_INPUTS),$(VARIANT),$(STAGE_DIR)/cts.odb,\
	  cd $(STAGE_DIR) && $(STAGE_ENV) $(OPENROAD) -log cts.log $(GCU_ROOT)/flow/cts.tcl)

grt: $(STAGE_DIR)/grt.stamp
$(STAGE_DIR)/grt.stamp: cts
	$(call staged,$@,$(GRT_INPUTS),$(VARIANT),$(STAGE_DIR)/grt.odb,\
	  cd $(STAGE_DIR) && $(STAGE_ENV) $(OPENROAD) -log grt.log $(GCU_ROOT)/flow/grt.tcl && \
	  { LAYOUT_DB=$(STAGE_DIR)/grt.odb LAYOUT_IMAGE=$(STAGE_DIR)/grt xvfb-run -a -s '-screen 0 1600x1200x24' \
	    openroad -no_init -no_splash -no_settings -gui $(GCU_ROOT)/flow/congestion_image.tcl > $(STAGE_DIR)/grt_image.log 2>&1 || \
	    echo "grt: the congestion picture failed (grt_image.log)"; })

drt: $(STAGE_DIR)/drt.stamp
$(STAGE_DIR)/drt.stamp: grt
	$(call staged,$@,$(DRT_INPUTS),$(VARIANT),$(STAGE_DIR)/routed.odb,\
	  cd $(STAGE_DIR) && $(STAGE_ENV) $(OPENROAD) -log drt.log $(GCU_ROOT)/flow/drt.tcl)

# The last repairs on the routed database, with extracted parasitics, in three rounds. The first
# repairs routed.odb into eco_1.odb. Its rerouted clock gates moved clock arrivals by up to 15 ps,
# which left hold misses on scan links (runs/eco-5.rst), so a second round repairs eco_1.odb, on
# its own extraction, into eco_2.odb. Its own clock changes left hold misses too (eco-s7), so a
# third round, which changes no clock, repairs eco_2.odb into eco.odb. Each round's detailed route
# runs in sessions of its own: one that stops on a pin without access points (DRT-1231,
# eco_drt.tcl) ends with status 3, and the next one routes that pin's net again too; six sessions
# a round at most.
ECO_ROUND_SESSIONS = 1 2 3 4 5 6
# $(1) source database, $(2) target database
define eco_round
{ status=1; rm -f eco_access_nets.txt $(2)_drt*.log && \
$(STAGE_ENV) ECO_SOURCE=$(1) $(OPENROAD) -log $(2)_route.log $(GCU_ROOT)/flow/eco_route.tcl && \
for session in $(ECO_ROUND_SESSIONS); do \
  status=0; $(STAGE_ENV) ECO_TARGET=$(2) $(OPENROAD) -log $(2)_drt_$$session.log $(GCU_ROOT)/flow/eco_drt.tcl || status=$$?; \
  [ $$status -eq 3 ] || break; \
done; \
[ $$status -eq 0 ] || { echo "eco: $(2) stopped with status $$status"; false; }; }
endef

eco: $(STAGE_DIR)/eco.stamp
$(STAGE_DIR)/eco.stamp: drt
	$(call staged,$@,$(ECO_INPUTS),$(VARIANT),$(STAGE_DIR)/eco.odb,\
	  cd $(STAGE_DIR) && \
	  $(STAGE_ENV) $(OPENROAD) -log eco.log $(GCU_ROOT)/flow/eco.tcl && \
	  $(call eco_round,routed,eco_1) && \
	  $(call eco_round,eco_1,eco_2) && \
	  $(call eco_round,eco_2,eco))

finish: $(STAGE_DIR)/finish.stamp
$(STAGE_DIR)/finish.stamp: eco
	$(call staged,$@,$(FINISH_INPUTS),$(VARIANT),$(STAGE_DIR)/final.odb $(STAGE_DIR)/final.def,\
	  cd $(STAGE_DIR) && $(STAGE_ENV) $(OPENROAD) -log finish.log $(GCU_ROOT)/flow/finish.tcl && \
	  $(call layout_image,$(STAGE_DIR)/final.odb,$(STAGE_DIR)/final))

# GDS from the final DEF and the cell libraries' GDS; the register files have no layout view
KIT = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT)/lef/fakeregfile_32x46.lef \
  $(KIT)/lef/fakeregfile_64x64.lef $(KIT)/lef/fakeregfile_128x64.lef
KIT_GDS = $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds
PYTHON_EXE ?= python3

gds: $(STAGE_DIR)/gds.stamp
$(STAGE_DIR)/gds.stamp: finish
	$(call staged,$@,$(STAGE_DIR)/finish.stamp,$(VARIANT) $(KIT_LEFS) $(KIT_GDS),$(STAGE_DIR)/final.gds,\
	  cd $(STAGE_DIR) && $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(KIT)/KLayout/asap7.lyt --output $(STAGE_DIR)/klayout.lyt \
	    --lef-files $(KIT_LEFS) --reference-dir $(STAGE_DIR) && \
	  GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=gcu -rd in_def=$(STAGE_DIR)/final.def \
	    -rd in_files='$(KIT_GDS)' -rd seal_file= -rd out_file=$(STAGE_DIR)/final.gds \
	    -rd tech_file=$(STAGE_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	    > $(STAGE_DIR)/gds.log 2>&1)
