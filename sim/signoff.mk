SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build
PYTHON ?= python3
JOBS ?= 3

# sources, flags, tests and run arguments of the top-level testbench
include sim/sim.mk

.DEFAULT_GOAL := signoff
OUT := $(BUILD)/signoff
TOP := rich_tile

CELL_MODELS := $(addprefix sim/models/,LUT4.sv TRELLIS_FF.sv CCU2C.sv PFUMX.sv L6MUX21.sv TRELLIS_DPR16X4.sv)
PRIMITIVE_MODELS := $(filter-out $(CELL_MODELS),$(MODELS))
NETLIST_SUPPORT := sim/signoff/tbuf.sv

.PHONY: signoff cells cells-plant ram-plant compare-plant fold-plant netlist netlist-plant equivalence equivalence-plant carry-plant \
  fourstate fourstate-plant coverage coverage-plant

signoff:
	@mkdir -p $(OUT)
	-@$(MAKE) -s -f sim/signoff.mk BUILD=$(BUILD) cells; echo "cells $$?" > $(OUT)/summary.tmp
	-@$(MAKE) -s -f sim/signoff.mk BUILD=$(BUILD) netlist; echo "netlist $$?" >> $(OUT)/summary.tmp
	-@$(MAKE) -s -f sim/signoff.mk BUILD=$(BUILD) fourstate; echo "fourstate $$?" >> $(OUT)/summary.tmp
	-@$(MAKE) -s -f sim/signoff.mk BUILD=$(BUILD) coverage; echo "coverage $$?" >> $(OUT)/summary.tmp
	@mv $(OUT)/summary.tmp $(OUT)/summary.txt
	@awk '{ print ($$2 == 0 ? "PASS " : "FAIL ") $$1 }' $(OUT)/summary.txt
	@awk '$$2 != 0 { failed = 1 } END { exit failed }' $(OUT)/summary.txt

# cell models against the RTL of a small design, with and without the wide multiplexers,
# synthesized with the comparison map of the flow
CELL_CHECK ?= $(OUT)/cells
CELL_CHECK_MODELS ?= $(CELL_MODELS)
CELL_CHECK_MAP ?= script flow/compare_map.ys
CELL_CHECK_SYNTH ?=
COMPARE_MAP := flow/compare_map.ys flow/compare_order.v

$(CELL_CHECK)/cell_mix_%.v: sim/signoff/cell_mix.sv $(COMPARE_MAP)
	@mkdir -p $(@D)
	yosys -q -l $(CELL_CHECK)/synth_$*.log -p 'read_slang --top cell_mix $<' -p '$(CELL_CHECK_MAP)' \
	  -p 'synth_ecp5 -top cell_mix $(CELL_CHECK_SYNTH) $(if $(filter narrow,$*),-nowidelut)' \
	  -p 'rename cell_mix cell_mix_netlist' -p 'write_verilog -noattr $@' > /dev/null

# the narrow netlist with every flip-flop that flow/control_sets.py can fold folded, whatever
# the size of its control set, and every carry chain with a constant carry input started by
# a carry generator (flow/carry_inputs.py)
CONTROL_SETS ?= flow/control_sets.py
CARRY_INPUTS ?= flow/carry_inputs.py

