NUM_CORES ?= 4
export NUM_CORES
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_HOME ?= /opt/orfs/flow

BUILD ?= $(PROJECT_ROOT)/build
export BUILD
ORFS_WORK = $(BUILD)/flow/orfs
RUN = nice $(PROJECT_ROOT)/flow/run_stage.sh
# THREADS
# Every stage runs at a fixed thread count, which its stamp records, so
# that a run repeats exactly: 4 through placement, 8 from the clock tree on.
PLACE_THREADS := 4
ROUTE_THREADS := 8
OPENROAD = openroad -exit -no_init -threads $(PLACE_THREADS)
ROUTE_OPENROAD = openroad -exit -no_init -threads $(ROUTE_THREADS)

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

.PHONY: $(1)-synth $(1)-scan $(1)-floorplan $(1)-macros $(1)-pins $(1)-taps $(1)-pdn $(1)-global-place $(1)-place $(1)-check $(1)-targets $(1)-gate $(1)-picture $(1)-final-picture

$(1)-synth:
	@$(RUN) $$($(1)_DIR)/1_synth $$($(1)_NETLIST) \
	  "$$(RTL) $(PROJECT_ROOT)/flow/common.mk $(PROJECT_ROOT)/flow/$(2)/config.mk" \
	  sh -c 'rm -rf $(ORFS_WORK)/*/asap7/$(2) && $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(2)/config.mk \
	    WORK_HOME=$(ORFS_WORK) NUM_CORES=$(PLACE_THREADS) DONT_USE_CELLS="$(DONT_USE)" $$($(1)_NETLIST)'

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
	  "$$($(1)_DIR)/6_taps.odb $$($(1)_COMMON) $$($(1)_PDN) $$($(1)_PDN_SOURCES)" \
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

# Judged on the final layout, which this target does not build. The check
# fails when it is missing.
$(1)-targets:
	$$($(1)_ENV) CHECK_DATABASE=$$($(1)_DIR)/final/final.odb $(OPENROAD) $(PROJECT_ROOT)/flow/check_targets.tcl

$(1)-picture: $(1)-place
	QT_QPA_PLATFORM=offscreen $$($(1)_ENV) nice $(OPENROAD) $(SCRIPTS)/picture.tcl > $$($(1)_DIR)/picture.log 2>&1

$(1)-final-picture:
	QT_QPA_PLATFORM=offscreen $$($(1)_ENV) nice $(OPENROAD) $(SCRIPTS)/picture_final.tcl > $$($(1)_DIR)/picture_final.log 2>&1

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
bank_PDN = $(PROJECT_ROOT)/flow/ftm_bank/pdn.tcl
bank_PDN_SOURCES = $(SCRIPTS)/pdn.tcl
migrate_PDN = $(SCRIPTS)/pdn.tcl
top_PDN = $(PROJECT_ROOT)/flow/ftm_top/pdn.tcl
top_VIEWS = $(foreach level,ftm_bank ftm_migrate,$(if $(filter placed,$(TOP_VIEWS)),\
  $(BUILD)/$(level)/$(level).lef $(BUILD)/$(level)/$(level)_slow.lib $(BUILD)/$(level)/$(level)_fast.lib,\
  $(BUILD)/$(level)/views/$(level).lef $(BUILD)/$(level)/views/$(level)_slow.lib $(BUILD)/$(level)/views/$(level)_fast.lib))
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

# FINAL VIEWS
# GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of a routed level,
# for the top and for hand-off. One session a corner.
define view_rules
.PHONY: $(1)-views
$(1)-views: $(1)-final
	@$(RUN) $$($(1)_DIR)/14_views $$($(1)_DIR)/views/$(2)_fast.lib \
	  "$$($(1)_DIR)/final/final.odb $$($(1)_DIR)/final/final.gds $$($(1)_COMMON) $(SCRIPTS)/views.tcl $(SCRIPTS)/input_slew_limit.tcl $(SCRIPTS)/view_derates.tcl" \
	  sh -c "$$($(1)_ENV) VIEW_CORNER=slow $(ROUTE_OPENROAD) $(SCRIPTS)/views.tcl && \
	    $$($(1)_ENV) VIEW_CORNER=typical $(ROUTE_OPENROAD) $(SCRIPTS)/views.tcl && \
	    $$($(1)_ENV) VIEW_CORNER=fast $(ROUTE_OPENROAD) $(SCRIPTS)/views.tcl"
