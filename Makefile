SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/partition.mk
include flow/top.mk
include flow/checks.mk

.PHONY: all
all: partition

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci.sh

# PROTOCOL MODELS
# Outside CI: each model runs up to five minutes.
.PHONY: model
model:
	model/run.sh
