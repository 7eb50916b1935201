include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = ftm_migrate
export DESIGN_NICKNAME = ftm_migrate

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/ftm_pkg.sv \
                       $(wildcard $(PROJECT_ROOT)/rtl/ftm_migrate*.sv) \
                       $(PROJECT_ROOT)/rtl/ftm_staging_ram.sv \
                       $(PROJECT_ROOT)/rtl/ftm_toeplitz.sv \
                       $(PROJECT_ROOT)/rtl/ftm_clock_gate.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/ftm_migrate.sdc

export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib
