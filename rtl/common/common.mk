# shared blocks: lint, the dual-clock FIFO test and the reset coupling test

COMMON_RTL := $(wildcard rtl/common/*.sv)

.PHONY: common-lint common-test
common-lint:
	verilator --lint-only -Wall $(COMMON_RTL) --top-module async_fifo
	verilator --lint-only -Wall $(COMMON_RTL) --top-module cdc_handshake
	verilator --lint-only -Wall $(COMMON_RTL) --top-module pulse_sync
	verilator --lint-only -Wall $(COMMON_RTL) --top-module ram_tdp
	verilator --lint-only -Wall $(COMMON_RTL) --top-module ram_sdp

common-test: $(BUILD)/common/fifo_tb/Vasync_fifo_tb $(BUILD)/common/reset_tb/Vreset_coupling_tb
	$(BUILD)/common/fifo_tb/Vasync_fifo_tb | tee $(BUILD)/common/fifo_tb.log
	grep -q '^common: [0-9]* passed, 0 failed$$' $(BUILD)/common/fifo_tb.log
	$(BUILD)/common/reset_tb/Vreset_coupling_tb | tee $(BUILD)/common/reset_tb.log
	grep -q '^reset coupling: [0-9]* passed, 0 failed$$' $(BUILD)/common/reset_tb.log

$(BUILD)/common/fifo_tb/Vasync_fifo_tb: $(COMMON_RTL) tests/common/async_fifo_tb.sv
	mkdir -p $(BUILD)/common
	verilator --binary --timing -Wno-fatal -O2 --top-module async_fifo_tb \
	  -Mdir $(BUILD)/common/fifo_tb $(COMMON_RTL) tests/common/async_fifo_tb.sv $(COMMON_TB_DEFINES) >/dev/null

$(BUILD)/common/reset_tb/Vreset_coupling_tb: $(COMMON_RTL) tests/common/reset_coupling_tb.sv
	mkdir -p $(BUILD)/common
	verilator --binary --timing -Wno-fatal -O2 --top-module reset_coupling_tb \
	  -Mdir $(BUILD)/common/reset_tb $(COMMON_RTL) tests/common/reset_coupling_tb.sv >/dev/null
# pulse crossing, FIFO clock-stop and crossing reset benches
COMMON_TESTS := pulse_sync_tb async_fifo_stop_tb crossing_reset_tb
common-test: $(addprefix common-test-,$(COMMON_TESTS))

common-test-%: $(BUILD)/common/%/Vtb
	$< | tee $(BUILD)/common/$*.log
	grep -q '^[a-z_]*: [0-9]* passed, 0 failed$$' $(BUILD)/common/$*.log

$(BUILD)/common/%/Vtb: $(COMMON_RTL) tests/common/%.sv
	mkdir -p $(BUILD)/common
	verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD -O2 --top-module $* -o Vtb \
	  -Mdir $(BUILD)/common/$* $(COMMON_RTL) tests/common/$*.sv >/dev/null
