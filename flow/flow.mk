# Implementation flow for the LFE5U-85F-8BG554
#
# Every stage goes through flow/stage.py, which reruns it only when the content of its
# inputs, its command line or the tool versions change. Results stay under build/flow.

FLOW_DIR      ?= $(or $(BUILD),build)/flow
FLOW_FILES    := flow/rtl_files.f
FLOW_EXTRA    ?=
FLOW_STAGE    := python3 flow/stage.py
FLOW_LPF      := constraints/hba_top.lpf
ECP5_CELLS     = $(shell yosys-config --datdir)/ecp5/cells_bb.v
NEXTPNR_PART  := --85k --package CABGA554 --speed 8

# the committed seed comes first
RELEASE_SEEDS := 1 2 3 4
PNR_SEED      := $(firstword $(RELEASE_SEEDS))
SEED          ?= $(PNR_SEED)
PNR_JOBS      ?= 4

# Only the first full run may add --timing-allow-fail here, and its record says so
NEXTPNR_EXTRA ?=

.PHONY: synth pack-check pnr pack bitstream report release-pnr release-reports clock-structure ooc

# synthesis, with the stack raised because opt_clean recurses past 8 MB on this design
synth:
	@mkdir -p $(FLOW_DIR)
	ulimit -s "$$(ulimit -H -s)"; \
	$(FLOW_STAGE) --stamp $(FLOW_DIR)/synth.stamp --file-list $(FLOW_FILES) --inputs $(FLOW_EXTRA) \
	  --outputs $(FLOW_DIR)/hba_top.json $(FLOW_DIR)/hba_top_netlist.v -- \
	  yosys -q -l $(FLOW_DIR)/synth.log -p "read_slang -v $(ECP5_CELLS) --empty-blackboxes \
	  -f $(FLOW_FILES) $(FLOW_EXTRA) --top hba_top; synth_ecp5 -top hba_top -nowidelut -json $(FLOW_DIR)/hba_top.json; \
	  write_verilog -noattr $(FLOW_DIR)/hba_top_netlist.v; stat"

# packing with the constraints, the cheap check for CI
pack-check: synth
	$(FLOW_STAGE) --stamp $(FLOW_DIR)/pack-check.stamp --inputs $(FLOW_DIR)/hba_top.json $(FLOW_LPF) -- \
	  nextpnr-ecp5 $(NEXTPNR_PART) --json $(FLOW_DIR)/hba_top.json --lpf $(FLOW_LPF) --pack-only \
	  -l $(FLOW_DIR)/pack-check.log -q

# place and route of one seed
pnr: synth
	@mkdir -p $(FLOW_DIR)/seed$(SEED)
	@echo "$(NEXTPNR_PART) --placer static --seed $(SEED) $(NEXTPNR_EXTRA)" > $(FLOW_DIR)/seed$(SEED)/command.txt
	$(FLOW_STAGE) --stamp $(FLOW_DIR)/seed$(SEED)/pnr.stamp --inputs $(FLOW_DIR)/hba_top.json $(FLOW_LPF) \
	  --outputs $(FLOW_DIR)/seed$(SEED)/hba_top.config -- \
	  nextpnr-ecp5 $(NEXTPNR_PART) --json $(FLOW_DIR)/hba_top.json --lpf $(FLOW_LPF) \
	  --placer static --seed $(SEED) $(NEXTPNR_EXTRA) -q -l $(FLOW_DIR)/seed$(SEED)/nextpnr.log \
	  --report $(FLOW_DIR)/seed$(SEED)/report.json --detailed-timing-report \
	  --write $(FLOW_DIR)/seed$(SEED)/routed.json --textcfg $(FLOW_DIR)/seed$(SEED)/hba_top.config
	python3 flow/report.py --run $(FLOW_DIR)/seed$(SEED) --title "hba_top, seed $(SEED)"

report:
	python3 flow/report.py --run $(FLOW_DIR)/seed$(SEED) --title "hba_top, seed $(SEED)"

# bitstream
pack: pnr
	$(FLOW_STAGE) --stamp $(FLOW_DIR)/seed$(SEED)/pack.stamp --inputs $(FLOW_DIR)/seed$(SEED)/hba_top.config \
	  --outputs $(FLOW_DIR)/seed$(SEED)/hba_top.bit -- \
	  ecppack --compress --input $(FLOW_DIR)/seed$(SEED)/hba_top.config --bit $(FLOW_DIR)/seed$(SEED)/hba_top.bit

