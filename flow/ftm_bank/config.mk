include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = ftm_bank
export DESIGN_NICKNAME = ftm_bank

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/ftm_pkg.sv \
                       $(wildcard $(PROJECT_ROOT)/rtl/ftm_bank*.sv) \
                       $(PROJECT_ROOT)/rtl/ftm_key_ram.sv \
                       $(PROJECT_ROOT)/rtl/ftm_action_ram.sv \
                       $(PROJECT_ROOT)/rtl/ftm_clock_gate.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/ftm_bank.sdc

export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef \
                         $(ASAP7_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib
