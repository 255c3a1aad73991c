// Register port on cfg_clk with the key shadow.
module ime_register_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         test_mode,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         irq,

  output logic         core_request,
  output logic         core_write,
  output logic [5:0]   core_address,
  output logic [31:0]  core_write_data,
  input  logic         core_acknowledge,
  input  logic [31:0]  core_read_data,
  input  logic         core_ready,
  input  logic         core_irq,

  output logic [127:0] key_shadow_cipher,
  output logic [63:0]  key_shadow_hash
);

  // SYNCHRONIZERS
  logic acknowledge_seen;
  logic ready_seen;
  logic irq_seen;

  ime_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_seen)
  );

  ime_sync u_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_ready),
    .data_out (ready_seen)
  );

  ime_sync u_irq_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_irq),
    .data_out (irq_seen)
  );

  // ACCESS DECODE
  typedef enum logic [1:0] {
    STATE_CONFIRM,
    STATE_IDLE,
    STATE_REQUEST
  } state_t;

  state_t state_q;
  logic   reg_ack_q;
  logic   key_access;
  logic   key_start;
  logic   core_start;
  logic   key_write;
  logic   shadow_clear;

  // Key words are taken while the previous core transfer is still releasing
  // its handshake, so they are acknowledged in the second cycle.
  assign key_access   = (reg_addr >= 6'h08) && (reg_addr <= 6'h0D);
  assign key_start    = (state_q == STATE_IDLE) && reg_req && !reg_ack_q && key_access;
  assign key_write    = rst_n && key_start && reg_we;
  assign shadow_clear = rst_n && (state_q == STATE_CONFIRM) && ready_seen;

  // The core may answer a transfer again after a core reset, so the next one
  // starts only while the synchronized acknowledge is low.
  assign core_start   = (state_q == STATE_IDLE) && reg_req && !reg_ack_q && !key_access && !acknowledge_seen;

  // HANDSHAKE
  // After every cfg reset the port stays in STATE_CONFIRM, with requests
  // waiting, until the core reports that no commit is pending. Only then is
  // the shadow cleared, because a commit still in flight copies it.
  logic [31:0] reg_rdata_q;
  logic        core_request_q;
  logic        core_write_q;
  logic [5:0]  core_address_q;
  logic [31:0] core_write_data_q;
  logic        irq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q           <= STATE_CONFIRM;
      reg_ack_q         <= 1'b0;
      reg_rdata_q       <= '0;
      core_request_q    <= 1'b0;
      core_write_q      <= 1'b0;
      core_address_q    <= '0;
      core_write_data_q <= '0;
      irq_q             <= 1'b0;
    end else begin
      reg_ack_q   <= 1'b0;
      reg_rdata_q <= '0;
      irq_q       <= irq_seen;

      case (state_q)
        STATE_CONFIRM: begin
          if (ready_seen) begin
            state_q <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          if (key_start) begin
            reg_ack_q <= 1'b1;
          end else if (core_start) begin
            core_request_q    <= 1'b1;
            core_write_q      <= reg_we;
            core_address_q    <= reg_addr;
            core_write_data_q <= reg_wdata;
            state_q           <= STATE_REQUEST;
          end
        end

        STATE_REQUEST: begin
          if (acknowledge_seen) begin
            core_request_q <= 1'b0;
            reg_ack_q      <= 1'b1;
            reg_rdata_q    <= core_write_q ? '0 : core_read_data;
            state_q        <= STATE_IDLE;
          end
        end

        default: ;
      endcase
    end
  end

  // Plain AND so the ack falls as soon as the raw reset is asserted
  assign reg_ack   = reg_ack_q & cfg_rst_n;
  assign reg_rdata = reg_rdata_q;
  assign irq       = irq_q;

  assign core_request    = core_request_q;
  assign core_write      = core_write_q;
  assign core_address    = core_address_q;
  assign core_write_data = core_write_data_q;

  // KEY SHADOW
  // Non-scan key material. There is no cfg reset here so that a commit in
  // flight during a cfg reset still copies a complete key.
  logic [127:0] key_shadow_cipher_q;
  logic [63:0]  key_shadow_hash_q;

  always_ff @(posedge clk) begin
    if (test_mode || shadow_clear) begin
      key_shadow_cipher_q <= '0;
      key_shadow_hash_q   <= '0;
    end else if (key_write) begin
      case (reg_addr[2:0])
        3'h0: key_shadow_cipher_q[31:0]   <= reg_wdata;
        3'h1: key_shadow_cipher_q[63:32]  <= reg_wdata;
        3'h2: key_shadow_cipher_q[95:64]  <= reg_wdata;
        3'h3: key_shadow_cipher_q[127:96] <= reg_wdata;
        3'h4: key_shadow_hash_q[31:0]     <= reg_wdata;
        3'h5: key_shadow_hash_q[63:32]    <= reg_wdata;
        default: ;
      endcase
    end
  end

  assign key_shadow_cipher = key_shadow_cipher_q;
  assign key_shadow_hash   = key_shadow_hash_q;

endmodule
