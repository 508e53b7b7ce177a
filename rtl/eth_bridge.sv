module eth_bridge
  import tile_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_00_00_52_49_43,
  parameter logic [31:0] IP_ADDRESS = 32'hC0_A8_0A_14,
  parameter logic [15:0] UDP_PORT = 16'd50200,
  parameter int SPY_TIMEOUT_CYCLES = 4096
) (
  input  logic         clock_eth,
  input  logic         clock_eth90,
  input  logic         clock_rx,
  input  logic         reset_power,
  input  logic         reset_eth,
  input  logic         reset_rx,
  input  logic         reset_core,

  // rgmii pins
  input  logic [3:0]   rgmii_rxd,
  input  logic         rgmii_rx_ctl,
  output logic [3:0]   rgmii_txd,
  output logic         rgmii_tx_ctl,
  output logic         rgmii_txc,

  // clock and reset unit
  output logic [4:0]   reset_request,
  input  logic [5:0]   clock_status,
  input  logic [7:0]   link_up,
  input  logic [7:0]   link_active,
  input  logic         core_ready,

  // configuration crossing
  output logic         run,
  output core_config_t configuration,
  input  logic         config_request,
  output logic         config_acknowledge,

  // core access crossing
  output logic         core_request,
  output logic         core_write,
  output logic [13:0]  core_address,
  output logic [31:0]  core_write_data,
  input  logic         core_acknowledge,
  input  logic [31:0]  core_read_data,
  input  logic         core_status,

  // spy buffer
  input  logic [23:0]  spy_write_pointer,
  output logic [23:0]  spy_read_pointer,
  input  logic         spy_reset,
  output logic         spy_read_request,
  output logic [23:0]  spy_read_address,
  input  logic [31:0]  spy_read_data,
  input  logic         spy_read_valid,

  // link test
  output logic [11:0]  link_test,
  output logic [11:0]  link_test_start,
  input  logic [11:0]  link_test_seen,
  input  logic         events_held,

  // phy management pins
  output logic         phy_mdc,
  output logic         phy_mdio_low,
  input  logic         phy_mdio_in
);
  // The domain reset is registered once per unit, so the route from the reset unit and the
  // fan-out inside each unit get a cycle each. The copies are kept apart on purpose. The
  // register file takes the domain resets directly, because its handshakes with the core must
  // see them in the same cycle as the far side.
  logic reset_mac, reset_arp, reset_udp, reset_protocol;
  initial begin
    reset_mac = 1'b1;
    reset_arp = 1'b1;
    reset_udp = 1'b1;
    reset_protocol = 1'b1;
  end
  (* keep *) always_ff @(posedge clock_eth) reset_mac <= reset_eth | reset_power;
  (* keep *) always_ff @(posedge clock_eth) reset_arp <= reset_eth | reset_power;
  (* keep *) always_ff @(posedge clock_eth) reset_udp <= reset_eth | reset_power;
  (* keep *) always_ff @(posedge clock_eth) reset_protocol <= reset_eth | reset_power;

  // rgmii and mac
  logic [7:0] rx_data, tx_data;
  logic rx_valid, rx_error, tx_enable;

  eth_rgmii rgmii (
    .clock_rx, .rgmii_rxd, .rgmii_rx_ctl, .rx_data, .rx_valid, .rx_error,
    .clock_eth, .clock_eth90, .tx_data, .tx_enable, .rgmii_txd, .rgmii_tx_ctl, .rgmii_txc
  );

  logic frame_valid, frame_end, frame_good;
  logic [7:0] frame_data;

  eth_mac_rx receive (
    .clock_rx, .reset_rx, .rx_data, .rx_valid, .rx_error,
    .clock_eth, .reset_eth(reset_mac), .frame_valid, .frame_data, .frame_end, .frame_good
  );

  logic mac_valid, mac_ready, mac_last, mac_idle;
  logic [7:0] mac_data;

  eth_mac_tx transmit (
    .clock(clock_eth), .reset(reset_mac), .data_valid(mac_valid), .data_ready(mac_ready), .data(mac_data),
    .data_last(mac_last), .tx_data, .tx_enable, .idle(mac_idle)
  );

  // arp
  logic arp_valid, arp_ready, arp_last;
  logic [7:0] arp_data;

  eth_arp #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS)) arp (
    .clock(clock_eth), .reset(reset_arp), .frame_valid, .frame_data, .frame_end, .frame_good,
    .reply_valid(arp_valid), .reply_ready(arp_ready), .reply_data(arp_data), .reply_last(arp_last)
  );

  // ipv4 and udp
  logic payload_valid, payload_end, payload_good;
  logic [7:0] payload_data;
  logic [47:0] source_mac, send_mac;
  logic [31:0] source_ip, send_ip;
  logic [15:0] source_port, send_port;
  logic send_start, send_done;
  logic [10:0] send_length;
  logic stream_valid, stream_ready, stream_last;
  logic [7:0] stream_data;
  logic udp_valid, udp_ready, udp_last;
  logic [7:0] udp_data;

  eth_udp #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS), .UDP_PORT(UDP_PORT)) udp (
    .clock(clock_eth), .reset(reset_udp), .frame_valid, .frame_data, .frame_end, .frame_good,
    .payload_valid, .payload_data, .payload_end, .payload_good, .source_mac, .source_ip, .source_port,
    .send_start, .send_mac, .send_ip, .send_port, .send_length, .send_done,
    .stream_valid, .stream_ready, .stream_data, .stream_last,
    .out_valid(udp_valid), .out_ready(udp_ready), .out_data(udp_data), .out_last(udp_last)
  );

  // transmit arbiter, a frame keeps the mac until its last byte
  typedef enum logic [1:0] {NONE, ARP, UDP} grant_t;
  grant_t grant = NONE;

  always_ff @(posedge clock_eth) begin
    if (reset_mac)
      grant <= NONE;
    else if (grant == NONE) begin
      if (mac_idle && arp_valid)
        grant <= ARP;
      else if (mac_idle && udp_valid)
        grant <= UDP;
    end else if (mac_valid && mac_ready && mac_last)
      grant <= NONE;
  end

  // a source is granted only while it is valid and stays valid up to its last byte, so the
  // grant itself is the valid of the mac
  assign mac_valid = grant != NONE;
  assign mac_data = grant == ARP ? arp_data : udp_data;
  assign mac_last = grant == ARP ? arp_last : udp_last;
  assign arp_ready = grant == ARP && mac_ready;
  assign udp_ready = grant == UDP && mac_ready;

  // host protocol
  logic [31:0] cycle_count = '0;
  logic access_request, access_write, access_done, protocol_idle;
  logic [31:0] access_address, access_write_data, access_read_data;
  logic [2:0] access_status;
  logic access_good;
  logic mdio_start;
  logic [27:0] mdio_write_data, mdio_command;
  logic [31:0] mdio_status;

  // sessions restart from the running cycle count, so numbers from before an ethernet reset are unlikely to recur
  always_ff @(posedge clock_eth) begin
    if (reset_power)
      cycle_count <= '0;
    else
      cycle_count <= cycle_count + 32'd1;
  end

  // request queue
  logic request_ready, request_valid, request_end, request_good, ethernet_reset_waiting;
  logic [7:0] request_data;
  logic [47:0] request_mac;
  logic [31:0] request_ip;
  logic [15:0] request_port;
  logic request_dropped;

  eth_request_queue queue (
    .clock(clock_eth), .reset(reset_protocol), .hold(ethernet_reset_waiting),
    .payload_valid, .payload_data, .payload_end, .payload_good, .source_mac, .source_ip, .source_port,
    .request_ready, .request_valid, .request_data, .request_end, .request_good,
    .request_mac, .request_ip, .request_port, .drop_full(request_dropped)
  );

  eth_protocol protocol (
    .clock(clock_eth), .reset(reset_protocol), .session_seed(cycle_count),
    .payload_valid(request_valid), .payload_data(request_data), .payload_end(request_end),
    .payload_good(request_good), .source_mac(request_mac), .source_ip(request_ip), .source_port(request_port),
    .request_ready,
    .send_start, .send_mac, .send_ip, .send_port, .send_length, .send_done,
    .stream_valid, .stream_ready, .stream_data, .stream_last,
    .access_request, .access_write, .access_address, .access_write_data,
    .access_done, .access_status, .access_good, .access_read_data, .idle(protocol_idle)
  );

  register_file #(.SPY_TIMEOUT_CYCLES(SPY_TIMEOUT_CYCLES)) registers (
    .clock(clock_eth), .reset_power, .reset(reset_eth), .reset_core,
    .access_request, .access_write, .access_address, .access_write_data,
    .access_done, .access_status, .access_good, .access_read_data,
    .bridge_idle(protocol_idle && mac_idle && grant == NONE), .ethernet_reset_waiting,
    .reset_request, .clock_status, .link_up, .link_active, .core_ready,
    .run, .configuration, .config_request, .config_acknowledge,
    .core_request, .core_write, .core_address, .core_write_data,
    .core_acknowledge, .core_read_data, .core_status,
    .spy_write_pointer, .spy_read_pointer, .spy_reset,
    .spy_read_request, .spy_read_address, .spy_read_data, .spy_read_valid,
    .mdio_start, .mdio_write_data, .mdio_command, .mdio_status,
    .link_test, .link_test_start, .link_test_seen, .events_held, .request_dropped
  );

  // phy management, reset by the power-up reset alone so that no frame is ever cut
  logic reset_mdio;

  initial reset_mdio = 1'b1;

  (* keep *) always_ff @(posedge clock_eth) reset_mdio <= reset_power;

  mdio_master management (
    .clock(clock_eth), .reset(reset_mdio),
    .start(mdio_start), .start_command(mdio_write_data), .command(mdio_command), .status(mdio_status),
    .mdc(phy_mdc), .mdio_low(phy_mdio_low), .mdio_in(phy_mdio_in)
  );
endmodule