endef

$(eval $(call view_rules,bank,ftm_bank))
$(eval $(call view_rules,migrate,ftm_migrate))
$(eval $(call view_rules,top,ftm_top))

# The top is built on the routed partitions' views, or with TOP_VIEWS=placed
# on the placed partitions' views, to start it early.
TOP_VIEWS ?= final
export TOP_VIEWS
top-scan: $(if $(filter placed,$(TOP_VIEWS)),bank-abstract migrate-abstract,bank-views migrate-views) top-netlist

# CLOCK TREE AND ROUTING
define route_rules
.PHONY: $(1)-cts $(1)-route $(1)-eco $(1)-final

$(1)-cts: $(1)-place
	@$(RUN) $$($(1)_DIR)/10_cts $$($(1)_DIR)/10_cts.odb \
	  "$$($(1)_DIR)/9_place.odb $$($(1)_COMMON) $(SCRIPTS)/cts.tcl $(SCRIPTS)/clock_gates.tcl $(SCRIPTS)/scan_reorder.tcl $(wildcard $(PROJECT_ROOT)/flow/$(2)/clock.tcl)" \
	  $$($(1)_ENV) $(ROUTE_OPENROAD) $(SCRIPTS)/cts.tcl

$(1)-route: $(1)-cts
	@$(RUN) $$($(1)_DIR)/11_route $$($(1)_DIR)/11_route.odb \
	  "$$($(1)_DIR)/10_cts.odb $$($(1)_COMMON) $(SCRIPTS)/route.tcl $(wildcard $(PROJECT_ROOT)/flow/$(2)/routing.tcl)" \
	  $$($(1)_ENV) $(ROUTE_OPENROAD) $(SCRIPTS)/route.tcl

$(1)-eco: $(1)-route
	@$(RUN) $$($(1)_DIR)/12_eco $$($(1)_DIR)/12_eco.odb \
	  "$$($(1)_DIR)/11_route.odb $$($(1)_COMMON) $(SCRIPTS)/eco.tcl $(SCRIPTS)/corners.tcl $(SCRIPTS)/vt_swap.tcl $(SCRIPTS)/eco_apply.tcl $(wildcard $(PROJECT_ROOT)/flow/$(2)/eco_settings.tcl) $$($(1)_ECO_HOLD_INPUTS)" \
	  sh -c "$$($(1)_ENV) $(ROUTE_OPENROAD) $(SCRIPTS)/eco.tcl && $$($(1)_ENV) $(ROUTE_OPENROAD) $(SCRIPTS)/eco_apply.tcl$$($(1)_ECO_HOLD)"

$(1)-final: $(1)-eco
	@$(RUN) $$($(1)_DIR)/13_final $$($(1)_DIR)/final/final.gds \
	  "$$($(1)_DIR)/12_eco.odb $$($(1)_DIR)/12_eco_swaps.txt $$($(1)_COMMON) $(SCRIPTS)/finish.tcl $(SCRIPTS)/vt_swap.tcl" \
	  $$($(1)_ENV) $(ROUTE_OPENROAD) $(SCRIPTS)/finish.tcl
endef

# HOLD ECO
# The bank and the top get a third ECO session on the saved routed
# database: port register clocks, hold repair and slew sizing
# (eco_hold.tcl), and the Vt swaps applied again.
define eco_hold_rules
$(1)_ECO_HOLD_INPUTS = $(SCRIPTS)/eco_hold.tcl
$(1)_ECO_HOLD = && $$($(1)_ENV) $(ROUTE_OPENROAD) $(SCRIPTS)/eco_hold.tcl && $$($(1)_ENV) $(ROUTE_OPENROAD) $(SCRIPTS)/eco_apply.tcl
endef
$(eval $(call eco_hold_rules,bank))
$(eval $(call eco_hold_rules,top))

