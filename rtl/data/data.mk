# Data path: lint, unit tests, out-of-context timing and planted faults

DATA_BUILD := build/data
DATA_PKGS  := rtl/common/hba_pkg.sv rtl/data/dp_pkg.sv
DATA_RTL   := $(DATA_PKGS) \
              $(filter-out $(DATA_PKGS),$(wildcard rtl/common/*.sv)) \
              $(filter-out $(DATA_PKGS),$(wildcard rtl/data/*.sv))
DATA_TESTS := secded regs lane data_path

.PHONY: data-lint data-test data-ooc data-mutants

data-lint:
	verilator --lint-only -Wall $(DATA_RTL) --top-module data_path
	verilator --lint-only -Wall $(DATA_RTL) rtl/data/ooc/dp_xbar_lane.sv --top-module dp_xbar_lane

# Every test is built and run, and each must exit cleanly and print its PASS line.
data-test:
	@mkdir -p $(DATA_BUILD)
	@fail=0; for test in $(DATA_TESTS); do \
	  echo "data-test: $$test"; \
	  if ! verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps $(DATA_RTL) tests/data/tb_$$test.sv \
	       --top-module tb_$$test -Mdir $(DATA_BUILD)/obj_$$test > $(DATA_BUILD)/$$test.build.log 2>&1; then \
	    tail -30 $(DATA_BUILD)/$$test.build.log; fail=1; continue; \
	  fi; \
	  $(DATA_BUILD)/obj_$$test/Vtb_$$test > $(DATA_BUILD)/$$test.log 2>&1; status=$$?; \
	  grep -v '^- ' $(DATA_BUILD)/$$test.log | tail -20; \
	  if [ $$status -ne 0 ] || ! grep -q "^$$test: PASS" $(DATA_BUILD)/$$test.log; then fail=1; fi; \
	done; exit $$fail

# Out of context at 133 MHz: one bank, and the port-B switch with one parity lane.
DATA_OOC     := $(DATA_BUILD)/ooc
DATA_SEEDS   := 1 2
DATA_NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133 --threads 1

data-ooc:
	@mkdir -p $(DATA_OOC)
	yosys -q -l $(DATA_OOC)/bank.yosys.log -p "read_slang $(DATA_PKGS) rtl/common/ram_tdp.sv rtl/data/dp_bank.sv --top dp_bank; \
	  synth_ecp5 -top dp_bank -json $(DATA_OOC)/bank.json; \
	  select -assert-count 8 t:DP16KD r:DATA_WIDTH_A=9 %i r:DATA_WIDTH_B=9 %i; stat"
	yosys -q -l $(DATA_OOC)/xbar.yosys.log -p "read_slang $(DATA_PKGS) rtl/common/ram_sdp.sv rtl/data/dp_fifo.sv \
	  rtl/data/dp_switch.sv rtl/data/dp_parity_lane.sv rtl/data/ooc/dp_xbar_lane.sv --top dp_xbar_lane; \
	  synth_ecp5 -top dp_xbar_lane -json $(DATA_OOC)/xbar.json; stat"
	@fail=0; for design in bank xbar; do \
	  pids=; for seed in $(DATA_SEEDS); do \
	    $(DATA_NEXTPNR) --json $(DATA_OOC)/$$design.json --seed $$seed --report $(DATA_OOC)/$$design.s$$seed.json \
	      -l $(DATA_OOC)/$$design.s$$seed.log -q > /dev/null 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || fail=1; done; \
	  for seed in $(DATA_SEEDS); do \
	    echo "$$design seed $$seed: $$(grep 'Max frequency' $(DATA_OOC)/$$design.s$$seed.log | tail -1 | sed 's/.*Max/Max/')"; \
	  done; \
	done; exit $$fail

# Planted faults: every one must make its test fail.
data-mutants:
	tests/data/mutants.sh