$(CELL_CHECK)/cell_mix_folded.v: sim/signoff/cell_mix.sv $(COMPARE_MAP) $(CONTROL_SETS) $(CARRY_INPUTS)
	@mkdir -p $(@D)
	yosys -q -l $(CELL_CHECK)/synth_folded.log -p 'read_slang --top cell_mix $<' -p '$(CELL_CHECK_MAP)' \
	  -p 'synth_ecp5 -top cell_mix $(CELL_CHECK_SYNTH) -nowidelut' -p 'rename cell_mix cell_mix_netlist' \
	  -p 'write_json $(CELL_CHECK)/cell_mix_folded.mapped.json' > /dev/null
	$(PYTHON) $(CONTROL_SETS) $(CELL_CHECK)/cell_mix_folded.mapped.json $(CELL_CHECK)/cell_mix_folded.json \
	  --top cell_mix_netlist --largest 1000000 | tee $(CELL_CHECK)/control_sets.txt
	grep -q ': [1-9][0-9]* flip-flops folded' $(CELL_CHECK)/control_sets.txt
	$(PYTHON) $(CARRY_INPUTS) $(CELL_CHECK)/cell_mix_folded.json $(CELL_CHECK)/cell_mix_carried.json \
	  --top cell_mix_netlist | tee $(CELL_CHECK)/carry_inputs.txt
	grep -q ': [1-9][0-9]* of [0-9]* chains' $(CELL_CHECK)/carry_inputs.txt
	yosys -q -p 'read_json $(CELL_CHECK)/cell_mix_carried.json' -p 'write_verilog -noattr $@' > /dev/null

$(CELL_CHECK)/%/Vcell_mix_tb: $(CELL_CHECK)/cell_mix_%.v sim/signoff/cell_mix_tb.sv sim/signoff/cell_mix.sv $(CELL_CHECK_MODELS)
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module cell_mix_tb \
	  -Mdir $(@D) -o Vcell_mix_tb sim/signoff/cell_mix_tb.sv sim/signoff/cell_mix.sv $< $(CELL_CHECK_MODELS) \
	  > $(CELL_CHECK)/build_$*.log 2>&1 || { grep -m 10 '%Error' $(CELL_CHECK)/build_$*.log; exit 1; }

$(CELL_CHECK)/%.log: $(CELL_CHECK)/%/Vcell_mix_tb
	$< > $@.run 2>&1; grep "^cell_mix_tb:" $@.run
	grep -q '^cell_mix_tb: PASS' $@.run
	mv $@.run $@

# block RAM in the modes that synthesis infers, with initial contents
CELL_CHECK_RAM_MODELS ?= $(CELL_MODELS) sim/models/DP16KD.sv

$(CELL_CHECK)/ram_mix.json: sim/signoff/ram_mix.sv $(COMPARE_MAP)
	@mkdir -p $(@D)
	yosys -q -l $(CELL_CHECK)/synth_ram.log -p 'read_slang --unroll-limit 20000 --top ram_mix $<' \
	  -p '$(CELL_CHECK_MAP)' -p 'synth_ecp5 -top ram_mix -nowidelut' -p 'rename ram_mix ram_mix_netlist' \
	  -p 'write_json $@' > /dev/null

$(CELL_CHECK)/ram_mix.v: $(CELL_CHECK)/ram_mix.json scripts/netlist_cells.py
	$(PYTHON) scripts/netlist_cells.py $< --top ram_mix_netlist --models sim/models \
	  --report $(CELL_CHECK)/ram_cells.txt --strip $(CELL_CHECK)/ram_strip.ys
	grep -q 'DATA_WIDTH_A=36' $(CELL_CHECK)/ram_cells.txt
	yosys -q -p 'read_json $<; script $(CELL_CHECK)/ram_strip.ys; write_verilog -noattr $@' > /dev/null

$(CELL_CHECK)/ram/Vram_mix_tb: $(CELL_CHECK)/ram_mix.v sim/signoff/ram_mix_tb.sv sim/signoff/ram_mix.sv $(CELL_CHECK_RAM_MODELS)
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module ram_mix_tb \
	  -Mdir $(@D) -o Vram_mix_tb sim/signoff/ram_mix_tb.sv sim/signoff/ram_mix.sv $< $(CELL_CHECK_RAM_MODELS) \
	  > $(CELL_CHECK)/build_ram.log 2>&1 || { grep -m 10 '%Error' $(CELL_CHECK)/build_ram.log; exit 1; }

