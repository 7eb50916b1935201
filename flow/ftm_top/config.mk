include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = ftm_top
export DESIGN_NICKNAME = ftm_top

# The partitions are kept as black boxes. The front end still elaborates
# their bodies, so it reads every source and the SRAMs' Liberty.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/ftm_pkg.sv \
                       $(filter-out %/ftm_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_BLACKBOXES = ftm_bank ftm_migrate
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib
export SDC_FILE = $(PROJECT_ROOT)/constraints/ftm_top.sdc
