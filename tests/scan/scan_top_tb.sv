`timescale 1ps/1ps

module scan_top_tb;

  localparam int CHAINS = 20;
  localparam int CORE_HALF = 500;
  localparam int CFG_HALF = 5000;
  localparam int RX_HALF = 1250;

  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_KEY0 = 6'h08;
  localparam logic [5:0] REG_HKEY0 = 6'h0c;
  localparam logic [5:0] REG_COMMIT = 6'h0e;

  // CLOCKS
  // The functional clocks stop low in test mode. The muxes ignore them
  // there, and every edge would cost a full evaluation of the netlist.
  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic rx_clock = 1'b0;
  logic scan_clk = 1'b0;
  bit   clocks_running = 1'b0;

  always #CORE_HALF clk_core = clocks_running && !clk_core;
  always #CFG_HALF cfg_clk = clocks_running && !cfg_clk;

  initial begin
    #377;
    forever #RX_HALF rx_clock = clocks_running && !rx_clock;
  end

  // DEVICE UNDER TEST
  logic          core_rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic          rx_rst_n = 1'b0;
  logic          test_mode = 1'b1;
  logic          scan_en = 1'b1;
  logic [19:0]   scan_in = '0;
  logic [19:0]   scan_out;
  logic          req_valid = 1'b0;
  logic [7:0]    req_ready;
  logic [2:0]    req_lane = '0;
  logic [33:0]   req_addr = '0;
  logic [5:0]    req_id = '0;
  logic          req_slot = 1'b0;
  logic          axi_rvalid;
  logic          axi_rready = 1'b1;
  logic [127:0]  axi_rdata;
  logic [5:0]    axi_rid;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;
  logic          reg_req = 1'b0;
  logic          reg_ack;
  logic          reg_we = 1'b0;
  logic [5:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic [31:0]   reg_rdata;
  logic          irq;

  ime_top dut (
    .clk_core, .cfg_clk, .scan_clk, .core_rst_n, .cfg_rst_n, .test_mode, .scan_en, .scan_in, .scan_out,
    .rx0_clk (rx_clock), .rx0_rst_n (rx_rst_n), .rx0_dq ('0), .rx0_sb ('0),
    .rx1_clk (rx_clock), .rx1_rst_n (rx_rst_n), .rx1_dq ('0), .rx1_sb ('0),
    .rx2_clk (rx_clock), .rx2_rst_n (rx_rst_n), .rx2_dq ('0), .rx2_sb ('0),
    .rx3_clk (rx_clock), .rx3_rst_n (rx_rst_n), .rx3_dq ('0), .rx3_sb ('0),
    .rx4_clk (rx_clock), .rx4_rst_n (rx_rst_n), .rx4_dq ('0), .rx4_sb ('0),
    .rx5_clk (rx_clock), .rx5_rst_n (rx_rst_n), .rx5_dq ('0), .rx5_sb ('0),
    .rx6_clk (rx_clock), .rx6_rst_n (rx_rst_n), .rx6_dq ('0), .rx6_sb ('0),
    .rx7_clk (rx_clock), .rx7_rst_n (rx_rst_n), .rx7_dq ('0), .rx7_sb ('0),
    .req_valid, .req_ready, .req_lane, .req_addr, .req_id, .req_slot,
    .axi_rvalid, .axi_rready, .axi_rdata, .axi_rid, .axi_rresp, .axi_rlast,
    .reg_req, .reg_ack, .reg_we, .reg_addr, .reg_wdata, .reg_rdata, .irq
  );

  // CHECK COUNTS
  int checks_passed = 0;
  int checks_failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      checks_passed++;
    end else begin
      checks_failed++;
      $display("CHECK FAIL at %0t ps: %s", $time, message);
    end
  endtask

  // SCAN OUTPUTS IN FUNCTIONAL CYCLES
  // scan_out is 0 while scan_en is 0, at both levels (the gate behind each
  // bit, *Pingo-IME specification*, Modes and scan). Sampled at every falling
  // clock edge with scan_en low: the functional run and the capture cycles.
  // The RTL ties the gates' chain tail pins to 0, so only the stitched
  // netlists can show a gate that passes its chain's tail.
  int scan_out_low_samples = 0;
  always @(negedge clk_core or negedge scan_clk) begin
    if (scan_en === 1'b0) begin
      if (scan_out !== '0) begin
        check(1'b0, $sformatf("scan_out %b with scan_en 0", scan_out));
      end
      scan_out_low_samples++;
    end
  end

  // The resets that the shift task holds static (the lane has no cfg reset).
  function automatic logic [2:0] reset_state();
    return {cfg_rst_n, core_rst_n, rx_rst_n};
  endfunction

  `include "scan_steps.svh"

  longint unsigned key_seed = 1;
  longint unsigned data_seed = 1;

  // BANK CONTENTS
  // The banks are filled through the model's array, since only the read path
  // matters here.
  task automatic fill_bank(ref logic [63:0] memory [128], input int bank);
    for (int address = 0; address < 128; address++) begin
      memory[address] = mix(data_seed, 64'h700 + 128 * bank + address);
    end
  endtask

  task automatic fill_banks();
    fill_bank(dut.\u_bank_pair0/u_bank_a .memory, 0);
    fill_bank(dut.\u_bank_pair0/u_bank_b .memory, 1);
    fill_bank(dut.\u_bank_pair1/u_bank_a .memory, 2);
    fill_bank(dut.\u_bank_pair1/u_bank_b .memory, 3);
    fill_bank(dut.\u_bank_pair2/u_bank_a .memory, 4);
    fill_bank(dut.\u_bank_pair2/u_bank_b .memory, 5);
    fill_bank(dut.\u_bank_pair3/u_bank_a .memory, 6);
    fill_bank(dut.\u_bank_pair3/u_bank_b .memory, 7);
    fill_bank(dut.\u_bank_pair4/u_bank_a .memory, 8);
    fill_bank(dut.\u_bank_pair4/u_bank_b .memory, 9);
    fill_bank(dut.\u_bank_pair5/u_bank_a .memory, 10);
    fill_bank(dut.\u_bank_pair5/u_bank_b .memory, 11);
    fill_bank(dut.\u_bank_pair6/u_bank_a .memory, 12);
    fill_bank(dut.\u_bank_pair6/u_bank_b .memory, 13);
    fill_bank(dut.\u_bank_pair7/u_bank_a .memory, 14);
    fill_bank(dut.\u_bank_pair7/u_bank_b .memory, 15);
  endtask

  // Macro outputs that carry a word of the bank contents
  function automatic int banks_presenting_data();
    logic [63:0] outputs [16];
    int count = 0;
    outputs = '{dut.\u_bank_pair0/u_bank_a .rdata_out, dut.\u_bank_pair0/u_bank_b .rdata_out,
                dut.\u_bank_pair1/u_bank_a .rdata_out, dut.\u_bank_pair1/u_bank_b .rdata_out,
                dut.\u_bank_pair2/u_bank_a .rdata_out, dut.\u_bank_pair2/u_bank_b .rdata_out,
                dut.\u_bank_pair3/u_bank_a .rdata_out, dut.\u_bank_pair3/u_bank_b .rdata_out,
                dut.\u_bank_pair4/u_bank_a .rdata_out, dut.\u_bank_pair4/u_bank_b .rdata_out,
                dut.\u_bank_pair5/u_bank_a .rdata_out, dut.\u_bank_pair5/u_bank_b .rdata_out,
                dut.\u_bank_pair6/u_bank_a .rdata_out, dut.\u_bank_pair6/u_bank_b .rdata_out,
                dut.\u_bank_pair7/u_bank_a .rdata_out, dut.\u_bank_pair7/u_bank_b .rdata_out};
    for (int bank = 0; bank < 16; bank++) begin
      for (int address = 0; address < 128; address++) begin
        if (outputs[bank] == mix(data_seed, 64'h700 + 128 * bank + address)) begin
          count++;
          break;
        end
      end
    end
    return count;
  endfunction

  // REGISTER PORT
  // Requests change and acknowledges are sampled at the falling edge of
  // cfg_clk, half a cycle away from the port's registers.
  task automatic register_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    bit acknowledged = 1'b0;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    for (int cycle = 0; cycle < 400 && !acknowledged; cycle++) begin
      @(negedge cfg_clk);
      acknowledged = reg_ack;
      read_data = reg_rdata;
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    check(acknowledged, $sformatf("register %02h acknowledged", address));
  endtask

  task automatic commit_key(input int slot);
    logic [127:0] cipher;
    logic [63:0] hash;
    logic [31:0] read_data;
    cipher = {mix(key_seed, 64'h100 + 2 * slot), mix(key_seed, 64'h101 + 2 * slot)};
    hash = mix(key_seed, 64'h200 + slot);
    for (int word = 0; word < 4; word++) begin
      register_access(1'b1, REG_KEY0 + 6'(word), cipher[32 * word +: 32], read_data);
    end
    for (int word = 0; word < 2; word++) begin
      register_access(1'b1, REG_HKEY0 + 6'(word), hash[32 * word +: 32], read_data);
    end
    register_access(1'b1, REG_COMMIT, 32'(slot), read_data);
  endtask

  // SCENARIO
  initial begin
    logic [31:0] status;
    int bank_outputs;

    void'($value$plusargs("key_seed=%d", key_seed));
    void'($value$plusargs("data_seed=%d", data_seed));
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    $display("key seed %0d, data seed %0d", key_seed, data_seed);

    // power-up flush in shift mode
    #10000;
    shift("flush", 1);

    // Bank read data against two capture cycles with the resets released by
    // the tester: the first reads the macros, the second loads the read
    // registers. Shifting writes the banks with chain data, so they are
    // filled only now.
    fill_banks();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    #10000;
    capture();
    bank_outputs = banks_presenting_data();
    $display("bank outputs showing bank contents after the read: %0d of 16", bank_outputs);
    check(bank_outputs >= 4, $sformatf("%0d of 16 bank outputs show bank contents after the read", bank_outputs));
    capture();
    shift("banks", 2);

    // keys through the register port, resets held while test_mode falls
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    #10000;
    scan_en = 1'b0;
    test_mode = 1'b0;
    clocks_running = 1'b1;
    #100000;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    commit_key(0);
    commit_key(1);
    register_access(1'b0, REG_STATUS, '0, status);
    check(status[6:5] == 2'b11, $sformatf("both key slots valid after the commits (STATUS %08h)", status));

    // shift mode right after the commits, entered under reset
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    #100000;
    test_mode = 1'b1;
    #10000;
    clocks_running = 1'b0;
    #10000;
    scan_en = 1'b1;
    #10000;
    shift("unload", 3);

    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    #10000;
    capture();
    shift("capture", 4);

    // The top's functional run is short: 668 samples on the placed top.
    check(scan_out_low_samples > 500, $sformatf("scan_out sampled %0d times with scan_en 0", scan_out_low_samples));
    $display("BENCH DONE %0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

endmodule
