SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build
SIM := $(BUILD)/sim
SIM_JOBS ?= 8
# extra plusargs for every run, for example +verbose
SIM_ARGS ?=
CASES_DIR := tests/cases

PACKAGES := rtl/tile_pkg.sv rtl/default_patterns_pkg.sv
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
MODELS := $(sort $(wildcard sim/models/*.sv))
TB := sim/tb/links_tb_pkg.sv sim/tb/tile_tb.sv
TB_INCLUDES := sim/tb/host_model.svh $(sort $(wildcard sim/tb/tile_tb_*.svh))

# Modules are not inlined and the model is compiled as one unit at -O1: the flattened
# tile compiles several times slower for a simulation only twice as fast.
VERILATOR_FLAGS := --cc --exe --main --timing --timescale 1ps/1ps -fno-inline -Wno-fatal -Wno-lint -Wno-style \
  --top-module tile_tb -Isim/tb -Isim/models
TILE_TB := $(SIM)/tile_tb/obj/Vtile_tb

# plain cases, every output word compared with the model
CASES := basic back_to_back back_to_back_running empty_events event_gap ghost_o1 link_errors map_window overlap_edge \
  silent_link truncation radii_9_16 long_run link_drops rate_misses rate_lost_rings rate_hang
# the ring rule at RANK_BAND 24, SHARE_BAND 15 and REPORT_THRESHOLD 10
CASES += ring_rule
# LATE_LIMIT 25, with empty frames 19 to 22 us after the hits of the event
CASES += late_reference
# radii 9 to 16 and a changed channel map, the tables of the host runs
CASES += host_tables
$(foreach c,$(CASES),$(eval ARGS_$(c) := +test=plain +case=$(c)))

# directed tests
ARGS_stall := +test=stall +case=back_to_back +stall=64
ARGS_stall_overlap := +test=stall +case=overlap_edge +stall=128
ARGS_link_loss := +test=link_loss +case=basic +loss_link=3 +loss_us=10
ARGS_reset_core := +test=reset_core +case=basic
ARGS_reset_left := +test=reset_left +case=basic
# reset_right keeps its first form, without the pause after the reset, and
# reset_right_realign gives the right links the time of their eye scan
ARGS_reset_right := +test=reset_right +case=basic +realign_us=0
ARGS_reset_right_realign := +test=reset_right +case=basic
ARGS_reset_right_rejoin := +test=reset_right +case=basic +disturb=2
ARGS_reset_sdram := +test=reset_sdram +case=basic
ARGS_reset_eth := +test=reset_eth +case=basic
ARGS_clock_loss := +test=clock_loss +case=basic +stop_us=40 +pause_us=800
ARGS_config_refused := +test=config_refused +case=basic
ARGS_spy := +test=spy +case=basic
ARGS_eye_scan := +test=eye_scan +case=ghost_o1
ARGS_eye_powerup := +test=eye_powerup +case=long_run
DIRECTED := stall stall_overlap link_loss reset_core reset_left reset_right reset_right_realign \
  reset_right_rejoin reset_sdram reset_eth clock_loss config_refused spy eye_scan eye_powerup
# ring-rule registers: values, refusals and resets, on the case run at non-default settings
ARGS_ring_registers := +test=ring_registers +case=ring_rule +disturb=3
ARGS_ring_reset_eth := +test=ring_reset_eth +case=ring_rule
DIRECTED += ring_registers ring_reset_eth
# PHY registers written and read by two clients during a run, and an Ethernet reset in a
# write frame
ARGS_mdio_access := +test=mdio_access +case=long_run
ARGS_mdio_reset_eth := +test=mdio_reset_eth +case=basic
DIRECTED += mdio_access mdio_reset_eth
# link eyes and their counters, reset and management frame counts, the spy ring across an
# SDRAM reset and a core reset, and a core access in the first cycle after a core reset
ARGS_link_eye := +test=link_eye +case=basic
ARGS_reset_counts := +test=reset_counts +case=basic
ARGS_spy_sdram_reset := +test=spy_sdram_reset +case=long_run
ARGS_spy_core_reset := +test=spy_core_reset +case=long_run
ARGS_core_first_cycle := +test=core_first_cycle +case=basic
DIRECTED += link_eye reset_counts spy_sdram_reset spy_core_reset core_first_cycle
# spy drain requests of 256 + 102 words served beside a 40 kHz spy stream; the case is
# written into the build folder by the rate run's generator
SERVICE_CASES := $(SIM)/cases
ARGS_spy_service := +test=spy_service +case=spy_service +cases=$(SERVICE_CASES)
DIRECTED += spy_service
# link test mode: the lanes looped into links with faults on a loop and from the link
# model, a test through every reset and a clock loss, the refusals of LINK_TEST and of the
# run start, and the snapshot rules
ARGS_link_test_loop := +test=link_test_loop +case=basic
ARGS_link_test_resets := +test=link_test_resets +case=basic
ARGS_link_test_refused := +test=link_test_refused +case=back_to_back
ARGS_link_test_run_refused := +test=link_test_run_refused +case=basic
ARGS_link_test_snapshot := +test=link_test_snapshot +case=basic
DIRECTED += link_test_loop link_test_resets link_test_refused link_test_run_refused link_test_snapshot
# gap markers of a spy FIFO kept full for several frames in a row
ARGS_spy_gaps := +test=spy_gaps +case=spy_full
DIRECTED += spy_gaps
# small frames set up while the spy FIFO is full to its last word, some skipped without a
# marker of their own and then one that fits
ARGS_spy_gaps_no_room := +test=spy_no_room +case=spy_no_room
DIRECTED += spy_gaps_no_room
# power-up from a random state of every register without a configuration value, on the
# random-start build, three fixed seeds
RANDOM_SEEDS := 1 2 3
RANDOM_START := $(addprefix powerup_,$(RANDOM_SEEDS))
$(foreach n,$(RANDOM_SEEDS),$(eval ARGS_powerup_$(n) := +test=powerup +case=basic +verilator+rand+reset+2 +verilator+seed+$(n)))
DIRECTED += $(RANDOM_START)

# runs that must fail with the message given (dots for spaces): a frame made late in the
# testbench receiver without its flag, and a frame given the flag far below the limit
ARGS_plant_late := +test=plain +case=basic +plant_late=2
FAIL_TEXT_plant_late := without.the.late.flag
ARGS_plant_flag := +test=plain +case=basic +plant_flag=2
FAIL_TEXT_plant_flag := flagged.late.*below.the
MUST_FAIL := plant_late plant_flag
DIRECTED += $(MUST_FAIL)

ALL_TESTS := $(CASES) $(DIRECTED)
SMOKE_TESTS := basic
# long runs: every case with random link phases, and heavier stalls
$(foreach c,$(CASES),$(eval ARGS_$(c)_phases := +test=plain +case=$(c) +phase_seed=7))
ARGS_stall_heavy := +test=stall +case=back_to_back +stall=200 +late_allowed
FULL_TESTS := $(ALL_TESTS) $(addsuffix _phases,$(CASES)) stall_heavy

# unit testbenches, as make targets that fail on a failing test
UNIT_TARGETS :=

.PHONY: all smoke unit full build build_random list list_random report FORCE

build: $(TILE_TB)

$(TILE_TB): $(RTL) $(MODELS) $(TB) $(TB_INCLUDES) sim/sim.mk
	@mkdir -p $(SIM)/tile_tb
	@rm -rf $(SIM)/tile_tb/obj
	verilator $(VERILATOR_FLAGS) -Mdir $(SIM)/tile_tb/obj -o Vtile_tb $(RTL) $(MODELS) $(TB) \
	  > $(SIM)/tile_tb/build.log 2>&1 || { grep -m 20 '%Error' $(SIM)/tile_tb/build.log; \
	  echo "tile_tb: verilator failed, see $(SIM)/tile_tb/build.log"; exit 1; }
	$(MAKE) -s -C $(SIM)/tile_tb/obj -f Vtile_tb.mk VM_PARALLEL_BUILDS=0 OPT_FAST=-O1 OPT_SLOW=-O1 \
	  >> $(SIM)/tile_tb/build.log 2>&1 || { grep -m 20 'error' $(SIM)/tile_tb/build.log; \
	  echo "tile_tb: compile failed, see $(SIM)/tile_tb/build.log"; exit 1; }

# The same testbench with every variable that has no initial value started at random, as
# +verilator+rand+reset+2 +verilator+seed+N gives, for the values seen after configuration.
# The testbench's own 2-state variables still start at zero.
TILE_TB_RANDOM := $(SIM)/tile_tb_random/obj/Vtile_tb

build_random: $(TILE_TB_RANDOM)

$(TILE_TB_RANDOM): $(RTL) $(MODELS) $(TB) $(TB_INCLUDES) sim/sim.mk
	@mkdir -p $(SIM)/tile_tb_random
	@rm -rf $(SIM)/tile_tb_random/obj
	verilator $(VERILATOR_FLAGS) --x-initial unique -Mdir $(SIM)/tile_tb_random/obj -o Vtile_tb $(RTL) $(MODELS) $(TB) \
	  > $(SIM)/tile_tb_random/build.log 2>&1 || { grep -m 20 '%Error' $(SIM)/tile_tb_random/build.log; \
	  echo "tile_tb_random: verilator failed, see $(SIM)/tile_tb_random/build.log"; exit 1; }
	$(MAKE) -s -C $(SIM)/tile_tb_random/obj -f Vtile_tb.mk VM_PARALLEL_BUILDS=0 OPT_FAST=-O1 OPT_SLOW=-O1 \
	  >> $(SIM)/tile_tb_random/build.log 2>&1 || { grep -m 20 'error' $(SIM)/tile_tb_random/build.log; \
	  echo "tile_tb_random: compile failed, see $(SIM)/tile_tb_random/build.log"; exit 1; }

$(SERVICE_CASES)/spy_service/expected.txt: scripts/rate_case.py
	@mkdir -p $(SERVICE_CASES)
	python3 scripts/rate_case.py --out $(SERVICE_CASES) --name spy_service --events 60 --seed 40040 > /dev/null

$(SIM)/results/spy_service.exit: $(SERVICE_CASES)/spy_service/expected.txt

# one run per test; a run records its exit code and never stops the others
$(addprefix $(SIM)/results/,$(addsuffix .exit,$(RANDOM_START))): $(SIM)/results/%.exit: $(TILE_TB_RANDOM) FORCE
	@mkdir -p $(@D)
	@start=$$(date +%s.%N); \
	$(TILE_TB_RANDOM) $(ARGS_$*) $(SIM_ARGS) +cases=$(CASES_DIR) > $(SIM)/results/$*.log 2>&1; code=$$?; \
	echo "$$start $$(date +%s.%N)" > $(SIM)/results/$*.time; \
	echo $$code > $@

$(SIM)/results/%.exit: $(TILE_TB) FORCE
	@mkdir -p $(@D)
	@test -n "$(ARGS_$*)" || { echo "tile_tb: no test named $*"; echo 2 > $@; exit 0; }
	@start=$$(date +%s.%N); \
	$(TILE_TB) $(ARGS_$*) $(SIM_ARGS) +cases=$(CASES_DIR) > $(SIM)/results/$*.log 2>&1; code=$$?; \
	echo "$$start $$(date +%s.%N)" > $(SIM)/results/$*.time; \
	echo $$code > $@

# Tests that fail on the current design and are listed in the known issues of the README.
# They still run and are counted apart in the summary line; a listed test that passes
# fails the run, so that the list is kept true.
KNOWN_FAILING := reset_right

define summary
	@passed=0; failed=0; known=""; \
	for test in $(1); do \
	  log=$(SIM)/results/$$test.log; code=$$(cat $(SIM)/results/$$test.exit 2>/dev/null || echo missing); \
	  seconds=$$(awk '{printf "%.0f", $$2 - $$1}' $(SIM)/results/$$test.time 2>/dev/null); \
	  line=$$(grep -m 1 '^tile_tb: test ' $$log 2>/dev/null); \
	  listed=0; for k in $(KNOWN_FAILING); do [ "$$k" = "$$test" ] && listed=1; done; \
	  pattern=""; for entry in $(foreach t,$(MUST_FAIL),$(t):$(FAIL_TEXT_$(t))); do \
	    [ "$${entry%%:*}" = "$$test" ] && pattern="$${entry#*:}"; done; \
	  if [ -n "$$pattern" ]; then \
	    if [ "$$code" != 0 ] && grep -q "FAIL.*$$pattern" $$log; then \
	      passed=$$((passed + 1)); echo "PASS $$test ($$seconds s) fails as it must: $$(grep -m 1 "FAIL.*$$pattern" $$log)"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL $$test (exit $$code, $$seconds s) does not fail with '$$pattern'"; \
	    fi; \
	  elif [ "$$code" = 0 ] && grep -q '^1 passed, 0 failed$$' $$log; then \
	    if [ $$listed = 1 ]; then \
	      failed=$$((failed + 1)); echo "FAIL $$test passes but is listed as failing; update KNOWN_FAILING and the README"; \
	    else \
	      passed=$$((passed + 1)); echo "PASS $$test ($$seconds s) $${line#tile_tb: }"; \
	    fi; \
	  elif [ $$listed = 1 ]; then \
	    known="$$known $$test"; echo "KNOWN FAIL $$test (exit $$code, $$seconds s) $${line#tile_tb: }"; \
	    grep -m 8 'FAIL\|%Error\|Assertion' $$log 2>/dev/null | sed 's/^/    /'; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$test (exit $$code, $$seconds s) $${line#tile_tb: }"; \
	    grep -m 8 'FAIL\|%Error\|Assertion' $$log 2>/dev/null | sed 's/^/    /'; \
	  fi; \
	done; \
	known_count=$$(echo $$known | wc -w); \
	if [ $$((passed + failed + known_count)) = 0 ]; then failed=1; echo "no test ran"; fi; \
	if [ -n "$$known" ]; then echo "known failures, listed in the README:$$known"; fi; \
	case $$known_count in 0) echo "$$passed passed, $$failed failed";; \
	  1) echo "$$passed passed, $$failed failed, 1 known failure";; \
	  *) echo "$$passed passed, $$failed failed, $$known_count known failures";; esac; \
	test $$failed = 0
endef

all: $(TILE_TB)
	@rm -f $(addprefix $(SIM)/results/,$(addsuffix .exit,$(ALL_TESTS)))
	@$(MAKE) -s -f sim/sim.mk BUILD=$(BUILD) -j $(SIM_JOBS) $(addprefix $(SIM)/results/,$(addsuffix .exit,$(ALL_TESTS)))
	$(call summary,$(ALL_TESTS))

# for the CI runner, which runs every test as a job of its own
list:
	@echo $(ALL_TESTS)

list_random:
	@echo $(RANDOM_START)

report:
	$(call summary,$(ALL_TESTS))

smoke: $(TILE_TB)
	@rm -f $(addprefix $(SIM)/results/,$(addsuffix .exit,$(SMOKE_TESTS)))
	@$(MAKE) -s -f sim/sim.mk BUILD=$(BUILD) $(addprefix $(SIM)/results/,$(addsuffix .exit,$(SMOKE_TESTS)))
	$(call summary,$(SMOKE_TESTS))

unit:
	@test -n "$(UNIT_TARGETS)" || { echo "unit: no unit testbench is listed in sim/sim.mk"; exit 1; }
	$(MAKE) -f sim/sim.mk BUILD=$(BUILD) $(UNIT_TARGETS)

full: $(TILE_TB)
	@test -n "$(FULL_TESTS)" || { echo "full: no long run is listed in sim/sim.mk"; exit 1; }
	@rm -f $(addprefix $(SIM)/results/,$(addsuffix .exit,$(FULL_TESTS)))
	@$(MAKE) -s -f sim/sim.mk BUILD=$(BUILD) -j $(SIM_JOBS) $(addprefix $(SIM)/results/,$(addsuffix .exit,$(FULL_TESTS)))
	$(call summary,$(FULL_TESTS))

FORCE:
