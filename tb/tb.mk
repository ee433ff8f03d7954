# top-level testbench: Verilator benches with the C++ bridge models, Icarus four-state run
#
# Three benches share the SystemVerilog and C++ sources. "wiring" runs PRBS through the
# bench's stand-in top, "link" puts both link units behind a stand-in core, and "core" is
# the real top level. Each scenario belongs to one bench.

TB_BUILD := $(BUILD)/tb
TB_JOBS ?= 2

TB_REAL_TOP := $(wildcard rtl/top/hba_top.sv)
TB_REAL_CORE := $(wildcard rtl/core/hba_core.sv)
TB_TOP_RTL := $(if $(TB_REAL_TOP),$(TB_REAL_TOP) $(wildcard rtl/phy/*.sv sim/prims/*.v sim/prims/*.sv),tb/loopback/standin_top.sv)

TB_COMMON_RTL := rtl/common/hba_pkg.sv $(filter-out rtl/common/hba_pkg.sv,$(wildcard rtl/common/*.sv))
TB_LINK_RTL := rtl/link/link_pkg.sv $(filter-out rtl/link/link_pkg.sv,$(wildcard rtl/link/*.sv))
# every RTL file of the core, packages first
TB_PACKAGES := rtl/common/hba_pkg.sv $(filter-out rtl/common/hba_pkg.sv,$(wildcard rtl/*/*_pkg.sv))
TB_CORE_LIST := $(TB_PACKAGES) $(filter-out $(TB_PACKAGES) rtl/top/% rtl/phy/%,$(wildcard rtl/*/*.sv))

TB_SV := tb/sv/tb_dpi_pkg.sv tb/sv/tb_drift_clock.sv tb/sv/tb_lvds_source.sv tb/sv/tb_lvds_sink.sv tb/sv/tb_top.sv
TB_CPP := $(wildcard tb/cpp/*.cpp) $(wildcard tb/scenarios/*.cpp)
TB_MODEL_CPP := $(filter-out model/src/main.cpp,$(wildcard model/src/*.cpp))
TB_DEPS := $(TB_SV) $(TB_CPP) $(wildcard tb/cpp/*.hpp tb/scenarios/*.hpp) $(TB_MODEL_CPP) tb/sv/tb_wait_probe.sv tb/sv/tb_rate_probe.sv tb/sv/tb_drive_out_probe.sv \
  $(wildcard model/include/hba/*.hpp) $(wildcard tb/loopback/*.sv) $(wildcard rtl/*/*.sv) \
  $(wildcard sim/prims/*) $(wildcard flow/rtl_files.f) tb/sv/tb_flash.sv tb/sv/tb_dut.svh tb/sv/tb_nak_monitor.sv tb/tb.mk

TB_VERILATOR_FLAGS := --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module tb_top -Itb/sv -LDFLAGS -pthread --build-jobs $(TB_JOBS)

# tb_verilate(folder, bench, extra flags, RTL)
define tb_verilate
	mkdir -p $(1)
	verilator $(TB_VERILATOR_FLAGS) $(3) -Mdir $(1) -o Vtb_top \
	  -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/tb/cpp -I$(CURDIR)/model/include -DTB_BENCH=\\\"$(2)\\\"" \
	  $(4) $(TB_SV) $(abspath $(TB_CPP) $(TB_MODEL_CPP)) > $(1)/verilate.log 2>&1 \
	  || { tail -40 $(1)/verilate.log; exit 1; }
endef

.PHONY: tb-build tb-unit tb-smoke tb-full rates coverage tb-icarus tb-icarus-gate tb-icarus-selftest tb-gate tb-gate-rams tb-coverage tb-coverage-link
tb-build: $(TB_BUILD)/wiring/Vtb_top $(TB_BUILD)/link/Vtb_top $(if $(TB_REAL_CORE),$(TB_BUILD)/core/Vtb_top,)

$(TB_BUILD)/wiring/Vtb_top: $(TB_DEPS)
	$(call tb_verilate,$(TB_BUILD)/wiring,wiring,,$(TB_COMMON_RTL) tb/loopback/standin_top.sv tb/loopback/hba_core_stub.sv)

$(TB_BUILD)/link/Vtb_top: $(TB_DEPS)
	$(call tb_verilate,$(TB_BUILD)/link,link,,$(TB_COMMON_RTL) $(TB_LINK_RTL) $(TB_TOP_RTL) tb/loopback/hba_core_link.sv \
	  tb/sv/tb_port_monitor.sv tb/sv/tb_nak_monitor.sv)

# The core bench shortens the 100 ms power-on hold to 500 mgmt_clk cycles (10 us) and puts the
# flash model on the configuration pins. The scenarios see the same hold through the C++ define.
TB_PERST_HOLD := 500
TB_CORE_FLAGS := +define+TB_FLASH +define+TB_PERST_HOLD_CYCLES=$(TB_PERST_HOLD) -CFLAGS -DTB_PERST_HOLD_CYCLES=$(TB_PERST_HOLD)

$(TB_BUILD)/core/Vtb_top: $(TB_DEPS)
	$(call tb_verilate,$(TB_BUILD)/core,core,$(TB_CORE_FLAGS),$(TB_CORE_LIST) $(TB_TOP_RTL) tb/sv/tb_lock_monitor.sv \
	  tb/sv/tb_port_monitor.sv tb/sv/tb_nak_monitor.sv tb/sv/tb_wait_probe.sv tb/sv/tb_rate_probe.sv tb/sv/tb_drive_out_probe.sv tb/sv/tb_flash.sv)

TB_UNIT_CPP := tb/cpp/wire.cpp tb/cpp/raid_check.cpp tb/cpp/monitors.cpp
$(TB_BUILD)/unit/bench_test: tb/unit/bench_test.cpp $(TB_UNIT_CPP) $(wildcard tb/cpp/*.hpp)
	mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -Itb/cpp -o $@ tb/unit/bench_test.cpp $(TB_UNIT_CPP)

tb-unit: $(TB_BUILD)/unit/bench_test
	$(TB_BUILD)/unit/bench_test tests/cases/link/crc32_vectors.txt

# The short regression: every bench, errors on both links, a double-bit error, a host
# link loss with every slot held and a link loss, late host data and a late DCPL, and
# failed writes with part of their data landed, the flash commands and an update cut short
# by a mgmt reset, all with drifting clocks. Scenarios that fail today are listed in the
# README's known issues and run in tb-full, not here. core_corrupt_core_to_host left this
# set when the 2 us check came in, because two of its commands wait behind a second data
# frame on the drive link and miss the cap.
TB_SMOKE := link_wiring link_training link_corrupt_drive_to_core link_loss_host core_volume_setup \
  core_full_stripe core_burst_latency core_raid5 core_host_loss_slots core_double_bit \
  model_link_nak_during_replay model_lock_quiesce_tag_reuse core_review_late_data model_lock_late_host_data \
  model_lock_early_release model_lock_doubt_host_loss model_lock_doubt_cmd_reset core_doubt_unqueued_write_raid6 \
  core_flash_commands core_flash_fallback core_register_unaligned core_corrupt_core_to_host \
  core_epoch_power_up core_epoch_bridge_hold core_epoch_cable_pull core_epoch_cable_lap core_epoch_cable_lap_later \
  core_pll_lock_loss core_drive_loss_read_tail core_read_double_bit core_register_ahead_of_command \
  core_bad_frames_both_inputs core_lane_errors

# full-length rate runs, left out of the coverage run; each takes 25 to 70 minutes
TB_LONG := core_rate_full_stripe core_rate_raid5_full_stripe core_rate_small_write core_rate_small_write_random
TB_LONG_TIMEOUT := 14400

TB_BENCHES = --bench wiring=$(TB_BUILD)/wiring/Vtb_top --bench link=$(TB_BUILD)/link/Vtb_top \
  --bench core=$(if $(TB_REAL_CORE),$(TB_BUILD)/core/Vtb_top,missing)

tb-smoke: tb-build $(TB_BUILD)/unit/bench_test
	python3 tb/scripts/run_tests.py $(TB_BENCHES) --unit $(TB_BUILD)/unit/bench_test \
	  --work $(TB_BUILD)/runs/smoke --jobs $(TB_JOBS) --set smoke --smoke "$(TB_SMOKE)"

# Smoke scenarios of the core bench on the netlist of `make synth`, with yosys's ECP5 cell
# models and our own models of the I/O and clock primitives, which yosys leaves as black
# boxes. The netlist keeps the 100 ms power-on hold and the gate build has no flash model,
# so the management and flash scenarios stay out. With the long hold the drive bridge
# model ignores its reset pin while the command path sees the bridge held, ends every
# quiesce wait and never laps one, so the two epoch scenarios that hold and release the
# bridge and the two lapped cable pulls stay out too. The bound checkers and the wait
# probe need the RTL hierarchy, so they are not in this build.
TB_GATE_NETLIST = $(or $(TB_NETLIST),$(FLOW_DIR)/hba_top_netlist.v)
# yosys's cells_sim.v declares DP16KD as an empty black box, which reads zero from every
# block RAM, so we take the files it includes and our own DP16KD from sim/prims. The flash
# data pins stay yosys tri-state cells ($$_TBUF_), modelled in simcells.v.
TB_YOSYS_DATDIR := $(shell yosys-config --datdir)
TB_YOSYS_CELLS := $(addprefix $(TB_YOSYS_DATDIR)/,ecp5/common_sim.vh ecp5/ccu2c_sim.vh simcells.v)
TB_GATE_CELLS = $(or $(TB_CELL_MODELS),$(TB_YOSYS_CELLS))
TB_GATE_SMOKE = $(filter-out core_mgmt_% core_flash_% core_epoch_power_up core_epoch_bridge_hold \
  core_epoch_cable_lap core_epoch_cable_lap_later,$(TB_SMOKE))
TB_GATE_TIMEOUT := 14400

# The netlist verilates into about 87 MB of C++, which gcc at -Os could not compile in
# 70 minutes as one file. Each file is compiled on its own, functions are split, and the
# model is built at -O1.
TB_GATE_FLAGS := -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-MODDUP --output-groups 0 --output-split-cfuncs 5000 \
  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 -CFLAGS -DTB_GATE

$(TB_BUILD)/gate/Vtb_top: $(TB_DEPS) $(TB_GATE_NETLIST) tb/scripts/gate_cells.py
	python3 tb/scripts/gate_cells.py $(addprefix -I,$(dir $(TB_GATE_CELLS))) $(TB_GATE_NETLIST) \
	  $(TB_GATE_CELLS) $(wildcard sim/prims/*.sv)
	$(call tb_verilate,$(TB_BUILD)/gate,core,$(TB_GATE_FLAGS) $(addprefix -I,$(dir $(TB_GATE_CELLS))),\
	  $(TB_GATE_NETLIST) $(TB_GATE_CELLS) $(wildcard sim/prims/*.sv))

# run_tests.py fails a name that is no scenario; every core one of the set must also
# have passed here, so none is left out by the bench filter.
tb-gate: $(if $(TB_NETLIST),,synth) tb-gate-rams
	$(MAKE) --no-print-directory $(TB_BUILD)/gate/Vtb_top
	rm -rf $(TB_BUILD)/runs/gate
	mkdir -p $(TB_BUILD)/runs/gate
	cd $(TB_BUILD)/runs/gate && $(abspath $(TB_BUILD)/gate/Vtb_top) +test=list > scenarios.txt
	python3 tb/scripts/run_tests.py --bench core=$(TB_BUILD)/gate/Vtb_top --bench wiring=missing --bench link=missing \
	  --work $(TB_BUILD)/runs/gate --jobs $(TB_JOBS) --set smoke --smoke "$(TB_GATE_SMOKE)" --only-bench core \
	  --timeout $(TB_GATE_TIMEOUT) | tee $(TB_BUILD)/runs/gate/summary.txt
	for name in $(TB_GATE_SMOKE); do \
	  if grep -q "^scenario $$name core" $(TB_BUILD)/runs/gate/scenarios.txt && \
	    ! grep -q "^PASS $$name " $(TB_BUILD)/runs/gate/summary.txt; then echo "tb-gate: FAIL $$name did not run"; exit 1; fi; \
	done

# The cell models against yosys's mapping: the block RAM shapes of the design, synthesized
# as the flow does, run beside their RTL with every output compared after each clock edge.
TB_GATE_RAMS := rtl/common/ram_sdp.sv rtl/common/ram_sdp_outreg.sv rtl/common/ram_tdp.sv tests/gate/gate_rams.sv

$(TB_BUILD)/gate_rams/gate_rams_netlist.v: $(TB_GATE_RAMS)
	mkdir -p $(dir $@)
	yosys -q -l $(dir $@)synth.log -p "read_slang -v $(ECP5_CELLS) --empty-blackboxes $(TB_GATE_RAMS) --top gate_rams; \
	  synth_ecp5 -top gate_rams -nowidelut; rename gate_rams gate_rams_netlist; write_verilog -noattr $@"

$(TB_BUILD)/gate_rams/run: $(TB_BUILD)/gate_rams/gate_rams_netlist.v tests/gate/gate_rams_tb.sv $(wildcard sim/prims/*.sv) \
  tb/scripts/gate_cells.py
	python3 tb/scripts/gate_cells.py $(addprefix -I,$(dir $(TB_GATE_CELLS))) $< $(TB_GATE_CELLS) $(wildcard sim/prims/*.sv)
	verilator --binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-MODDUP \
	  $(addprefix -I,$(dir $(TB_GATE_CELLS))) --top-module gate_rams_tb -Mdir $(dir $@)obj -o ../run \
	  $(filter-out tests/gate/gate_rams.sv,$(TB_GATE_RAMS)) tests/gate/gate_rams.sv tests/gate/gate_rams_tb.sv $< \
	  $(TB_GATE_CELLS) $(wildcard sim/prims/*.sv) > $(dir $@)verilate.log 2>&1 || { tail -20 $(dir $@)verilate.log; exit 1; }

tb-gate-rams: $(TB_BUILD)/gate_rams/run
	$<

# line coverage points of rtl/ over every scenario of the core bench (the release needs 90%)
$(TB_BUILD)/cov/Vtb_top: $(TB_DEPS)
	$(call tb_verilate,$(TB_BUILD)/cov,core,--coverage-line $(TB_CORE_FLAGS),$(TB_CORE_LIST) $(TB_TOP_RTL) \
	  tb/sv/tb_lock_monitor.sv tb/sv/tb_port_monitor.sv tb/sv/tb_nak_monitor.sv tb/sv/tb_wait_probe.sv tb/sv/tb_rate_probe.sv tb/sv/tb_drive_out_probe.sv tb/sv/tb_flash.sv)

$(TB_BUILD)/cov-link/Vtb_top: $(TB_DEPS)
	$(call tb_verilate,$(TB_BUILD)/cov-link,link,--coverage-line,$(TB_COMMON_RTL) $(TB_LINK_RTL) $(TB_TOP_RTL) \
	  tb/loopback/hba_core_link.sv tb/sv/tb_port_monitor.sv tb/sv/tb_nak_monitor.sv)

tb-coverage: $(if $(TB_REAL_CORE),$(TB_BUILD)/cov/Vtb_top,) $(TB_BUILD)/unit/bench_test
	rm -rf $(TB_BUILD)/runs/coverage
	python3 tb/scripts/run_tests.py --bench core=$(if $(TB_REAL_CORE),$(TB_BUILD)/cov/Vtb_top,missing) \
	  --bench wiring=missing --bench link=missing --work $(TB_BUILD)/runs/coverage --jobs $(TB_JOBS) \
	  --set full --coverage --only-bench core --skip "$(TB_LONG)" || true
	python3 tb/scripts/line_coverage.py --root rtl --target 90 --report $(TB_BUILD)/runs/coverage/lines.txt \
	  --runs $(TB_BUILD)/runs/coverage

# the name the release uses
coverage: tb-coverage

# the same on the link bench, for the link unit alone
tb-coverage-link: $(TB_BUILD)/cov-link/Vtb_top
	rm -rf $(TB_BUILD)/runs/coverage-link
	python3 tb/scripts/run_tests.py --bench link=$(TB_BUILD)/cov-link/Vtb_top --bench core=missing \
	  --bench wiring=missing --work $(TB_BUILD)/runs/coverage-link --jobs $(TB_JOBS) --set full --coverage \
	  --only-bench link || true
	python3 tb/scripts/line_coverage.py --root rtl/link --target 90 --runs $(TB_BUILD)/runs/coverage-link

tb-full: tb-build $(TB_BUILD)/unit/bench_test
	python3 tb/scripts/run_tests.py $(TB_BENCHES) --unit $(TB_BUILD)/unit/bench_test \
	  --work $(TB_BUILD)/runs/full --jobs $(TB_JOBS) --set full --long "$(TB_LONG)" --long-timeout $(TB_LONG_TIMEOUT)

# the full-length rate runs alone, side by side
rates: $(if $(TB_REAL_CORE),$(TB_BUILD)/core/Vtb_top,)
	python3 tb/scripts/run_tests.py --bench core=$(if $(TB_REAL_CORE),$(TB_BUILD)/core/Vtb_top,missing) \
	  --bench wiring=missing --bench link=missing --work $(TB_BUILD)/runs/rates --jobs 3 --set full \
	  --only $(TB_LONG) --long "$(TB_LONG)" --long-timeout $(TB_LONG_TIMEOUT)

# Four-state run without the model. The RTL goes to Icarus as it is, or the synthesized
# netlist (TB_NETLIST, with the cell models in TB_CELL_MODELS) where the RTL uses
# constructs Icarus does not take. tb-icarus-selftest runs the top level with the PRBS
# stand-in core, which shows the check itself and the top level's clocking.
TB_NETLIST ?=
TB_CELL_MODELS ?=
TB_ICARUS_SOURCES = $(if $(TB_NETLIST),$(TB_NETLIST) $(TB_CELL_MODELS) $(wildcard sim/prims/*.v sim/prims/*.sv),\
  $(subst -f ,-c ,$(TB_CORE_LIST)) $(TB_TOP_RTL))

$(TB_BUILD)/icarus/tb_icarus.vvp: tb/icarus/tb_icarus.sv tb/sv/tb_dut.svh $(TB_DEPS) $(TB_NETLIST)
	mkdir -p $(dir $@)
	@if [ -z "$(TB_NETLIST)" ] && [ -z "$(TB_REAL_CORE)" ]; then \
	  echo "tb-icarus: not runnable, rtl/core/hba_core.sv is missing"; \
	  echo "0 passed, 1 failed"; exit 1; fi
	iverilog -g2012 -o $@ -s tb_icarus -Itb/sv $(TB_ICARUS_SOURCES) tb/icarus/tb_icarus.sv \
	  > $(TB_BUILD)/icarus/compile.log 2>&1 || { grep -v 'sorry: constant selects' $(TB_BUILD)/icarus/compile.log | tail -30; \
	  echo "0 passed, 1 failed"; exit 1; }

tb-icarus: $(TB_BUILD)/icarus/tb_icarus.vvp
	cd $(TB_BUILD)/icarus && vvp -n tb_icarus.vvp | tee run.log
	grep -q '^1 passed, 0 failed$$' $(TB_BUILD)/icarus/run.log

# The RTL of the command engine and the parity lanes does not compile in Icarus 13, so the
# release also runs the netlist. yosys's flip-flop model starts at its reset value, as the
# device does after configuration, so this run finds unknowns only from RAM, I/O and
# undriven nets.
TB_ICARUS_GATE_CELLS = -I$(TB_YOSYS_DATDIR)/ecp5/ -I$(TB_YOSYS_DATDIR)/ $(TB_YOSYS_CELLS)

tb-icarus-gate: $(if $(TB_NETLIST),,synth)
	$(MAKE) --no-print-directory tb-icarus TB_BUILD=$(TB_BUILD)/icarus-gate \
	  TB_NETLIST=$(TB_GATE_NETLIST) TB_CELL_MODELS="$(TB_ICARUS_GATE_CELLS)"

tb-icarus-selftest:
	mkdir -p $(TB_BUILD)/icarus_selftest
	iverilog -g2012 -o $(TB_BUILD)/icarus_selftest/tb_icarus.vvp -s tb_icarus -Itb/sv $(TB_COMMON_RTL) \
	  tb/loopback/hba_core_stub.sv $(TB_TOP_RTL) tb/icarus/tb_icarus.sv 2> $(TB_BUILD)/icarus_selftest/compile.log
	cd $(TB_BUILD)/icarus_selftest && vvp -n tb_icarus.vvp | tee run.log
	grep -q '^1 passed, 0 failed$$' $(TB_BUILD)/icarus_selftest/run.log
