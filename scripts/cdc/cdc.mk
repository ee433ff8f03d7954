# clock crossings: structural check of the whole design, routed bounds, test designs

CDC_BUILD := $(BUILD)/cdc
CDC_FILELIST ?= flow/rtl_files.f
CDC_EXTRA ?=
CDC_TOP ?= hba_top
CDC_CLOCKS ?= $(shell awk -F, 'NR > 1 && $$2 == "net" {print $$1 "=" $$3}' constraints/clocks.csv)
CDC_DEVICE := --85k --package CABGA554 --speed 8
CDC_PRIMITIVES = $(shell yosys-config --datdir)/ecp5/cells_bb.v
CDC_COMMON := rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv \
  rtl/common/cdc_handshake.sv rtl/common/async_fifo.sv

.PHONY: cdc-check cdc-routed cdc-test cdc-routed-test

# The primitives are read by read_slang as empty library modules because it cannot take
# the parameters of blackboxes read by read_verilog. Hierarchy is kept until flatten so
# that the scope cells tell which shared block each register sits in, and ports are marked
# so that registers are reported by their own names. CDC_EXTRA can add a stand-in core.
cdc-check:
	@test -f $(CDC_FILELIST) || { echo "cdc-check: $(CDC_FILELIST) does not exist"; exit 1; }
	@test -n "$(CDC_CLOCKS)" || { echo "cdc-check: no clock domains in constraints/clocks.csv"; exit 1; }
	mkdir -p $(CDC_BUILD)
	yosys -q -l $(CDC_BUILD)/synth.log -p "read_slang --threads 2 --keep-hierarchy -v $(CDC_PRIMITIVES) \
	  --empty-blackboxes -f $(CDC_FILELIST) $(CDC_EXTRA) --top $(CDC_TOP); hierarchy -top $(CDC_TOP); \
	  setattr -set cdc_port 1 x:*; proc; flatten; opt; write_json $(CDC_BUILD)/netlist.json"
	python3 scripts/cdc/cdc_check.py $(CDC_BUILD)/netlist.json --top $(CDC_TOP) \
	  $(addprefix --clock ,$(CDC_CLOCKS)) --table $(CDC_BUILD)/crossings.txt --buses $(CDC_BUILD)/buses.json

# CDC_ROUTED is the routed JSON written by nextpnr and CDC_NETLIST the synthesized JSON it
# read, by default those of the committed seed.
CDC_ROUTED ?= $(FLOW_DIR)/seed$(PNR_SEED)/routed.json
CDC_NETLIST ?= $(FLOW_DIR)/hba_top.json
cdc-routed: cdc-check
	@test -f "$(CDC_ROUTED)" || { echo "cdc-routed: set CDC_ROUTED to a routed JSON"; exit 1; }
	@test -f "$(CDC_NETLIST)" || { echo "cdc-routed: set CDC_NETLIST to the netlist nextpnr read"; exit 1; }
	CDC_BUSES=$(CDC_BUILD)/buses.json CDC_NETLIST=$(CDC_NETLIST) CDC_TABLE=$(CDC_BUILD)/routed.txt \
	  nextpnr-ecp5 $(CDC_DEVICE) --json $(CDC_ROUTED) --run scripts/cdc/cdc_routed.py \
	  --quiet --log $(CDC_BUILD)/routed.log

# structural test designs against their expected tables
cdc-test:
	python3 scripts/cdc/cdc_cases.py tests/cases/cdc $(CDC_BUILD)/cases

# routed test design, placed as the placer likes and then with two bits pulled across the die
CDC_TEST := $(CDC_BUILD)/routed_test
CDC_TEST_CLOCKS := clk_150=150 clk_100=100 clk_75=75 clk_50=50

