# butterfly-pim build and test entry points

SHELL     := /bin/bash
BUILD     ?= build
PYTHON    ?= python3
SEED      ?= 1
SEEDS     ?= 1 2 3 4
DEVICE    := --85k --package CABGA756 --speed 8
LPF       := flow/pim_card.lpf
RTL_FILES := $(shell cat flow/files.f)
SIM_FILES := $(wildcard sim/ecp5/*.sv sim/ecp5/*.v)

.PHONY: test lint model-test unit-test pins-test tb synth pack pnr pnr-seeds bit \
        accuracy fullsim cross-full coverage netlist-smoke four-state release mutants clean pack-bit crossings resume \
        netlist-smoke-full netlist-modes

# CI entry point: every check that fits in the CI budget
test:
	bash flow/run_tests.sh

lint:
	bash flow/lint.sh

model-test:
	$(PYTHON) -m pytest -q tests/model tests/pins

unit-test:
	bash flow/unit_tests.sh

tb:
	bash tests/tb/run.sh

# Full-size synthesis, packed for the device
synth: $(BUILD)/synth/pim_top.json

$(BUILD)/synth/pim_top.json: $(RTL_FILES) flow/synth.ys
	bash flow/make_filelist.sh
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/yosys.log -s flow/synth.ys
	$(PYTHON) flow/check_synth.py $(BUILD)/synth/yosys.log

pack: $(BUILD)/synth/pim_top.json
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only \
	  --log $(BUILD)/pack/nextpnr.log

# Every path between two clocks ends in a listed crossing structure
crossings: $(BUILD)/synth/pim_top.json
	$(PYTHON) flow/crossing_check.py $<
	$(PYTHON) flow/reset_crossing_check.py $<

# Place and route, one seed
pnr: $(BUILD)/synth/pim_top.json
	bash flow/pnr.sh $(SEED)

pnr-seeds: $(BUILD)/synth/pim_top.json
	mkdir -p $(BUILD)/pnr
	for seed in $(SEEDS); do bash flow/pnr.sh $$seed > $(BUILD)/pnr/seed$$seed.out 2>&1 & done; wait
	set -o pipefail; $(PYTHON) flow/seeds_report.py $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s)) | tee $(BUILD)/pnr/seeds.md

bit: pnr
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/pim_top.config $(BUILD)/pnr/seed$(SEED)/pim_top.bit

# Pack the routed committed seed without routing it again
pack-bit:
	test -s $(BUILD)/pnr/seed$(SEED)/pim_top.config
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/pim_top.config $(BUILD)/pnr/seed$(SEED)/pim_top.bit
	ls -l $(BUILD)/pnr/seed$(SEED)/pim_top.bit

accuracy:
	$(PYTHON) model/accuracy.py

fullsim:
	bash tests/tb/run.sh --full --jobs 4

# Full-size cross-term records, a BASIS_SELECT write in traffic and TX domain resets, side by side
cross-full:
	bash tests/tb/run.sh --cross-full --jobs 3

# Twelve full-size resume cases after a link clock returns, four at a time
resume:
	bash tests/tb/run.sh --resume --jobs 4

# Line coverage of rtl/ by the top-level testbench, short build
coverage:
	bash flow/coverage.sh

# Short-build netlist in place of the RTL, basic and spoiled-model scenarios
NETLIST := $(BUILD)/netlist/pim_top_netlist.v

netlist-smoke: $(NETLIST)
	bash tests/tb/run.sh --netlist $(NETLIST) --scenario basic,spoiled_model

$(NETLIST): $(RTL_FILES) flow/synth.ys flow/netlist_synth.sh
	bash flow/netlist_synth.sh $(BUILD)/netlist

# The full-size netlist that is placed and routed, to the first map set
NETLIST_FULL := $(BUILD)/netlist-full/pim_top_netlist.v

netlist-smoke-full: $(NETLIST_FULL)
	bash tests/tb/run.sh --netlist $(NETLIST_FULL) --full --jobs 3 --plusargs +one_set

$(NETLIST_FULL): $(BUILD)/synth/pim_top.json flow/netlist_synth.sh
	bash flow/netlist_synth.sh --full $(BUILD)/netlist-full

# Every EBR and multiplier mode of the netlist has a test of its model
netlist-modes: $(BUILD)/synth/pim_top.json
	$(PYTHON) tests/unit/ecp5/netlist_modes.py $<

# Icarus from power-on on the elaborated design, one short snapshot through to its report, every output pin, register answer, map word and report byte checked
four-state:
	bash tests/four_state/run.sh

# Every active planted fault of flow/mutants.tsv, three rows at a time
MUTANT_WORKERS ?= 3

mutants:
	mkdir -p $(BUILD)
	$(PYTHON) flow/mutants.py --run --workers $(MUTANT_WORKERS) --report $(BUILD)/mutants/outcomes.tsv

# Every result from a clean checkout, long runs side by side
release:
	bash flow/release.sh

clean:
	rm -rf $(BUILD)/*
