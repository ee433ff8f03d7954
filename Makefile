# cherbourg-hba top-level make file

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
export BUILD

.PHONY: all ci test lint model release help
all: ci

help:
	@echo "make ci       lint, unit tests, short top-level regression, synthesis, pack check, constraints check, planted faults, flash layout"
	@echo "make model    protocol models (rumur), outside CI"
	@echo "make release  full-size runs: four place-and-route seeds, timing and crossing reports, bitstream, coverage, rate runs"

# area fragments
include rtl/common/common.mk
-include flow/flow.mk
-include constraints/constraints.mk
-include rtl/phy/phy.mk
-include rtl/top/top.mk
-include rtl/link/link.mk
-include rtl/lock/lock.mk
-include rtl/cmd/cmd.mk
-include rtl/data/data.mk
-include rtl/mgmt/mgmt.mk
-include rtl/core/core.mk
-include model/model.mk
-include tb/tb.mk
-include formal/murphi/murphi.mk
-include ci/faults.mk
-include scripts/cdc/cdc.mk

UNIT_TESTS := common-test phy-test constraints-test link-test lock-test cmd-test data-test mgmt-test model-test

lint: common-lint phy-lint link-lint lock-lint cmd-lint data-lint mgmt-lint core-lint top-lint model-lint

test: lint $(UNIT_TESTS) tb-smoke

ci: test docs-check synth pack-check reset-copies-check constraints-check cdc-test cdc-check faults-check flash-layout-check

.PHONY: docs-check
docs-check:
	python3 scripts/check_docs.py

release: ci release-pnr release-reports cdc-routed coverage tb-full tb-gate tb-icarus tb-icarus-gate rates bitstream
