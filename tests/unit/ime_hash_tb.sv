`timescale 1ns / 1ps

module ime_hash_tb;

  localparam int WORDS = 8;
  localparam int RESULT_LATENCY = 2;
  localparam int RANDOM_LINES = 300;

  // DUT

  logic        clk;
  logic        rst_n;
  logic        clear;
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word;
  logic [63:0] hash_key;
  logic [63:0] result;
  logic        result_valid;

  ime_hash dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word         (word),
    .hash_key     (hash_key),
    .result       (result),
    .result_valid (result_valid)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  int cycle;
  int errors;
  int products_checked;
  int lines_checked;
  bit sequence_done;

  always @(posedge clk) cycle <= cycle + 1;

  // BIT-SERIAL REFERENCE

  function automatic logic [63:0] reference_multiply(input logic [63:0] left, input logic [63:0] right);
    logic [63:0] product;
    product = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (right[bit_index]) product = product ^ left;
      left = {left[62:0], 1'b0} ^ (left[63] ? 64'h1b : 64'h0);
    end
    return product;
  endfunction

  // MONITOR

  // The running value is checked two cycles after every accepted word, and
  // result_valid must come exactly then for the eighth word and never otherwise.
  typedef struct {
    int          cycle;
    logic [63:0] value;
    bit          last;
  } expected_value_t;

  expected_value_t expected [$];

  always @(negedge clk) begin
    while (expected.size() > 0 && expected[0].cycle < cycle) begin
      errors++;
      $display("cycle %0d: check due in cycle %0d was missed", cycle, expected[0].cycle);
      void'(expected.pop_front());
    end

    if (expected.size() > 0 && expected[0].cycle == cycle) begin
      products_checked++;
      if (result !== expected[0].value) begin
        errors++;
        $display("cycle %0d: running value %016h, expected %016h", cycle, result, expected[0].value);
      end
      if (result_valid !== expected[0].last) begin
        errors++;
        $display("cycle %0d: result_valid %b, expected %b", cycle, result_valid, expected[0].last);
      end
      if (expected[0].last) lines_checked++;
      void'(expected.pop_front());
    end else if (result_valid !== 1'b0) begin
      errors++;
      $display("cycle %0d: unexpected result_valid", cycle);
    end
  end

  // STIMULUS

  logic [63:0] line_value;
  int          line_words;

  task automatic send_word(input logic [63:0] value, input bit clear_line);
    expected_value_t check;
    if (word_ready !== 1'b1) begin
      errors++;
      $display("cycle %0d: word_ready low before a word", cycle);
    end
    if (clear_line) begin
      line_value = '0;
      line_words = 0;
    end
    clear      = clear_line;
    word_valid = 1'b1;
    word       = value;
    line_value = reference_multiply(line_value ^ value, hash_key);
    line_words++;
    check.cycle = cycle + RESULT_LATENCY;
    check.value = line_value;
    check.last  = (line_words == WORDS);
    expected.push_back(check);
    if (line_words == WORDS) begin
      line_value = '0;
      line_words = 0;
    end
    @(negedge clk);
    clear      = 1'b0;
    word_valid = 1'b0;
    word       = {$urandom, $urandom};
    if (word_ready !== 1'b0) begin
      errors++;
      $display("cycle %0d: word_ready high right after a word", cycle);
    end
  endtask

  task automatic send_line(input logic [63:0] words [WORDS], input int gap);
    for (int index = 0; index < WORDS; index++) begin
      send_word(words[index], 1'b0);
      repeat (1 + gap) @(negedge clk);
    end
  endtask

  // SEQUENCE

  initial begin
    logic [63:0] words [WORDS];

    cycle            = 0;
    errors           = 0;
    products_checked = 0;
    lines_checked    = 0;
    line_value       = '0;
    line_words       = 0;
    rst_n            = 1'b0;
    clear            = 1'b0;
    word_valid       = 1'b0;
    word             = '0;
    hash_key         = '0;

    // Reference spot checks
    if (reference_multiply(64'h8000000000000000, 64'h2) !== 64'h1b) begin
      errors++;
      $display("reference: x^63 * x is not x^4 + x^3 + x + 1");
    end
    if (reference_multiply(64'h1, 64'hb5a3c7e9d1f20486) !== 64'hb5a3c7e9d1f20486) begin
      errors++;
      $display("reference: 1 * H is not H");
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // x^63 * x through the multiplier, first word of a line
    hash_key = 64'h2;
    send_word(64'h8000000000000000, 1'b0);
    @(negedge clk);
    if (result !== 64'h1b) begin
      errors++;
      $display("x^63 * x gives %016h", result);
    end
    for (int index = 1; index < WORDS; index++) begin
      send_word(64'h0, 1'b0);
      @(negedge clk);
    end

    // Line hash against a value from the Python line model
    hash_key = 64'hb5a3c7e9d1f20486;
    words    = '{64'h0123456789abcdef, 64'hfedcba9876543210, 64'hffffffffffffffff, 64'h0,
                 64'h1, 64'h8000000000000000, 64'h8000000000000001, 64'h5555aaaa5555aaaa};
    send_line(words, 0);
    if (result !== 64'hcb9e0dcac4cd3f29) begin
      errors++;
      $display("line hash %016h, expected cb9e0dcac4cd3f29", result);
    end

    // Single-bit operands cover every partial product and every fold
    for (int left = 0; left < 64; left++) begin
      for (int right = 0; right < 64; right += 7) begin
        hash_key = 64'h1 << right;
        send_word(64'h1 << left, 1'b1);
        @(negedge clk);
      end
    end
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    line_value = '0;
    line_words = 0;

    // Random lines at full rate and with gaps, back to back
    for (int line = 0; line < RANDOM_LINES; line++) begin
      hash_key = {$urandom, $urandom};
      for (int index = 0; index < WORDS; index++) words[index] = {$urandom, $urandom};
      send_line(words, (line % 3 == 0) ? 0 : $urandom_range(0, 3));
    end

    // A word offered while word_ready is low is ignored
    hash_key = {$urandom, $urandom};
    for (int index = 0; index < WORDS; index++) begin
      send_word({$urandom, $urandom}, 1'b0);
      word_valid = 1'b1;
      word       = {$urandom, $urandom};
      @(negedge clk);
      word_valid = 1'b0;
    end

    // Clear in the middle of a line, then clear together with the first word
    for (int index = 0; index < 3; index++) begin
      send_word({$urandom, $urandom}, 1'b0);
      @(negedge clk);
    end
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    line_value = '0;
    line_words = 0;
    for (int index = 0; index < 5; index++) begin
      send_word({$urandom, $urandom}, 1'b0);
      @(negedge clk);
    end
    send_word({$urandom, $urandom}, 1'b1);
    @(negedge clk);
    for (int index = 1; index < WORDS; index++) begin
      send_word({$urandom, $urandom}, 1'b0);
      @(negedge clk);
    end

    // Clear while a multiply is in flight cancels it
    send_word({$urandom, $urandom}, 1'b0);
    void'(expected.pop_back());
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    @(negedge clk);
    if (result !== 64'h0) begin
      errors++;
      $display("cycle %0d: clear during a multiply left %016h", cycle, result);
    end
    line_value = '0;
    line_words = 0;
    for (int index = 0; index < WORDS; index++) begin
      send_word({$urandom, $urandom}, 1'b0);
      @(negedge clk);
    end

    repeat (4) @(negedge clk);
    sequence_done = 1'b1;
    $finish;
  end

  initial begin
    #200000;
    $display("timeout");
    $finish;
  end

  // Verdict printed last, after the simulator's own finish message
  final begin
    $display("%0d products and %0d line results checked, %0d errors", products_checked, lines_checked, errors);
    if (sequence_done && errors == 0 && lines_checked == RANDOM_LINES + 5 && expected.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

endmodule
