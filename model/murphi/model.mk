# MODEL CHECKING, outside CI
.PHONY: model
model:
	model/run_models.sh
