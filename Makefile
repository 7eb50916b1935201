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

# SIGN-OFF
# Every level built to GDS and views, signoff run --record at every level,
# and the project's own checks; one line per item. See scripts/signoff.sh.
.PHONY: signoff
signoff:
	scripts/signoff.sh

# Figures of the last sign-off runs, as the README and integration notes quote them
.PHONY: figures
figures:
	scripts/figures.py $(BUILD)

# FLOW CHECKS
.PHONY: ci-flow
ci-flow:
	@BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) flow/ci_flow.sh

# HAND-OFF
# Every level's views, the SDC of each mode, the pin order and a manifest.
# With -o bank-views -o migrate-views -o top-views it takes the views as
# they stand and starts no flow stage.
HANDOFF_OUT ?= $(BUILD)/handoff
.PHONY: handoff
handoff: bank-views migrate-views top-views
	@HANDOFF_OUT=$(HANDOFF_OUT) scripts/handoff.sh
