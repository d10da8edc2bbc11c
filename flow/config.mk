export DESIGN_NAME = gcu
export PLATFORM = asap7

GCU_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# sources from design.json, else every file directly under rtl/
GCU_RTL ?= $(if $(wildcard $(GCU_ROOT)/design.json),$(addprefix $(GCU_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(GCU_ROOT)/design.json'))['files']))")),$(sort $(wildcard $(GCU_ROOT)/rtl/*.v $(GCU_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(GCU_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(GCU_ROOT)/constraints/gcu_func.sdc

# slow corner, LVT cells; SLVT is kept out of synthesis and serves repair only
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

MACRO_MASTERS = fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# the stock adder map and the ABC pre-mapping inside synth gave slower logic at this size
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(GCU_ROOT)/flow/synth.tcl
export SYNTH_REPEATABLE_BUILD = 1

# clock gates inferred by Yosys; SE is tied low here and moved to scan_en at the floorplan
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 8
