SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := test

BUILD ?= build
PYTHON ?= python3
TOP := darter_top

# GRADE
# The speed grade sets the processing PLL, the proc_clk constraint and the
# nextpnr speed. Results that depend on it go under $(GRADE_DIR).
GRADE ?= 8
ifeq ($(filter 7 8,$(GRADE)),)
$(error GRADE must be 7 or 8)
endif
SPEED ?= $(GRADE)
GRADE_DIR := $(BUILD)/grade$(GRADE)
# The shared LPF has the pins and every clock but proc_clk, whose line is in
# the grade's own file. Both come from flow/pinplan.py.
LPF_SOURCES := constraints/darter.lpf constraints/grade$(GRADE).lpf
LPF := $(GRADE_DIR)/darter.lpf

SEED ?= 1
# HeAP, because with the anchored floorplan it closed proc_clk where the
# static placer did not (runs/pnr-grade8.md, sixth round).
PLACER ?= heap
# router1 or router2 (router2 takes --threads in PNR_ARGS).
ROUTER ?= router1
# anchor: the block RAMs and multipliers of each unit are fixed to a strip of
# the device by flow/anchor.py before placement; none: the placer alone.
FLOORPLAN ?= anchor
# Extra nextpnr options for trial runs. A release takes none.
PNR_ARGS ?=
RELEASE_SEEDS := 1 2 3 4

RTL_PKGS := $(sort $(shell grep -l "^package" rtl/*.sv))
RTL := $(RTL_PKGS) $(filter-out $(RTL_PKGS),$(sort $(wildcard rtl/*.sv)))
PRIMS := $(sort $(wildcard sim/prims/*.v))
UNIT_BENCHES := $(filter-out tb/top/run.sh tb/xcheck/run.sh,$(sort $(wildcard tb/*/run.sh)))

# Stage folders are named by the content of their inputs and the tool
# versions, so a fresh checkout reuses a result only when nothing changed.
hash = $(shell (cat $(1); $(2)) | sha256sum | cut -c1-16)
SYNTH_KEY := $(call hash,$(RTL) $(PRIMS) flow/synth.sh flow/ff_map.ys flow/lut_map.ys flow/chain_ends.py flow/unit_utilization.py,yosys -V; echo grade $(GRADE))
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
# Placement and routing are separate stages, so a placement is kept when a
# routing run is cut short and the routing starts again from it.
PLACE_KEY := $(call hash,$(LPF_SOURCES) flow/place.sh $(if $(filter anchor,$(FLOORPLAN)),flow/anchor.py),echo $(SYNTH_KEY) $(SPEED) $(PLACER) $(FLOORPLAN) $(PNR_ARGS); nextpnr-ecp5 --version 2>&1)
PLACE_DIR := $(BUILD)/place/$(PLACE_KEY)
PNR_KEY := $(call hash,flow/pnr.sh flow/route_clocks.py,echo $(PLACE_KEY) $(ROUTER))
PNR_DIR := $(BUILD)/pnr/$(PNR_KEY)

.PHONY: test test-model test-flow test-units test-top lint synth crossings shared-logic crossing-delays chain-equiv place pnr pnr-smoke \
	release release-steps full-length units clean ci mutants gate gate-top xcheck coverage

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
	mkdir -p $(BUILD)
	bash tb/$*/run.sh > $(BUILD)/bench-$*.log 2>&1 || { tail -40 $(BUILD)/bench-$*.log; exit 1; }
	@tail -1 $(BUILD)/bench-$*.log

test-top:
	GRADE=$(GRADE) bash tb/top/run.sh $(GRADE_DIR)/tb_top

# The image with the noise field (NOISE = 1) is linted as well.
lint:
	mkdir -p $(GRADE_DIR)
	verilator --lint-only -Wall -Wno-fatal --timing -Isim/prims flow/lint.vlt $(RTL) $(PRIMS) --top-module $(TOP) \
	  -GGRADE=$(GRADE) 2>&1 | tee $(GRADE_DIR)/lint.log
	$(PYTHON) flow/check_lint.py $(GRADE_DIR)/lint.log
	verilator --lint-only -Wall -Wno-fatal --timing -Isim/prims flow/lint.vlt $(RTL) $(PRIMS) --top-module $(TOP) \
	  -GGRADE=$(GRADE) -GNOISE=1 2>&1 | tee $(GRADE_DIR)/lint_noise.log
	$(PYTHON) flow/check_lint.py $(GRADE_DIR)/lint_noise.log

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST):
	bash flow/synth.sh $(SYNTH_DIR) $(TOP) $(GRADE) $(RTL)
	@cat $(SYNTH_DIR)/units.txt

# Every clock-domain crossing of the synthesized netlist, each through a
# synchronizer or in flow/crossings_allowed.txt with its reason.
crossings: $(NETLIST)
	$(PYTHON) flow/crossings.py $(NETLIST) --allow flow/crossings_allowed.txt --json $(SYNTH_DIR)/crossings.json \
	  > $(SYNTH_DIR)/crossings.txt

# Logic that synthesis shares between units on the engine bins, which must be
# none now that each unit takes its own registered copy of them.
SHARED_UNITS := $(foreach k,0 1 2,--unit 'g_sector[$(k)].estimator_unit' --unit 'g_sector[$(k)].tracker_unit')
SHARED_SOURCES := --source bin_index $(foreach k,0 1 2,$(foreach u,estimator tracker,--source 'g_sector[$(k)].$(u)_bin_index'))

shared-logic: $(NETLIST)
	$(PYTHON) flow/shared_logic.py $(NETLIST) $(SHARED_UNITS) $(SHARED_SOURCES) | tee $(SYNTH_DIR)/shared-logic.txt

