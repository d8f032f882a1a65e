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

# Unit test simulators, and parallel jobs: one per core, at most twelve
UNIT_SIM ?= all
JOBS     ?= $(shell cores=$$(nproc 2> /dev/null || echo 4); echo $$(( cores < 12 ? cores : 12 )))
LOGS     := $(BUILD)/logs

# Stages, each with its own log and result in build/logs
UNITS        := $(notdir $(UNIT_TESTS))
TOP_CASES    := $(shell grep -v '^#' tb/top/ci_cases.txt 2> /dev/null)
PLANTS       := $(shell tb/top/plant.sh --list 2> /dev/null | cut -d' ' -f1)
VERILATOR_PLANTS := $(shell tb/top/plant.sh --list 2> /dev/null | awk '$$2 == "verilator" { print $$1 }')
MUTANTS      := $(shell awk -F'\t' 'NR > 1 { print $$1 }' tests/mutations.tsv 2> /dev/null)
UNIT_STAGES  := $(addprefix unit-,$(UNITS))
TOP_STAGES   := $(addprefix top-,$(TOP_CASES))
PLANT_STAGES := $(addprefix plant-,$(PLANTS))
MUTANT_STAGES := $(addprefix mutant-,$(MUTANTS))

# Builds that others wait for come first, then the longest, so that the stages end together
TEST_STAGES := model-build top-build $(MUTANT_STAGES) $(UNIT_STAGES) selftest flow-tests model-test model-spec \
  $(TOP_STAGES) $(PLANT_STAGES)
CI_STAGES   := synth pack crossings lint $(TEST_STAGES)

.PHONY: ci test unit-tests model-tests top-tests mutants lint flow-tests synth pack crossings pnr seeds unit-use \
  model full full-prep clean selftest model-build model-test model-spec top-build \
  $(UNIT_STAGES) $(TOP_STAGES) $(PLANT_STAGES) $(MUTANT_STAGES)

# Run stages side by side, go on past a failure, and summarize. A stage with no result counts as failed.
define run-stages
@test -n "$(UNITS)" || { echo "$(1): FAIL, no unit testbenches in tb/unit"; exit 1; }
@test -n "$(TOP_CASES)" || { echo "$(1): FAIL, no cases in tb/top/ci_cases.txt"; exit 1; }
@test -n "$(PLANTS)" || { echo "$(1): FAIL, tb/top/plant.sh lists no planted faults"; exit 1; }
@test -n "$(MUTANTS)" || { echo "$(1): FAIL, tests/mutations.tsv has no rows"; exit 1; }
@mkdir -p $(LOGS)
@rm -f $(foreach stage,$(2),$(LOGS)/$(stage).result)
@echo "$(1): $(words $(2)) stages, $(JOBS) at a time, logs in $(LOGS)"
@start=$$(date +%s); status=0; \
  $(MAKE) -k -j $(JOBS) --no-print-directory $(2) || status=$$?; \
  echo "$(1): summary after $$(( $$(date +%s) - start )) s"; \
  passed=0; failed=0; \
  for stage in $(2); do \
    if grep -qs ": passed in" $(LOGS)/$$stage.result; then passed=$$((passed + 1)); \
    else failed=$$((failed + 1)); fi; \
    sed 's/^/  /' $(LOGS)/$$stage.result 2> /dev/null || echo "  $$stage: not run"; \
  done; \
  echo "$(1): $$passed passed, $$failed failed"; \
  [ $$status = 0 ] && [ $$failed = 0 ]
endef

ci:
	$(call run-stages,ci,$(CI_STAGES))

test:
	$(call run-stages,test,$(TEST_STAGES))

unit-tests:
	$(call run-stages,unit-tests,$(UNIT_STAGES) selftest)

model-tests:
	$(call run-stages,model-tests,model-build model-test model-spec)

top-tests:
	$(call run-stages,top-tests,model-build top-build $(TOP_STAGES) $(PLANT_STAGES))

