BUILD ?= build
PYTHON ?= python3
UNIT := $(BUILD)/sim/unit

PACKAGES := rtl/tile_pkg.sv rtl/default_patterns_pkg.sv
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
MODELS := $(filter-out sim/models/sdram_model.sv,$(sort $(wildcard sim/models/*.sv))) sim/models/sdram_model.sv
TB_PACKAGES := $(sort $(wildcard sim/tb/*_pkg.sv))
VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -Isim/tb

VERILATOR_UNITS := sdram_controller_tb output_link_tb link_receiver_tb event_builder_tb \
  radius_plane_tb peak_scan_tb ring_arbiter_tb eth_bridge_tb counter_bank_tb decode_table_tb eth_request_queue_tb

.PHONY: all list clock_reset_tb mdio_master_tb $(VERILATOR_UNITS)

all: $(VERILATOR_UNITS) clock_reset_tb mdio_master_tb

list:
	@echo $(VERILATOR_UNITS) clock_reset_tb mdio_master_tb

# each testbench is built against the whole RTL and model set; only its own hierarchy is elaborated
$(UNIT)/%/tb: sim/tb/%.sv $(RTL) $(MODELS) $(TB_PACKAGES)
	@mkdir -p $(@D)
	$(VERILATOR) --top-module $* -Mdir $(@D)/obj -o ../tb $(RTL) $(MODELS) $(TB_PACKAGES) $< > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

define run_unit
	cd $(UNIT)/$(1) && timeout 900 ./tb $(2) > run.log 2>&1; status=$$?; \
	  tail -3 run.log; \
	  if [ $$status -ne 0 ] || grep -q -E "FAIL|%Error|ASSERT" run.log || ! grep -q -E "PASS|[0-9]+ passed, 0 failed" run.log; then \
	    echo "$(1): FAILED (exit $$status)"; exit 1; fi; echo "$(1): passed"
endef

sdram_controller_tb output_link_tb link_receiver_tb event_builder_tb counter_bank_tb eth_request_queue_tb: %: $(UNIT)/%/tb
	$(call run_unit,$*,)

# peak finder vectors come from the model
$(UNIT)/peak_scan_tb/vectors/done: sim/tb/vectors/peak_scan_vectors.py $(wildcard model/*.py)
	@mkdir -p $(@D)
	$(PYTHON) sim/tb/vectors/peak_scan_vectors.py $(@D) > /dev/null
	touch $@

peak_scan_tb: $(UNIT)/peak_scan_tb/tb $(UNIT)/peak_scan_tb/vectors/done
	$(call run_unit,peak_scan_tb,+vectors=vectors)

# decode expectations come from the link code model
$(UNIT)/decode_table_tb/vectors/decode_table.hex: scripts/decode_table_vectors.py model/linkcode.py
	$(PYTHON) scripts/decode_table_vectors.py $(@D)

decode_table_tb: $(UNIT)/decode_table_tb/tb $(UNIT)/decode_table_tb/vectors/decode_table.hex
	$(call run_unit,decode_table_tb,+vectors=vectors)

eth_bridge_tb:
	$(MAKE) -f sim/tb/eth_bridge.mk BUILD=$(BUILD)/sim/unit eth_bridge_sim

# plane 6 has the longest lane lists
$(UNIT)/radius_plane_tb/tb: sim/tb/radius_plane_tb.sv $(RTL) $(MODELS)
	@mkdir -p $(@D)
	$(VERILATOR) -Wno-UNOPTFLAT --x-assign unique --x-initial unique -GPLANE=6 --top-module radius_plane_tb \
	  -Mdir $(@D)/obj -o ../tb $(RTL) $(MODELS) $< > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

radius_plane_tb: $(UNIT)/radius_plane_tb/tb
	$(call run_unit,radius_plane_tb,)

# arbiter vectors come from the model
$(UNIT)/ring_arbiter_tb/vectors/model.done: sim/tb/vectors/arbiter_vectors.py $(wildcard model/*.py)
	@mkdir -p $(@D)
	$(PYTHON) sim/tb/vectors/arbiter_vectors.py model $(@D)/model --events 300 --seed 7 > /dev/null
	$(PYTHON) sim/tb/vectors/arbiter_vectors.py stress $(@D)/stress --events 200 --seed 8 > /dev/null
	touch $@

# quality events placed by hand, with their own reference of the arbiter
$(UNIT)/ring_arbiter_tb/vectors/quality.done: sim/tb/vectors/quality_vectors.py
	@mkdir -p $(@D)
	$(PYTHON) sim/tb/vectors/quality_vectors.py quality $(@D)/quality > /dev/null
	$(PYTHON) sim/tb/vectors/quality_vectors.py limits $(@D)/limits > /dev/null
	touch $@

ring_arbiter_tb: $(UNIT)/ring_arbiter_tb/tb $(UNIT)/ring_arbiter_tb/vectors/model.done \
  $(UNIT)/ring_arbiter_tb/vectors/quality.done
	$(call run_unit,ring_arbiter_tb,+vectors=vectors/model +stall=30 +seed=3)
	cd $(UNIT)/ring_arbiter_tb && timeout 900 ./tb +vectors=vectors/stress +stall=30 +seed=4 +reset_at=5000 > run_stress.log 2>&1; \
	  tail -2 run_stress.log; ! grep -q FAIL run_stress.log && grep -q PASS run_stress.log
	cd $(UNIT)/ring_arbiter_tb && bash $(CURDIR)/sim/tb/ring_quality_runs.sh
	cd $(UNIT)/ring_arbiter_tb && bash $(CURDIR)/sim/tb/ring_band_runs.sh $(CURDIR)/tests/cases

clock_reset_tb:
	$(MAKE) -f sim/tb/clock_reset.mk BUILD=$(BUILD) clock_reset_sim

# The MDIO master with the register file runs in Icarus, so that a pin left unknown or
# driven by both ends shows. The PHY model drives read data 0 to 300 ns after the rising
# edge of MDC. Fixed at 484 ns it must still be read, and at 492 ns it must not, which
# places the master's sample on the clk_eth edge 488 ns after the rising edge, as
# specified. Both figures lie between clk_eth edges, where a change and a sample do not
# meet.
MDIO_TB := $(UNIT)/mdio_master_tb
MDIO_SOURCES := rtl/tile_pkg.sv rtl/default_patterns_pkg.sv rtl/register_file.sv rtl/mdio_master.sv \
  sim/models/phy_model.sv sim/tb/mdio_master_tb.sv
# checks listed as failing, by name
MDIO_KNOWN :=
MDIO_RUN = cd $(MDIO_TB) && timeout 600 vvp -N tb.vvp +known_failing=$(MDIO_KNOWN)
MDIO_FAILURES = grep -m 20 'FAIL\|fails as listed\|\.phy: error'

$(MDIO_TB)/tb.vvp: $(MDIO_SOURCES)
	@mkdir -p $(@D)
	iverilog -g2012 -Wall -Wno-timescale -o $@ -s mdio_master_tb $(MDIO_SOURCES) > $(@D)/build.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(@D)/build.log | head -20; exit 1; }

mdio_master_tb: $(MDIO_TB)/tb.vvp
	$(MDIO_RUN) > run.log 2>&1; status=$$?; $(MDIO_FAILURES) run.log; \
	  if [ $$status -ne 0 ] || ! grep -q -E '^[0-9]+ passed, 0 failed' run.log; then \
	    grep -E '^[0-9]+ passed' run.log; echo "mdio_master_tb: FAILED (exit $$status)"; exit 1; fi
	$(MDIO_RUN) +phy_delay_ns=484 > early.log 2>&1; grep -q -E '^[0-9]+ passed, 0 failed' early.log \
	  || { $(MDIO_FAILURES) early.log; echo "mdio_master_tb: FAILED with read data 484 ns after the rising edge of MDC"; exit 1; }
	$(MDIO_RUN) +phy_delay_ns=492 > late.log 2>&1; grep -q 'FAIL check single: read of phy' late.log \
	  || { echo "mdio_master_tb: FAILED, read data 492 ns after the rising edge of MDC was taken"; exit 1; }
	@echo "mdio_master_tb: read data 484 ns after the rising edge of MDC taken, 492 ns not taken"
	@grep -E '^[0-9]+ passed' $(MDIO_TB)/run.log
