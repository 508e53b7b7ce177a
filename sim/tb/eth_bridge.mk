BUILD ?= build
ETH_BRIDGE_DIR := $(BUILD)/eth/sim
ETH_BRIDGE_RTL := rtl/tile_pkg.sv rtl/default_patterns_pkg.sv rtl/eth_crc32.sv rtl/eth_rgmii.sv rtl/eth_mac_rx.sv \
  rtl/eth_mac_tx.sv rtl/eth_arp.sv rtl/eth_udp.sv rtl/eth_request_queue.sv rtl/eth_protocol.sv rtl/register_file.sv rtl/mdio_master.sv rtl/eth_bridge.sv \
  rtl/core_registers.sv
ETH_BRIDGE_MODELS := sim/models/DP16KD.sv sim/models/IDDRX1F.sv sim/models/ODDRX1F.sv

.PHONY: eth_bridge_sim eth_bridge_lint

# one C++ file, because Verilator 5.046 splits a fork across files and loses its join
$(ETH_BRIDGE_DIR)/obj/Veth_bridge_tb: sim/tb/eth_bridge_tb.sv sim/tb/host_model.svh $(ETH_BRIDGE_RTL) $(ETH_BRIDGE_MODELS)
	@mkdir -p $(@D)
	verilator --binary --timing -j 2 --output-split 0 --output-split-cfuncs 0 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-INITIALDLY --top-module eth_bridge_tb -Isim/tb -Mdir $(@D) \
	  $(ETH_BRIDGE_RTL) $(ETH_BRIDGE_MODELS) sim/tb/eth_bridge_tb.sv

eth_bridge_sim: $(ETH_BRIDGE_DIR)/obj/Veth_bridge_tb
	$< | tee $(ETH_BRIDGE_DIR)/eth_bridge_tb.log
	grep -q '^eth_bridge_tb: PASS' $(ETH_BRIDGE_DIR)/eth_bridge_tb.log

eth_bridge_lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module eth_bridge $(ETH_BRIDGE_RTL:rtl/core_registers.sv=) $(ETH_BRIDGE_MODELS)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module core_registers rtl/tile_pkg.sv rtl/core_registers.sv
