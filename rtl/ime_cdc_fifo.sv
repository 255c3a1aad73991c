// Eight-word FIFO carrying received words from rx_clk to clk_core.
module ime_cdc_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [71:0] write_data,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read,
  output logic        read_valid,
  output logic [71:0] read_data,
  output logic        overflow,
  input  logic        flush_req,
  output logic        flush_ack
);

  // STORAGE
  // Data flops have no reset. A word is only read once the write pointer
  // that covers it has crossed, so the read mux is a qualified crossing.
  logic [71:0] storage [8];

  logic [3:0] write_pointer;
  logic [3:0] write_pointer_gray;
  logic [3:0] write_pointer_gray_synced;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_gray;
  logic [3:0] read_pointer_gray_synced;

  // WRITE SIDE
  logic       flush_seen;
  logic       full;
  logic       write_enable;
  logic [3:0] write_pointer_next;
  logic       overflow_flag;
  logic       flush_reply;

  ime_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (read_pointer_gray),
    .data_out (read_pointer_gray_synced)
  );

  ime_sync #(.WIDTH(1)) u_flush_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (flush_req),
    .data_out (flush_seen)
  );

  assign full = write_pointer_gray == {~read_pointer_gray_synced[3:2], read_pointer_gray_synced[1:0]};
  assign write_enable = write_valid & ~full & ~flush_seen;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      storage[write_pointer[2:0]] <= write_data;
    end
  end

  // OVERFLOW AND FLUSH
  // The flag clears at the same edge as the reply rises, so the core side has
  // seen the flag low well before the handshake ends.
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      overflow_flag <= 1'b0;
      flush_reply <= 1'b0;
    end else begin
      flush_reply <= flush_seen;

      if (flush_seen) begin
        overflow_flag <= 1'b0;
      end else if (write_valid && full) begin
        overflow_flag <= 1'b1;
      end
    end
  end

  // READ SIDE
  logic       read_enable;
  logic [3:0] read_pointer_next;

  ime_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .data_in  (write_pointer_gray),
    .data_out (write_pointer_gray_synced)
  );

  ime_sync #(.WIDTH(1)) u_overflow_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .data_in  (overflow_flag),
    .data_out (overflow)
  );

  ime_sync #(.WIDTH(1)) u_flush_ack_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .data_in  (flush_reply),
    .data_out (flush_ack)
  );

  assign read_valid = read_pointer_gray != write_pointer_gray_synced;
  assign read_enable = read & read_valid;
  assign read_pointer_next = read_pointer + 4'd1;
  assign read_data = storage[read_pointer[2:0]];

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
