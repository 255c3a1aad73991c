`timescale 1ns / 1ps

module ime_counter_engine_tb #(
  parameter int SBOX_COUNT = 16
);

  localparam int INTERVAL = 800 / SBOX_COUNT;
  localparam int FIRST_LATENCY = (SBOX_COUNT == 8) ? 99 : 49;
  localparam int BLOCKS = 5;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam int CHECKED_LINES = 32;

  // DUT

  logic         clk;
  logic         rst_n;
  logic         test_mode;
  logic         start;
  logic [33:0]  start_address;
  logic [127:0] cipher_key;
  logic         busy;
  logic         block_valid;
  logic [2:0]   block_index;
  logic [127:0] block_data;

  ime_counter_engine #(
    .SBOX_COUNT (SBOX_COUNT)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .start         (start),
    .start_address (start_address),
    .cipher_key    (cipher_key),
    .busy          (busy),
    .block_valid   (block_valid),
    .block_index   (block_index),
    .block_data    (block_data)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  int cycle;
  int errors;
  bit sequence_done;

  always @(posedge clk) cycle <= cycle + 1;

  // REFERENCE AES-128

  logic [7:0] reference_sbox [256];

  function automatic logic [7:0] field_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product;
    product = 8'h00;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (right[bit_index]) product = product ^ left;
      left = {left[6:0], 1'b0} ^ (left[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int shift);
    return (value << shift) | (value >> (8 - shift));
  endfunction

  task automatic build_reference_sbox();
    for (int value = 0; value < 256; value++) begin
      logic [7:0] inverse;
      inverse = 8'h00;
      for (int candidate = 1; candidate < 256; candidate++) begin
        if (field_multiply(value[7:0], candidate[7:0]) == 8'h01) inverse = candidate[7:0];
      end
      reference_sbox[value] = inverse ^ rotate_left(inverse, 1) ^ rotate_left(inverse, 2)
                              ^ rotate_left(inverse, 3) ^ rotate_left(inverse, 4) ^ 8'h63;
    end
  endtask

  function automatic logic [127:0] reference_encrypt(input logic [127:0] key, input logic [127:0] plaintext);
    logic [7:0]  state [16];
    logic [7:0]  temporary [16];
    logic [31:0] words [44];
    logic [7:0]  round_constant;

    round_constant = 8'h01;
    for (int index = 0; index < 4; index++) words[index] = key[127 - 32 * index -: 32];
    for (int index = 4; index < 44; index++) begin
      logic [31:0] word;
      word = words[index - 1];
      if (index % 4 == 0) begin
        word = {word[23:0], word[31:24]};
        word = {reference_sbox[word[31:24]], reference_sbox[word[23:16]], reference_sbox[word[15:8]], reference_sbox[word[7:0]]};
        word[31:24] = word[31:24] ^ round_constant;
        round_constant = field_multiply(round_constant, 8'h02);
      end
      words[index] = words[index - 4] ^ word;
    end

    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      state[byte_index] = plaintext[127 - 8 * byte_index -: 8] ^ words[byte_index / 4][31 - 8 * (byte_index % 4) -: 8];
    end

    for (int round = 1; round <= 10; round++) begin
      for (int byte_index = 0; byte_index < 16; byte_index++) temporary[byte_index] = reference_sbox[state[byte_index]];

      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 4; column++) state[row + 4 * column] = temporary[row + 4 * ((column + row) % 4)];
      end

      if (round < 10) begin
        for (int column = 0; column < 4; column++) begin
          logic [7:0] a0;
          logic [7:0] a1;
          logic [7:0] a2;
          logic [7:0] a3;
          a0 = state[4 * column];
          a1 = state[4 * column + 1];
          a2 = state[4 * column + 2];
          a3 = state[4 * column + 3];
          state[4 * column]     = field_multiply(a0, 8'h02) ^ field_multiply(a1, 8'h03) ^ a2 ^ a3;
          state[4 * column + 1] = a0 ^ field_multiply(a1, 8'h02) ^ field_multiply(a2, 8'h03) ^ a3;
          state[4 * column + 2] = a0 ^ a1 ^ field_multiply(a2, 8'h02) ^ field_multiply(a3, 8'h03);
          state[4 * column + 3] = field_multiply(a0, 8'h03) ^ a1 ^ a2 ^ field_multiply(a3, 8'h02);
        end
      end

      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        state[byte_index] = state[byte_index] ^ words[4 * round + byte_index / 4][31 - 8 * (byte_index % 4) -: 8];
      end
    end

    for (int byte_index = 0; byte_index < 16; byte_index++) reference_encrypt[127 - 8 * byte_index -: 8] = state[byte_index];
  endfunction

  function automatic logic [127:0] counter_block(input logic [33:0] address, input int index);
    return {address, 91'b0, index[2:0]};
  endfunction

  // EXPECTED BLOCKS AND MONITOR

  typedef struct {
    int           cycle;
    logic [2:0]   index;
    logic [127:0] data;
  } expected_block_t;

  expected_block_t expected [$];
  int              blocks_checked;

  always @(negedge clk) begin
    while (expected.size() > 0 && expected[0].cycle < cycle) begin
      errors++;
      $display("cycle %0d: block %0d due in cycle %0d never came", cycle, expected[0].index, expected[0].cycle);
      void'(expected.pop_front());
    end

    if (block_valid === 1'b1) begin
      if (expected.size() == 0 || expected[0].cycle != cycle) begin
        errors++;
        $display("cycle %0d: unexpected block_valid, index %0d", cycle, block_index);
      end else begin
        if (block_index !== expected[0].index || block_data !== expected[0].data) begin
          errors++;
          $display("cycle %0d: block %0d = %032h, expected block %0d = %032h",
                   cycle, block_index, block_data, expected[0].index, expected[0].data);
        end
        blocks_checked++;
        void'(expected.pop_front());
      end
    end else if (block_valid !== 1'b0) begin
      errors++;
      $display("cycle %0d: block_valid is %b", cycle, block_valid);
    end
  end

  // STIMULUS

  // The key is held for the start cycle and the five cycles after it, and is
  // scrambled at every other time to show the engine reads it only then.
  int           key_hold;

  always @(posedge clk) begin
    if (key_hold > 0) begin
      key_hold <= key_hold - 1;
    end else begin
      cipher_key <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  task automatic start_line(input logic [33:0] address, input logic [127:0] key);
    @(negedge clk);
    start         = 1'b1;
    start_address = address;
    cipher_key    = key;
    key_hold      = 6;
    for (int index = 0; index < BLOCKS; index++) begin
      expected_block_t block;
      block.cycle = cycle + FIRST_LATENCY + index;
      block.index = index[2:0];
      block.data  = reference_encrypt(key, counter_block(address, index));
      expected.push_back(block);
    end
    @(negedge clk);
    start         = 1'b0;
    start_address = 34'({$urandom, $urandom});
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle();
    wait_cycles(FIRST_LATENCY + BLOCKS + 2);
    if (busy !== 1'b0) begin
      errors++;
      $display("cycle %0d: busy still set after the last block", cycle);
    end
    if (expected.size() != 0) begin
      errors++;
      $display("cycle %0d: %0d blocks still outstanding", cycle, expected.size());
    end
  endtask

  task automatic check_key_registers_clear(input string when);
    if (dut.key_round !== '0 || dut.key_substituted_word !== '0 || dut.key_schedule_word !== '0) begin
      errors++;
      $display("cycle %0d: key registers not clear %s", cycle, when);
    end
  endtask

  // SEQUENCE

  initial begin
    int busy_cycles;
    logic [127:0] idle_state [BLOCKS];
    logic [127:0] kat_result;

    cycle          = 0;
    errors         = 0;
    blocks_checked = 0;
    key_hold       = 0;
    rst_n          = 1'b0;
    test_mode      = 1'b0;
    start          = 1'b0;
    start_address  = '0;
    cipher_key     = '0;

    build_reference_sbox();

    // Reference against the AES standard, appendices B and C.1
    kat_result = reference_encrypt(128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h3243f6a8885a308d313198a2e0370734);
    if (kat_result !== 128'h3925841d02dc09fbdc118597196a0b32) begin
      errors++;
      $display("reference fails appendix B: %032h", kat_result);
    end
    kat_result = reference_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff);
    if (kat_result !== 128'h69c4e0d86a7b0430d8cdb78070b4c55a) begin
      errors++;
      $display("reference fails appendix C.1: %032h", kat_result);
    end

    // Counter construction against keystream values from the Python line model
    if (reference_encrypt(128'h2b7e151628aed2a6abf7158809cf4f3c, counter_block(34'h2deadbeef, 0)) !== 128'hc3daab3d29db3d162fa2326d6a768d38
        || reference_encrypt(128'h2b7e151628aed2a6abf7158809cf4f3c, counter_block(34'h2deadbeef, 4)) !== 128'ha681af302ff8e506ad3edc3488af9efe) begin
      errors++;
      $display("reference counter blocks differ from the line model");
    end

    wait_cycles(4);
    rst_n = 1'b1;

    // Start right after reset, then single lines with the standard keys
    start_line(34'h0, 128'h000102030405060708090a0b0c0d0e0f);
    wait_idle();
    start_line(34'h2deadbeef, 128'h2b7e151628aed2a6abf7158809cf4f3c);
    wait_idle();
    start_line(34'h3ffffffff, 128'hffffffffffffffffffffffffffffffff);
    wait_idle();

    // Back-to-back at the interval, a new key on every line
    for (int line = 0; line < 12; line++) begin
      start_line(34'({$urandom, $urandom}), {$urandom, $urandom, $urandom, $urandom});
      wait_cycles(INTERVAL - 1);
    end
    wait_idle();

    // Random gaps from the interval up
    for (int line = 0; line < 12; line++) begin
      start_line(34'({$urandom, $urandom}), {$urandom, $urandom, $urandom, $urandom});
      wait_cycles(INTERVAL - 1 + $urandom_range(0, 20));
    end
    wait_idle();

    // Busy spans exactly the line
    busy_cycles = 0;
    start_line(34'h123456789, 128'h0f0e0d0c0b0a09080706050403020100);
    for (int count = 0; count < FIRST_LATENCY + BLOCKS + 4; count++) begin
      if (busy === 1'b1) busy_cycles++;
      @(negedge clk);
    end
    if (busy_cycles != FIRST_LATENCY + BLOCKS - 1) begin
      errors++;
      $display("busy high for %0d cycles, expected %0d", busy_cycles, FIRST_LATENCY + BLOCKS - 1);
    end

    // The state registers hold still while the engine is idle
    for (int position = 0; position < BLOCKS; position++) idle_state[position] = dut.ring_state[position];
    wait_cycles(7);
    for (int position = 0; position < BLOCKS; position++) begin
      if (dut.ring_state[position] !== idle_state[position]) begin
        errors++;
        $display("cycle %0d: ring position %0d toggles while idle", cycle, position);
      end
    end

    // Key material clears in test mode without a reset
    start_line(34'h155555555, 128'h2b7e151628aed2a6abf7158809cf4f3c);
    wait_cycles(20);
    if (dut.key_round === '0) begin
      errors++;
      $display("cycle %0d: key_round is zero during a line", cycle);
    end
    test_mode = 1'b1;
    @(negedge clk);
    check_key_registers_clear("one cycle after test_mode");
    wait_cycles(5);
    check_key_registers_clear("while test_mode is held");
    rst_n = 1'b0;
    expected.delete();
    wait_cycles(3);
    test_mode = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(FIRST_LATENCY + BLOCKS);
    if (busy !== 1'b0) begin
      errors++;
      $display("cycle %0d: busy after reset", cycle);
    end

    // Reset in the middle of a line drops it
    start_line(34'h0aaaaaaaa, 128'h000102030405060708090a0b0c0d0e0f);
    wait_cycles(30);
    rst_n = 1'b0;
    expected.delete();
    wait_cycles(2);
    rst_n = 1'b1;
    wait_cycles(FIRST_LATENCY + BLOCKS);
    if (busy !== 1'b0) begin
      errors++;
      $display("cycle %0d: busy after reset", cycle);
    end

    // Back-to-back once more after the reset
    for (int line = 0; line < 4; line++) begin
      start_line(34'({$urandom, $urandom}), {$urandom, $urandom, $urandom, $urandom});
      wait_cycles(INTERVAL - 1);
    end
    wait_idle();

    sequence_done = 1'b1;
    $finish;
  end

  initial begin
    wait (cycle == TIMEOUT_CYCLES);
    $display("timeout after %0d cycles", TIMEOUT_CYCLES);
    $finish;
  end

  // Verdict printed last, after the simulator's own finish message
  final begin
    $display("SBOX_COUNT %0d: %0d blocks checked, %0d errors", SBOX_COUNT, blocks_checked, errors);
    if (sequence_done && errors == 0 && blocks_checked == BLOCKS * CHECKED_LINES) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

endmodule
