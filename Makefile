SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := test

BUILD ?= build
PYTHON ?= python3
TOP := darter_top
LPF := constraints/darter.lpf
SPEED ?= 8
SEED ?= 1
# HeAP, because with the anchored floorplan it closed proc_clk where the
# static placer did not (runs/pnr-grade8.md, sixth round).
PLACER ?= heap
# router1 or router2 (router2 takes --threads in PNR_ARGS).
ROUTER ?= router1
# anchor: the block RAMs and multipliers of each unit are fixed to a strip of
# the device by flow/anchor.py before placement; none: the placer alone.
FLOORPLAN ?= anchor
# Extra nextpnr options, e.g. --timing-allow-fail to keep the routed outputs
# of a run that misses its clocks.
PNR_ARGS ?=
RELEASE_SEEDS := 1 2 3 4

RTL_PKGS := $(sort $(shell grep -l "^package" rtl/*.sv))
RTL := $(RTL_PKGS) $(filter-out $(RTL_PKGS),$(sort $(wildcard rtl/*.sv)))
PRIMS := $(sort $(wildcard sim/prims/*.v))
UNIT_BENCHES := $(filter-out tb/top/run.sh tb/xcheck/run.sh,$(sort $(wildcard tb/*/run.sh)))

# Stage folders are named by the content of their inputs and the tool
# versions, so a fresh checkout reuses a result only when nothing changed.
hash = $(shell (cat $(1); $(2)) | sha256sum | cut -c1-16)
SYNTH_KEY := $(call hash,$(RTL) $(PRIMS) flow/synth.sh flow/lut_map.ys flow/chain_ends.py flow/unit_utilization.py,yosys -V)
SYNTH_DIR := $(BUILD)/synth/$(SYNTH_KEY)
NETLIST := $(SYNTH_DIR)/$(TOP).json
ANCHOR_KEY := $(call hash,flow/anchor.py,echo $(SYNTH_KEY))
ifeq ($(FLOORPLAN),anchor)
PNR_NETLIST := $(SYNTH_DIR)/anchored-$(ANCHOR_KEY).json
else ifeq ($(FLOORPLAN),none)
PNR_NETLIST := $(NETLIST)
else
$(error FLOORPLAN must be anchor or none)
endif
PNR_KEY := $(call hash,$(LPF) flow/pnr.sh $(if $(filter anchor,$(FLOORPLAN)),flow/anchor.py),echo $(SYNTH_KEY) $(SPEED) $(PLACER) $(ROUTER) $(FLOORPLAN) $(PNR_ARGS); nextpnr-ecp5 --version 2>&1)
PNR_DIR := $(BUILD)/pnr/$(PNR_KEY)

.PHONY: test test-model test-flow test-units test-top lint synth crossings chain-equiv pnr pnr-smoke release units clean ci mutants gate gate-top xcheck coverage

# TESTS
test: lint test-model test-flow test-units test-top

test-model:
	$(PYTHON) -m pytest -q tests/model

test-flow:
	$(PYTHON) -m pytest -q tests/flow

BENCH_TARGETS := $(patsubst tb/%/run.sh,bench-%,$(UNIT_BENCHES))

test-units: $(BENCH_TARGETS)
	@test -n "$(UNIT_BENCHES)" || { echo "no unit benches found"; exit 1; }

bench-%:
	bash tb/$*/run.sh > $(BUILD)/bench-$*.log 2>&1 || { tail -40 $(BUILD)/bench-$*.log; exit 1; }
	@tail -1 $(BUILD)/bench-$*.log

test-top:
	bash tb/top/run.sh $(BUILD)/tb_top

lint:
	verilator --lint-only -Wall -Wno-fatal --timing -Isim/prims flow/lint.vlt $(RTL) $(PRIMS) --top-module $(TOP) 2>&1 | tee $(BUILD)/lint.log
	$(PYTHON) flow/check_lint.py $(BUILD)/lint.log

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST):
	bash flow/synth.sh $(SYNTH_DIR) $(TOP) $(RTL)
	@cat $(SYNTH_DIR)/units.txt

# Every clock-domain crossing of the synthesized netlist, each through a
# synchronizer or in flow/crossings_allowed.txt with its reason.
crossings: $(NETLIST)
	$(PYTHON) flow/crossings.py $(NETLIST) --allow flow/crossings_allowed.txt > $(SYNTH_DIR)/crossings.txt

# Proof that the carry-chain rewrite kept the netlist's function, about an
# hour and 8 GB for the whole image.
chain-equiv: $(NETLIST)
	$(PYTHON) flow/chain_equiv.py $(SYNTH_DIR)/$(TOP).raw.json $(NETLIST) --top $(TOP) --work $(SYNTH_DIR)/equiv

units:
	bash flow/units.sh $(BUILD)/units

# PLACE AND ROUTE
# Every seed's run is recorded whatever its outcome. The verdict is taken
# from the reports, so a release shows all four seeds.
pnr: $(PNR_DIR)/s$(SEED)/report.txt
	$(PYTHON) flow/pnr_report.py --verdict $(PNR_DIR)/s$(SEED)

$(SYNTH_DIR)/anchored-$(ANCHOR_KEY).json: $(NETLIST)
	tmp=$@.$$$$.tmp; $(PYTHON) flow/anchor.py $(NETLIST) $$tmp --report $(SYNTH_DIR)/anchor-$(ANCHOR_KEY).txt; mv $$tmp $@

$(PNR_DIR)/s%/report.txt: $(PNR_NETLIST)
	bash flow/pnr.sh $(PNR_NETLIST) $(LPF) $(PNR_DIR)/s$* $* $(SPEED) $(PLACER) $(ROUTER) $(PNR_ARGS)
	$(PYTHON) flow/pnr_report.py $(PNR_DIR)/s$* > $@.tmp
	mv $@.tmp $@

# Packing check for CI: synthesis packed for the device and checked against
# its resources. Place and route take over an hour at this fill, so they run
# only in the pnr and release targets.
pnr-smoke: $(NETLIST)
	mkdir -p $(PNR_DIR)/pack
	nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --json $(NETLIST) --lpf $(LPF) --pack-only -q -l $(PNR_DIR)/pack/pack.log
	$(PYTHON) flow/fit_check.py $(PNR_DIR)/pack/pack.log

# GATE LEVEL AND FOUR-STATE RUNS
gate:
	bash tb/gate/cells.sh $(BUILD)/gate/cells
	bash flow/gate_sim.sh link $(BUILD)/gate/link
	bash flow/gate_sim.sh engine $(BUILD)/gate/engine
	bash flow/gate_sim.sh tracker $(BUILD)/gate/tracker

gate-top:
	bash flow/gate_sim.sh top $(BUILD)/gate/top

xcheck: gate-top
	bash tb/xcheck/run.sh $(BUILD)/gate/xcheck

coverage:
	bash tb/top/coverage.sh $(BUILD)/coverage 90

release: test coverage gate xcheck chain-equiv $(foreach s,$(RELEASE_SEEDS),$(PNR_DIR)/s$(s)/report.txt)
	$(PYTHON) flow/release_summary.py --committed $(SEED) $(foreach s,$(RELEASE_SEEDS),$(PNR_DIR)/s$(s))

# Planted faults of tests/cases/mutants.csv, each run on a copy of the tree.
mutants:
	$(PYTHON) flow/mutants.py run --work $(abspath $(BUILD))/mutants --jobs 3

ci: test mutants synth crossings pnr-smoke

clean:
	rm -rf $(BUILD)/*
