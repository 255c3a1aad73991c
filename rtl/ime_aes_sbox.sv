// AES S-box built as an inversion in GF((2^4)^2) followed by the affine map.
module ime_aes_sbox (
  input  logic [7:0] data_in,
  output logic [7:0] data_out
);

  // GF(2^4) MODULO x^4 + x + 1

  function automatic logic [3:0] gf16_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] product;
    product[0] = (a[0] & b[0]) ^ (a[1] & b[3]) ^ (a[2] & b[2]) ^ (a[3] & b[1]);
    product[1] = (a[0] & b[1]) ^ (a[1] & b[0]) ^ (a[1] & b[3]) ^ (a[2] & b[2]) ^ (a[2] & b[3]) ^ (a[3] & b[1]) ^ (a[3] & b[2]);
    product[2] = (a[0] & b[2]) ^ (a[1] & b[1]) ^ (a[2] & b[0]) ^ (a[2] & b[3]) ^ (a[3] & b[2]) ^ (a[3] & b[3]);
    product[3] = (a[0] & b[3]) ^ (a[1] & b[2]) ^ (a[2] & b[1]) ^ (a[3] & b[0]) ^ (a[3] & b[3]);
    return product;
  endfunction

  function automatic logic [3:0] gf16_inverse(input logic [3:0] a);
    logic [3:0] inverse;
    inverse[0] = a[0] ^ a[1] ^ a[2] ^ a[3] ^ (a[0] & a[2]) ^ (a[1] & a[2]) ^ (a[0] & a[1] & a[2]) ^ (a[1] & a[2] & a[3]);
    inverse[1] = a[3] ^ (a[0] & a[1]) ^ (a[0] & a[2]) ^ (a[1] & a[2]) ^ (a[1] & a[3]) ^ (a[0] & a[1] & a[3]);
    inverse[2] = a[2] ^ a[3] ^ (a[0] & a[1]) ^ (a[0] & a[2]) ^ (a[0] & a[3]) ^ (a[0] & a[2] & a[3]);
    inverse[3] = a[1] ^ a[2] ^ a[3] ^ (a[0] & a[3]) ^ (a[1] & a[3]) ^ (a[2] & a[3]) ^ (a[1] & a[2] & a[3]);
    return inverse;
  endfunction

  // MAP INTO THE COMPOSITE FIELD

  // The extension polynomial is y^2 + y + 4'b1010. Both 8x8 matrices below
  // belong to that choice and to the root 8'h50 that fixes the isomorphism.
  logic [7:0] mapped;

  assign mapped[0] = data_in[0] ^ data_in[2] ^ data_in[5] ^ data_in[7];
  assign mapped[1] = data_in[2] ^ data_in[5] ^ data_in[6] ^ data_in[7];
  assign mapped[2] = data_in[2];
  assign mapped[3] = data_in[3] ^ data_in[4];
  assign mapped[4] = data_in[1] ^ data_in[5] ^ data_in[7];
  assign mapped[5] = data_in[2] ^ data_in[3];
  assign mapped[6] = data_in[1] ^ data_in[4] ^ data_in[6] ^ data_in[7];
  assign mapped[7] = data_in[5] ^ data_in[7];

  // INVERSION

  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] high_square_scaled;
  logic [3:0] low_square;
  logic [3:0] norm;
  logic [3:0] norm_inverse;
  logic [7:0] inverse;

  assign high = mapped[7:4];
  assign low  = mapped[3:0];

  assign high_square_scaled[0] = high[2] ^ high[3];
  assign high_square_scaled[1] = high[0] ^ high[1];
  assign high_square_scaled[2] = high[1] ^ high[2];
  assign high_square_scaled[3] = high[0] ^ high[1] ^ high[2];

  assign low_square[0] = low[0] ^ low[2];
  assign low_square[1] = low[2];
  assign low_square[2] = low[1] ^ low[3];
  assign low_square[3] = low[3];

  assign norm = high_square_scaled ^ low_square ^ gf16_multiply(high, low);

  assign norm_inverse = gf16_inverse(norm);

  assign inverse[7:4] = gf16_multiply(high, norm_inverse);
  assign inverse[3:0] = gf16_multiply(high ^ low, norm_inverse);

  // MAP BACK AND AFFINE TRANSFORM

  assign data_out[0] = ~(inverse[0] ^ inverse[1] ^ inverse[2] ^ inverse[3] ^ inverse[5] ^ inverse[7]);
  assign data_out[1] = ~(inverse[0] ^ inverse[1] ^ inverse[4]);
  assign data_out[2] = inverse[0] ^ inverse[2] ^ inverse[3] ^ inverse[5] ^ inverse[6] ^ inverse[7];
  assign data_out[3] = inverse[0] ^ inverse[1] ^ inverse[2] ^ inverse[3] ^ inverse[6];
  assign data_out[4] = inverse[0] ^ inverse[3] ^ inverse[4];
  assign data_out[5] = ~(inverse[1] ^ inverse[2] ^ inverse[5] ^ inverse[6]);
  assign data_out[6] = ~(inverse[4] ^ inverse[5] ^ inverse[6]);
  assign data_out[7] = inverse[1] ^ inverse[2] ^ inverse[3];

endmodule
