# link layer: lint, unit tests, out-of-context timing and planted bugs

LINK_RTL := rtl/common/hba_pkg.sv rtl/link/link_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
  rtl/common/async_fifo.sv rtl/common/cdc_handshake.sv rtl/common/ram_sdp_outreg.sv \
  rtl/link/link_crc32.sv rtl/link/link_block_check.sv rtl/link/link_rx_train.sv \
  rtl/link/link_rx_frame.sv rtl/link/link_rx_ring.sv rtl/link/link_rx.sv \
  rtl/link/link_tx_load.sv rtl/link/link_tx_send.sv rtl/link/link_tx.sv \
  rtl/link/link_core.sv rtl/link/link_top.sv
LINK_TB := tests/link/link_tb_pkg.sv tests/link/link_tb_channel.sv \
  tests/link/link_tb_source.sv tests/link/link_tb_sink.sv tests/link/link_tb.sv
LINK_SCENARIOS := basic corrupt nak_once clockstop clockstop_reset advance credit pass reset_rx reset_tx \
  reset_cmd reset_buf first_frame reset_tx_cmd lane_errors
LINK_SCENARIOS_8 := $(LINK_SCENARIOS) stale_epoch
LINK_SEEDS ?= 1 2

.PHONY: link-lint link-test link-ooc link-mutants link-ram-check

link-lint:
	verilator --lint-only -Wall $(LINK_RTL) --top-module link_top -GLANES=8
	verilator --lint-only -Wall $(LINK_RTL) --top-module link_top -GLANES=4
	verilator --lint-only -Wall $(LINK_RTL) --top-module link_top -GLANES=8 -GROLE='"bridge"'
	verilator --lint-only -Wall $(LINK_RTL) --top-module link_top -GLANES=4 -GROLE='"bridge"'

# unit tests
$(BUILD)/link/crc/Vcrc32_tb: rtl/link/link_crc32.sv tests/link/crc32_tb.sv
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal --top-module crc32_tb -Mdir $(@D) -o Vcrc32_tb \
	  rtl/link/link_crc32.sv tests/link/crc32_tb.sv > $(@D).log 2>&1

$(BUILD)/link/tb%/Vlink_tb: $(LINK_RTL) $(LINK_TB)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module link_tb \
	  -GLANES=$* -Mdir $(@D) -o Vlink_tb $(LINK_RTL) $(LINK_TB) > $(@D).log 2>&1

$(BUILD)/link/load/Vload_tb: rtl/common/hba_pkg.sv rtl/link/link_pkg.sv rtl/link/link_tx_load.sv \
  tests/link/load_tb.sv
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module load_tb -Mdir $(@D) \
	  -o Vload_tb $^ > $(@D).log 2>&1

$(BUILD)/link/ring/Vrx_ring_reset_tb: $(LINK_RTL) tests/link/rx_ring_reset_tb.sv
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module rx_ring_reset_tb -Mdir $(@D) \
	  -o Vrx_ring_reset_tb $(LINK_RTL) tests/link/rx_ring_reset_tb.sv > $(@D).log 2>&1

# the replay and receive buffers' block RAMs, wired as yosys would infer them, with the output register
link-ram-check: rtl/common/ram_sdp.sv rtl/common/ram_sdp_outreg.sv tests/link/ram_outreg_check.py
	python3 tests/link/ram_outreg_check.py $(BUILD)/link/ram_check