$(CELL_CHECK)/ram.log: $(CELL_CHECK)/ram/Vram_mix_tb
	$< > $@.run 2>&1; grep "^ram_mix_tb:" $@.run
	grep -q '^ram_mix_tb: PASS' $@.run
	mv $@.run $@

cells: $(CELL_CHECK)/narrow.log $(CELL_CHECK)/wide.log $(CELL_CHECK)/folded.log $(CELL_CHECK)/ram.log

# the carry chain model loses its generate term
cells-plant:
	@mkdir -p $(OUT)/cells-plant
	sed 's/(INJECT0 ? 1.b0 : generate0)/1'"'"'b0/' sim/models/CCU2C.sv > $(OUT)/cells-plant/CCU2C.sv
	! cmp -s sim/models/CCU2C.sv $(OUT)/cells-plant/CCU2C.sv
	if $(MAKE) -f sim/signoff.mk BUILD=$(BUILD) CELL_CHECK=$(OUT)/cells-plant \
	  CELL_CHECK_MODELS="$(filter-out sim/models/CCU2C.sv,$(CELL_MODELS)) $(OUT)/cells-plant/CCU2C.sv" \
	  $(OUT)/cells-plant/narrow.log > $(OUT)/cells-plant/make.log 2>&1; then \
	  echo "cells-plant: the broken carry model passed"; exit 1; fi
	grep -q '^cell_mix_tb: FAIL' $(OUT)/cells-plant/narrow.log.run
	@echo "cells-plant: the check failed on the broken carry model"
	$(MAKE) -f sim/signoff.mk BUILD=$(BUILD) ram-plant
	$(MAKE) -f sim/signoff.mk BUILD=$(BUILD) compare-plant
	$(MAKE) -f sim/signoff.mk BUILD=$(BUILD) fold-plant

# the folding script holds the register when its enable is active instead of when it is not
fold-plant:
	@mkdir -p $(OUT)/fold-plant
	sed 's/(a if enable_active else b)/(b if enable_active else a)/' flow/control_sets.py > $(OUT)/fold-plant/control_sets.py
	! cmp -s flow/control_sets.py $(OUT)/fold-plant/control_sets.py
	if $(MAKE) -f sim/signoff.mk BUILD=$(BUILD) CELL_CHECK=$(OUT)/fold-plant CONTROL_SETS=$(OUT)/fold-plant/control_sets.py \
	  $(OUT)/fold-plant/folded.log > $(OUT)/fold-plant/make.log 2>&1; then \
	  echo "fold-plant: the broken folding passed"; exit 1; fi
	grep -q '^cell_mix_tb: FAIL' $(OUT)/fold-plant/folded.log.run
	@echo "fold-plant: the check failed on the broken folding"

# the block RAM model takes the lane write enables of the x36 mode in reverse order
ram-plant:
	@mkdir -p $(OUT)/ram-plant
	sed 's/36: write_mask = {{9{address\[3\]}}, {9{address\[2\]}}, {9{address\[1\]}}, {9{address\[0\]}}};/36: write_mask = {{9{address[0]}}, {9{address[1]}}, {9{address[2]}}, {9{address[3]}}};/' \
	  sim/models/DP16KD.sv > $(OUT)/ram-plant/DP16KD.sv
	! cmp -s sim/models/DP16KD.sv $(OUT)/ram-plant/DP16KD.sv
	if $(MAKE) -f sim/signoff.mk BUILD=$(BUILD) CELL_CHECK=$(OUT)/ram-plant \
	  CELL_CHECK_RAM_MODELS="$(CELL_MODELS) $(OUT)/ram-plant/DP16KD.sv" \
	  $(OUT)/ram-plant/ram.log > $(OUT)/ram-plant/make.log 2>&1; then \
	  echo "ram-plant: the broken block RAM model passed"; exit 1; fi
	grep -q '^ram_mix_tb: FAIL' $(OUT)/ram-plant/ram.log.run
	@echo "ram-plant: the check failed on the broken block RAM model"

