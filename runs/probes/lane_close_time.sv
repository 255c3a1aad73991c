// Lane-level timing of a framing error's close and of the reopen after it.
`timescale 1ps/1ps
module lane_close_time;

  // STIMULUS SETTINGS
  int phase_ps;       // rx_clk start against clk_core
  int delay_ps;       // first beat after lane_req_valid
  int bad_word;       // word with a stray tag flag, or 8 for a tag word without it

  initial begin
    if (!$value$plusargs("phase_ps=%d", phase_ps)) phase_ps = 137;
    if (!$value$plusargs("delay_ps=%d", delay_ps)) delay_ps = 96000;
    if (!$value$plusargs("bad_word=%d", bad_word)) bad_word = 5;
  end

  // CLOCKS
  logic clk_core = 1'b0;
  logic rx_clk = 1'b0;

  always #500 clk_core = ~clk_core;

  initial begin
    #1;
    #(phase_ps);
    forever #1250 rx_clk = ~rx_clk;
  end

  // LANE
  logic         core_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic [31:0]  rx_dq = '0;
  logic [3:0]   rx_sb = '0;
  logic         lane_req_valid = 1'b0;
  logic         key_load_valid = 1'b0;
  logic         lane_open;
  logic [1:0]   scan_out;
  logic         bank_wr_valid;
  logic         bank_wr_high;
  logic [6:0]   bank_wr_addr;
  logic [63:0]  bank_wr_data;
  logic         lane_done_valid;
  logic [5:0]   lane_done_entry;
  logic         lane_result_valid;
  logic [5:0]   lane_result_entry;
  logic [1:0]   lane_result_code;

  ime_lane u_lane (
    .clk_core          (clk_core),
    .scan_clk          (1'b0),
    .core_rst_n        (core_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out),
    .rx_clk            (rx_clk),
    .rx_rst_n          (rx_rst_n),
    .rx_dq             (rx_dq),
    .rx_sb             (rx_sb),
    .lane_req_valid    (lane_req_valid),
    .lane_req_addr     (34'h123),
    .lane_req_slot     (1'b0),
    .lane_req_entry    (6'd1),
    .lane_req_line     (5'd0),
    .key_load_valid    (key_load_valid),
    .key_load_slot     (1'b0),
    .key_load_cipher   (128'h1),
    .key_load_hash     (64'h2),
    .lane_open         (lane_open),
    .bank_wr_valid     (bank_wr_valid),
    .bank_wr_high      (bank_wr_high),
    .bank_wr_addr      (bank_wr_addr),
    .bank_wr_data      (bank_wr_data),
    .lane_done_valid   (lane_done_valid),
    .lane_done_entry   (lane_done_entry),
    .lane_result_valid (lane_result_valid),
    .lane_result_entry (lane_result_entry),
    .lane_result_code  (lane_result_code)
  );

  // EVENT TIMES
  real release_time = 0.0;
  real request_time = 0.0;
  real first_beat_time = 0.0;
  real bad_beat_time = 0.0;
  real ready_time = 0.0;
  real close_time = 0.0;
  real first_open_time = 0.0;
  real reopen_time = 0.0;
  real last_read_time = 0.0;

  always @(posedge u_lane.u_line_contexts.head_ready)
    if (request_time > 0.0 && ready_time == 0.0)
      ready_time = $realtime;

  always @(negedge lane_open)
    if (request_time > 0.0 && close_time == 0.0)
      close_time = $realtime;

  always @(posedge lane_open) begin
    if (first_open_time == 0.0)
      first_open_time = $realtime;
    else if (close_time > 0.0 && reopen_time == 0.0)
      reopen_time = $realtime;
  end

  always @(posedge clk_core)
    if (u_lane.u_decrypt_check.fifo_read)
      last_read_time = $realtime;

  // SEQUENCE
  initial begin
    #40000;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    release_time = $realtime;

    wait (lane_open);
    @(posedge clk_core);
    #100;
    key_load_valid = 1'b1;
    @(posedge clk_core);
    #100;
    key_load_valid = 1'b0;

    repeat (10) @(posedge clk_core);
    #100;
    lane_req_valid = 1'b1;
    request_time = $realtime;
    @(posedge clk_core);
    #100;
    lane_req_valid = 1'b0;

    // Each beat is driven a quarter period ahead of its edge, beat 0 on a rising edge.
    wait ($realtime >= request_time + delay_ps);
    @(negedge rx_clk);
    #625;
    for (int beat = 0; beat < 18; beat++) begin
      rx_dq = 32'(beat);
      rx_sb = 4'b0001;
      rx_sb[1] = beat == 0;
      rx_sb[2] = bad_word == 8 ? 1'b0 : beat >= 16 || beat == 2 * bad_word;
      if (beat == 0)
        first_beat_time = $realtime + 625;
      if (beat == 2 * bad_word)
        bad_beat_time = $realtime + 625;
      #1250;
    end
    rx_sb = '0;
    rx_dq = '0;

    #600000;
    $display("phase_ps %0d delay_ps %0d bad_word %0d first_open %0.1f first_beat %0.1f ready %0.1f bad_beat %0.1f close %0.1f reopen_after_close %0.1f reopen_after_read %0.1f",
             phase_ps, delay_ps, bad_word,
             (first_open_time - release_time) / 1000.0,
             (first_beat_time - request_time) / 1000.0,
             (ready_time - request_time) / 1000.0,
             (bad_beat_time - request_time) / 1000.0,
             (close_time - request_time) / 1000.0,
             (reopen_time - close_time) / 1000.0,
             (reopen_time - last_read_time) / 1000.0);
    $finish;
  end

endmodule
