include sim/sim.mk
.DEFAULT_GOAL := host

HOST := $(SIM)/host
HOST_TB := $(SIM)/tile_host/obj/Vtile_tb
HOST_JOBS ?= 3
# host_plant_replay must fail in the testbench: a write that the tile runs twice; host_plant_loss
# must fail on a reply that the bridge removes before it is accounted; host_plant_linktest must
# find one bit error more in the tool's rows than the run put on the loop
HOST_RUNS := host_bringup host_impaired host_mdio_replace host_service host_service3 host_queue_full host_linktest \
  host_plant_replay host_plant_loss host_plant_linktest

.PHONY: host host_build host_list host_report

host_build: $(HOST_TB)

$(HOST_TB): $(RTL) $(MODELS) $(TB) $(TB_INCLUDES) sim/tb/udp_bridge.svh sim/tb/udp_bridge.cpp sim/host.mk
	@mkdir -p $(SIM)/tile_host
	@rm -rf $(SIM)/tile_host/obj
	verilator $(VERILATOR_FLAGS) +define+UDP_BRIDGE -Mdir $(SIM)/tile_host/obj -o Vtile_tb $(RTL) $(MODELS) $(TB) \
	  sim/tb/udp_bridge.cpp > $(SIM)/tile_host/build.log 2>&1 || { grep -m 20 '%Error' $(SIM)/tile_host/build.log; \
	  echo "tile_host: verilator failed, see $(SIM)/tile_host/build.log"; exit 1; }
	$(MAKE) -s -C $(SIM)/tile_host/obj -f Vtile_tb.mk VM_PARALLEL_BUILDS=0 OPT_FAST=-O1 OPT_SLOW=-O1 \
	  >> $(SIM)/tile_host/build.log 2>&1 || { grep -m 20 'error' $(SIM)/tile_host/build.log; \
	  echo "tile_host: compile failed, see $(SIM)/tile_host/build.log"; exit 1; }

# one run per name; a run records its exit code and never stops the others
$(HOST)/%.exit: $(HOST_TB) FORCE
	@mkdir -p $(HOST)/$*
	@python3 sim/host_runs.py --testbench $(HOST_TB) --out $(HOST)/$* $* > $(HOST)/$*.log 2>&1; \
	echo $$? > $@

host_list:
	@echo $(HOST_RUNS)

host_report:
	@passed=0; failed=0; \
	for run in $(HOST_RUNS); do \
	  code=$$(cat $(HOST)/$$run.exit 2>/dev/null || echo missing); \
	  line=$$(grep -m 1 "^$$run: " $(HOST)/$$run.log 2>/dev/null); \
	  if [ "$$code" = 0 ] && [ -n "$$line" ]; then passed=$$((passed + 1)); echo "PASS $$line"; \
	  else failed=$$((failed + 1)); echo "FAIL $$run (exit $$code) $${line#$$run: }"; \
	    grep -m 10 '^FAIL\|tile_tb: FAIL' $(HOST)/$$run.log 2>/dev/null | sed 's/^/    /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed = 0

host: $(HOST_TB)
	@rm -f $(addprefix $(HOST)/,$(addsuffix .exit,$(HOST_RUNS)))
	@$(MAKE) -s -f sim/host.mk BUILD=$(BUILD) -j $(HOST_JOBS) $(addprefix $(HOST)/,$(addsuffix .exit,$(HOST_RUNS)))
	@$(MAKE) -s -f sim/host.mk BUILD=$(BUILD) host_report
