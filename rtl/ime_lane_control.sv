// Open, drain, flush and quiet sequencing of one lane.
module ime_lane_control (
  input  logic clk,
  input  logic rst_n,

  input  logic rx_in_reset,
  input  logic overflow,
  input  logic framing_error,
  input  logic word_read,

  output logic flush_req,
  input  logic flush_ack,

  input  logic contexts_empty,
  input  logic check_idle,
  output logic retire_abort,

  output logic lane_open
);

  localparam int QUIET_CYCLES = 256;

  typedef enum logic [2:0] {
    DRAIN,
    FLUSH,
    RELEASE,
    QUIET,
    OPEN
  } lane_state_t;

  lane_state_t state;
  logic [8:0]  quiet_count;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DRAIN;
      flush_req <= 1'b0;
      lane_open <= 1'b0;
      quiet_count <= '0;
    end else if (rx_in_reset) begin
      state <= DRAIN;
      flush_req <= 1'b0;
      lane_open <= 1'b0;
    end else begin
      case (state)
        OPEN: begin
          if (overflow || framing_error) begin
            state <= DRAIN;
            lane_open <= 1'b0;
          end
        end

        DRAIN: begin
          state <= FLUSH;
          flush_req <= 1'b1;
        end

        FLUSH: begin
          if (flush_ack) begin
            state <= RELEASE;
            flush_req <= 1'b0;
          end
        end

        RELEASE: begin
          if (!flush_ack) begin
            state <= QUIET;
            quiet_count <= '0;
          end
        end

        QUIET: begin
          if (overflow) begin
            state <= DRAIN;
          end else if (word_read) begin
            quiet_count <= '0;
          end else if (quiet_count != 9'(QUIET_CYCLES)) begin
            quiet_count <= quiet_count + 9'd1;
          end else if (contexts_empty) begin
            state <= OPEN;
            lane_open <= 1'b1;
          end
        end

        default: begin
          state <= DRAIN;
        end
      endcase
    end
  end

  // ABORT COMPLETION
  // Contexts left while the lane is not open complete with ABORT, one a
  // cycle, once the check pipeline holds no event of its own.
  assign retire_abort = !lane_open && !contexts_empty && check_idle;

endmodule