# the comparison map of synth_ecp5 -cmp2softlogic alone, which flips the equal case of a
# comparison whose constant is on the left
compare-plant:
	@mkdir -p $(OUT)/compare-plant
	if $(MAKE) -f sim/signoff.mk BUILD=$(BUILD) CELL_CHECK=$(OUT)/compare-plant CELL_CHECK_MAP=proc \
	  CELL_CHECK_SYNTH=-cmp2softlogic $(OUT)/compare-plant/narrow.log > $(OUT)/compare-plant/make.log 2>&1; then \
	  echo "compare-plant: the comparison map of synth_ecp5 passed"; exit 1; fi
	grep -q '^cell_mix_tb: FAIL' $(OUT)/compare-plant/narrow.log.run
	grep -m 1 'mismatch' $(OUT)/compare-plant/narrow.log.run
	@echo "compare-plant: the check failed on the comparison map of synth_ecp5"

# smoke test of the top-level testbench on the synthesized netlist
NETLIST ?= $(OUT)/netlist
# The netlist as synthesis wrote it, with the flip-flops of single-member control sets
# folded (flow/control_sets.py) and the carry chains with a constant carry input started by
# a carry generator (flow/carry_inputs.py). The place-and-route copy differs only in carry
# outputs without a reader, which it leaves unconnected (flow/carry_outputs.py) and which
# Verilator refuses as outputs tied to a constant.
SYNTH_JSON := $(BUILD)/synth/$(TOP).carried.json
NETLIST_MODELS ?= $(MODELS)

# The cells are inlined and the C++ is not optimized. Kept apart, the 4,000 or so
# parameter sets of the cells make a precompiled header that takes longer to build than
# the whole inlined model.
NETLIST_VERILATOR_FLAGS := $(filter-out -fno-inline,$(VERILATOR_FLAGS)) +define+TILE_NETLIST

$(NETLIST)/cells.txt: $(SYNTH_JSON) scripts/netlist_cells.py $(NETLIST_MODELS) $(NETLIST_SUPPORT)
	@mkdir -p $(@D)
	$(PYTHON) scripts/netlist_cells.py $< --top $(TOP) --models sim/models sim/signoff \
	  --report $@.tmp --strip $(NETLIST)/strip.ys || { mv $@.tmp $(NETLIST)/cells.failed; exit 1; }
	mv $@.tmp $@

$(NETLIST)/$(TOP).v: $(SYNTH_JSON) $(NETLIST)/cells.txt
	yosys -q -l $(NETLIST)/write.log -p 'read_json $<; script $(NETLIST)/strip.ys; write_verilog -noattr $@' > /dev/null

$(NETLIST)/obj/Vtile_tb: $(NETLIST)/$(TOP).v $(PACKAGES) $(NETLIST_MODELS) $(NETLIST_SUPPORT) $(TB) $(TB_INCLUDES)
	verilator $(NETLIST_VERILATOR_FLAGS) -j $(JOBS) -Mdir $(@D) -o Vtile_tb $(PACKAGES) $(NETLIST)/$(TOP).v $(NETLIST_MODELS) \
	  $(NETLIST_SUPPORT) $(TB) > $(NETLIST)/build.log 2>&1 || { grep -m 20 '%Error' $(NETLIST)/build.log; exit 1; }
	$(MAKE) -s -j $(JOBS) -C $(@D) -f Vtile_tb.mk OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 >> $(NETLIST)/build.log 2>&1 \
	  || { grep -m 20 'error' $(NETLIST)/build.log; exit 1; }

$(NETLIST)/results/%.log: $(NETLIST)/obj/Vtile_tb
	@mkdir -p $(@D)
	@test -n "$(ARGS_$*)" || { echo "netlist: no test named $*"; exit 1; }
	/usr/bin/time -f "%e s" -o $(@D)/$*.time $< $(ARGS_$*) +cases=$(CASES_DIR) > $@.run 2>&1; \
	  echo $$? > $(@D)/$*.exit
	mv $@.run $@

