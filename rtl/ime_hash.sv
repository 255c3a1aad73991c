// GF(2^64) line hash with a 64 x 32 multiplier, two cycles a word.
module ime_hash (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word,
  input  logic [63:0] hash_key,
  output logic [63:0] result,
  output logic        result_valid
);

  localparam logic [2:0] LAST_WORD = 3'd7;

  // FIELD ARITHMETIC

  function automatic logic [94:0] carryless_multiply(input logic [63:0] left, input logic [31:0] right);
    logic [94:0] sum;
    sum = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      sum = sum ^ ({95{right[bit_index]}} & ({31'b0, left} << bit_index));
    end
    return sum;
  endfunction

  // x^64 = x^4 + x^3 + x + 1, and one fold is enough for terms up to x^95
  function automatic logic [63:0] reduce(input logic [95:0] value);
    logic [63:0] high;
    high = {32'b0, value[95:64]};
    return value[63:0] ^ high ^ (high << 1) ^ (high << 3) ^ (high << 4);
  endfunction

  // SHARED MULTIPLIER

  // The first cycle multiplies the new operand by the high half of H. The
  // second multiplies the held operand by the low half and adds the first
  // product times x^32.
  logic [63:0] hash_value;
  logic [63:0] operand;
  logic [63:0] partial;
  logic        multiply_pending;
  logic [2:0]  word_count;
  logic        word_accept;
  logic        line_start;
  logic [63:0] operand_next;
  logic [63:0] multiply_left;
  logic [31:0] multiply_right;
  logic [63:0] carried;
  logic [63:0] product;

  assign word_ready  = !multiply_pending;
  assign word_accept = word_valid && word_ready;
  assign line_start  = clear || (word_count == 3'd0);

  assign operand_next = (line_start ? 64'b0 : hash_value) ^ word;

  assign multiply_left  = multiply_pending ? operand : operand_next;
  assign multiply_right = multiply_pending ? hash_key[31:0] : hash_key[63:32];
  assign carried        = multiply_pending ? partial : 64'b0;

  assign product = reduce({carried, 32'b0} ^ {1'b0, carryless_multiply(multiply_left, multiply_right)});

  // REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_value       <= '0;
      operand          <= '0;
      partial          <= '0;
      multiply_pending <= 1'b0;
      word_count       <= '0;
      result_valid     <= 1'b0;
    end else begin
      result_valid <= 1'b0;

      if (word_accept) begin
        operand          <= operand_next;
        partial          <= product;
        multiply_pending <= 1'b1;
      end else begin
        multiply_pending <= 1'b0;
      end

      if (clear) begin
        hash_value <= '0;
        word_count <= '0;
      end else if (multiply_pending) begin
        hash_value   <= product;
        word_count   <= word_count + 3'd1;
        result_valid <= (word_count == LAST_WORD);
      end
    end
  end

  assign result = hash_value;

endmodule
