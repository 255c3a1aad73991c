`timescale 1ps/1ps

module scan_lane_tb;

  localparam int CHAINS = 2;
  localparam int CORE_HALF = 500;
  localparam int RX_HALF = 1249;
  localparam int BEAT_SETUP = 624;
  localparam int LINE_INTERVAL = 100;
  localparam int FIRST_BEAT_NS = 114;
  localparam int LINES = 5;

  localparam logic [1:0] CODE_PASS = 2'd0;
  localparam logic [1:0] CODE_TAG_FAIL = 2'd1;

  // CLOCKS
  // The functional clocks stop low in test mode. The muxes ignore them
  // there, and every edge would cost a full evaluation of the netlist.
  // The lane has no clk_core mux: the top's root mux passes scan_clk on
  // clk_core in test mode, and the bench does the same.
  logic core_clock = 1'b0;
  logic clk_core;
  logic rx_clk = 1'b0;
  logic scan_clk = 1'b0;
  bit   clocks_running = 1'b0;

  always #CORE_HALF core_clock = clocks_running && !core_clock;

  assign clk_core = test_mode ? scan_clk : core_clock;

  initial begin
    #377;
    forever #RX_HALF rx_clk = clocks_running && !rx_clk;
  end

  // DEVICE UNDER TEST
  logic         core_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;
  logic [31:0]  rx_dq = '0;
  logic [3:0]   rx_sb = '0;
  logic         lane_req_valid = 1'b0;
  logic [33:0]  lane_req_addr = '0;
  logic         lane_req_slot = 1'b0;
  logic [5:0]   lane_req_entry = '0;
  logic [4:0]   lane_req_line = '0;
  logic         key_load_valid = 1'b0;
  logic         key_load_slot = 1'b0;
  logic [127:0] key_load_cipher = '0;
  logic [63:0]  key_load_hash = '0;
  logic         lane_open;
  logic         bank_wr_valid;
  logic         bank_wr_high;
  logic [6:0]   bank_wr_addr;
  logic [63:0]  bank_wr_data;
  logic         lane_done_valid;
  logic [5:0]   lane_done_entry;
  logic         lane_result_valid;
  logic [5:0]   lane_result_entry;
  logic [1:0]   lane_result_code;

  ime_lane dut (.*);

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
  always @(negedge clk_core) begin
    if (scan_en === 1'b0) begin
      if (scan_out !== '0) begin
        check(1'b0, $sformatf("scan_out %b with scan_en 0", scan_out));
      end
      scan_out_low_samples++;
    end
  end

  // The resets that the shift task holds static (the lane has no cfg reset).
  function automatic logic [2:0] reset_state();
    return {1'b1, core_rst_n, rx_rst_n};
  endfunction

  `include "scan_steps.svh"

  // AES-128 REFERENCE
  // Written from the definitions of the AES standard, sections 5.1 and 5.2.
  logic [7:0] sbox_table [256];

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] field_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (right[bit_index]) begin
        product ^= left;
      end
      left = xtime(left);
    end
    return product;
  endfunction

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int shift);
    return (value << shift) | (value >> (8 - shift));
  endfunction

  function automatic logic [7:0] sbox_from_definition(input logic [7:0] value);
    logic [7:0] inverse = 8'h01;
    logic [7:0] square = value;
    for (int step = 1; step < 8; step++) begin
      square = field_multiply(square, square);
      inverse = field_multiply(inverse, square);
    end
    if (value == 8'h00) begin
      inverse = 8'h00;
    end
    return inverse ^ rotate_left(inverse, 1) ^ rotate_left(inverse, 2) ^ rotate_left(inverse, 3)
         ^ rotate_left(inverse, 4) ^ 8'h63;
  endfunction

  function automatic logic [7:0] state_byte(input logic [127:0] state, input int index);
    return state[127 - 8 * index -: 8];
  endfunction

  function automatic logic [127:0] sub_shift(input logic [127:0] state);
    logic [127:0] result;
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        result[127 - 8 * (row + 4 * column) -: 8] = sbox_table[state_byte(state, row + 4 * ((column + row) % 4))];
      end
    end
    return result;
  endfunction

  function automatic logic [127:0] mix_columns(input logic [127:0] state);
    logic [127:0] result;
    logic [7:0] a0, a1, a2, a3;
    for (int column = 0; column < 4; column++) begin
      a0 = state_byte(state, 4 * column);
      a1 = state_byte(state, 4 * column + 1);
      a2 = state_byte(state, 4 * column + 2);
      a3 = state_byte(state, 4 * column + 3);
      result[127 - 32 * column -: 32] = {
        field_multiply(a0, 8'h02) ^ field_multiply(a1, 8'h03) ^ a2 ^ a3,
        a0 ^ field_multiply(a1, 8'h02) ^ field_multiply(a2, 8'h03) ^ a3,
        a0 ^ a1 ^ field_multiply(a2, 8'h02) ^ field_multiply(a3, 8'h03),
        field_multiply(a0, 8'h03) ^ a1 ^ a2 ^ field_multiply(a3, 8'h02)
      };
    end
    return result;
  endfunction

  function automatic logic [127:0] aes128_encrypt(input logic [127:0] key, input logic [127:0] block);
    logic [31:0] words [44];
    logic [31:0] temp;
    logic [7:0] round_constant = 8'h01;
    logic [127:0] state;

    for (int index = 0; index < 4; index++) begin
      words[index] = key[127 - 32 * index -: 32];
    end
    for (int index = 4; index < 44; index++) begin
      temp = words[index - 1];
      if (index % 4 == 0) begin
        temp = {sbox_table[temp[23:16]], sbox_table[temp[15:8]], sbox_table[temp[7:0]], sbox_table[temp[31:24]]};
        temp[31:24] ^= round_constant;
        round_constant = xtime(round_constant);
      end
      words[index] = words[index - 4] ^ temp;
    end

    state = block ^ {words[0], words[1], words[2], words[3]};
    for (int round = 1; round <= 10; round++) begin
      state = sub_shift(state);
      if (round < 10) begin
        state = mix_columns(state);
      end
      state ^= {words[4 * round], words[4 * round + 1], words[4 * round + 2], words[4 * round + 3]};
    end
    return state;
  endfunction

  // GF(2^64) REFERENCE
  function automatic logic [63:0] gf64_multiply(input logic [63:0] left, input logic [63:0] right);
    logic [63:0] product = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (right[bit_index]) begin
        product ^= left;
      end
      left = {left[62:0], 1'b0} ^ (left[63] ? 64'h1b : 64'h0);
    end
    return product;
  endfunction

  // KEYS AND LINES
  longint unsigned key_seed = 1;
  longint unsigned cipher_seed = 1;       // keys the lines were encrypted with
  longint unsigned data_seed = 1;

  function automatic logic [127:0] cipher_key(input longint unsigned seed, input int slot);
    return {mix(seed, 64'h100 + 2 * slot), mix(seed, 64'h101 + 2 * slot)};
  endfunction

  function automatic logic [63:0] hash_key(input longint unsigned seed, input int slot);
    return mix(seed, 64'h200 + slot);
  endfunction

  logic [33:0]  line_address [LINES];
  logic [63:0]  line_plain [LINES][8];
  logic [31:0]  line_dq [LINES][18];
  logic [3:0]   line_sb [LINES][18];
  logic [1:0]   line_expected [LINES];
  logic [1:0]   line_code [LINES];
  bit           line_answered [LINES];
  logic [63:0]  bank_data [LINES][8];
  bit           bank_written [LINES][8];

  // The last line carries a wrong tag, so shift mode is entered right after
  // a failed line.
  function automatic void build_line(input int line);
    logic [127:0] blocks [5];
    logic [63:0] words [9];
    logic [63:0] hash = '0;
    int slot = line % 2;

    line_address[line] = 34'(mix(data_seed, 64'h300 + line));
    for (int word = 0; word < 8; word++) begin
      line_plain[line][word] = mix(data_seed, 64'h400 + 8 * line + word);
    end
    for (int block = 0; block < 5; block++) begin
      blocks[block] = aes128_encrypt(cipher_key(cipher_seed, slot), {line_address[line], 91'b0, 3'(block)});
    end
    for (int word = 0; word < 8; word++) begin
      words[word] = line_plain[line][word] ^ (word[0] ? blocks[word / 2][127:64] : blocks[word / 2][63:0]);
      hash = gf64_multiply(hash ^ words[word], hash_key(cipher_seed, slot));
    end
    words[8] = hash ^ blocks[4][63:0];
    if (line == LINES - 1) begin
      words[8] ^= 64'h1 << line;
    end

    for (int beat = 0; beat < 18; beat++) begin
      line_dq[line][beat] = beat[0] ? words[beat / 2][63:32] : words[beat / 2][31:0];
      line_sb[line][beat] = {1'b0, beat >= 16, beat == 0, 1'b1};
    end
    line_expected[line] = key_seed == cipher_seed && line != LINES - 1 ? CODE_PASS : CODE_TAG_FAIL;
  endfunction

  // MEMORY CONTROLLER MODEL
  int  send_queue [$];
  time send_time [LINES];
  int  active_line = -1;
  int  active_beat = 0;
  longint unsigned idle_count = 0;

  // Beats change a quarter period after each edge, centred in the valid window.
  always @(rx_clk) begin
    #BEAT_SETUP;
    if (active_line < 0 && !rx_clk && send_queue.size() != 0 && $time >= send_time[send_queue[0]]) begin
      active_line = send_queue.pop_front();
      active_beat = 0;
    end

    if (active_line >= 0) begin
      rx_dq = line_dq[active_line][active_beat];
      rx_sb = line_sb[active_line][active_beat];
      if (active_beat == 17) begin
        active_line = -1;
      end else begin
        active_beat++;
      end
    end else if (!test_mode) begin
      rx_dq = 32'(mix(data_seed, 64'h5_0000_0000 + idle_count));
      rx_sb = 4'b0000;
      idle_count++;
    end else begin
      rx_dq = '0;
      rx_sb = '0;
    end
  end

  // OUTPUT MONITOR
  always @(negedge clk_core) begin
    int line;
    int word;
    if (!test_mode && bank_wr_valid) begin
      line = int'(bank_wr_addr[6:2]);
      word = 2 * int'(bank_wr_addr[1:0]) + int'(bank_wr_high);
      if (line < LINES) begin
        bank_written[line][word] = 1'b1;
        bank_data[line][word] = bank_wr_data;
      end
    end
    if (!test_mode && lane_result_valid) begin
      line = int'(lane_result_entry);
      check(line < LINES && !line_answered[line], $sformatf("result for entry %0d is expected", line));
      if (line < LINES) begin
        line_answered[line] = 1'b1;
        line_code[line] = lane_result_code;
      end
    end
  end

  // FUNCTIONAL STEPS
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic load_key(input int slot);
    @(negedge clk_core);
    key_load_valid = 1'b1;
    key_load_slot = 1'(slot);
    key_load_cipher = cipher_key(key_seed, slot);
    key_load_hash = hash_key(key_seed, slot);
    @(negedge clk_core);
    key_load_valid = 1'b0;
  endtask

  task automatic request(input int line);
    @(negedge clk_core);
    lane_req_valid = 1'b1;
    lane_req_addr = line_address[line];
    lane_req_slot = 1'(line % 2);
    lane_req_entry = 6'(line);
    lane_req_line = 5'(line);
    send_time[line] = $time + time'(CORE_HALF) + (FIRST_BEAT_NS + 20) * 1000;
    send_queue.push_back(line);
    @(negedge clk_core);
    lane_req_valid = 1'b0;
    lane_req_addr = '0;
    lane_req_slot = 1'b0;
    lane_req_entry = '0;
    lane_req_line = '0;
  endtask

  // SCENARIO
  initial begin
    int waited;

    void'($value$plusargs("key_seed=%d", key_seed));
    void'($value$plusargs("data_seed=%d", data_seed));
    cipher_seed = key_seed;
    void'($value$plusargs("cipher_seed=%d", cipher_seed));
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    $display("key seed %0d, cipher seed %0d, data seed %0d", key_seed, cipher_seed, data_seed);

    for (int value = 0; value < 256; value++) begin
      sbox_table[value] = sbox_from_definition(8'(value));
    end
    check(aes128_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff)
          == 128'h69c4e0d86a7b0430d8cdb78070b4c55a, "reference AES-128 known answer");
    for (int line = 0; line < LINES; line++) begin
      build_line(line);
    end

    // power-up flush
    #10000;
    shift("flush", 1);

    // functional run, resets held while test_mode falls
    scan_en = 1'b0;
    #10000;
    test_mode = 1'b0;
    clocks_running = 1'b1;
    wait_cycles(20);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    waited = 0;
    while (!lane_open && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    check(lane_open, "lane open after reset");
    load_key(0);
    load_key(1);
    for (int line = 0; line < LINES; line++) begin
      request(line);
      wait_cycles(LINE_INTERVAL - 2);
    end
    waited = 0;
    while (waited < 2000) begin
      int answered = 0;
      for (int line = 0; line < LINES; line++) begin
        answered += int'(line_answered[line]);
      end
      if (answered == LINES) begin
        break;
      end
      wait_cycles(1);
      waited++;
    end
    for (int line = 0; line < LINES; line++) begin
      check(line_answered[line] && line_code[line] == line_expected[line],
            $sformatf("line %0d answered %0b with code %0d, expected %0d", line, line_answered[line],
                      line_code[line], line_expected[line]));
      if (line_expected[line] == CODE_PASS) begin
        for (int word = 0; word < 8; word++) begin
          check(bank_written[line][word] && bank_data[line][word] == line_plain[line][word],
                $sformatf("line %0d word %0d plaintext written to the bank", line, word));
        end
      end
    end

    // shift mode right after the failed line, entered under reset
    if (!$test$plusargs("skip_reset")) begin
      core_rst_n = 1'b0;
      rx_rst_n = 1'b0;
    end
    wait_cycles(20);
    test_mode = 1'b1;
    #10000;
    clocks_running = 1'b0;
    scan_en = 1'b1;
    #10000;
    shift("unload", 2);

    // capture with the resets released, since the tester drives them directly
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    #10000;
    capture();
    shift("capture", 3);

    check(scan_out_low_samples > 1000, $sformatf("scan_out sampled %0d times with scan_en 0", scan_out_low_samples));
    $display("BENCH DONE %0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

endmodule