$(NETLIST)/smoke.txt: $(foreach test,$(SMOKE_TESTS),$(NETLIST)/results/$(test).log)
	@rm -f $@.tmp
	@for test in $(SMOKE_TESTS); do \
	  log=$(NETLIST)/results/$$test.log; code=$$(cat $(NETLIST)/results/$$test.exit); \
	  if [ "$$code" = 0 ] && grep -q '^1 passed, 0 failed$$' $$log; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$test (exit $$code, $$(tail -n 1 $(NETLIST)/results/$$test.time))" | tee -a $@.tmp; \
	  grep -m 8 'FAIL\|%Error\|Assertion' $$log | sed 's/^/    /'; \
	done
	@test -s $@.tmp || { echo "netlist: no smoke test ran"; exit 1; }
	@! grep -q '^FAIL' $@.tmp
	mv $@.tmp $@

netlist:
	$(MAKE) -f Makefile BUILD=$(BUILD) synth
	$(MAKE) -f sim/signoff.mk BUILD=$(BUILD) $(NETLIST)/smoke.txt

# a flip-flop model that ignores its clock enable makes the smoke test fail on the netlist
netlist-plant:
	@mkdir -p $(OUT)/netlist-plant
	sed 's/else if (enable) Q <= DI;/else Q <= DI;/' sim/models/TRELLIS_FF.sv > $(OUT)/netlist-plant/TRELLIS_FF.sv
	! cmp -s sim/models/TRELLIS_FF.sv $(OUT)/netlist-plant/TRELLIS_FF.sv
	if $(MAKE) -f sim/signoff.mk BUILD=$(BUILD) NETLIST=$(OUT)/netlist-plant \
	  NETLIST_MODELS="$(filter-out sim/models/TRELLIS_FF.sv,$(MODELS)) $(OUT)/netlist-plant/TRELLIS_FF.sv" \
	  $(OUT)/netlist-plant/smoke.txt > $(OUT)/netlist-plant/make.log 2>&1; then \
	  echo "netlist-plant: the broken flip-flop model passed"; exit 1; fi
	grep -q '^FAIL' $(OUT)/netlist-plant/smoke.txt.tmp
	@echo "netlist-plant: the smoke test failed on the broken flip-flop model"

# formal equivalence of the synthesized netlist before and after the control-set folding
# and the carry generators, flip-flops matched by name; the carry input of every chain that
# starts with a generator is a free input port of the netlist that is proved, so the proof
# holds whatever carry the slice before the chain passes on
EQUIVALENCE ?= $(OUT)/equivalence
EQUIVALENCE_BEFORE ?= $(BUILD)/synth/$(TOP).mapped.json
EQUIVALENCE_AFTER ?= $(OUT)/probe/$(TOP).json
CARRY_PLANT ?=

$(OUT)/probe/$(TOP).json: $(BUILD)/synth/$(TOP).folded.json flow/carry_inputs.py
	@mkdir -p $(@D)
	$(PYTHON) flow/carry_inputs.py $< $@ --top $(TOP) --probe carry_probe $(CARRY_PLANT) > $(@D)/carry_inputs.txt
EQUIVALENCE_TOP ?= $(TOP)
# the full-size netlists of release 2.0 took 366 s and 5.8 GB alone
EQUIVALENCE_TIMEOUT := 1800

