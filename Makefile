SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
PYTHON ?= python3
export TMPDIR ?= /tmp

TOP := rich_tile
PACKAGES := rtl/tile_pkg.sv rtl/default_patterns_pkg.sv
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
LPF := constraints/pins.lpf constraints/clocks.lpf

# device arguments, checked against flow/manifest.txt
DEVICE := --85k --package CABGA554 --speed 7
SEED := 1
SEEDS := 1 2 3 4
# a seed on which router2 diverges is stopped here and reported as not routed; the seeds
# of release 1.3 that converged took 1,517 and 1,737 s beside the other release steps, seed
# 1 of the twenty-fourth run 2,174 s in 376 router2 iterations, and the ones that did not
# were still growing their overuse at the stop
PNR_TIMEOUT := 3600
PLACER := static
ROUTER := router2
# Router2 also rips up and re-routes the nets of arcs that fail their clock. On the
# placement of seed 3 of the twenty-first run's netlist it raised clk_eth from 121.80 to
# 135.41 MHz in the same run time. A seed whose misses come from the placement keeps
# ripping up until the time-out and is then reported as not routed, with the number of
# overused wires and failing arcs at the stop (doc/floorplan.rst, Routing).
ROUTER_OPTIONS := --tmg-ripup
PNR_SCRIPTS := flow/floorplan.py flow/ram_sites.py flow/placement_dump.py flow/clock_users.py
# the regions stay off at this fill: the static placer's final legalization did not end
# with them (floorplan trials)
FLOORPLAN ?= 0
# block RAM sites of the planes and the peak finder, off: with the sites router2 converged
# on no seed of the partitioned peak finder in three trials of two site maps, without them
# it routed (doc/floorplan.rst, Trials)
RAM_SITES ?= 0

STAMP = $(PYTHON) scripts/stamp.py
TOOLS_SYNTH := --tool "yosys -V"
TOOLS_PNR := --tool "nextpnr-ecp5 --version 2>&1"

.PHONY: test lint init-check check pytest host-test sim synth pack faults model rate full pnr bit clean FORCE

test:
	BUILD=$(BUILD) $(PYTHON) scripts/run_tests.py

# pins, clocks, device arguments and the host tool's register table
check:
	$(PYTHON) scripts/gen_clocks.py --check
	$(PYTHON) scripts/gen_registers.py --check
	$(PYTHON) scripts/check_pins.py constraints/pins.lpf rtl/$(TOP).sv
	$(PYTHON) scripts/check_manifest.py flow/manifest.txt -- $(DEVICE)

# lint
# the synthesis stamp holds the generator and the yosys version, so a fresh checkout keeps it
$(BUILD)/synth/ecp5_blackbox.sv: $(BUILD)/stamps/synth.sha
	@mkdir -p $(@D)
	$(PYTHON) scripts/gen_blackbox.py $@

lint: $(BUILD)/synth/ecp5_blackbox.sv
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $(TOP) flow/lint.vlt \
	  $(BUILD)/synth/ecp5_blackbox.sv $(RTL)
	yosys -q -l $(BUILD)/synth/lint.log -p 'read_slang --top $(TOP) $(BUILD)/synth/ecp5_blackbox.sv $(RTL)'

# configuration values of the flip-flops and of the arrays that synthesis maps to flip-flops
init-check: $(BUILD)/synth/$(TOP).json
	$(PYTHON) scripts/init_check.py --top $(TOP) --synth-log $(BUILD)/synth/synth.log --out $(BUILD)/init_check \
	  $(BUILD)/synth/ecp5_blackbox.sv $(RTL)

# model
pytest:
	$(PYTHON) -m pytest -q tests --ignore-glob='*/test_host_*.py'

# host tool against the protocol responder
host-test:
	timeout 600 $(PYTHON) -m pytest -q -s tests/test_host_*.py

# simulation
SIM_JOBS ?= 8

sim:
	$(MAKE) -f sim/units.mk BUILD=$(BUILD) -k -j $(SIM_JOBS) -O all
	$(MAKE) -f sim/sim.mk BUILD=$(BUILD) SIM_JOBS=$(SIM_JOBS) all

# synthesis of the whole design
$(BUILD)/stamps/synth.sha: FORCE
	@$(STAMP) $@ $(TOOLS_SYNTH) $(RTL) scripts/gen_blackbox.py flow/synth.tcl flow/compare_map.ys flow/compare_order.v \
	  flow/carry_outputs.py flow/control_sets.py flow/carry_inputs.py

$(BUILD)/synth/$(TOP).json: $(BUILD)/stamps/synth.sha $(BUILD)/synth/ecp5_blackbox.sv
	@mkdir -p $(@D)
	SYNTH_BUILD=$(BUILD)/synth yosys -l $(BUILD)/synth/synth.log -c flow/synth.tcl > /dev/null
	$(PYTHON) scripts/check_log.py synth $(BUILD)/synth/synth.log
	set -o pipefail; $(PYTHON) flow/control_sets.py $(BUILD)/synth/$(TOP).mapped.json $(BUILD)/synth/$(TOP).folded.json --top $(TOP) \
	  | tee $(BUILD)/synth/control_sets.txt
	set -o pipefail; $(PYTHON) flow/carry_inputs.py $(BUILD)/synth/$(TOP).folded.json $(BUILD)/synth/$(TOP).carried.json --top $(TOP) \
	  | tee $(BUILD)/synth/carry_inputs.txt
	set -o pipefail; $(PYTHON) flow/carry_outputs.py $(BUILD)/synth/$(TOP).carried.json $@ --top $(TOP) | tee $(BUILD)/synth/carry_outputs.txt

synth: $(BUILD)/synth/$(TOP).json

