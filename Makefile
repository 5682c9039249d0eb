# ============================================================================
# Makefile : Ventotene-GPE build, layout and sign-off
# ============================================================================

SHELL  := /bin/bash
ROOT   := $(CURDIR)
BUILD  := build
THREADS ?= 8

.PHONY: all ci signoff clean
all: ci

# Stage rules by area
include tools/tools.mk
include flow/common/common.mk
include flow/tile/tile.mk
include flow/top/top.mk
include scripts/checks.mk

clean:
	rm -rf $(BUILD)/*