$(EQUIVALENCE)/passed: $(EQUIVALENCE_BEFORE) $(EQUIVALENCE_AFTER) flow/fold_check.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	FOLD_BEFORE=$(EQUIVALENCE_BEFORE) FOLD_AFTER=$(EQUIVALENCE_AFTER) FOLD_TOP=$(EQUIVALENCE_TOP) FOLD_REPORT=$(@D) \
	  timeout $(EQUIVALENCE_TIMEOUT) yosys -q -c flow/fold_check.tcl > $(@D)/yosys.log 2>&1; echo $$? > $(@D)/exit
	@cat $(@D)/summary.txt 2>/dev/null || echo "equivalence: no summary"
	@code=$$(cat $(@D)/exit); \
	  if [ "$$code" = 124 ]; then echo "equivalence: FAIL, time-out after $(EQUIVALENCE_TIMEOUT) s"; exit 1; fi; \
	  if [ "$$code" != 0 ]; then grep -m 10 'ERROR' $(@D)/yosys.log; head -n 20 $(@D)/unproven.txt 2>/dev/null; \
	    echo "equivalence: FAIL (yosys exit $$code)"; exit 1; fi
	@echo "equivalence: PASS"
	@touch $@

equivalence:
	$(MAKE) -f Makefile BUILD=$(BUILD) synth
	$(MAKE) -f sim/signoff.mk BUILD=$(BUILD) $(EQUIVALENCE)/passed

