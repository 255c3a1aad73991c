// Four-state check that the control outputs leave X once every reset has acted.
`timescale 1ns/1ps

module ime_x_tb;

  // CONSTANTS
  localparam real CORE_PERIOD = 1.0;
  localparam real RX_PERIOD = 2.5;
  localparam real CFG_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RX_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 4;
  localparam logic [31:0] ID_VALUE = 32'h494D4501;

  // DUT SIGNALS
  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [7:0] rx_clk = 8'h00;
  logic [7:0] rx_rst_n = 8'h00;
  logic [31:0] rx_dq = 32'h0;
  logic [3:0] rx_sb = 4'h0;
  logic req_valid = 1'b0;
  logic reg_req = 1'b0;
  logic [5:0] reg_addr = 6'h00;

  wire [19:0] scan_out;
  wire [7:0] req_ready;
  wire axi_rvalid;
  wire [127:0] axi_rdata;
  wire [5:0] axi_rid;
  wire [1:0] axi_rresp;
  wire axi_rlast;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire irq;

  int errors = 0;
  bit checking = 1'b0;

  // DUT
  ime_top dut (
    .clk_core   (clk_core),
    .cfg_clk    (cfg_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'h0),
    .scan_out   (scan_out),
    .rx0_clk    (rx_clk[0]),
    .rx1_clk    (rx_clk[1]),
    .rx2_clk    (rx_clk[2]),
    .rx3_clk    (rx_clk[3]),
    .rx4_clk    (rx_clk[4]),
    .rx5_clk    (rx_clk[5]),
    .rx6_clk    (rx_clk[6]),
    .rx7_clk    (rx_clk[7]),
    .rx0_rst_n  (rx_rst_n[0]),
    .rx1_rst_n  (rx_rst_n[1]),
    .rx2_rst_n  (rx_rst_n[2]),
    .rx3_rst_n  (rx_rst_n[3]),
    .rx4_rst_n  (rx_rst_n[4]),
    .rx5_rst_n  (rx_rst_n[5]),
    .rx6_rst_n  (rx_rst_n[6]),
    .rx7_rst_n  (rx_rst_n[7]),
    .rx0_dq     (rx_dq),
    .rx1_dq     (rx_dq),
    .rx2_dq     (rx_dq),
    .rx3_dq     (rx_dq),
    .rx4_dq     (rx_dq),
    .rx5_dq     (rx_dq),
    .rx6_dq     (rx_dq),
    .rx7_dq     (rx_dq),
    .rx0_sb     (rx_sb),
    .rx1_sb     (rx_sb),
    .rx2_sb     (rx_sb),
    .rx3_sb     (rx_sb),
    .rx4_sb     (rx_sb),
    .rx5_sb     (rx_sb),
    .rx6_sb     (rx_sb),
    .rx7_sb     (rx_sb),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_lane   (3'h0),
    .req_addr   (34'h0),
    .req_id     (6'h0),
    .req_slot   (1'b0),
    .axi_rvalid (axi_rvalid),
    .axi_rready (1'b1),
    .axi_rdata  (axi_rdata),
    .axi_rid    (axi_rid),
    .axi_rresp  (axi_rresp),
    .axi_rlast  (axi_rlast),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (1'b0),
    .reg_addr   (reg_addr),
    .reg_wdata  (32'h0),
    .reg_rdata  (reg_rdata),
    .irq        (irq)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;

  initial begin
    #(CFG_PERIOD / 4.0);
    forever #(CFG_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_rx
    initial begin
      #(0.3 * lane);
      forever #(RX_PERIOD / 2.0) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // X CHECK
  function automatic bit has_x(input logic [63:0] value);
    return ^value === 1'bx;
  endfunction

  always @(posedge clk_core) begin
    if (checking && has_x({req_ready, axi_rvalid, axi_rlast, axi_rresp, reg_ack, irq, scan_out})) begin
      errors++;
      if (errors <= 10)
        $display("BENCH ERROR %0.3f ns: X on a control output: req_ready %b axi_rvalid %b axi_rlast %b axi_rresp %b reg_ack %b irq %b scan_out %b",
                 $realtime, req_ready, axi_rvalid, axi_rlast, axi_rresp, reg_ack, irq, scan_out);
    end
  end

  // SEQUENCE
  initial begin
    #(RX_RESET_CYCLES * RX_PERIOD);
    rx_rst_n = 8'hff;
    #(CFG_RESET_CYCLES * CFG_PERIOD - RX_RESET_CYCLES * RX_PERIOD);
    if (!$test$plusargs("skip_cfg_reset"))
      cfg_rst_n = 1'b1;
  end

  initial begin
    int waited;
    if ($test$plusargs("skip_cfg_reset"))
      cfg_rst_n = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    wait (cfg_rst_n === 1'b1 && rx_rst_n === 8'hff);
    checking = 1'b1;

    if ($test$plusargs("x_input")) begin
      req_valid = 1'bx;
      reg_req = 1'bx;
    end

    // identification read
    @(posedge cfg_clk);
    #1.0;
    reg_req = 1'b1;
    reg_addr = 6'h00;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE) begin
      errors++;
      $display("BENCH ERROR %0.3f ns: ID read gave ack %b data %h", $realtime, reg_ack, reg_rdata);
    end
    @(posedge cfg_clk);
    #1.0;
    reg_req = 1'b0;

    // lanes leave their drain state
    waited = 0;
    while (req_ready !== 8'hff && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (req_ready !== 8'hff) begin
      errors++;
      $display("BENCH ERROR %0.3f ns: req_ready %b after the quiet time", $realtime, req_ready);
    end
    repeat (100) @(posedge clk_core);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20000.0;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
