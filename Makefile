SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/partition.mk
include flow/top.mk

.PHONY: all
all: partition
