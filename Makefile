include flow/flow.mk

.PHONY: place check
place: bank-place migrate-place top-place
check: bank-check migrate-check top-check
