# Encapsulation engine build and test

SHELL := /bin/bash
BUILD ?= build
VARIANTS := label overlay
SEEDS ?= 5 6 7 8
PYTHON ?= python3

.PHONY: test lint model-test unit tb $(addprefix tb-,$(VARIANTS)) synth pack pins resets mutants pnr crossings budgets rates scenarios model ooc coverage fourstate smoke formal release clean

# CI entry point
# The stages run four at a time, so CI stays near twenty minutes. Each stage
# writes its own build folder, and the planted faults need the synthesized
# netlist for their pin check.
CI_STAGES := lint model-test unit tb synth pack pins resets mutants

test:
	$(MAKE) --no-print-directory -j4 --output-sync=line $(CI_STAGES)
	@echo "make test: all stages passed"

mutants: | synth

# Lint every RTL file
lint:
	bash flow/lint.sh $(BUILD)/lint

# Reference model unit tests
model-test:
	cd model && $(PYTHON) -m pytest -q tests

# Unit testbenches
unit:
	bash flow/unit.sh $(BUILD)/unit

# Top-level testbench, short runs of each variant
# The core reset of ci lands between frames, and reset_core_third lands
# core resets across a frame start, where the receiver discards frames.
TB_CI_SCENARIOS := ci reset_core_third

tb: $(addprefix tb-,$(VARIANTS))

$(addprefix tb-,$(VARIANTS)): tb-%:
	status=0; for s in $(TB_CI_SCENARIOS); do \
	  bash tb/top/run.sh --variant $* --scenario $$s --build $(BUILD)/tb/$* || status=1; \
	done; exit $$status

# Synthesis of both variants
synth:
	for v in $(VARIANTS); do bash flow/synth.sh $$v 6 $(BUILD)/synth/$$v-6 & done; wait; \
	for v in $(VARIANTS); do test -s $(BUILD)/synth/$$v-6/encap.json || exit 1; done
	$(PYTHON) flow/compare_shell.py --synth $(BUILD)/synth/label-6 $(BUILD)/synth/overlay-6

# Packing for the device
pack: synth
	for v in $(VARIANTS); do bash flow/pnr.sh $(BUILD)/synth/$$v-6/encap.json $(BUILD)/pack/$$v 1 pack-only || exit 1; done

# Pin plan against the package
pins: synth
	$(PYTHON) flow/check_pins.py --lpf constraints/encap.lpf --netlist $(BUILD)/synth/label-6/encap.json
	$(PYTHON) flow/check_pins.py --lpf constraints/encap.lpf --netlist $(BUILD)/synth/overlay-6/encap.json

# Asynchronous sets and resets driven by registers only
resets: synth
	bash flow/async_resets_cases.sh $(BUILD)/resets
	$(PYTHON) flow/check_async_resets.py $(BUILD)/synth/label-6/encap.json $(BUILD)/synth/overlay-6/encap.json

# Planted faults must each be caught
mutants:
	$(PYTHON) flow/mutants.py run --build $(BUILD)/mutants

# Full place and route of both variants on four seeds, outside CI
pnr: synth
	bash flow/pnr_all.sh $(BUILD)/pnr "$(SEEDS)"

# Clock domain crossings of every routed run against the specification's table, outside CI
crossings:
	@runs="$(wildcard $(BUILD)/pnr/*-seed*)"; \
	test -n "$$runs" || { echo "crossings: no routed run under $(BUILD)/pnr"; exit 1; }; \
	$(PYTHON) flow/crossings.py $$runs

# External interface budgets of every routed run, outside CI
budgets:
	@runs="$(wildcard $(BUILD)/pnr/*-seed*)"; \
	test -n "$$runs" || { echo "budgets: no routed run under $(BUILD)/pnr"; exit 1; }; \
	$(PYTHON) flow/budgets.py $$runs

# Long top-level rate runs of both variants, outside CI
rates:
	bash tb/top/run_rates.sh $(BUILD)/rates

# Every top-level scenario of both variants on three testbench seeds, outside CI
TB_SEEDS ?= 1 2 3
scenarios:
	status=0; for s in $(TB_SEEDS); do \
	  SEED=$$s JOBS=2 bash tb/top/run_all.sh $(BUILD)/scenarios/seed$$s > $(BUILD)/scenarios-seed$$s.log 2>&1 & \
	done; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for s in $(TB_SEEDS); do tail -n 60 $(BUILD)/scenarios-seed$$s.log; done; exit $$status

# Protocol models, outside CI
model:
	bash model/murphi/run.sh $(BUILD)/murphi

# Four-state run of each variant in Icarus, outside CI
fourstate:
	status=0; for v in $(VARIANTS); do \
	  bash tb/top/run_icarus.sh --variant $$v --build $(BUILD)/fourstate/$$v || status=1; \
	done; exit $$status

# Synthesized netlist of each variant against the reference model, outside CI
smoke: synth
	SYNTH=$(BUILD)/synth bash flow/smoke.sh $(BUILD)/smoke

# Clock-crossing proofs and their planted faults, outside CI
formal:
	$(PYTHON) formal/run.py --build $(BUILD)/formal

# Units timed alone
ooc:
	bash flow/ooc_chain.sh
	bash flow/ooc_asm.sh

# Line coverage of the RTL from the unit and top-level testbenches, outside CI
coverage:
	bash flow/coverage.sh $(BUILD)/coverage

# Every full-size result of a release, outside CI
release:
	bash flow/release.sh $(BUILD)/release

clean:
	rm -rf $(BUILD)/*
