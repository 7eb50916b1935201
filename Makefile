include flow/flow.mk
include model/murphi/model.mk
include tests/scan/scan.mk

.PHONY: place check targets views
# Hand-off views of every level: GDS, LEF, Liberty at three corners,
# netlist, SPEF and SDC, under build/LEVEL/views
views: bank-views migrate-views top-views
place: bank-place migrate-place top-place
check: bank-check migrate-check top-check
targets: bank-targets migrate-targets top-targets ir-split

# LANDING CHECKS
.PHONY: ci
ci:
	scripts/ci.sh

# FLOW CHECKS
.PHONY: ci-flow
ci-flow:
	@BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) flow/ci_flow.sh