bitstream: pack

# Committed seed and three others side by side. The release needs the committed seed
# and at least one other to meet every clock.
release-pnr: synth
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(PNR_JOBS) \
	  $(addprefix flow-seed-,$(RELEASE_SEEDS))
	@passed=""; for seed in $(RELEASE_SEEDS); do \
	  if [ "$$(cat $(FLOW_DIR)/seed$$seed/status 2>/dev/null)" = pass ]; then passed="$$passed $$seed"; fi; \
	  echo "seed $$seed: $$(cat $(FLOW_DIR)/seed$$seed/status 2>/dev/null || echo 'no result')"; done; \
	  case " $$passed " in *" $(PNR_SEED) "*) ;; *) echo "release-pnr: committed seed $(PNR_SEED) failed"; exit 1;; esac; \
	  others=$$(echo $$passed | wc -w); if [ $$others -lt 2 ]; then echo "release-pnr: no other seed passed"; exit 1; fi

# the per-clock tables of every seed, from what each run left behind
release-reports:
	@for seed in $(RELEASE_SEEDS); do \
	  test -f $(FLOW_DIR)/seed$$seed/report.json || { echo "release-reports: seed $$seed has no report"; exit 1; }; \
	  python3 flow/report.py --run $(FLOW_DIR)/seed$$seed --title "hba_top, seed $$seed" || exit 1; done

flow-seed-%:
	@rm -f $(FLOW_DIR)/seed$*/status
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pnr SEED=$* > $(FLOW_DIR)/seed$*.out 2>&1; \
	  then echo pass > $(FLOW_DIR)/seed$*/status; else mkdir -p $(FLOW_DIR)/seed$*; echo fail > $(FLOW_DIR)/seed$*/status; fi

# early clock-structure run with the stand-in core
clock-structure:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pnr FLOW_DIR=$(FLOW_DIR)/clock-structure \
	  FLOW_EXTRA=flow/test/hba_core.sv

# One unit out of context: make ooc UNIT=<module> FREQ=<MHz> CLK=<port>. A unit has no
# pins, so only here may the ports stay unconstrained.
OOC_DIR = $(FLOW_DIR)/ooc/$(UNIT)

ooc:
	@test -n "$(UNIT)" -a -n "$(FREQ)" -a -n "$(CLK)" || { echo "ooc needs UNIT=<module> FREQ=<MHz> CLK=<port>"; exit 1; }
	@mkdir -p $(OOC_DIR)
	@printf 'FREQUENCY PORT "%s" %s MHZ;\n' $(CLK) $(FREQ) > $(OOC_DIR)/ooc.lpf.new
	@cmp -s $(OOC_DIR)/ooc.lpf.new $(OOC_DIR)/ooc.lpf || mv $(OOC_DIR)/ooc.lpf.new $(OOC_DIR)/ooc.lpf
	$(FLOW_STAGE) --stamp $(OOC_DIR)/synth.stamp --file-list $(FLOW_FILES) --inputs $(FLOW_EXTRA) \
	  --outputs $(OOC_DIR)/$(UNIT).json -- \
	  yosys -q -l $(OOC_DIR)/synth.log -p "read_slang -v $(ECP5_CELLS) --empty-blackboxes \
	  -f $(FLOW_FILES) $(FLOW_EXTRA) --top $(UNIT); synth_ecp5 -top $(UNIT) -nowidelut -json $(OOC_DIR)/$(UNIT).json; stat"
	@echo "$(NEXTPNR_PART) --out-of-context --lpf-allow-unconstrained --placer static --seed $(PNR_SEED)" \
	  > $(OOC_DIR)/command.txt
	$(FLOW_STAGE) --stamp $(OOC_DIR)/pnr.stamp --inputs $(OOC_DIR)/$(UNIT).json $(OOC_DIR)/ooc.lpf \
	  --outputs $(OOC_DIR)/report.json -- \
	  nextpnr-ecp5 $(NEXTPNR_PART) --out-of-context --lpf-allow-unconstrained \
	  --json $(OOC_DIR)/$(UNIT).json --lpf $(OOC_DIR)/ooc.lpf \
	  --placer static --seed $(PNR_SEED) -q -l $(OOC_DIR)/nextpnr.log \
	  --report $(OOC_DIR)/report.json --detailed-timing-report --write $(OOC_DIR)/routed.json
	python3 flow/report.py --run $(OOC_DIR) --no-sites --title "$(UNIT) out of context at $(FREQ) MHz"
