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

.PHONY: test synth-checks lint model-test geometry-check flow-check pins synth pack sim faults pnr pnr-seeds \
        release stats queue model coverage netlist carry-proof reset-x resources fulllength clean

# CI
# The simulations do not need the netlist, so they run beside synthesis and its checks.
test: geometry-check model-test flow-check lint
	$(MAKE) -j2 -Oline synth-checks sim
	@echo "make test: all stages finished"

synth-checks: synth
	$(MAKE) pins pack faults

# generated geometry must match its generator
geometry-check:
	$(PYTHON) model/gen_geometry.py --check
	$(PYTHON) scripts/gen_pins.py --check

model-test:
	$(PYTHON) -m pytest -p no:cacheprovider -q tests

# flow settings against the documented ones
flow-check:
	$(PYTHON) scripts/plant_faults.py check-flow

lint:
	@mkdir -p $(BUILD)
	verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module $(TOP) \
	  rtl/lint.vlt $(SIM_MODELS) $(SOURCES)

# synthesis of the whole design, keyed to the content of its inputs
NETLIST := $(BUILD)/syn/$(TOP).json

synth:
	scripts/run_synth.sh

pins: synth
	$(PYTHON) scripts/check_pins.py $(NETLIST) $(LPF) --interface doc/interface.rst

pack: synth
	nextpnr-ecp5 $(DEVICE) --json $(NETLIST) --lpf $(LPF) --pre-pack syn/carry_chains.py --pack-only \
	  --log $(BUILD)/syn/pack.log
	$(PYTHON) scripts/check_utilisation.py $(BUILD)/syn/pack.log --misses syn/known_misses.txt

sim:
	tb/run_cases.sh -j 8
	tb/unit/run_trigger_path.sh
	tb/unit/run_eth_bridge.sh
	tb/unit/run_threshold_loop.sh
	tb/unit/run_readout.sh -j 4

# planted faults, each of which a check must catch
faults: synth
	tb/run_faults.sh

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
