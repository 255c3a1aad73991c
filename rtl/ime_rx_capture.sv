// Double-data-rate capture of the lane receive pins.
module ime_rx_capture (
  input  logic        rx_clk,
  input  logic [31:0] rx_dq,
  input  logic [3:0]  rx_sb,
  output logic        word_valid,
  output logic [71:0] word
);

  // CAPTURE FLOPS
  // These flops have no reset and no logic in front of D, to keep the
  // pin-to-flop spread small. The FIFO write side qualifies them by the valid bits.
  logic [31:0] capture_rise_dq;
  logic [3:0]  capture_rise_sb;
  logic [31:0] capture_fall_dq;
  logic [3:0]  capture_fall_sb;

  always_ff @(posedge rx_clk) begin
    capture_rise_dq <= rx_dq;
    capture_rise_sb <= rx_sb;
  end

  always_ff @(negedge rx_clk) begin
    capture_fall_dq <= rx_dq;
    capture_fall_sb <= rx_sb;
  end

  // WORD PAIRING
  // The FIFO loads this word on the next rising edge, so the falling-edge
  // half has half an rx_clk period to settle. A word is kept when either beat
  // is valid, so that a lone falling beat reaches the framing check.
  assign word_valid = capture_rise_sb[0] | capture_fall_sb[0];
  assign word = {capture_fall_sb, capture_rise_sb, capture_fall_dq, capture_rise_dq};

endmodule