# the same pair of links through the PHY wrappers and the primitive models
LINK_PHY := $(sort $(wildcard sim/prims/*.sv)) rtl/phy/phy_clock_sync.sv \
  rtl/phy/phy_rx.sv rtl/phy/phy_tx.sv tests/phy/wire_delay.sv
$(BUILD)/link/phy8/Vlink_phy_tb: $(LINK_RTL) $(LINK_PHY) $(LINK_TB) tests/link/link_phy_tb.sv
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --timescale 1ns/1ps \
	  --top-module link_phy_tb -GLANES=8 -Mdir $(@D) -o Vlink_phy_tb $(LINK_RTL) $(LINK_PHY) \
	  tests/link/link_tb_pkg.sv tests/link/link_tb_source.sv tests/link/link_tb_sink.sv \
	  tests/link/link_phy_tb.sv > $(@D).log 2>&1

link-test: link-ram-check $(BUILD)/link/crc/Vcrc32_tb $(BUILD)/link/load/Vload_tb $(BUILD)/link/tb4/Vlink_tb \
  $(BUILD)/link/tb8/Vlink_tb $(BUILD)/link/phy8/Vlink_phy_tb $(BUILD)/link/ring/Vrx_ring_reset_tb
	$(BUILD)/link/crc/Vcrc32_tb +vectors=tests/cases/link/crc32_vectors.txt > $(BUILD)/link/crc.log
	grep -q '^PASS' $(BUILD)/link/crc.log
	$(BUILD)/link/ring/Vrx_ring_reset_tb > $(BUILD)/link/ring_run.log 2>&1
	grep -q '^rx ring reset: [0-9]* passed, 0 failed$$' $(BUILD)/link/ring_run.log
	$(BUILD)/link/load/Vload_tb > $(BUILD)/link/load_run.log 2>&1
	grep -q '^PASS load' $(BUILD)/link/load_run.log
	timeout 900 $(BUILD)/link/phy8/Vlink_phy_tb > $(BUILD)/link/phy8_run.log 2>&1 \
	  && grep -q '^PASS primitives' $(BUILD)/link/phy8_run.log \
	  || { echo "link-test: primitive-model run failed"; tail -5 $(BUILD)/link/phy8_run.log; exit 1; }
	for lanes in 4 8; do \
	  if [ $$lanes = 8 ]; then scenarios="$(LINK_SCENARIOS_8)"; else scenarios="$(LINK_SCENARIOS)"; fi; \
	  for seed in $(LINK_SEEDS); do \
	    for scenario in $$scenarios; do \
	      log=$(BUILD)/link/run_$${lanes}_$${scenario}_$${seed}.log; \
	      timeout 900 $(BUILD)/link/tb$${lanes}/Vlink_tb +scenario=$$scenario +seed=$$seed > $$log 2>&1 \
	        && grep -q "^PASS $$scenario" $$log \
	        || { echo "link-test: $$lanes lanes, $$scenario, seed $$seed failed"; tail -5 $$log; exit 1; }; \
	      echo "link-test: $$lanes lanes, $$scenario, seed $$seed passed"; \
	    done; \
	  done; \
	done

# out-of-context timing of one eight-lane link, two seeds side by side
LINK_OOC_MHZ ?= 200
link-ooc: $(LINK_RTL) tests/link/link_ooc.py tests/link/link_ooc_clocks.py
	mkdir -p $(BUILD)/link/ooc
	rm -f $(BUILD)/link/ooc/report_*.json $(BUILD)/link/ooc/routed_*.json
	yosys -q -l $(BUILD)/link/ooc/synth.log -p "read_slang $(LINK_RTL) --top link_top -G LANES=8; \
	  synth_ecp5 -top link_top -json $(BUILD)/link/ooc/link_top.json; tee -o $(BUILD)/link/ooc/stat.txt stat"
	for seed in 1 2; do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed $$seed \
	    --json $(BUILD)/link/ooc/link_top.json --pre-pack tests/link/link_ooc_clocks.py \
	    --report $(BUILD)/link/ooc/report_$$seed.json --write $(BUILD)/link/ooc/routed_$$seed.json \
	    > $(BUILD)/link/ooc/pnr_$$seed.log 2>&1 & \
	done; wait
	status=0; python3 tests/link/link_ooc.py $(LINK_OOC_MHZ) \
	  $(BUILD)/link/ooc/report_1.json $(BUILD)/link/ooc/routed_1.json \
	  $(BUILD)/link/ooc/report_2.json $(BUILD)/link/ooc/routed_2.json > $(BUILD)/link/ooc/summary.md || status=$$?; \
	  cat $(BUILD)/link/ooc/summary.md; exit $$status

# planted bugs: every row must make its test fail
link-mutants: $(LINK_RTL) $(LINK_TB) tests/link/load_tb.sv tests/link/load_cut_tb.sv tests/link/mutants.txt \
  tests/link/run_mutants.sh tests/link/plant_mutant.py
	tests/link/run_mutants.sh $(BUILD)/link/mutants

# loader alone: a flush frees it from frames that their sources cut without a reset
$(BUILD)/link/load_cut/Vload_cut_tb: rtl/common/hba_pkg.sv rtl/link/link_pkg.sv rtl/link/link_tx_load.sv \
  tests/link/load_cut_tb.sv
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module load_cut_tb -Mdir $(@D) \
	  -o Vload_cut_tb $^ > $(@D).log 2>&1

.PHONY: link-load-cut
link-load-cut: $(BUILD)/link/load_cut/Vload_cut_tb
	$(BUILD)/link/load_cut/Vload_cut_tb > $(BUILD)/link/load_cut_run.log 2>&1 \
	  && grep -q '^PASS load_cut' $(BUILD)/link/load_cut_run.log \
	  || { echo "link-test: loader cut-frame run failed"; tail -5 $(BUILD)/link/load_cut_run.log; exit 1; }
link-test: link-load-cut
