// Top level of the inline-decryption read-return block.
module ime_top (
  input  logic         clk_core,
  input  logic         cfg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic         rx0_clk,
  input  logic         rx0_rst_n,
  input  logic [31:0]  rx0_dq,
  input  logic [3:0]   rx0_sb,

  input  logic         rx1_clk,
  input  logic         rx1_rst_n,
  input  logic [31:0]  rx1_dq,
  input  logic [3:0]   rx1_sb,

  input  logic         rx2_clk,
  input  logic         rx2_rst_n,
  input  logic [31:0]  rx2_dq,
  input  logic [3:0]   rx2_sb,

  input  logic         rx3_clk,
  input  logic         rx3_rst_n,
  input  logic [31:0]  rx3_dq,
  input  logic [3:0]   rx3_sb,

  input  logic         rx4_clk,
  input  logic         rx4_rst_n,
  input  logic [31:0]  rx4_dq,
  input  logic [3:0]   rx4_sb,

  input  logic         rx5_clk,
  input  logic         rx5_rst_n,
  input  logic [31:0]  rx5_dq,
  input  logic [3:0]   rx5_sb,

  input  logic         rx6_clk,
  input  logic         rx6_rst_n,
  input  logic [31:0]  rx6_dq,
  input  logic [3:0]   rx6_sb,

  input  logic         rx7_clk,
  input  logic         rx7_rst_n,
  input  logic [31:0]  rx7_dq,
  input  logic [3:0]   rx7_sb,

  input  logic         req_valid,
  output logic [7:0]   req_ready,
  input  logic [2:0]   req_lane,
  input  logic [33:0]  req_addr,
  input  logic [5:0]   req_id,
  input  logic         req_slot,

  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [127:0] axi_rdata,
  output logic [5:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         irq
);

  // CLOCKS AND RESETS
  logic core_clock;
  logic cfg_clock;
  logic core_reset_n;
  logic cfg_reset_n;

  ime_clock_mux u_core_clock_mux (
    .clk_functional (clk_core),
    .clk_scan       (scan_clk),
    .select         (test_mode),
    .clk_out        (core_clock)
  );

  ime_clock_mux u_cfg_clock_mux (
    .clk_functional (cfg_clk),
    .clk_scan       (scan_clk),
    .select         (test_mode),
    .clk_out        (cfg_clock)
  );

  ime_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  ime_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clock),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_reset_n)
  );

  // RESET RELAYS
  // The synchronized core reset reaches each clk_core tap region through two
  // relay registers, one for its half of the lane row and one for the region.
  // Region N is the column of lane N and bank pair N, so no reset net spans
  // two taps, and every region leaves reset in the same cycle. The lanes
  // synchronize their relayed reset once more.
  logic       west_reset_n;
  logic       east_reset_n;
  logic [7:0] region_reset_n;

  ime_reset_relay #(
    .STAGES (1)
  ) u_reset_relay_west (
    .clk       (core_clock),
    .rst_n_in  (core_reset_n),
    .rst_n_out (west_reset_n)
  );

  ime_reset_relay #(
    .STAGES (1)
  ) u_reset_relay_east (
    .clk       (core_clock),
    .rst_n_in  (core_reset_n),
    .rst_n_out (east_reset_n)
  );

  ime_reset_relay #(
    .STAGES (1)
  ) u_reset_relay_region0 (
    .clk       (core_clock),
    .rst_n_in  (west_reset_n),
    .rst_n_out (region_reset_n[0])
  );

  ime_reset_relay #(
    .STAGES (1)
  ) u_reset_relay_region1 (
    .clk       (core_clock),
    .rst_n_in  (west_reset_n),
    .rst_n_out (region_reset_n[1])
  );

  ime_reset_relay #(
    .STAGES (1)
  ) u_reset_relay_region2 (
    .clk       (core_clock),
    .rst_n_in  (west_reset_n),
    .rst_n_out (region_reset_n[2])
  );

  ime_reset_relay #(
    .STAGES (1)
  ) u_reset_relay_region3 (
    .clk       (core_clock),
    .rst_n_in  (west_reset_n),
    .rst_n_out (region_reset_n[3])
  );

  ime_reset_relay #(
    .STAGES (1)
  ) u_reset_relay_region4 (
    .clk       (core_clock),
    .rst_n_in  (east_reset_n),
    .rst_n_out (region_reset_n[4])
  );

  ime_reset_relay #(
    .STAGES (1)
  ) u_reset_relay_region5 (
    .clk       (core_clock),
    .rst_n_in  (east_reset_n),
    .rst_n_out (region_reset_n[5])
  );

  ime_reset_relay #(
    .STAGES (1)
  ) u_reset_relay_region6 (
    .clk       (core_clock),
    .rst_n_in  (east_reset_n),
    .rst_n_out (region_reset_n[6])
  );

  ime_reset_relay #(
    .STAGES (1)
  ) u_reset_relay_region7 (
    .clk       (core_clock),
    .rst_n_in  (east_reset_n),
    .rst_n_out (region_reset_n[7])
  );

  // Region of each unit that is not per lane, from the placed top
  localparam int REGION_REGISTERS     = 3;  // core registers and key load relay
  localparam int REGION_RELEASE       = 3;
  localparam int REGION_SCOREBOARD    = 4;  // also the status relay
  localparam int REGION_INTAKE        = 5;
  localparam int REGION_INTAKE_EDGE   = 7;
  localparam int REGION_WEST_DELIVERY = 3;
  localparam int REGION_EAST_DELIVERY = 4;
  localparam int REGION_WEST_RESULTS  = 2;
  localparam int REGION_EAST_RESULTS  = 6;

  // SCAN
  // The top's own chains 16 to 19 are stitched by the flow to the gate inputs.
  logic [7:0][1:0] lane_scan_out;

  ime_scan_out_gate #(
    .WIDTH (20)
  ) u_scan_out_gate (
    .chain_tail ({4'd0, lane_scan_out}),
    .scan_en    (scan_en),
    .scan_out   (scan_out)
  );

  // LANE SIGNALS
  logic [7:0]        lane_rx_clk;
  logic [7:0]        lane_rx_rst_n;
  logic [7:0][31:0]  lane_rx_dq;
  logic [7:0][3:0]   lane_rx_sb;

  logic [7:0]        lane_req_valid;
  logic [7:0][33:0]  lane_req_addr;
  logic [7:0]        lane_req_slot;
  logic [7:0][5:0]   lane_req_entry;
  logic [7:0][4:0]   lane_req_line;

  logic              commit_load_valid;
  logic              commit_load_slot;
  logic [127:0]      commit_load_cipher;
  logic [63:0]       commit_load_hash;
  logic [7:0]        key_load_valid;
  logic [7:0]        key_load_slot;
  logic [127:0]      key_load_cipher;
  logic [63:0]       key_load_hash;

  logic [7:0]        lane_open;
  logic [7:0]        bank_wr_valid;
  logic [7:0]        bank_wr_high;
  logic [7:0][6:0]   bank_wr_addr;
  logic [7:0][63:0]  bank_wr_data;
  logic [7:0]        lane_done_valid;
  logic [7:0][5:0]   lane_done_entry;
  logic [7:0]        lane_result_valid;
  logic [7:0][5:0]   lane_result_entry;
  logic [7:0][1:0]   lane_result_code;

  logic [7:0]        read_enable;
  logic [6:0]        read_address;
  logic [7:0][127:0] read_data;

  assign lane_rx_clk   = {rx7_clk, rx6_clk, rx5_clk, rx4_clk, rx3_clk, rx2_clk, rx1_clk, rx0_clk};
  assign lane_rx_rst_n = {rx7_rst_n, rx6_rst_n, rx5_rst_n, rx4_rst_n, rx3_rst_n, rx2_rst_n, rx1_rst_n, rx0_rst_n};
  assign lane_rx_dq    = {rx7_dq, rx6_dq, rx5_dq, rx4_dq, rx3_dq, rx2_dq, rx1_dq, rx0_dq};
  assign lane_rx_sb    = {rx7_sb, rx6_sb, rx5_sb, rx4_sb, rx3_sb, rx2_sb, rx1_sb, rx0_sb};

  // LANES
  ime_lane u_lane0 (
    .clk_core          (core_clock),
    .scan_clk          (scan_clk),
    .core_rst_n        (region_reset_n[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (lane_scan_out[0]),
    .rx_clk            (lane_rx_clk[0]),
    .rx_rst_n          (lane_rx_rst_n[0]),
    .rx_dq             (lane_rx_dq[0]),
    .rx_sb             (lane_rx_sb[0]),
    .lane_req_valid    (lane_req_valid[0]),
    .lane_req_addr     (lane_req_addr[0]),
    .lane_req_slot     (lane_req_slot[0]),
    .lane_req_entry    (lane_req_entry[0]),
    .lane_req_line     (lane_req_line[0]),
    .key_load_valid    (key_load_valid[0]),
    .key_load_slot     (key_load_slot[0]),
    .key_load_cipher   (key_load_cipher),
    .key_load_hash     (key_load_hash),
    .lane_open         (lane_open[0]),
    .bank_wr_valid     (bank_wr_valid[0]),
    .bank_wr_high      (bank_wr_high[0]),
    .bank_wr_addr      (bank_wr_addr[0]),
    .bank_wr_data      (bank_wr_data[0]),
    .lane_done_valid   (lane_done_valid[0]),
    .lane_done_entry   (lane_done_entry[0]),
    .lane_result_valid (lane_result_valid[0]),
    .lane_result_entry (lane_result_entry[0]),
    .lane_result_code  (lane_result_code[0])
  );

  ime_lane u_lane1 (
    .clk_core          (core_clock),
    .scan_clk          (scan_clk),
    .core_rst_n        (region_reset_n[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (lane_scan_out[1]),
    .rx_clk            (lane_rx_clk[1]),
    .rx_rst_n          (lane_rx_rst_n[1]),
    .rx_dq             (lane_rx_dq[1]),
    .rx_sb             (lane_rx_sb[1]),
    .lane_req_valid    (lane_req_valid[1]),
    .lane_req_addr     (lane_req_addr[1]),
    .lane_req_slot     (lane_req_slot[1]),
    .lane_req_entry    (lane_req_entry[1]),
    .lane_req_line     (lane_req_line[1]),
    .key_load_valid    (key_load_valid[1]),
    .key_load_slot     (key_load_slot[1]),
    .key_load_cipher   (key_load_cipher),
    .key_load_hash     (key_load_hash),
    .lane_open         (lane_open[1]),
    .bank_wr_valid     (bank_wr_valid[1]),
    .bank_wr_high      (bank_wr_high[1]),
    .bank_wr_addr      (bank_wr_addr[1]),
    .bank_wr_data      (bank_wr_data[1]),
    .lane_done_valid   (lane_done_valid[1]),
    .lane_done_entry   (lane_done_entry[1]),
    .lane_result_valid (lane_result_valid[1]),
    .lane_result_entry (lane_result_entry[1]),
    .lane_result_code  (lane_result_code[1])
  );

  ime_lane u_lane2 (
    .clk_core          (core_clock),
    .scan_clk          (scan_clk),
    .core_rst_n        (region_reset_n[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (lane_scan_out[2]),
    .rx_clk            (lane_rx_clk[2]),
    .rx_rst_n          (lane_rx_rst_n[2]),
    .rx_dq             (lane_rx_dq[2]),
    .rx_sb             (lane_rx_sb[2]),
    .lane_req_valid    (lane_req_valid[2]),
    .lane_req_addr     (lane_req_addr[2]),
    .lane_req_slot     (lane_req_slot[2]),
    .lane_req_entry    (lane_req_entry[2]),
    .lane_req_line     (lane_req_line[2]),
    .key_load_valid    (key_load_valid[2]),
    .key_load_slot     (key_load_slot[2]),
    .key_load_cipher   (key_load_cipher),
    .key_load_hash     (key_load_hash),
    .lane_open         (lane_open[2]),
    .bank_wr_valid     (bank_wr_valid[2]),
    .bank_wr_high      (bank_wr_high[2]),
    .bank_wr_addr      (bank_wr_addr[2]),
    .bank_wr_data      (bank_wr_data[2]),
    .lane_done_valid   (lane_done_valid[2]),
    .lane_done_entry   (lane_done_entry[2]),
    .lane_result_valid (lane_result_valid[2]),
    .lane_result_entry (lane_result_entry[2]),
    .lane_result_code  (lane_result_code[2])
  );

  ime_lane u_lane3 (
    .clk_core          (core_clock),
    .scan_clk          (scan_clk),
    .core_rst_n        (region_reset_n[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (lane_scan_out[3]),
    .rx_clk            (lane_rx_clk[3]),
    .rx_rst_n          (lane_rx_rst_n[3]),
    .rx_dq             (lane_rx_dq[3]),
    .rx_sb             (lane_rx_sb[3]),
    .lane_req_valid    (lane_req_valid[3]),
    .lane_req_addr     (lane_req_addr[3]),
    .lane_req_slot     (lane_req_slot[3]),
    .lane_req_entry    (lane_req_entry[3]),
    .lane_req_line     (lane_req_line[3]),
    .key_load_valid    (key_load_valid[3]),
    .key_load_slot     (key_load_slot[3]),
    .key_load_cipher   (key_load_cipher),
    .key_load_hash     (key_load_hash),
    .lane_open         (lane_open[3]),
    .bank_wr_valid     (bank_wr_valid[3]),
    .bank_wr_high      (bank_wr_high[3]),
    .bank_wr_addr      (bank_wr_addr[3]),
    .bank_wr_data      (bank_wr_data[3]),
    .lane_done_valid   (lane_done_valid[3]),
    .lane_done_entry   (lane_done_entry[3]),
    .lane_result_valid (lane_result_valid[3]),
    .lane_result_entry (lane_result_entry[3]),
    .lane_result_code  (lane_result_code[3])
  );

  ime_lane u_lane4 (
    .clk_core          (core_clock),
    .scan_clk          (scan_clk),
    .core_rst_n        (region_reset_n[4]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:8]),
    .scan_out          (lane_scan_out[4]),
    .rx_clk            (lane_rx_clk[4]),
    .rx_rst_n          (lane_rx_rst_n[4]),
    .rx_dq             (lane_rx_dq[4]),
    .rx_sb             (lane_rx_sb[4]),
    .lane_req_valid    (lane_req_valid[4]),
    .lane_req_addr     (lane_req_addr[4]),
    .lane_req_slot     (lane_req_slot[4]),
    .lane_req_entry    (lane_req_entry[4]),
    .lane_req_line     (lane_req_line[4]),
    .key_load_valid    (key_load_valid[4]),
    .key_load_slot     (key_load_slot[4]),
    .key_load_cipher   (key_load_cipher),
    .key_load_hash     (key_load_hash),
    .lane_open         (lane_open[4]),
    .bank_wr_valid     (bank_wr_valid[4]),
    .bank_wr_high      (bank_wr_high[4]),
    .bank_wr_addr      (bank_wr_addr[4]),
    .bank_wr_data      (bank_wr_data[4]),
    .lane_done_valid   (lane_done_valid[4]),
    .lane_done_entry   (lane_done_entry[4]),
    .lane_result_valid (lane_result_valid[4]),
    .lane_result_entry (lane_result_entry[4]),
    .lane_result_code  (lane_result_code[4])
  );

  ime_lane u_lane5 (
    .clk_core          (core_clock),
    .scan_clk          (scan_clk),
    .core_rst_n        (region_reset_n[5]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:10]),
    .scan_out          (lane_scan_out[5]),
    .rx_clk            (lane_rx_clk[5]),
    .rx_rst_n          (lane_rx_rst_n[5]),
    .rx_dq             (lane_rx_dq[5]),
    .rx_sb             (lane_rx_sb[5]),
    .lane_req_valid    (lane_req_valid[5]),
    .lane_req_addr     (lane_req_addr[5]),
    .lane_req_slot     (lane_req_slot[5]),
    .lane_req_entry    (lane_req_entry[5]),
    .lane_req_line     (lane_req_line[5]),
    .key_load_valid    (key_load_valid[5]),
    .key_load_slot     (key_load_slot[5]),
    .key_load_cipher   (key_load_cipher),
    .key_load_hash     (key_load_hash),
    .lane_open         (lane_open[5]),
    .bank_wr_valid     (bank_wr_valid[5]),
    .bank_wr_high      (bank_wr_high[5]),
    .bank_wr_addr      (bank_wr_addr[5]),
    .bank_wr_data      (bank_wr_data[5]),
    .lane_done_valid   (lane_done_valid[5]),
    .lane_done_entry   (lane_done_entry[5]),
    .lane_result_valid (lane_result_valid[5]),
    .lane_result_entry (lane_result_entry[5]),
    .lane_result_code  (lane_result_code[5])
  );

  ime_lane u_lane6 (
    .clk_core          (core_clock),
    .scan_clk          (scan_clk),
    .core_rst_n        (region_reset_n[6]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[13:12]),
    .scan_out          (lane_scan_out[6]),
    .rx_clk            (lane_rx_clk[6]),
    .rx_rst_n          (lane_rx_rst_n[6]),
    .rx_dq             (lane_rx_dq[6]),
    .rx_sb             (lane_rx_sb[6]),
    .lane_req_valid    (lane_req_valid[6]),
    .lane_req_addr     (lane_req_addr[6]),
    .lane_req_slot     (lane_req_slot[6]),
    .lane_req_entry    (lane_req_entry[6]),
    .lane_req_line     (lane_req_line[6]),
    .key_load_valid    (key_load_valid[6]),
    .key_load_slot     (key_load_slot[6]),
    .key_load_cipher   (key_load_cipher),
    .key_load_hash     (key_load_hash),
    .lane_open         (lane_open[6]),
    .bank_wr_valid     (bank_wr_valid[6]),
    .bank_wr_high      (bank_wr_high[6]),
    .bank_wr_addr      (bank_wr_addr[6]),
    .bank_wr_data      (bank_wr_data[6]),
    .lane_done_valid   (lane_done_valid[6]),
    .lane_done_entry   (lane_done_entry[6]),
    .lane_result_valid (lane_result_valid[6]),
    .lane_result_entry (lane_result_entry[6]),
    .lane_result_code  (lane_result_code[6])
  );

  ime_lane u_lane7 (
    .clk_core          (core_clock),
    .scan_clk          (scan_clk),
    .core_rst_n        (region_reset_n[7]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:14]),
    .scan_out          (lane_scan_out[7]),
    .rx_clk            (lane_rx_clk[7]),
    .rx_rst_n          (lane_rx_rst_n[7]),
    .rx_dq             (lane_rx_dq[7]),
    .rx_sb             (lane_rx_sb[7]),
    .lane_req_valid    (lane_req_valid[7]),
    .lane_req_addr     (lane_req_addr[7]),
    .lane_req_slot     (lane_req_slot[7]),
    .lane_req_entry    (lane_req_entry[7]),
    .lane_req_line     (lane_req_line[7]),
    .key_load_valid    (key_load_valid[7]),
    .key_load_slot     (key_load_slot[7]),
    .key_load_cipher   (key_load_cipher),
    .key_load_hash     (key_load_hash),
    .lane_open         (lane_open[7]),
    .bank_wr_valid     (bank_wr_valid[7]),
    .bank_wr_high      (bank_wr_high[7]),
    .bank_wr_addr      (bank_wr_addr[7]),
    .bank_wr_data      (bank_wr_data[7]),
    .lane_done_valid   (lane_done_valid[7]),
    .lane_done_entry   (lane_done_entry[7]),
    .lane_result_valid (lane_result_valid[7]),
    .lane_result_entry (lane_result_entry[7]),
    .lane_result_code  (lane_result_code[7])
  );

  // BANK PAIRS
  ime_bank_pair u_bank_pair0 (
    .clk             (core_clock),
    .rst_n           (region_reset_n[0]),
    .test_mode       (test_mode),
    .bank_wr_valid   (bank_wr_valid[0]),
    .bank_wr_high    (bank_wr_high[0]),
    .bank_wr_addr    (bank_wr_addr[0]),
    .bank_wr_data    (bank_wr_data[0]),
    .read_enable     (read_enable[0]),
    .read_address    (read_address),
    .read_data_valid (),
    .read_data       (read_data[0])
  );

  ime_bank_pair u_bank_pair1 (
    .clk             (core_clock),
    .rst_n           (region_reset_n[1]),
    .test_mode       (test_mode),
    .bank_wr_valid   (bank_wr_valid[1]),
    .bank_wr_high    (bank_wr_high[1]),
    .bank_wr_addr    (bank_wr_addr[1]),
    .bank_wr_data    (bank_wr_data[1]),
    .read_enable     (read_enable[1]),
    .read_address    (read_address),
    .read_data_valid (),
    .read_data       (read_data[1])
  );

  ime_bank_pair u_bank_pair2 (
    .clk             (core_clock),
    .rst_n           (region_reset_n[2]),
    .test_mode       (test_mode),
    .bank_wr_valid   (bank_wr_valid[2]),
    .bank_wr_high    (bank_wr_high[2]),
    .bank_wr_addr    (bank_wr_addr[2]),
    .bank_wr_data    (bank_wr_data[2]),
    .read_enable     (read_enable[2]),
    .read_address    (read_address),
    .read_data_valid (),
    .read_data       (read_data[2])
  );

  ime_bank_pair u_bank_pair3 (
    .clk             (core_clock),
    .rst_n           (region_reset_n[3]),
    .test_mode       (test_mode),
    .bank_wr_valid   (bank_wr_valid[3]),
    .bank_wr_high    (bank_wr_high[3]),
    .bank_wr_addr    (bank_wr_addr[3]),
    .bank_wr_data    (bank_wr_data[3]),
    .read_enable     (read_enable[3]),
    .read_address    (read_address),
    .read_data_valid (),
    .read_data       (read_data[3])
  );

  ime_bank_pair u_bank_pair4 (
    .clk             (core_clock),
    .rst_n           (region_reset_n[4]),
    .test_mode       (test_mode),
    .bank_wr_valid   (bank_wr_valid[4]),
    .bank_wr_high    (bank_wr_high[4]),
    .bank_wr_addr    (bank_wr_addr[4]),
    .bank_wr_data    (bank_wr_data[4]),
    .read_enable     (read_enable[4]),
    .read_address    (read_address),
    .read_data_valid (),
    .read_data       (read_data[4])
  );

  ime_bank_pair u_bank_pair5 (
    .clk             (core_clock),
    .rst_n           (region_reset_n[5]),
    .test_mode       (test_mode),
    .bank_wr_valid   (bank_wr_valid[5]),
    .bank_wr_high    (bank_wr_high[5]),
    .bank_wr_addr    (bank_wr_addr[5]),
    .bank_wr_data    (bank_wr_data[5]),
    .read_enable     (read_enable[5]),
    .read_address    (read_address),
    .read_data_valid (),
    .read_data       (read_data[5])
  );

  ime_bank_pair u_bank_pair6 (
    .clk             (core_clock),
    .rst_n           (region_reset_n[6]),
    .test_mode       (test_mode),
    .bank_wr_valid   (bank_wr_valid[6]),
    .bank_wr_high    (bank_wr_high[6]),
    .bank_wr_addr    (bank_wr_addr[6]),
    .bank_wr_data    (bank_wr_data[6]),
    .read_enable     (read_enable[6]),
    .read_address    (read_address),
    .read_data_valid (),
    .read_data       (read_data[6])
  );

  ime_bank_pair u_bank_pair7 (
    .clk             (core_clock),
    .rst_n           (region_reset_n[7]),
    .test_mode       (test_mode),
    .bank_wr_valid   (bank_wr_valid[7]),
    .bank_wr_high    (bank_wr_high[7]),
    .bank_wr_addr    (bank_wr_addr[7]),
    .bank_wr_data    (bank_wr_data[7]),
    .read_enable     (read_enable[7]),
    .read_address    (read_address),
    .read_data_valid (),
    .read_data       (read_data[7])
  );

  // RESULT RELAYS
  // Lane results reach the intake and the scoreboard through one register
  // stage per half of the row, at the centre of the half, so no lane report
  // crosses the die in one cycle.
  logic [7:0]      relay_done_valid;
  logic [7:0][5:0] relay_done_entry;
  logic [7:0]      relay_result_valid;
  logic [7:0][5:0] relay_result_entry;
  logic [7:0][1:0] relay_result_code;

  ime_result_relay #(
    .LANES (4)
  ) u_result_relay_west (
    .clk                (core_clock),
    .rst_n              (region_reset_n[REGION_WEST_RESULTS]),
    .lane_done_valid    (lane_done_valid[3:0]),
    .lane_done_entry    (lane_done_entry[3:0]),
    .lane_result_valid  (lane_result_valid[3:0]),
    .lane_result_entry  (lane_result_entry[3:0]),
    .lane_result_code   (lane_result_code[3:0]),
    .relay_done_valid   (relay_done_valid[3:0]),
    .relay_done_entry   (relay_done_entry[3:0]),
    .relay_result_valid (relay_result_valid[3:0]),
    .relay_result_entry (relay_result_entry[3:0]),
    .relay_result_code  (relay_result_code[3:0])
  );

  ime_result_relay #(
    .LANES (4)
  ) u_result_relay_east (
    .clk                (core_clock),
    .rst_n              (region_reset_n[REGION_EAST_RESULTS]),
    .lane_done_valid    (lane_done_valid[7:4]),
    .lane_done_entry    (lane_done_entry[7:4]),
    .lane_result_valid  (lane_result_valid[7:4]),
    .lane_result_entry  (lane_result_entry[7:4]),
    .lane_result_code   (lane_result_code[7:4]),
    .relay_done_valid   (relay_done_valid[7:4]),
    .relay_done_entry   (relay_done_entry[7:4]),
    .relay_result_valid (relay_result_valid[7:4]),
    .relay_result_entry (relay_result_entry[7:4]),
    .relay_result_code  (relay_result_code[7:4])
  );

  // REQUEST INTAKE
  logic       commit_pending;
  logic [1:0] slot_idle;
  logic       alloc_valid;
  logic [5:0] alloc_entry;
  logic [5:0] alloc_id;
  logic [2:0] alloc_lane;
  logic [4:0] alloc_line;
  logic       free_valid;
  logic [5:0] free_entry;
  logic [2:0] free_lane;
  logic [4:0] free_line;

  ime_request_intake u_request_intake (
    .clk               (core_clock),
    .rst_n             (region_reset_n[REGION_INTAKE]),
    .edge_rst_n        (region_reset_n[REGION_INTAKE_EDGE]),
    .relay_rst_n       ({region_reset_n[REGION_EAST_DELIVERY], region_reset_n[REGION_WEST_DELIVERY]}),
    .lane_rst_n        (region_reset_n),
    .core_rst_n        (core_rst_n),
    .req_valid         (req_valid),
    .req_lane          (req_lane),
    .req_addr          (req_addr),
    .req_id            (req_id),
    .req_slot          (req_slot),
    .req_ready         (req_ready),
    .lane_open         (lane_open),
    .commit_pending    (commit_pending),
    .lane_result_valid (relay_result_valid),
    .lane_result_entry (relay_result_entry),
    .free_valid        (free_valid),
    .free_entry        (free_entry),
    .free_lane         (free_lane),
    .free_line         (free_line),
    .slot_idle         (slot_idle),
    .lane_req_valid    (lane_req_valid),
    .lane_req_addr     (lane_req_addr),
    .lane_req_slot     (lane_req_slot),
    .lane_req_entry    (lane_req_entry),
    .lane_req_line     (lane_req_line),
    .allocate_valid    (alloc_valid),
    .allocate_entry    (alloc_entry),
    .allocate_id       (alloc_id),
    .allocate_lane     (alloc_lane),
    .allocate_line     (alloc_line),
    .allocate_slot     ()
  );

  // SCOREBOARD
  logic       choice_valid;
  logic [5:0] choice_entry;
  logic [5:0] choice_id;
  logic [2:0] choice_lane;
  logic [4:0] choice_line;
  logic       release_ready;
  logic       result_valid;
  logic [1:0] result_code;
  logic       read_done_valid;
  logic [5:0] read_done_entry;

  ime_scoreboard u_scoreboard (
    .clk               (core_clock),
    .rst_n             (region_reset_n[REGION_SCOREBOARD]),
    .alloc_valid       (alloc_valid),
    .alloc_entry       (alloc_entry),
    .alloc_id          (alloc_id),
    .alloc_lane        (alloc_lane),
    .alloc_line        (alloc_line),
    .lane_done_valid   (relay_done_valid),
    .lane_done_entry   (relay_done_entry),
    .lane_result_valid (relay_result_valid),
    .lane_result_entry (relay_result_entry),
    .lane_result_code  (relay_result_code),
    .release_ready     (release_ready),
    .choice_valid      (choice_valid),
    .choice_entry      (choice_entry),
    .choice_id         (choice_id),
    .choice_lane       (choice_lane),
    .choice_line       (choice_line),
    .result_valid      (result_valid),
    .result_code       (result_code),
    .read_done_valid   (read_done_valid),
    .read_done_entry   (read_done_entry),
    .free_valid        (free_valid),
    .free_entry        (free_entry),
    .free_lane         (free_lane),
    .free_line         (free_line)
  );

  // RELEASE PATH
  ime_release_path u_release_path (
    .clk             (core_clock),
    .rst_n           (region_reset_n[REGION_RELEASE]),
    .core_rst_n      (core_rst_n),
    .choice_valid    (choice_valid),
    .choice_entry    (choice_entry),
    .choice_id       (choice_id),
    .choice_lane     (choice_lane),
    .choice_line     (choice_line),
    .release_ready   (release_ready),
    .result_valid    (result_valid),
    .result_code     (result_code),
    .read_done_valid (read_done_valid),
    .read_done_entry (read_done_entry),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .failure_valid   (),
    .failure_code    (),
    .axi_rready      (axi_rready),
    .axi_rvalid      (axi_rvalid),
    .axi_rdata       (axi_rdata),
    .axi_rid         (axi_rid),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast)
  );

  // STATUS RELAY
  // Lane status and results reach the core registers at the west end through
  // one register stage, since the far lanes are 1.3 mm away.
  logic [7:0]      status_lane_open;
  logic [7:0]      status_result_valid;
  logic [7:0][1:0] status_result_code;

  always_ff @(posedge core_clock) begin
    if (!region_reset_n[REGION_SCOREBOARD]) begin
      status_lane_open    <= '0;
      status_result_valid <= '0;
      status_result_code  <= '0;
    end else begin
      status_lane_open    <= lane_open;
      status_result_valid <= lane_result_valid;
      status_result_code  <= lane_result_code;
    end
  end

  // REGISTERS
  logic         core_request;
  logic         core_write;
  logic [5:0]   core_address;
  logic [31:0]  core_write_data;
  logic         core_acknowledge;
  logic [31:0]  core_read_data;
  logic         core_ready;
  logic         core_irq;
  logic [127:0] key_shadow_cipher;
  logic [63:0]  key_shadow_hash;

  ime_register_port u_register_port (
    .clk               (cfg_clock),
    .rst_n             (cfg_reset_n),
    .cfg_rst_n         (cfg_rst_n),
    .test_mode         (test_mode),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .irq               (irq),
    .core_request      (core_request),
    .core_write        (core_write),
    .core_address      (core_address),
    .core_write_data   (core_write_data),
    .core_acknowledge  (core_acknowledge),
    .core_read_data    (core_read_data),
    .core_ready        (core_ready),
    .core_irq          (core_irq),
    .key_shadow_cipher (key_shadow_cipher),
    .key_shadow_hash   (key_shadow_hash)
  );

  ime_core_registers u_core_registers (
    .clk               (core_clock),
    .rst_n             (region_reset_n[REGION_REGISTERS]),
    .test_mode         (test_mode),
    .cfg_rst_n         (cfg_rst_n),
    .core_request      (core_request),
    .core_write        (core_write),
    .core_address      (core_address),
    .core_write_data   (core_write_data),
    .core_acknowledge  (core_acknowledge),
    .core_read_data    (core_read_data),
    .core_ready        (core_ready),
    .core_irq          (core_irq),
    .key_shadow_cipher (key_shadow_cipher),
    .key_shadow_hash   (key_shadow_hash),
    .result_valid      (status_result_valid),
    .result_code       (status_result_code),
    .lane_open         (status_lane_open),
    .slot_idle         (slot_idle),
    .commit_pending    (commit_pending),
    .slot_valid        (),
    .key_load_valid    (commit_load_valid),
    .key_load_slot     (commit_load_slot),
    .key_load_cipher   (commit_load_cipher),
    .key_load_hash     (commit_load_hash)
  );

  // KEY LOAD RELAY
  // The key crosses the whole lane row, so it is registered once on the way.
  // The load strobe takes one register more, so the lanes load words that
  // have stood at their pins for a whole cycle, three cycles after the commit
  // is applied, and the words' paths into the lanes have two cycles (see the
  // check below). Requests for the slot reach a lane several cycles later
  // still. The key words are non-scan key material like their source.
  //
  // The strobe's first register stands with the key words at the centre of
  // the lane row; its second is one copy per lane, each beside its lane's
  // pins and reset with its lane's region, since one register at the centre
  // drove the strobe into all eight lanes and the path to the farthest lane
  // missed setup at SS on the global routes. The copies hold the same value
  // unless a region's reset alone is asserted, and then that lane is in
  // reset too.
  logic         load_relay_valid_q;
  logic         load_relay_slot_q;
  logic [127:0] key_relay_cipher_q;
  logic [63:0]  key_relay_hash_q;

  always_ff @(posedge core_clock) begin
    if (!region_reset_n[REGION_REGISTERS]) begin
      load_relay_valid_q <= 1'b0;
      load_relay_slot_q  <= 1'b0;
    end else begin
      load_relay_valid_q <= commit_load_valid;
      load_relay_slot_q  <= commit_load_slot;
    end
  end

  (* keep *) logic [7:0] load_apply_valid_q;
  (* keep *) logic [7:0] load_apply_slot_q;

  for (genvar lane = 0; lane < 8; lane++) begin : g_load_apply
    always_ff @(posedge core_clock) begin
      if (!region_reset_n[lane]) begin
        load_apply_valid_q[lane] <= 1'b0;
        load_apply_slot_q[lane]  <= 1'b0;
      end else begin
        load_apply_valid_q[lane] <= load_relay_valid_q;
        load_apply_slot_q[lane]  <= load_relay_slot_q;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    if (!region_reset_n[REGION_REGISTERS] || test_mode) begin
      key_relay_cipher_q <= '0;
      key_relay_hash_q   <= '0;
    end else begin
      key_relay_cipher_q <= commit_load_cipher;
      key_relay_hash_q   <= commit_load_hash;
    end
  end

  // KEY LOAD CHECK
  // The key words' two-cycle exception rests on this assertion. It starts at
  // the first edge that finds the relay in reset, because a simulation may
  // start from any register state. Synthesis drops the assertion, and with
  // it the registers that only it reads.
  logic [191:0] key_relay_before;
  logic         key_check_armed = 1'b0;

  always_ff @(posedge core_clock) begin
    key_relay_before <= {key_relay_cipher_q, key_relay_hash_q};
    if (!region_reset_n[REGION_REGISTERS])
      key_check_armed <= 1'b1;
  end

  always @(posedge core_clock) begin
    if (key_check_armed && |load_apply_valid_q)
      key_load_stable: assert ({key_relay_cipher_q, key_relay_hash_q} == key_relay_before);
  end

  assign key_load_valid  = load_apply_valid_q;
  assign key_load_slot   = load_apply_slot_q;
  assign key_load_cipher = key_relay_cipher_q;
  assign key_load_hash   = key_relay_hash_q;

endmodule
