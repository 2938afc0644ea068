# Sector trigger build

PYTHON ?= python3
BUILD := build
TOP := sector_trigger_top
LPF := constraints/sector_trigger.lpf
DEVICE := --85k --package CABGA756 --speed 8
SEED ?= 1
SEEDS ?= 1 2 3 4

export PYTHONPATH := $(CURDIR)/model
export TMPDIR := /tmp

SOURCES := $(shell grep -v '^\#' rtl/sources.f)
SIM_MODELS := $(shell grep -v '^\#' sim/ecp5/models.f 2>/dev/null)

.PHONY: test ci-stages lint model-test geometry-check flow-check pins synth pack sim cases \
        unit-trigger-path unit-eth-bridge unit-loop unit-readout faults faults-units faults-netlist reset-loads pnr \
        pnr-seeds release stats queue model coverage netlist carry-proof reset-x resources fulllength clean

# CI
# Synthesis and the pack behind it are the longest chain, so every other stage runs beside
# them. Each stage prints its own start, end, seconds and CPU seconds, and build/stages.txt
# collects them.
STAGE := scripts/stage.sh
CI_JOBS ?= 4

test:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/stages.txt
	@STAGE_LOG=$(CURDIR)/$(BUILD)/stages.txt $(MAKE) --no-print-directory -j$(CI_JOBS) --keep-going ci-stages; \
	  status=$$?; \
	  echo "make test: stage, start, end, seconds, CPU seconds, exit status"; \
	  sort -k2 $(BUILD)/stages.txt | sed 's/^/make test:   /'; \
	  awk '{ cpu += $$5 } END { print "make test: " NR " stages, CPU " cpu " s" }' $(BUILD)/stages.txt; \
	  [ $$status -eq 0 ] || { echo "make test: FAIL, a stage failed or could not run"; exit 1; }
	@echo "make test: all stages finished"

# Start the long stages first
ci-stages: synth cases faults-units model-test lint geometry-check flow-check unit-readout unit-loop \
           unit-trigger-path unit-eth-bridge pins pack faults-netlist reset-loads

# generated geometry must match its generator
geometry-check:
	$(STAGE) geometry $(PYTHON) model/gen_geometry.py --check
	$(STAGE) pin-table $(PYTHON) scripts/gen_pins.py --check

model-test:
	$(STAGE) $@ $(PYTHON) -m pytest -p no:cacheprovider -q tests

# flow settings against the documented ones
flow-check:
	$(STAGE) $@ $(PYTHON) scripts/plant_faults.py check-flow

lint:
	@mkdir -p $(BUILD)
	$(STAGE) $@ verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module $(TOP) \
	  rtl/lint.vlt $(SIM_MODELS) $(SOURCES)

# every register without a reset loads all of its bits or none as a reset asserts
reset-loads:
	@mkdir -p $(BUILD)/reset_loads
	$(STAGE) $@-netlist yosys -q -l $(BUILD)/reset_loads/yosys.log -c syn/reset_loads.tcl
	$(STAGE) $@ $(PYTHON) scripts/check_reset_loads.py $(BUILD)/reset_loads/netlist.json \
	  --waivers syn/reset_loads_waivers.txt

# synthesis of the whole design, keyed to the content of its inputs
NETLIST := $(BUILD)/syn/$(TOP).json

synth:
	$(STAGE) $@ scripts/run_synth.sh

pins: synth
	$(STAGE) $@ $(PYTHON) scripts/check_pins.py $(NETLIST) $(LPF) --interface doc/interface.rst

pack: synth
	$(STAGE) $@ nextpnr-ecp5 $(DEVICE) --json $(NETLIST) --lpf $(LPF) --pre-pack syn/carry_chains.py --pack-only \
	  --log $(BUILD)/syn/pack.log
	$(STAGE) utilisation $(PYTHON) scripts/check_utilisation.py $(BUILD)/syn/pack.log --misses syn/known_misses.txt

sim: cases unit-trigger-path unit-eth-bridge unit-loop unit-readout

cases:
	$(STAGE) $@ tb/run_cases.sh -j 6

unit-trigger-path:
	$(STAGE) $@ tb/unit/run_trigger_path.sh

unit-eth-bridge:
	$(STAGE) $@ tb/unit/run_eth_bridge.sh

unit-loop:
	$(STAGE) $@ tb/unit/run_threshold_loop.sh

unit-readout:
	$(STAGE) $@ tb/unit/run_readout.sh -j 3

# planted faults, each of which a check must catch
# Only the pins detector reads the netlist, so the other rows run beside synthesis.
faults: faults-units faults-netlist

faults-units:
	$(STAGE) $@ tb/run_faults.sh --without-netlist

faults-netlist: synth
	$(STAGE) $@ tb/run_faults.sh --netlist-only

# full-size runs, outside CI
pnr: synth
	scripts/run_pnr.sh $(SEED)

pnr-seeds: synth
	scripts/run_pnr.sh $(SEEDS)

stats:
	$(PYTHON) -m sectortrig.stats

queue:
	$(PYTHON) -m sectortrig.queue

model:
	formal/run_murphi.sh

coverage:
	tb/run_coverage.sh

# unit figures against the unit table
resources:
	$(PYTHON) scripts/unit_resources.py

# smoke test on the synthesized netlist
netlist:
	tb/run_netlist.sh

# carry chain clean-up proved on the complete design, and a planted fault in it caught
carry-proof: synth
	$(PYTHON) scripts/prove_carry_chains.py
	$(PYTHON) scripts/prove_carry_chains.py --mutant join_after_constant_one --expect-fail

# four-state reset run under Icarus
reset-x:
	tb/run_reset_x.sh

# readout chain at 30 kHz and through a 200 ms stall, about 25 minutes on 2 cores
fulllength:
	tb/unit/run_full_length.sh -j 2

release: test pnr-seeds stats queue model coverage netlist carry-proof reset-x resources fulllength
	tb/run_cases.sh --full
	@echo "make release: all stages finished"

clean:
	rm -rf $(BUILD)/*