# Routed delay of every crossing group of the committed seed against its bound.
crossing-delays: crossings $(PNR_DIR)/s$(SEED)/nextpnr.status
	$(PYTHON) flow/crossing_delays.py $(SYNTH_DIR)/crossings.json $(PNR_DIR)/s$(SEED)/report.json \
	  $(PNR_DIR)/s$(SEED)/pnr.log --sdf $(PNR_DIR)/s$(SEED)/routed.sdf $(if $(filter anchor,$(FLOORPLAN)),--anchor-plan) \
	  | tee $(PNR_DIR)/s$(SEED)/crossing-delays.txt

# Proof that the carry-chain rewrite kept the netlist's function, about an
# hour and 8 GB for the whole image.
chain-equiv: $(NETLIST)
	$(PYTHON) flow/chain_equiv.py $(SYNTH_DIR)/$(TOP).raw.json $(NETLIST) --top $(TOP) --work $(SYNTH_DIR)/equiv

units:
	bash flow/units.sh $(BUILD)/units

# PLACE AND ROUTE
# flow/pnr.sh records every seed's outcome and exits 0, so a failing seed
# never stops the others. The verdict is taken from the reports.
pnr: $(PNR_DIR)/s$(SEED)/nextpnr.status
	$(PYTHON) flow/pnr_report.py --verdict $(PNR_DIR)/s$(SEED) | tee $(PNR_DIR)/s$(SEED)/report.txt

$(SYNTH_DIR)/anchored-$(ANCHOR_KEY).json: $(NETLIST)
	tmp=$@.$$$$.tmp; $(PYTHON) flow/anchor.py $(NETLIST) $$tmp --report $(SYNTH_DIR)/anchor-$(ANCHOR_KEY).txt; mv $$tmp $@

# The joined LPF is order-only, because PNR_KEY already holds its sources'
# content, and a new file date alone must not start place and route again.
$(LPF): $(LPF_SOURCES)
	mkdir -p $(@D)
	cat $(LPF_SOURCES) > $@

# A placement outlives the make that needed it, as routing is the longer stage.
.PRECIOUS: $(PLACE_DIR)/s%/place.status

place: $(foreach s,$(RELEASE_SEEDS),$(PLACE_DIR)/s$(s)/place.status)

$(PLACE_DIR)/s%/place.status: $(PNR_NETLIST) | $(LPF)
	bash flow/place.sh $(PNR_NETLIST) $(LPF) $(PLACE_DIR)/s$* $* $(SPEED) $(PLACER) $(PNR_ARGS)

$(PNR_DIR)/s%/nextpnr.status: $(PLACE_DIR)/s%/place.status
	bash flow/pnr.sh $(PLACE_DIR)/s$* $(PNR_DIR)/s$* $* $(SPEED) $(ROUTER) $(PNR_ARGS)

# Packing check for CI: synthesis packed for the device and checked against
# its resources. Place and route take over an hour at this fill, so they run
# only in the pnr and release targets.
pnr-smoke: $(NETLIST) | $(LPF)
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
	GRADE=$(GRADE) bash flow/gate_sim.sh top $(GRADE_DIR)/gate/top

xcheck: gate-top
	GRADE=$(GRADE) bash tb/xcheck/run.sh $(GRADE_DIR)/gate/xcheck

coverage:
	GRADE=$(GRADE) bash tb/top/coverage.sh $(GRADE_DIR)/coverage 90

# FULL-LENGTH RUN
# Three sectors in step for three frames at N = 46, about 6 minutes. The
# parser also reports when the bench itself fails.
full-length:
	status=0; GRADE=$(GRADE) bash tb/top/run.sh $(GRADE_DIR)/full product_n46 || status=$$?; \
	$(PYTHON) flow/full_length.py $(GRADE_DIR)/full/product_n46/sim.log --bench-status $$status \
	  | tee $(GRADE_DIR)/full/summary.txt

# RELEASE
# Every step runs to its end under -k and passes by leaving its stamp, so the
# summary names each failed step and reports all four seeds. The sub-make's
# errors are therefore ignored here and judged by the summary.
# Eight jobs: the four seeds, the chain proof and the four-state run hold six
# of them for an hour or more (about 30 GB together), and the benches share
# the other two, each Verilator build taking four cores.
RELEASE_JOBS ?= 8
RELEASE_DIR := $(GRADE_DIR)/release
RELEASE_STEPS := xcheck gate-top chain-equiv crossing-delays crossings full-length coverage gate test
RELEASE_RUNS := $(foreach s,$(RELEASE_SEEDS),$(PNR_DIR)/s$(s))

release:
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	-$(MAKE) --no-print-directory -k -j$(RELEASE_JOBS) release-steps
	$(PYTHON) flow/release_summary.py --grade $(GRADE) --lpf $(LPF) --committed $(SEED) --steps $(RELEASE_DIR) \
	  $(foreach s,$(RELEASE_STEPS),--step $(s)) $(RELEASE_RUNS) | tee $(RELEASE_DIR)/summary.txt

release-steps: $(addsuffix /nextpnr.status,$(RELEASE_RUNS)) $(foreach s,$(RELEASE_STEPS),$(RELEASE_DIR)/$(s).pass)

$(RELEASE_DIR)/%.pass: %
	touch $@

# Planted faults of tests/cases/mutants.csv, each run on a copy of the tree.
mutants:
	$(PYTHON) flow/mutants.py run --work $(abspath $(BUILD))/mutants --jobs 3

ci: test mutants synth crossings pnr-smoke

clean:
	rm -rf $(BUILD)/*
