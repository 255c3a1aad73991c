// Keystream and tag mask storage for four line contexts, one clock gate per block.
module ime_keystream_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write,
  input  logic [1:0]   write_context,
  input  logic [2:0]   write_index,
  input  logic [127:0] write_data,
  input  logic [1:0]   read_context,
  input  logic [2:0]   read_word,
  output logic [63:0]  read_data,
  input  logic [1:0]   mask_context,
  output logic [63:0]  mask_data
);

  localparam int CONTEXTS = 4;
  localparam int KEYSTREAM_BLOCKS = 4;
  localparam logic [2:0] MASK_INDEX = 3'd4;

  // SHARED WRITE DATA

  // Reset works through the gates, so these registers carry no reset of their
  // own. Every gate opens while rst_n is 0 and the shared data is forced to zero.
  logic [127:0] write_value;

  assign write_value = rst_n ? write_data : '0;

  // BLOCK REGISTERS

  logic [127:0] keystream_block [CONTEXTS][KEYSTREAM_BLOCKS];
  logic [63:0]  mask_block      [CONTEXTS];

  for (genvar line_context = 0; line_context < CONTEXTS; line_context++) begin : g_context

    for (genvar block = 0; block < KEYSTREAM_BLOCKS; block++) begin : g_block
      logic block_enable;
      logic block_clk;

      assign block_enable = !rst_n || (write && write_context == line_context && write_index == block);

      ime_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (block_enable),
        .test_enable (scan_en),
        .gated_clk   (block_clk)
      );

      logic [127:0] stored;

      always_ff @(posedge block_clk) begin
        stored <= write_value;
      end

      assign keystream_block[line_context][block] = stored;
    end

    logic mask_enable;
    logic mask_clk;

    assign mask_enable = !rst_n || (write && write_context == line_context && write_index == MASK_INDEX);

    ime_clock_gate u_mask_clock_gate (
      .clk         (clk),
      .enable      (mask_enable),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    logic [63:0] mask_stored;

    always_ff @(posedge mask_clk) begin
      mask_stored <= write_value[63:0];
    end

    assign mask_block[line_context] = mask_stored;

  end

  // READ MUXES

  logic [127:0] read_block;

  assign read_block = keystream_block[read_context][read_word[2:1]];
  assign read_data  = read_word[0] ? read_block[127:64] : read_block[63:0];

  assign mask_data = mask_block[mask_context];

endmodule
