// Reference AES-128 and GF(2^64) hash for the testbench.
`timescale 1ns/1ps
package ime_tb_aes;

  // Loops are kept rolled so that every inlined call stays small in Verilator

  // S-BOX
  logic [7:0] sbox_table [256];
  bit sbox_ready = 0;

  function automatic logic [7:0] gf8_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 0;
    shifted = a;
    /*verilator unroll_disable*/
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index])
        product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf8_inverse(input logic [7:0] value);
    if (value == 0)
      return 0;
    /*verilator unroll_disable*/
    for (int candidate = 1; candidate < 256; candidate++)
      if (gf8_multiply(value, 8'(candidate)) == 8'h01)
        return 8'(candidate);
    return 0;
  endfunction

  function automatic void build_sbox();
    logic [7:0] inverse;
    logic [7:0] affine;
    /*verilator unroll_disable*/
    for (int value = 0; value < 256; value++) begin
      inverse = gf8_inverse(8'(value));
      affine = inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]}
             ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
      sbox_table[value] = affine;
    end
    sbox_ready = 1;
  endfunction

  function automatic logic [7:0] sbox(input logic [7:0] value);
    if (!sbox_ready)
      build_sbox();
    return sbox_table[value];
  endfunction

  // AES-128
  function automatic logic [31:0] sub_word(input logic [31:0] word);
    return {sbox(word[31:24]), sbox(word[23:16]), sbox(word[15:8]), sbox(word[7:0])};
  endfunction

  function automatic logic [127:0] aes128_encrypt(input logic [127:0] key, input logic [127:0] block);
    logic [31:0] words [44];
    logic [7:0] round_constant;
    logic [7:0] state [16];
    logic [7:0] shifted [16];
    logic [7:0] column [4];
    logic [127:0] result;

    // key expansion
    /*verilator unroll_disable*/
    for (int index = 0; index < 4; index++)
      words[index] = key[127 - 32 * index -: 32];
    round_constant = 8'h01;
    /*verilator unroll_disable*/
    for (int index = 4; index < 44; index++) begin
      if (index % 4 == 0) begin
        words[index] = words[index - 4] ^ sub_word({words[index - 1][23:0], words[index - 1][31:24]})
                     ^ {round_constant, 24'h0};
        round_constant = gf8_multiply(round_constant, 8'h02);
      end else begin
        words[index] = words[index - 4] ^ words[index - 1];
      end
    end

    // byte n of the block is state row n % 4, column n / 4
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++)
      state[index] = block[127 - 8 * index -: 8] ^ words[index / 4][31 - 8 * (index % 4) -: 8];

    /*verilator unroll_disable*/

    for (int round = 1; round <= 10; round++) begin
      /*verilator unroll_disable*/
      for (int index = 0; index < 16; index++)
        state[index] = sbox(state[index]);

      /*verilator unroll_disable*/

      for (int index = 0; index < 16; index++)
        shifted[index] = state[(index + 4 * (index % 4)) % 16];

      if (round != 10) begin
        /*verilator unroll_disable*/
        for (int column_index = 0; column_index < 4; column_index++) begin
          /*verilator unroll_disable*/
          for (int row = 0; row < 4; row++)
            column[row] = shifted[4 * column_index + row];
          /*verilator unroll_disable*/
          for (int row = 0; row < 4; row++)
            shifted[4 * column_index + row] = gf8_multiply(column[row], 8'h02)
                                             ^ gf8_multiply(column[(row + 1) % 4], 8'h03)
                                             ^ column[(row + 2) % 4] ^ column[(row + 3) % 4];
        end
      end

      /*verilator unroll_disable*/

      for (int index = 0; index < 16; index++)
        state[index] = shifted[index] ^ words[4 * round + index / 4][31 - 8 * (index % 4) -: 8];
    end

    /*verilator unroll_disable*/

    for (int index = 0; index < 16; index++)
      result[127 - 8 * index -: 8] = state[index];
    return result;
  endfunction

  // GF(2^64) HASH
  function automatic logic [63:0] gf64_multiply(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] product;
    product = 0;
    /*verilator unroll_disable*/
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      product = {product[62:0], 1'b0} ^ (product[63] ? 64'h1b : 64'h0);
      if (b[bit_index])
        product = product ^ a;
    end
    return product;
  endfunction

  function automatic logic [63:0] line_hash(input logic [511:0] cipher, input logic [63:0] hash_key);
    logic [63:0] accumulator;
    accumulator = 0;
    /*verilator unroll_disable*/
    for (int word = 0; word < 8; word++)
      accumulator = gf64_multiply(accumulator ^ cipher[64 * word +: 64], hash_key);
    return accumulator;
  endfunction

  // LINE ENCRYPTION
  function automatic logic [127:0] counter_block(input logic [33:0] address, input int index);
    return {address, 91'b0, 3'(index)};
  endfunction

  function automatic void encrypt_line(input logic [127:0] key, input logic [63:0] hash_key,
                                       input logic [33:0] address, input logic [511:0] plain,
                                       output logic [511:0] cipher, output logic [63:0] tag);
    logic [127:0] stream [5];
    /*verilator unroll_disable*/
    for (int index = 0; index < 5; index++)
      stream[index] = aes128_encrypt(key, counter_block(address, index));
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 4; beat++)
      cipher[128 * beat +: 128] = plain[128 * beat +: 128] ^ stream[beat];
    tag = line_hash(cipher, hash_key) ^ stream[4][63:0];
  endfunction

  // SELF TEST
  function automatic int self_test_failures();
    int failures;
    failures = 0;
    if (sbox(8'h00) != 8'h63 || sbox(8'h53) != 8'hed || sbox(8'hff) != 8'h16)
      failures++;
    if (aes128_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff)
        != 128'h69c4e0d86a7b0430d8cdb78070b4c55a)
      failures++;
    if (aes128_encrypt(128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h3243f6a8885a308d313198a2e0370734)
        != 128'h3925841d02dc09fbdc118597196a0b32)
      failures++;

    // x^63 * x wraps to x^4 + x^3 + x + 1
    if (gf64_multiply(64'h8000_0000_0000_0000, 64'h2) != 64'h1b)
      failures++;
    if (gf64_multiply(64'h0123_4567_89ab_cdef, 64'h1) != 64'h0123_4567_89ab_cdef)
      failures++;
    if (gf64_multiply(64'h0123_4567_89ab_cdef, 64'hfedc_ba98_7654_3210)
        != gf64_multiply(64'hfedc_ba98_7654_3210, 64'h0123_4567_89ab_cdef))
      failures++;
    if (gf64_multiply(64'h3, 64'h3) != 64'h5)
      failures++;
    return failures;
  endfunction

endpackage
