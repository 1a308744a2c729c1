# Murphi models of the segment protocol, run outside CI
MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_MEMORY ?= 8192

.PHONY: model
model:
	bash $(MODEL_DIR)/run_models.sh $(MODEL_DIR) $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_MEMORY)