mutants:
	$(call run-stages,mutants,$(MUTANT_STAGES))

# Lint the whole design with the primitive models
lint:
	@flow/run_logged.sh "lint of $(words $(RTL)) RTL files" $(LOGS)/lint.log \
	  verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module $(TOP) flow/lint.vlt $(MODELS) $(RTL)

# Unit testbenches, in Verilator only in CI
$(UNIT_STAGES): unit-%:
	@flow/run_logged.sh "unit test $*" $(LOGS)/$@.log tb/unit/$*/run.sh $(UNIT_SIM)

selftest:
	@flow/run_logged.sh "model self-tests" $(LOGS)/$@.log \
	  tb/models/selftest/run.sh $(if $(filter all,$(UNIT_SIM)),both,$(UNIT_SIM))

# Build the reference model once, four files at a time, because every top-level case waits for it
model-build:
	@flow/run_logged.sh "model build" $(LOGS)/$@.log $(MAKE) -C model -j 4

model-test: model-build
	@flow/run_logged.sh "model tests" $(LOGS)/$@.log $(MAKE) -C model test

# Specification tests link the model built above
model-spec: model-build
	@flow/run_logged.sh "model specification tests" $(LOGS)/$@.log \
	  $(MAKE) -C model/spec_tests MODEL_DIR=$(CURDIR)/$(BUILD)/model

# Check the pins, and check that the pin check catches a wrong ball
flow-tests:
	@flow/run_logged.sh "flow tests" $(LOGS)/$@.log $(MAKE) --no-print-directory flow-checks