cdc-routed-test:
	mkdir -p $(CDC_TEST)
	yosys -q -l $(CDC_TEST)/check.log -p "read_slang --keep-hierarchy -v $(CDC_PRIMITIVES) --empty-blackboxes \
	  $(CDC_COMMON) tests/cases/cdc/routed.sv --top cdc_routed; hierarchy -top cdc_routed; \
	  setattr -set cdc_port 1 x:*; proc; flatten; opt; write_json $(CDC_TEST)/check.json"
	python3 scripts/cdc/cdc_check.py $(CDC_TEST)/check.json $(addprefix --clock ,$(CDC_TEST_CLOCKS)) \
	  --buses $(CDC_TEST)/buses.json
	yosys -q -l $(CDC_TEST)/synth.log -p "read_slang -v $(CDC_PRIMITIVES) --empty-blackboxes $(CDC_COMMON) \
	  tests/cases/cdc/routed.sv --top cdc_routed; synth_ecp5 -top cdc_routed; write_json $(CDC_TEST)/synth.json"

	nextpnr-ecp5 $(CDC_DEVICE) --json $(CDC_TEST)/synth.json --lpf tests/cases/cdc/routed.lpf \
	  --write $(CDC_TEST)/routed.json --threads 2 --seed 1 --quiet --log $(CDC_TEST)/pnr.log
	CDC_BUSES=$(CDC_TEST)/buses.json CDC_NETLIST=$(CDC_TEST)/synth.json CDC_TABLE=$(CDC_TEST)/routed.txt \
	  nextpnr-ecp5 $(CDC_DEVICE) --json $(CDC_TEST)/routed.json --run scripts/cdc/cdc_routed.py \
	  --quiet --log $(CDC_TEST)/routed.log

	# The pulled bits also break the design's own timing, which this negative case accepts.
	nextpnr-ecp5 $(CDC_DEVICE) --json $(CDC_TEST)/synth.json --lpf tests/cases/cdc/routed.lpf \
	  --pre-place tests/cases/cdc/routed_skew.py --timing-allow-fail \
	  --write $(CDC_TEST)/pulled.json --threads 2 --seed 1 --quiet --log $(CDC_TEST)/pulled_pnr.log
	! CDC_BUSES=$(CDC_TEST)/buses.json CDC_NETLIST=$(CDC_TEST)/synth.json CDC_TABLE=$(CDC_TEST)/pulled.txt \
	  nextpnr-ecp5 $(CDC_DEVICE) --json $(CDC_TEST)/pulled.json --run scripts/cdc/cdc_routed.py \
	  --quiet --log $(CDC_TEST)/pulled_check.log
	grep -q 'u_down.wr_gray_meta .* fail: skew above bound' $(CDC_TEST)/pulled.txt
	grep -q 'u_word.dst_data .* fail: delay above bound' $(CDC_TEST)/pulled.txt
	test $$(grep -c 'fail:' $(CDC_TEST)/pulled.txt) -eq 2

	# a placed but unrouted design has no routed delays
	nextpnr-ecp5 $(CDC_DEVICE) --json $(CDC_TEST)/synth.json --lpf tests/cases/cdc/routed.lpf --no-route \
	  --write $(CDC_TEST)/placed.json --threads 2 --seed 1 --quiet --log $(CDC_TEST)/placed_pnr.log
	! CDC_BUSES=$(CDC_TEST)/buses.json CDC_NETLIST=$(CDC_TEST)/synth.json CDC_TABLE=$(CDC_TEST)/placed.txt \
	  nextpnr-ecp5 $(CDC_DEVICE) --json $(CDC_TEST)/placed.json --run scripts/cdc/cdc_routed.py \
	  --quiet --log $(CDC_TEST)/placed_check.log
	test $$(grep -c 'fail: net .* is not routed' $(CDC_TEST)/placed.txt) -eq 6

	# buses of another design cannot be found
	yosys -q -p "read_slang --keep-hierarchy $(CDC_COMMON) tests/cases/cdc/good.sv --top cdc_good; \
	  hierarchy -top cdc_good; setattr -set cdc_port 1 x:*; proc; flatten; opt; write_json $(CDC_TEST)/other.json"
	python3 scripts/cdc/cdc_check.py $(CDC_TEST)/other.json --clock clk_a=150 --clock clk_b=100 \
	  --clock clk_c=50 --buses $(CDC_TEST)/other_buses.json > /dev/null
	! CDC_BUSES=$(CDC_TEST)/other_buses.json CDC_NETLIST=$(CDC_TEST)/synth.json CDC_TABLE=$(CDC_TEST)/other.txt \
	  nextpnr-ecp5 $(CDC_DEVICE) --json $(CDC_TEST)/routed.json --run scripts/cdc/cdc_routed.py \
	  --quiet --log $(CDC_TEST)/other_check.log
	grep -q 'not found in the synthesized netlist' $(CDC_TEST)/other.txt