# nextpnr pack step, run in CI
$(BUILD)/pack/pack.log: $(BUILD)/synth/$(TOP).json $(LPF)
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_manifest.py flow/manifest.txt -- $(DEVICE)
	nextpnr-ecp5 $(DEVICE) --json $< $(addprefix --lpf ,$(LPF)) --pack-only -l $@.tmp > /dev/null 2>&1 || { tail -20 $@.tmp; exit 1; }
	$(PYTHON) scripts/check_log.py pack $@.tmp
	mv $@.tmp $@

pack: $(BUILD)/pack/pack.log

# planted faults
FAULT_JOBS ?= 3

faults:
	$(PYTHON) scripts/faults.py run --build $(BUILD)/faults --jobs $(FAULT_JOBS)

# protocol models, outside CI
model:
	$(MAKE) -C formal BUILD=$(abspath $(BUILD))/formal

# the host tool against the simulated tile
.PHONY: host
host:
	$(MAKE) -f sim/host.mk BUILD=$(BUILD) host

# full-length simulation at 40 kHz, outside CI
rate:
	$(MAKE) -f sim/rate.mk BUILD=$(BUILD) rate

# full-size runs, outside CI
$(BUILD)/stamps/pnr.sha: FORCE
	@$(STAMP) $@ $(TOOLS_PNR) --tool "echo FLOORPLAN=$(FLOORPLAN) RAM_SITES=$(RAM_SITES)" $(BUILD)/synth/$(TOP).json $(LPF) $(PNR_SCRIPTS) Makefile

# clock sources of the setup report, as the SDF names them
SETUP_CLOCKS := --clock pll_a/CLKOS=75 --clock pll_b/CLKOP=125 --clock pll_b/CLKOS2=100

$(BUILD)/pnr/seed%/report.json: $(BUILD)/synth/$(TOP).json $(BUILD)/stamps/pnr.sha
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_manifest.py flow/manifest.txt -- $(DEVICE)
	rm -rf $(@D)/heat && mkdir -p $(@D)/heat
	CLOCK_USERS=$(@D)/clock_users.txt FLOORPLAN=$(FLOORPLAN) FLOORPLAN_REPORT=$(@D)/floorplan.txt PLACEMENT_DUMP=$(@D)/placement.txt \
	  RAM_SITES=$(RAM_SITES) RAM_SITES_REPORT=$(@D)/ram_sites.txt \
	  /usr/bin/time -f "%e s %M kB" -o $(@D)/time.txt \
	  timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) --json $< $(addprefix --lpf ,$(LPF)) --placer $(PLACER) --router $(ROUTER) $(ROUTER_OPTIONS) --seed $* \
	  --pre-place flow/floorplan.py --pre-place flow/ram_sites.py --pre-route flow/placement_dump.py --post-route flow/clock_users.py \
	  --router2-heatmap $(@D)/heat/router2 \
	  --textcfg $(@D)/$(TOP).config --report $(@D)/report.tmp.json --write $(@D)/routed.json \
	  --sdf $(@D)/$(TOP).sdf -l $(@D)/pnr.log > /dev/null 2>&1; echo $$? > $(@D)/exit_code
	$(PYTHON) scripts/congestion.py $(@D) > $(@D)/congestion.txt
	$(PYTHON) scripts/placement_png.py $(@D)/placement.txt $(@D)/placement.png --heat $(@D)/heat > /dev/null
	test -s $(@D)/report.tmp.json || { echo "seed $*: no timing report, see $(@D)/pnr.log"; tail -5 $(@D)/pnr.log; exit 1; }
	$(PYTHON) scripts/hold_check.py $(@D)/$(TOP).sdf > $(@D)/hold.txt 2>&1 || true
	$(PYTHON) scripts/setup_report.py $(@D)/$(TOP).sdf $(SETUP_CLOCKS) --paths 10 > $(@D)/setup.txt
	$(PYTHON) scripts/io_timing.py $(@D)/$(TOP).sdf > $(@D)/io.txt
	$(PYTHON) scripts/crossing_check.py $(@D)/$(TOP).sdf > $(@D)/crossings.txt 2>&1 \
	  || { echo "seed $*: clock crossings fail, see $(@D)/crossings.txt"; tail -1 $(@D)/crossings.txt; exit 1; }
	mv $(@D)/report.tmp.json $@

# Every seed runs to its end or to the time-out even when another does not route, and the
# summary then judges all four.
pnr:
	-$(MAKE) -k $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s)/report.json)
	$(PYTHON) scripts/pnr_summary.py $(BUILD)/pnr $(SEEDS) --committed $(SEED)

# The bitstream packs the committed seed as routed by make pnr and never starts place
# and route itself, so a seed that did not route, or one routed from older inputs, fails.
ROUTED := $(BUILD)/pnr/seed$(SEED)

$(BUILD)/bit/$(TOP).bit: $(BUILD)/stamps/pnr.sha FORCE
	@mkdir -p $(@D)
	@test -s $(ROUTED)/report.json || { echo "seed $(SEED): not routed, no bitstream"; exit 1; }
	@test $(ROUTED)/report.json -nt $(BUILD)/stamps/pnr.sha || { echo "seed $(SEED): routed from older inputs, run make pnr"; exit 1; }
	@test -s $(ROUTED)/$(TOP).config || { echo "seed $(SEED): no configuration"; exit 1; }
	ecppack --compress $(ROUTED)/$(TOP).config $@

bit: $(BUILD)/bit/$(TOP).bit

# every full-size step, side by side; seeds run in parallel because nextpnr places and
# routes on one core
full:
	BUILD=$(BUILD) $(PYTHON) scripts/run_full.py

clean:
	rm -rf $(BUILD)/*

FORCE:
