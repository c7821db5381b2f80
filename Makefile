# Bullace-EGM egress cell merger: build, test and sign-off

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
export TMPDIR := /tmp

.DEFAULT_GOAL := help

include tools/sim.mk
include tools/verify.mk
include tools/slice.mk
include tools/equiv.mk
include tools/top.mk
include tools/reports.mk
include model/model.mk

.PHONY: help ci lock function-slice function-top mutants-slice mutants-top early-slice early-top \
        check-floorplan-top check-floorplan-all

help:
	@echo "make ci          the checks that run at every landing"
	@echo "make bench       every testbench run in the simulator"
	@echo "make model       the protocol models (outside CI)"
	@echo "make place-slice / place-top   the flow of each level up to placement"

# Sign-off command, one output folder a call since each run empties its folder
SIGNOFF_OUT := build/signoff-ci

lock:
	signoff lock

function-slice:
	signoff run signoff/link_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/slice-function

function-top:
	signoff run signoff/egress_merger.toml --only lock,design,bench --out $(SIGNOFF_OUT)/top-function

mutants-slice:
	signoff run signoff/link_slice.toml --only mutants --out $(SIGNOFF_OUT)/slice-mutants

mutants-top:
	signoff run signoff/egress_merger.toml --only mutants --out $(SIGNOFF_OUT)/top-mutants

early-slice: $(SLICE_DIR)/placed.def
	signoff run signoff/link_slice.toml --early $(SLICE_DIR)/placed.def --out $(SIGNOFF_OUT)/slice-early

early-top: $(TOP_BUILD)/placed.odb
	signoff run signoff/egress_merger.toml --early $(TOP_BUILD)/placed.def --out $(SIGNOFF_OUT)/top-early

check-floorplan-all: check-floorplan check-floorplan-bad check-floorplan-top check-floorplan-top-bad

CI_STEPS := lock function-top function-slice mutants-slice mutants-top place-slice equiv-slice early-slice \
            place-top early-top check-floorplan-all

ci:
	scripts/run_steps.sh $(CI_STEPS)
