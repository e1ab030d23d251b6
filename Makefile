# ==========================================================================
# Makefile : builds of the sequencer tile and top
# ==========================================================================

PROJECT_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD         ?= $(PROJECT_ROOT)/build
FLOW_HOME     ?= /opt/orfs/flow
NUM_CORES     ?= 8
# Thread counts of the two flows, pinned, since runs repeat exactly only at
# a fixed count; the tile's detailed routing takes most of a build.
TILE_CORES    ?= 14
TOP_CORES     ?= 10

# The release that make signs off: Release 1.2, the ECO of both levels
# (flow/signoff.mk). Set ahead of the includes, since own_checks.mk lists
# the ECO's own checks by it when it is read.
SIGNOFF_TILE  ?= seq_tile_eco
SIGNOFF_TOP   ?= seq_top_eco

SHELL         := /usr/bin/env bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := all

.PHONY: FORCE ci
FORCE:

include flow/seq_tile/rules.mk
include flow/seq_top/rules.mk
include flow/own_checks.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/eco.mk

include flow/ci.mk
