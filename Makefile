SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/partition.mk
include flow/top.mk
include flow/handoff.mk
include flow/checks.mk
include flow/unit.mk

.PHONY: all
all: partition

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci.sh

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each in both modes, then the
# project's own checks. Every step runs even where one before it fails, and the target fails at
# the end if any did. Each miss stands in signoff/pending with its figure.
SIGNOFF_STEPS := signoff-partition signoff-partition-shift signoff-top signoff-top-shift own-checks handoff

.PHONY: signoff
signoff:
	failed=""; for target in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off steps that failed:$$failed"; false; fi
	@echo "every sign-off step passed"

# PROTOCOL MODELS
# Outside CI: each model runs up to five minutes.
.PHONY: model
model:
	model/run.sh
