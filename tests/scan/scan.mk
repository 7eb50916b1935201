# SCAN SHIFT SIMULATION
# Each level on its final database unless told otherwise, for example
# make top-scan-sim SCAN_STAGE=9_place, or bank_SCAN_DB=FILE for one level.
SCAN_STAGE ?= final/final
bank_SCAN_DB ?= $(BUILD)/ftm_bank/$(SCAN_STAGE).odb
migrate_SCAN_DB ?= $(BUILD)/ftm_migrate/$(SCAN_STAGE).odb
top_SCAN_DB ?= $(BUILD)/ftm_top/$(SCAN_STAGE).odb

.PHONY: scan-sim bank-scan-sim migrate-scan-sim top-scan-sim scan-sim-cases
scan-sim: bank-scan-sim migrate-scan-sim top-scan-sim

bank-scan-sim:
	tests/scan/run.sh ftm_bank $(bank_SCAN_DB)

migrate-scan-sim:
	tests/scan/run.sh ftm_migrate $(migrate_SCAN_DB)

top-scan-sim:
	BANK_DATABASE=$(bank_SCAN_DB) MIGRATE_DATABASE=$(migrate_SCAN_DB) tests/scan/run.sh ftm_top $(top_SCAN_DB)

# Edited bank databases that the simulation must reject
scan-sim-cases:
	tests/scan/cases.sh $(bank_SCAN_DB)