.PHONY: flow-checks
IO_PATHS_LPF := tests/cases/io_paths_good/pins.lpf
flow-checks:
	python3 flow/check_pins.py $(LPF)
	@echo "flow test: pin check on tests/cases/pins_bad.lpf must fail"
	@if python3 flow/check_pins.py $(LPF) tests/cases/pins_bad.lpf; then \
	  echo "flow test: FAIL, wrong ball not caught"; exit 1; \
	else echo "flow test: PASS, wrong ball caught"; fi
	@echo "flow test: hold check on tests/cases/hold_bad must fail"
	@if python3 flow/check_hold.py tests/cases/hold_bad; then \
	  echo "flow test: FAIL, short path not caught"; exit 1; \
	else echo "flow test: PASS, short path caught"; fi
	@echo "flow test: I/O path figures of tests/cases/io_paths_good"
	@mkdir -p $(BUILD)/flow-tests
	python3 flow/io_paths.py --lpf $(IO_PATHS_LPF) tests/cases/io_paths_good | tee $(BUILD)/flow-tests/io_paths_good.txt
	@grep -q "quad-SPI output enable to pad tristates  *1 pins  *1 connections   1.60 to  1.70 ns" \
	  $(BUILD)/flow-tests/io_paths_good.txt || { echo "flow test: FAIL, output enable figure wrong"; exit 1; }
	@grep -q "RGMII receive IDDRX1F outputs to fabric registers  *1 pins  *2 connections   1.20 to  1.70 ns" \
	  $(BUILD)/flow-tests/io_paths_good.txt || { echo "flow test: FAIL, receive figure behind the LUT missing"; exit 1; }
	@echo "flow test: PASS, I/O path figures read"
	@for bad in truncated:"cannot parse" missing:"no timed connection at qspi_pins.0..pad.T"; do \
	  folder=tests/cases/io_paths_$${bad%%:*}; reason=$${bad#*:}; \
	  echo "flow test: I/O path figures of $$folder must fail"; \
	  if python3 flow/io_paths.py --lpf $(IO_PATHS_LPF) $$folder > $(BUILD)/flow-tests/io_paths_bad.txt; then \
	    echo "flow test: FAIL, $$folder not caught"; exit 1; \
	  elif grep -q "FAIL, .*$$reason" $(BUILD)/flow-tests/io_paths_bad.txt; then \
	    echo "flow test: PASS, $$folder caught: $$(tail -n 1 $(BUILD)/flow-tests/io_paths_bad.txt)"; \
	  else echo "flow test: FAIL, $$folder failed for another reason"; cat $(BUILD)/flow-tests/io_paths_bad.txt; exit 1; fi; \
	done
	@echo "flow test: stamp reruns on content, not dates"
	flow/test_stamp.sh $(BUILD)/flow-tests

# Build the top-level simulator once for the cases and the planted faults
top-build:
	@flow/run_logged.sh "top-level Verilator build" $(LOGS)/$@.log tb/top/run.sh --build-only verilator

# Short top-level cases listed by the testbench
$(TOP_STAGES): top-%: model-build top-build
	@flow/run_logged.sh "top test $*" $(LOGS)/$@.log tb/top/run.sh $*

# Planted faults in the testbench checks. Those in Verilator wait for its build, and one in Icarus builds its own.
$(PLANT_STAGES): plant-%: model-build
	@flow/run_logged.sh "planted fault $*" $(LOGS)/$@.log tb/top/plant.sh $*

$(addprefix plant-,$(VERILATOR_PLANTS)): top-build

# Planted faults in the design and constraints, each in its own copy of the tree
$(MUTANT_STAGES): mutant-%:
	@flow/run_logged.sh "design mutant $*" $(LOGS)/$@.log python3 flow/mutate.py run --work $(BUILD)/mutants --only $*

# Synthesize into build/synth
synth:
	@mkdir -p $(BUILD)/synth
	@printf '%s\n' $(MODELS) $(RTL) > $(BUILD)/synth/sources.f
	@flow/run_logged.sh synthesis $(LOGS)/$@.log \
	  $(STAMP) $(BUILD)/synth/synth.stamp $(BUILD)/synth/sources.f $(MODELS) $(RTL) flow/synth.ys -- \
	  yosys -q -l $(BUILD)/synth/yosys.log -s flow/synth.ys
	@grep -A40 "=== $(TOP) ===" $(BUILD)/synth/utilization.txt | grep -E "LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_IO|EHXPLLL|MULT" || true

# Pack for the device
pack: synth
	@mkdir -p $(BUILD)/pack
	@flow/run_logged.sh packing $(LOGS)/$@.log sh -c '\
	  $(STAMP) $(BUILD)/pack/pack.stamp $(BUILD)/synth/mastiff_top.json $(LPF) -- \
	    nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/mastiff_top.json --lpf $(LPF) --pack-only \
	      --write $(BUILD)/pack/packed.json --log $(BUILD)/pack/nextpnr.log && \
	  python3 flow/check_ioff.py $(BUILD)/pack/packed.json'

# Structural clock-crossing check of the packed netlist
crossings: pack
	@flow/run_logged.sh "crossing check" $(LOGS)/$@.log \
	  python3 flow/check_crossings.py $(BUILD)/pack --design $(BUILD)/pack/packed.json --no-timing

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
	python3 flow/io_paths.py $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s)) | tee $(BUILD)/pnr/io_paths.txt

model:
	$(MAKE) -C murphi

# Release runs outside CI, side by side, each into its own log: both simulators, every seed, coverage,
# the four-state and netlist runs, the full-size case, the long top-level cases and the ordering models
FULL_PARTS := full-ci full-seeds full-fourstate full-coverage full-netlist full-size full-cases full-churn full-model full-use
.PHONY: $(FULL_PARTS)

# The parts share the machine, so each keeps to six jobs
FULL_JOBS ?= 6

full:
	@echo "full: $(FULL_PARTS), logs in $(LOGS)/full-*.log"
	@$(MAKE) -k -j $(words $(FULL_PARTS)) $(FULL_PARTS) JOBS=$(FULL_JOBS); status=$$?; \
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