# The top's ECO stage runs a session ahead of the hold ECO that takes the
# top's hold buffers off the stream inputs of the migration partition and
# speeds up the reset paths into the partitions (flow/ftm_top/eco_ports.tcl).
top_ECO_HOLD_INPUTS += $(PROJECT_ROOT)/flow/ftm_top/eco_ports.tcl
top_ECO_HOLD = && $(top_ENV) $(ROUTE_OPENROAD) $(PROJECT_ROOT)/flow/ftm_top/eco_ports.tcl \
  && $(top_ENV) $(ROUTE_OPENROAD) $(SCRIPTS)/eco_hold.tcl && $(top_ENV) $(ROUTE_OPENROAD) $(SCRIPTS)/eco_apply.tcl

$(eval $(call route_rules,bank,ftm_bank))
$(eval $(call route_rules,migrate,ftm_migrate))
$(eval $(call route_rules,top,ftm_top))

# IR SPLIT
# The levels' sign-off IR results against the split of the limit
.PHONY: ir-split
ir-split:
	python3 $(PROJECT_ROOT)/flow/check_ir_split.py $(BUILD)/signoff

# TOP NETLIST
# The top's netlist without the parameters left on the partitions' black
# boxes. Early sign-off reads it before the partitions are placed.
.PHONY: top-netlist
top-netlist: top-synth
	@$(RUN) $(top_DIR)/1_netlist $(top_DIR)/1_synth.v \
	  "$(top_NETLIST) $(SCRIPTS)/strip_parameters.tcl" \
	  tclsh $(SCRIPTS)/strip_parameters.tcl $(top_NETLIST) $(top_DIR)/1_synth.v ftm_bank ftm_migrate
top_ENV = env LEVEL=ftm_top NETLIST=$(top_DIR)/1_synth.v

# FLAT TIMING
# Every level's sign-off netlist and parasitics in one session per corner
# and mode. FLAT_LAYOUTS names the sign-off folders, % standing for the
# level. Not run in CI, because the final layouts are not built there.
FLAT_LAYOUTS ?= $(BUILD)/signoff/%
FLAT_OUT ?= $(BUILD)/flat
# Loaded drivers that may lack parasitics
FLAT_UNANNOTATED ?= 0
FLAT_ENV = FLAT_TOP=$(subst %,ftm_top,$(FLAT_LAYOUTS)) FLAT_BANK=$(subst %,ftm_bank,$(FLAT_LAYOUTS)) \
  FLAT_MIGRATE=$(subst %,ftm_migrate,$(FLAT_LAYOUTS)) FLAT_OUT=$(FLAT_OUT) \
  FLAT_UNANNOTATED=$(FLAT_UNANNOTATED) NUM_CORES=$(NUM_CORES)
.PHONY: flat-timing flat-cases flat-inputs
flat-timing:
	@$(FLAT_ENV) $(PROJECT_ROOT)/flow/flat_timing.sh

flat-cases:
	@$(FLAT_ENV) $(PROJECT_ROOT)/flow/flat_timing.sh cases

# Stand-ins for the sign-off folders, from the placed databases and the
# partition views they were placed on, for use with
# FLAT_LAYOUTS=build/flat/placed/% until the levels are routed.
flat-inputs:
	@mkdir -p $(BUILD)/flat; for level in ftm_bank ftm_migrate ftm_top; do \
	  env LEVEL=$$level TOP_VIEWS=placed FLAT_INPUTS=$(BUILD)/flat/placed nice $(OPENROAD) \
	    $(SCRIPTS)/flat_inputs.tcl > $(BUILD)/flat/inputs_$$level.log 2>&1 \
	    || { tail -5 $(BUILD)/flat/inputs_$$level.log; echo "flat-inputs: $$level failed" >&2; exit 1; }; \
	  echo "flat-inputs: $$level written"; \
	done
