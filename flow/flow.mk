NUM_CORES ?= 4
export NUM_CORES
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_HOME ?= /opt/orfs/flow

BUILD ?= $(PROJECT_ROOT)/build
export BUILD
ORFS_WORK = $(BUILD)/flow/orfs
RUN = nice $(PROJECT_ROOT)/flow/run_stage.sh
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

# The platform's list is replaced as a whole on the command line. DFFHQx4
# has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

RTL = $(wildcard $(PROJECT_ROOT)/rtl/*.sv)
SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# STAGES
# $(1) short name, $(2) level
define level_rules
$(1)_DIR = $(BUILD)/$(2)
$(1)_NETLIST = $(ORFS_WORK)/results/asap7/$(2)/base/1_2_yosys.v
$(1)_COMMON = $(SCRIPTS)/load.tcl $(PROJECT_ROOT)/flow/$(2)/settings.tcl $(PROJECT_ROOT)/constraints/$(2).sdc $$($(1)_VIEWS)
$(1)_ENV = env LEVEL=$(2) NETLIST=$$($(1)_NETLIST)

.PHONY: $(1)-synth $(1)-scan $(1)-floorplan $(1)-macros $(1)-pins $(1)-taps $(1)-pdn $(1)-global-place $(1)-place $(1)-check $(1)-gate $(1)-picture

$(1)-synth:
	@$(RUN) $$($(1)_DIR)/1_synth $$($(1)_NETLIST) \
	  "$$(RTL) $(PROJECT_ROOT)/flow/common.mk $(PROJECT_ROOT)/flow/$(2)/config.mk" \
	  sh -c 'rm -rf $(ORFS_WORK)/*/asap7/$(2) && $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(2)/config.mk \
	    WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $$($(1)_NETLIST)'

$(1)-scan: $(1)-synth
	@$(RUN) $$($(1)_DIR)/2_scan $$($(1)_DIR)/2_scan.odb \
	  "$$($(1)_NETLIST) $$($(1)_COMMON) $(SCRIPTS)/scan.tcl" \
	  $$($(1)_ENV) $(OPENROAD) $(SCRIPTS)/scan.tcl

$(1)-floorplan: $(1)-scan
	@$(RUN) $$($(1)_DIR)/3_floorplan $$($(1)_DIR)/3_floorplan.odb \
	  "$$($(1)_DIR)/2_scan.odb $$($(1)_COMMON) $$($(1)_FLOORPLAN)" \
	  $$($(1)_ENV) $(OPENROAD) $$($(1)_FLOORPLAN)

$(1)-macros: $(1)-floorplan
	@$(RUN) $$($(1)_DIR)/4_macros $$($(1)_DIR)/4_macros.odb \
	  "$$($(1)_DIR)/3_floorplan.odb $$($(1)_COMMON) $(PROJECT_ROOT)/flow/$(2)/macros.tcl" \
	  $$($(1)_ENV) $(OPENROAD) $(PROJECT_ROOT)/flow/$(2)/macros.tcl

$(1)-pins: $(1)-macros
	@$(RUN) $$($(1)_DIR)/5_pins $$($(1)_DIR)/5_pins.odb \
	  "$$($(1)_DIR)/4_macros.odb $$($(1)_COMMON) $(PROJECT_ROOT)/flow/$(2)/pins.tcl $$($(1)_PIN_INPUTS)" \
	  $$($(1)_ENV) $(OPENROAD) $(PROJECT_ROOT)/flow/$(2)/pins.tcl

$(1)-taps: $(1)-pins
	@$(RUN) $$($(1)_DIR)/6_taps $$($(1)_DIR)/6_taps.odb \
	  "$$($(1)_DIR)/5_pins.odb $$($(1)_COMMON) $(SCRIPTS)/taps.tcl" \
	  $$($(1)_ENV) $(OPENROAD) $(SCRIPTS)/taps.tcl

$(1)-pdn: $(1)-taps
	@$(RUN) $$($(1)_DIR)/7_pdn $$($(1)_DIR)/7_pdn.odb \
	  "$$($(1)_DIR)/6_taps.odb $$($(1)_COMMON) $$($(1)_PDN)" \
	  $$($(1)_ENV) $(OPENROAD) $$($(1)_PDN)

$(1)-global-place: $(1)-pdn
	@$(RUN) $$($(1)_DIR)/8_global_place $$($(1)_DIR)/8_global_place.odb \
	  "$$($(1)_DIR)/7_pdn.odb $$($(1)_COMMON) $(SCRIPTS)/global_place.tcl" \
	  $$($(1)_ENV) $(OPENROAD) $(SCRIPTS)/global_place.tcl

$(1)-place: $(1)-global-place
	@$(RUN) $$($(1)_DIR)/9_place $$($(1)_DIR)/9_place.odb \
	  "$$($(1)_DIR)/8_global_place.odb $$($(1)_COMMON) $(SCRIPTS)/detail_place.tcl" \
	  $$($(1)_ENV) $(OPENROAD) $(SCRIPTS)/detail_place.tcl

$(1)-check: $(1)-place
	$$($(1)_ENV) $(OPENROAD) $(PROJECT_ROOT)/flow/check_floorplan.tcl

$(1)-picture: $(1)-place
	QT_QPA_PLATFORM=offscreen $$($(1)_ENV) nice $(OPENROAD) $(SCRIPTS)/picture.tcl > $$($(1)_DIR)/picture.log 2>&1

# The gate always runs, since its verdict also rests on the SDC and the
# test variables.
$(1)-gate: $(1)-global-place
	@$$($(1)_ENV) nice $(OPENROAD) $(SCRIPTS)/gate.tcl > $$($(1)_DIR)/gate.log 2>&1; status=$$$$?; \
	  grep -E '^(PASS|FAIL|GATE)' $$($(1)_DIR)/gate.log; \
	  if [ $$$$status -ne 0 ]; then tail -5 $$($(1)_DIR)/gate.log; echo "gate: failed, see $$($(1)_DIR)/gate.log" >&2; exit 1; fi
endef

bank_FLOORPLAN = $(SCRIPTS)/floorplan.tcl
migrate_FLOORPLAN = $(SCRIPTS)/floorplan.tcl
top_FLOORPLAN = $(PROJECT_ROOT)/flow/ftm_top/floorplan.tcl
bank_PDN = $(SCRIPTS)/pdn.tcl
migrate_PDN = $(SCRIPTS)/pdn.tcl
top_PDN = $(PROJECT_ROOT)/flow/ftm_top/pdn.tcl
top_VIEWS = $(foreach level,ftm_bank ftm_migrate,$(BUILD)/$(level)/$(level).lef $(BUILD)/$(level)/$(level)_slow.lib $(BUILD)/$(level)/$(level)_fast.lib)
top_PIN_INPUTS = $(PROJECT_ROOT)/flow/pin_order/match_action.txt

$(eval $(call level_rules,bank,ftm_bank))
$(eval $(call level_rules,migrate,ftm_migrate))
$(eval $(call level_rules,top,ftm_top))

# PARTITION VIEWS
# One session a corner, from the SDC without the input driver.
define abstract_rules
.PHONY: $(1)-abstract
$(1)-abstract: $(1)-place
	@$(RUN) $$($(1)_DIR)/10_abstract $$($(1)_DIR)/$(2)_slow.lib \
	  "$$($(1)_DIR)/9_place.odb $$($(1)_COMMON) $(SCRIPTS)/abstract.tcl" \
	  sh -c "$$($(1)_ENV) VIEW_CORNER=fast $(OPENROAD) $(SCRIPTS)/abstract.tcl && $$($(1)_ENV) VIEW_CORNER=slow $(OPENROAD) $(SCRIPTS)/abstract.tcl"
endef

$(eval $(call abstract_rules,bank,ftm_bank))
$(eval $(call abstract_rules,migrate,ftm_migrate))

top-scan: bank-abstract migrate-abstract top-netlist

# CLOCK TREE AND ROUTING
define route_rules
.PHONY: $(1)-cts $(1)-route $(1)-final

$(1)-cts: $(1)-place
	@$(RUN) $$($(1)_DIR)/10_cts $$($(1)_DIR)/10_cts.odb \
	  "$$($(1)_DIR)/9_place.odb $$($(1)_COMMON) $(SCRIPTS)/cts.tcl" \
	  $$($(1)_ENV) $(OPENROAD) $(SCRIPTS)/cts.tcl

$(1)-route: $(1)-cts
	@$(RUN) $$($(1)_DIR)/11_route $$($(1)_DIR)/11_route.odb \
	  "$$($(1)_DIR)/10_cts.odb $$($(1)_COMMON) $(SCRIPTS)/route.tcl" \
	  $$($(1)_ENV) $(OPENROAD) $(SCRIPTS)/route.tcl

$(1)-final: $(1)-route
	@$(RUN) $$($(1)_DIR)/12_final $$($(1)_DIR)/final/final.gds \
	  "$$($(1)_DIR)/11_route.odb $$($(1)_COMMON) $(SCRIPTS)/finish.tcl" \
	  $$($(1)_ENV) $(OPENROAD) $(SCRIPTS)/finish.tcl
endef

$(eval $(call route_rules,bank,ftm_bank))

# TOP NETLIST
# The top's netlist without the parameters left on the partitions' black
# boxes. Early sign-off reads it before the partitions are placed.
.PHONY: top-netlist
top-netlist: top-synth
	@$(RUN) $(top_DIR)/1_netlist $(top_DIR)/1_synth.v \
	  "$(top_NETLIST) $(SCRIPTS)/strip_parameters.tcl" \
	  tclsh $(SCRIPTS)/strip_parameters.tcl $(top_NETLIST) $(top_DIR)/1_synth.v ftm_bank ftm_migrate
top_ENV = env LEVEL=ftm_top NETLIST=$(top_DIR)/1_synth.v
