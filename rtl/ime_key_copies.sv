// Lane copies of the cipher and hash keys of both slots.
module ime_key_copies (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         key_load_valid,
  input  logic         key_load_slot,
  input  logic [127:0] key_load_cipher,
  input  logic [63:0]  key_load_hash,

  input  logic         cipher_slot,
  output logic [127:0] cipher_key,
  input  logic         hash_slot,
  output logic [63:0]  hash_key,
  output logic [1:0]   slot_valid
);

  // KEY REGISTERS
  // Key material stays off the scan chains. The flow finds these registers by
  // the key_ prefix, and they clear while test_mode is 1 so that no key can be
  // shifted out or observed in test.
  logic [127:0] key_cipher_slot0;
  logic [127:0] key_cipher_slot1;
  logic [63:0]  key_hash_slot0;
  logic [63:0]  key_hash_slot1;
  logic [1:0]   key_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || test_mode) begin
      key_cipher_slot0 <= '0;
      key_cipher_slot1 <= '0;
      key_hash_slot0 <= '0;
      key_hash_slot1 <= '0;
      key_valid <= '0;
    end else if (key_load_valid) begin
      if (key_load_slot) begin
        key_cipher_slot1 <= key_load_cipher;
        key_hash_slot1 <= key_load_hash;
        key_valid[1] <= 1'b1;
      end else begin
        key_cipher_slot0 <= key_load_cipher;
        key_hash_slot0 <= key_load_hash;
        key_valid[0] <= 1'b1;
      end
    end
  end

  // SLOT SELECT
  assign cipher_key = cipher_slot ? key_cipher_slot1 : key_cipher_slot0;
  assign hash_key = hash_slot ? key_hash_slot1 : key_hash_slot0;
  assign slot_valid = key_valid;

endmodule
