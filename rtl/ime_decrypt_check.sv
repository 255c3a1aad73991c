// Framing check, decryption, bank writes and tag check of received lines.
module ime_decrypt_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_open,

  // FIFO
  input  logic        fifo_valid,
  input  logic [71:0] fifo_data,
  output logic        fifo_read,

  // CONTEXTS
  input  logic        head_valid,
  input  logic        head_ready,
  input  logic [1:0]  head_context,
  input  logic        head_slot,
  input  logic        head_abort,
  input  logic [5:0]  head_entry,
  input  logic [4:0]  head_line,
  output logic        line_start,
  output logic        line_end,
  output logic        line_done,
  output logic [1:0]  line_context,
  input  logic [5:0]  oldest_entry,
  input  logic        oldest_done,
  input  logic        retire_abort,
  output logic        retire,
  output logic        check_idle,
  output logic        framing_error,

  // KEYSTREAM
  output logic [1:0]  keystream_context,
  output logic [2:0]  keystream_word,
  input  logic [63:0] keystream_data,
  input  logic [63:0] mask_data,

  // HASH
  output logic        hash_clear,
  output logic        hash_word_valid,
  output logic [63:0] hash_word,
  output logic        hash_slot,
  input  logic [63:0] hash_result,
  input  logic        hash_result_valid,

  // BANK WRITES AND EVENTS
  output logic        bank_wr_valid,
  output logic        bank_wr_high,
  output logic [6:0]  bank_wr_addr,
  output logic [63:0] bank_wr_data,
  output logic        lane_done_valid,
  output logic [5:0]  lane_done_entry,
  output logic        lane_result_valid,
  output logic [5:0]  lane_result_entry,
  output logic [1:0]  lane_result_code
);

  localparam logic [1:0] CODE_PASS = 2'd0;
  localparam logic [1:0] CODE_TAG_FAIL = 2'd1;
  localparam logic [1:0] CODE_POISON = 2'd2;
  localparam logic [1:0] CODE_ABORT = 2'd3;

  // LINE STATE
  logic [3:0] expected_index;     // next word of the line, 8 is the tag
  logic       line_slot;
  logic       line_abort;
  logic       line_poison;
  logic [5:0] line_entry;
  logic [4:0] line_bank_slot;
  logic       hash_done;

  // WORD STAGE
  logic        word_valid;
  logic [71:0] word_data;
  logic [3:0]  word_index;
  logic        word_orphan;       // no context was waiting for this line

  logic done_pending;
  logic check_valid;
  logic [1:0] check_code;

  // READ DECISION
  // Data words are read at most every second cycle, the hash rate. The tag
  // is read once the hash of the line is complete, and the first word once
  // its context has keystream. A first word with no context is read anyway
  // so that the framing check can close the lane.
  logic at_line_start;
  logic at_tag;
  logic data_in_stage;
  logic read_allowed;

  assign at_line_start = expected_index == 4'd0;
  assign at_tag = expected_index == 4'd8;
  assign data_in_stage = word_valid && word_index != 4'd8;

  always_comb begin
    if (at_tag) begin
      read_allowed = hash_done || hash_result_valid;
    end else if (at_line_start) begin
      read_allowed = !data_in_stage && (!head_valid || head_ready);
    end else begin
      read_allowed = !data_in_stage;
    end
  end

  // Closed lanes discard every word.
  assign fifo_read = fifo_valid && (!lane_open || read_allowed);

  assign line_start = fifo_read && lane_open && at_line_start && head_valid;
  assign line_end = fifo_read && lane_open && at_tag;

  always_ff @(posedge clk) begin
    if (!rst_n || !lane_open) begin
      expected_index <= '0;
    end else if (fifo_read) begin
      expected_index <= at_tag ? 4'd0 : expected_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_context <= '0;
      line_slot <= 1'b0;
      line_abort <= 1'b0;
      line_entry <= '0;
      line_bank_slot <= '0;
    end else if (line_start) begin
      line_context <= head_context;
      line_slot <= head_slot;
      line_abort <= head_abort;
      line_entry <= head_entry;
      line_bank_slot <= head_line;
    end
  end

  // The clear goes with the first word, one cycle after the read, to keep
  // the read decision out of the multiplier input path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_clear <= 1'b0;
    end else begin
      hash_clear <= line_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || line_start) begin
      hash_done <= 1'b0;
    end else if (hash_result_valid) begin
      hash_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data <= '0;
      word_index <= '0;
      word_orphan <= 1'b0;
    end else begin
      word_valid <= fifo_read && lane_open;

      if (fifo_read) begin
        word_data <= fifo_data;
        word_index <= expected_index;
        word_orphan <= at_line_start && !head_valid;
      end
    end
  end

  // FRAMING
  logic rise_valid;
  logic rise_first;
  logic rise_tag;
  logic fall_valid;
  logic fall_first;
  logic fall_tag;
  logic word_poison;
  logic word_is_tag;
  logic word_error;
  logic word_good;

  assign rise_valid = word_data[64];
  assign rise_first = word_data[65];
  assign rise_tag = word_data[66];
  assign fall_valid = word_data[68];
  assign fall_first = word_data[69];
  assign fall_tag = word_data[70];
  assign word_poison = word_data[67] || word_data[71];
  assign word_is_tag = word_index == 4'd8;

  assign word_error = word_orphan
                   || rise_valid != fall_valid
                   || fall_first
                   || (word_index == 4'd0) != rise_first
                   || (word_is_tag ? !(rise_tag && fall_tag) : (rise_tag || fall_tag));

  assign word_good = word_valid && lane_open && !word_error;
  assign framing_error = word_valid && lane_open && word_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_poison <= 1'b0;
    end else if (word_good) begin
      line_poison <= (line_poison && word_index != 4'd0) || word_poison;
    end
  end

  // DECRYPT AND HASH
  assign keystream_context = line_context;
  assign keystream_word = word_index[2:0];

  assign hash_word_valid = word_good && !word_is_tag;
  assign hash_word = word_data[63:0];
  assign hash_slot = line_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wr_valid <= 1'b0;
      bank_wr_high <= 1'b0;
      bank_wr_addr <= '0;
      bank_wr_data <= '0;
    end else begin
      bank_wr_valid <= word_good && !word_is_tag && !line_abort;

      if (word_good && !word_is_tag) begin
        bank_wr_high <= word_index[0];
        bank_wr_addr <= {line_bank_slot, word_index[2:1]};
        bank_wr_data <= word_data[63:0] ^ keystream_data;
      end
    end
  end

  // TAG CHECK
  // The expected tag is formed when the hash completes, so the compare
  // stage holds only the XOR and the OR tree.
  logic [63:0] expected_tag;
  logic tag_mismatch;
  logic [1:0] tag_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_tag <= '0;
    end else if (hash_result_valid) begin
      expected_tag <= hash_result ^ mask_data;
    end
  end

  assign tag_mismatch = |(word_data[63:0] ^ expected_tag);

  always_comb begin
    if (line_abort) begin
      tag_code = CODE_ABORT;
    end else if (line_poison || word_poison) begin
      tag_code = CODE_POISON;
    end else if (tag_mismatch) begin
      tag_code = CODE_TAG_FAIL;
    end else begin
      tag_code = CODE_PASS;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      check_valid <= 1'b0;
      check_code <= CODE_PASS;
    end else begin
      done_pending <= word_good && word_index == 4'd7;
      check_valid <= word_good && word_is_tag;

      if (word_good && word_is_tag) begin
        check_code <= tag_code;
      end
    end
  end

  assign check_idle = !done_pending && !check_valid;

  // DONE AND RESULT
  // Normal results always belong to the oldest context, because lines and
  // results stay in request order. Aborted contexts report done only if the
  // done of their line has not been sent yet.
  assign line_done = done_pending;
  assign retire = check_valid || retire_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_done_valid <= 1'b0;
      lane_done_entry <= '0;
      lane_result_valid <= 1'b0;
      lane_result_entry <= '0;
      lane_result_code <= CODE_PASS;
    end else begin
      lane_done_valid <= done_pending || (retire_abort && !oldest_done);
      lane_result_valid <= retire;

      if (retire_abort) begin
        lane_done_entry <= oldest_entry;
      end else if (done_pending) begin
        lane_done_entry <= line_entry;
      end

      if (retire) begin
        lane_result_entry <= oldest_entry;
        lane_result_code <= retire_abort ? CODE_ABORT : check_code;
      end
    end
  end

endmodule