# The first folded LUT whose data input is a net loads it while its enable is low. A LUT
# with its data input tied to 0 never reads that row, and flipping it there was proved
# equal.
EQUIVALENCE_PLANT := $(OUT)/equivalence-plant
FOLDED_LUT := "attributes": {"src": "flow\/control_sets.py"}, "port_directions": {[^}]*}, "connections": {"A": \[[0-9]

equivalence-plant: $(EQUIVALENCE_AFTER)
	@mkdir -p $(EQUIVALENCE_PLANT)
	sed 's/\("INIT": "[01]\{14\}\)0\([01]"}, $(FOLDED_LUT)\)/\11\2/' $(EQUIVALENCE_AFTER) \
	  > $(EQUIVALENCE_PLANT)/$(TOP).folded.json
	! cmp -s $(EQUIVALENCE_AFTER) $(EQUIVALENCE_PLANT)/$(TOP).folded.json
	if $(MAKE) -f sim/signoff.mk BUILD=$(BUILD) EQUIVALENCE=$(EQUIVALENCE_PLANT)/check \
	  EQUIVALENCE_AFTER=$(EQUIVALENCE_PLANT)/$(TOP).folded.json $(EQUIVALENCE_PLANT)/check/passed \
	  > $(EQUIVALENCE_PLANT)/make.log 2>&1; then echo "equivalence-plant: the broken folding passed"; exit 1; fi
	cat $(EQUIVALENCE_PLANT)/check/summary.txt
	grep -q '^cells without a partner: 0$$' $(EQUIVALENCE_PLANT)/check/summary.txt
	grep -q '^\$$equiv cells: [0-9]*, unproven 1$$' $(EQUIVALENCE_PLANT)/check/summary.txt
	grep -q '^flip-flops proved: [0-9]*, unproven: 1$$' $(EQUIVALENCE_PLANT)/check/summary.txt
	@echo "equivalence-plant: the check failed on the broken folding"

# The first chain that starts with a carry generator passes the probe's carry where its
# generator's LUT4 reads bit 15, so the proof must leave its carry unproven.
CARRY_PLANT_OUT := $(OUT)/carry-plant

carry-plant:
	@mkdir -p $(CARRY_PLANT_OUT)
	if $(MAKE) -f sim/signoff.mk BUILD=$(BUILD) OUT=$(CARRY_PLANT_OUT) CARRY_PLANT=--plant \
	  EQUIVALENCE=$(CARRY_PLANT_OUT)/check $(CARRY_PLANT_OUT)/check/passed \
	  > $(CARRY_PLANT_OUT)/make.log 2>&1; then echo "carry-plant: the broken carry generator passed"; exit 1; fi
	cat $(CARRY_PLANT_OUT)/check/summary.txt
	grep -q '^cells without a partner: 0$$' $(CARRY_PLANT_OUT)/check/summary.txt
	grep -q '^\$$equiv cells: [0-9]*, unproven [1-9][0-9]*$$' $(CARRY_PLANT_OUT)/check/summary.txt
	@echo "carry-plant: the check failed on the broken carry generator"

# four-state run of the top level from reset under Icarus
FOURSTATE ?= $(OUT)/fourstate
FOURSTATE_RTL ?= rtl
FOURSTATE_SOURCES = $(FOURSTATE_RTL)/tile_pkg.sv $(FOURSTATE_RTL)/default_patterns_pkg.sv \
  $(filter-out %/tile_pkg.sv %/default_patterns_pkg.sv,$(sort $(wildcard $(FOURSTATE_RTL)/*.sv)))
ICARUS_MODELS := $(foreach model,$(PRIMITIVE_MODELS) sim/models/sdram_model.sv,\
  $(firstword $(wildcard sim/models/icarus/$(notdir $(model))) $(model)))
FOURSTATE_ARGS ?= +case=$(CASES_DIR)/basic +settle_ns=1000 +window_ns=20000 +progress_us=50

$(FOURSTATE)/fourstate_tb.vvp: $(FOURSTATE_SOURCES) $(ICARUS_MODELS) sim/signoff/fourstate_tb.sv
	@mkdir -p $(@D)
	iverilog -g2012 -Wno-timescale -o $@ -s fourstate_tb sim/signoff/fourstate_tb.sv $(FOURSTATE_SOURCES) \
	  $(sort $(ICARUS_MODELS)) > $(FOURSTATE)/build.log 2>&1 || { grep -v 'sorry: constant selects' \
	  $(FOURSTATE)/build.log | head -n 30; exit 1; }

$(FOURSTATE)/run.log: $(FOURSTATE)/fourstate_tb.vvp
	vvp -N $< $(FOURSTATE_ARGS) +dump=$(FOURSTATE)/window.vcd > $@.tmp 2>&1; grep -v ' us, resets ' $@.tmp
	grep -q '^fourstate_tb: window ends' $@.tmp
	mv $@.tmp $@

FOURSTATE_DATA ?= sim/signoff/fourstate_data.txt
FOURSTATE_CONTROLS := sim/signoff/fourstate_controls.txt

$(FOURSTATE)/passed: $(FOURSTATE)/run.log scripts/fourstate_check.py $(FOURSTATE_RTL)/$(TOP).sv $(FOURSTATE_DATA) \
  $(FOURSTATE_CONTROLS)
	$(PYTHON) scripts/fourstate_check.py --vcd $(FOURSTATE)/window.vcd --top $(FOURSTATE_RTL)/$(TOP).sv \
	  --scope fourstate_tb.dut --data-fields $(FOURSTATE_DATA) --controls $(FOURSTATE_CONTROLS) \
	  --report $(FOURSTATE)/report.txt
	touch $@

fourstate: $(FOURSTATE)/passed

# a handshake register without its reset must be reported
PLANT := reset_less_acknowledge

fourstate-plant:
	$(PYTHON) scripts/signoff_plant.py $(PLANT) rtl $(OUT)/plant/rtl
	if $(MAKE) -f sim/signoff.mk BUILD=$(BUILD) FOURSTATE=$(OUT)/plant FOURSTATE_RTL=$(OUT)/plant/rtl \
	  fourstate > $(OUT)/plant/make.log 2>&1; then echo "fourstate-plant: the planted register passed"; exit 1; fi
	grep -F "$$($(PYTHON) scripts/signoff_plant.py $(PLANT) --signal) unknown" $(OUT)/plant/report.txt
	@echo "fourstate-plant: the check failed on the planted register"

# line coverage of the RTL over the top-level tests
COVERAGE ?= $(OUT)/coverage
COVERAGE_TESTS ?= $(ALL_TESTS)
COVERAGE_TARGET := 90
COVERAGE_MODEL := $(OUT)/coverage/obj/Vtile_tb

# The coverage points make the C++ several times larger than the plain model's, which took
# over 20 minutes as one file, so it is compiled in parts on several jobs.
$(COVERAGE_MODEL): $(RTL) $(MODELS) $(TB) $(TB_INCLUDES) sim/signoff/coverage.vlt
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --coverage-line -j $(JOBS) -Mdir $(@D) -o Vtile_tb sim/signoff/coverage.vlt \
	  $(RTL) $(MODELS) $(TB) \
	  > $(@D)/../build.log 2>&1 || { grep -m 20 '%Error' $(@D)/../build.log; exit 1; }
	$(MAKE) -s -j $(JOBS) -C $(@D) -f Vtile_tb.mk VM_PARALLEL_BUILDS=1 OPT_FAST=-O1 OPT_SLOW=-O1 >> $(@D)/../build.log 2>&1 \
	  || { grep -m 20 'error' $(@D)/../build.log; exit 1; }

$(COVERAGE)/results/%.exit: $(COVERAGE_MODEL)
	@mkdir -p $(@D)
	@test -n "$(ARGS_$*)" || { echo "coverage: no test named $*"; exit 1; }
	$< $(ARGS_$*) +cases=$(CASES_DIR) +verilator+coverage+file+$(@D)/$*.dat > $(@D)/$*.log 2>&1; echo $$? > $@

# only the runs that pass are counted, the others are listed in the report
$(COVERAGE)/coverage.info: $(foreach test,$(COVERAGE_TESTS),$(COVERAGE)/results/$(test).exit)
	@rm -f $(COVERAGE)/passed.txt $(COVERAGE)/failed.txt; touch $(COVERAGE)/passed.txt $(COVERAGE)/failed.txt
	@for test in $(COVERAGE_TESTS); do \
	  code=$$(cat $(COVERAGE)/results/$$test.exit); \
	  if [ "$$code" = 0 ] && grep -q '^1 passed, 0 failed$$' $(COVERAGE)/results/$$test.log; then \
	    test -s $(COVERAGE)/results/$$test.dat || { echo "coverage: $$test passed but wrote no coverage data"; exit 1; }; \
	    echo $$test >> $(COVERAGE)/passed.txt; \
	  else echo "$$test:$$code" >> $(COVERAGE)/failed.txt; fi; \
	done
	@test -s $(COVERAGE)/passed.txt || { echo "coverage: no test passed"; exit 1; }
	verilator_coverage --write-info $@ $$(sed 's|.*|$(COVERAGE)/results/&.dat|' $(COVERAGE)/passed.txt) > $(COVERAGE)/merge.log

$(COVERAGE)/report.txt: $(COVERAGE)/coverage.info scripts/coverage_report.py
	$(PYTHON) scripts/coverage_report.py --info $< --rtl rtl --target $(COVERAGE_TARGET) \
	  --passed $$(cat $(COVERAGE)/passed.txt) --failed $$(cat $(COVERAGE)/failed.txt) \
	  --report $@.tmp --uncovered $(COVERAGE)/uncovered.txt || { mv $@.tmp $(COVERAGE)/report.missed; exit 1; }
	mv $@.tmp $@

coverage:
	$(MAKE) -f sim/signoff.mk BUILD=$(BUILD) -j $(JOBS) $(COVERAGE)/report.txt

# the smoke case alone covers too little, so the check must fail on it
coverage-plant:
	if $(MAKE) -f sim/signoff.mk BUILD=$(BUILD) COVERAGE_TESTS="$(SMOKE_TESTS)" \
	  COVERAGE=$(OUT)/coverage-smoke coverage > $(OUT)/coverage-smoke.log 2>&1; then \
	  echo "coverage-plant: the smoke case alone met the target"; exit 1; fi
	grep -q 'below the target' $(OUT)/coverage-smoke.log
	@echo "coverage-plant: the check failed on the smoke case alone"
