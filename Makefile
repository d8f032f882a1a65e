# Mastiff build and test

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci
export TMPDIR := /tmp

BUILD := build
TOP   := mastiff_top
LPF   := constraints/mastiff.lpf
DEVICE := --85k --package CABGA381 --speed 8

# Seed of record and the three others that the release runs
SEED  := 2
SEEDS := $(SEED) 1 3 4
SEED_JOBS ?= 2

PACKAGES := rtl/pkg/mastiff_pkg.sv $(filter-out rtl/pkg/mastiff_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL      := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
MODELS   := sim/ecp5_models.sv
UNIT_TESTS := $(sort $(wildcard tb/unit/*))
STAMP    := flow/stamp.sh

.PHONY: ci mutants lint test unit-tests model-tests flow-tests top-tests synth pack pnr seeds unit-use model full full-prep clean $(FULL_PARTS)

ci: lint test synth pack
	python3 flow/check_crossings.py $(BUILD)/pack --design $(BUILD)/pack/packed.json --no-timing

# Lint the whole design with the primitive models
lint:
	@echo "lint: verilator on $(words $(RTL)) RTL files"
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module $(TOP) flow/lint.vlt $(MODELS) $(RTL)
	@echo "lint: clean"

test: unit-tests model-tests flow-tests top-tests mutants

# Simulators and parallel jobs; CI runs the unit tests in Verilator only
UNIT_SIM ?= all
JOBS     ?= 6
LOGS     := $(BUILD)/logs

# Run every unit testbench side by side; a unit folder without run.sh counts as a failure
unit-tests:
	@for unit in $(UNIT_TESTS); do test -x $$unit/run.sh || { echo "unit test: $$unit has no run.sh"; exit 1; }; done
	@echo "unit tests: $(UNIT_TESTS) in $(UNIT_SIM)"
	printf '%s\n' $(UNIT_TESTS) | xargs -P $(JOBS) -I{} sh -c \
	  'flow/run_logged.sh "unit test {}" $(LOGS)/$$(basename {}).log {}/run.sh $(UNIT_SIM)'
	@echo "unit tests: model self-tests"
	flow/run_logged.sh "model self-tests" $(LOGS)/selftest.log tb/models/selftest/run.sh $(if $(filter all,$(UNIT_SIM)),both,$(UNIT_SIM))

model-tests:
	$(MAKE) -C model test
	$(MAKE) -C model/spec_tests

# Check the pins, and check that the pin check catches a wrong ball
flow-tests:
	python3 flow/check_pins.py $(LPF)
	@echo "flow test: pin check on tests/cases/pins_bad.lpf must fail"
	@if python3 flow/check_pins.py $(LPF) tests/cases/pins_bad.lpf; then \
	  echo "flow test: FAIL, wrong ball not caught"; exit 1; \
	else echo "flow test: PASS, wrong ball caught"; fi
	@echo "flow test: hold check on tests/cases/hold_bad must fail"
	@if python3 flow/check_hold.py tests/cases/hold_bad; then \
	  echo "flow test: FAIL, short path not caught"; exit 1; \
	else echo "flow test: PASS, short path caught"; fi
	@echo "flow test: stamp reruns on content, not dates"
	flow/test_stamp.sh $(BUILD)/flow-tests

# Short top-level cases listed by the testbench, side by side after one shared build
top-tests:
	@test -f tb/top/ci_cases.txt || { echo "top tests: tb/top/ci_cases.txt missing"; exit 1; }
	grep -v '^#' tb/top/ci_cases.txt | xargs -P $(JOBS) -I{} \
	  flow/run_logged.sh "top test {}" $(LOGS)/top-{}.log tb/top/run.sh {}
	flow/run_logged.sh "testbench planted faults" $(LOGS)/plant.log tb/top/plant.sh

# Planted faults in the design and constraints must each be caught
mutants:
	python3 flow/mutate.py run --work $(BUILD)/mutants

# Synthesize into build/synth
synth:
	@mkdir -p $(BUILD)/synth
	@printf '%s\n' $(MODELS) $(RTL) > $(BUILD)/synth/sources.f
	$(STAMP) $(BUILD)/synth/synth.stamp $(BUILD)/synth/sources.f $(MODELS) $(RTL) flow/synth.ys -- \
	  yosys -q -l $(BUILD)/synth/yosys.log -s flow/synth.ys
	@grep -A40 "=== $(TOP) ===" $(BUILD)/synth/utilization.txt | grep -E "LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_IO|EHXPLLL|MULT" || true

# Pack for the device
pack: synth
	@mkdir -p $(BUILD)/pack
	$(STAMP) $(BUILD)/pack/pack.stamp $(BUILD)/synth/mastiff_top.json $(LPF) -- \
	  nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/mastiff_top.json --lpf $(LPF) --pack-only \
	    --write $(BUILD)/pack/packed.json --log $(BUILD)/pack/nextpnr.log
	python3 flow/check_ioff.py $(BUILD)/pack/packed.json

# Resource use per unit, from a synthesis that keeps the hierarchy
unit-use:
	@mkdir -p $(BUILD)/unituse
	@printf '%s\n' $(MODELS) $(RTL) > $(BUILD)/unituse/sources.f
	$(STAMP) $(BUILD)/unituse/unituse.stamp $(BUILD)/unituse/sources.f $(MODELS) $(RTL) flow/unit_use.ys -- \
	  yosys -q -l $(BUILD)/unituse/yosys.log -s flow/unit_use.ys
	python3 flow/unit_use.py $(BUILD)/unituse/hierarchy.json $(BUILD)/unituse/unit_use.rst

# Place and route with the committed seed
pnr: synth
	flow/pnr.sh $(BUILD)/pnr/seed$(SEED) $(SEED)

# The committed seed and three others
seeds: synth
	printf '%s\n' $(SEEDS) | xargs -P $(SEED_JOBS) -I{} sh -c 'flow/pnr.sh $(BUILD)/pnr/seed{} {} || echo "seeds: seed {} failed"'
	python3 flow/check_timing.py --summary $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s)/report.json)
	@for s in $(SEEDS); do echo "seeds: hold, seed $$s: $$(tail -n 1 $(BUILD)/pnr/seed$$s/hold.txt 2>/dev/null || echo missing)"; done
	@for s in $(SEEDS); do grep -q "^hold: [0-9]* passed, 0 failed" $(BUILD)/pnr/seed$$s/hold.txt || { echo "seeds: hold FAILED or missing on seed $$s"; exit 1; }; done

model:
	$(MAKE) -C murphi

# Release runs outside CI, side by side, each into its own log: both simulators, every seed, coverage,
# the four-state and netlist runs, the full-size case, the long top-level cases and the ordering models
FULL_PARTS := full-ci full-seeds full-fourstate full-coverage full-netlist full-size full-cases full-churn full-model full-use

full:
	@echo "full: $(FULL_PARTS), logs in $(LOGS)/full-*.log"
	@$(MAKE) -k -j $(words $(FULL_PARTS)) $(FULL_PARTS); status=$$?; \
	  echo "full: summary"; grep -h "^full-[a-z]*: \(passed\|FAILED\)" $(LOGS)/full-summary-*.txt; \
	  exit $$status

# Build the shared inputs once before the parts start
full-prep: synth
	@mkdir -p $(LOGS)
	$(MAKE) -C model

full-ci: full-prep
	@flow/run_logged.sh $@ $(LOGS)/$@.log $(MAKE) ci UNIT_SIM=all | tee $(LOGS)/full-summary-ci.txt

full-seeds: full-prep
	@flow/run_logged.sh $@ $(LOGS)/$@.log $(MAKE) seeds SEED_JOBS=4 | tee $(LOGS)/full-summary-seeds.txt

full-fourstate: full-prep
	@flow/run_logged.sh $@ $(LOGS)/$@.log tb/top/run.sh vlan_padded icarus | tee $(LOGS)/full-summary-fourstate.txt

full-coverage: full-prep
	@flow/run_logged.sh $@ $(LOGS)/$@.log tb/top/coverage.sh | tee $(LOGS)/full-summary-coverage.txt

full-netlist: full-prep
	@flow/run_logged.sh $@ $(LOGS)/$@.log tb/top/run.sh vlan_padded verilator --netlist | tee $(LOGS)/full-summary-netlist.txt

full-size: full-prep
	@flow/run_logged.sh $@ $(LOGS)/$@.log tb/top/run.sh full verilator | tee $(LOGS)/full-summary-size.txt

full-model: full-prep
	@flow/run_logged.sh $@ $(LOGS)/$@.log $(MAKE) model | tee $(LOGS)/full-summary-model.txt

full-cases: full-prep
	@flow/run_logged.sh $@ $(LOGS)/$@.log tb/top/run_list.sh tb/top/full_cases.txt $(LOGS) $(JOBS) \
	  | tee $(LOGS)/full-summary-cases.txt

full-churn: full-prep
	@flow/run_logged.sh $@ $(LOGS)/$@.log $(MAKE) -C model churn | tee $(LOGS)/full-summary-churn.txt

full-use: full-prep
	@flow/run_logged.sh $@ $(LOGS)/$@.log $(MAKE) unit-use | tee $(LOGS)/full-summary-use.txt

clean:
	rm -rf $(BUILD)/synth $(BUILD)/unituse $(BUILD)/pack $(BUILD)/pnr $(BUILD)/flow-tests
