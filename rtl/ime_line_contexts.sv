// Per-line state of the four requests a lane can hold, in return order.
module ime_line_contexts #(
  parameter int RUN_CYCLES = 50
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_open,
  input  logic [1:0]  slot_valid,

  // REQUESTS
  input  logic        request_valid,
  input  logic [33:0] request_address,
  input  logic        request_slot,
  input  logic [5:0]  request_entry,
  input  logic [4:0]  request_line,

  // ENGINE
  output logic        engine_start,
  output logic [33:0] engine_address,
  output logic        engine_slot,
  input  logic        block_valid,
  output logic [1:0]  block_context,

  // RECEIVE
  output logic        head_valid,
  output logic        head_ready,
  output logic [1:0]  head_context,
  output logic        head_slot,
  output logic        head_abort,
  output logic [5:0]  head_entry,
  output logic [4:0]  head_line,
  input  logic        line_start,
  input  logic        line_end,
  input  logic        line_done,
  input  logic [1:0]  line_done_context,

  // RETIRE
  output logic [5:0]  oldest_entry,
  output logic        oldest_done,
  input  logic        retire,
  output logic        empty
);

  typedef enum logic [1:0] {
    WAITING,
    READY,
    RECEIVING,
    RECEIVED
  } context_state_t;

  // CONTEXTS
  logic           context_valid [4];
  context_state_t context_state [4];
  logic [33:0]    context_address [4];
  logic           context_slot [4];
  logic [5:0]     context_entry [4];
  logic [4:0]     context_line [4];
  logic           context_abort [4];
  logic           context_done [4];

  logic [1:0] allocate_pointer;
  logic [1:0] engine_pointer;
  logic [2:0] engine_backlog;
  logic [1:0] receive_pointer;
  logic [1:0] retire_pointer;

  // ENGINE RUNS
  // The engine takes a start every RUN_CYCLES cycles, while the previous run
  // still delivers its last blocks, so busy is not used here. The contexts of
  // up to two runs are queued for the block writes.
  logic [1:0] run_context [2];
  logic       run_live [2];
  logic       run_slot;
  logic [1:0] run_count;
  logic [2:0] block_count;
  logic [7:0] start_spacing;      // cycles since the last start, saturating

  logic engine_pass;
  logic run_finish;
  logic receive_skip;
  logic allocate_abort;

  assign allocate_abort = !lane_open || !slot_valid[request_slot];

  assign engine_start = engine_backlog != 3'd0
                     && !context_abort[engine_pointer]
                     && lane_open
                     && start_spacing >= 8'(RUN_CYCLES - 1)
                     && run_count != 2'd2;

  // Aborted contexts never start the engine and are stepped over.
  assign engine_pass = engine_backlog != 3'd0
                    && (engine_start
                     || context_abort[engine_pointer]
                     || (retire && engine_pointer == retire_pointer));

  // The engine reads cipher_key from the start cycle to five cycles after it.
  // The slot select does not wait for engine_start, to keep the key mux off
  // the start decision path.
  assign engine_address = context_address[engine_pointer];
  assign engine_slot = start_spacing < 8'd5 ? run_slot : context_slot[engine_pointer];

  assign run_finish = block_valid && block_count == 3'd4;
  assign block_context = run_context[0];

  // HEAD AND OLDEST
  assign head_context = receive_pointer;
  assign head_valid = context_valid[receive_pointer]
                   && (context_state[receive_pointer] == WAITING || context_state[receive_pointer] == READY);
  assign head_ready = context_state[receive_pointer] == READY;
  assign head_slot = context_slot[receive_pointer];
  assign head_abort = context_abort[receive_pointer];
  assign head_entry = context_entry[receive_pointer];
  assign head_line = context_line[receive_pointer];

  assign oldest_entry = context_entry[retire_pointer];
  assign oldest_done = context_done[retire_pointer];
  assign empty = !(context_valid[0] || context_valid[1] || context_valid[2] || context_valid[3]);

  // A context retired before its line arrived moves the receive pointer on.
  assign receive_skip = retire
                     && receive_pointer == retire_pointer
                     && context_state[retire_pointer] != RECEIVED;

  // CONTEXT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        context_valid[index] <= 1'b0;
        context_state[index] <= WAITING;
        context_address[index] <= '0;
        context_slot[index] <= 1'b0;
        context_entry[index] <= '0;
        context_line[index] <= '0;
        context_abort[index] <= 1'b0;
        context_done[index] <= 1'b0;
      end
    end else begin
      if (request_valid) begin
        context_valid[allocate_pointer] <= 1'b1;
        if (allocate_abort)
          context_state[allocate_pointer] <= READY;
        else
          context_state[allocate_pointer] <= WAITING;
        context_address[allocate_pointer] <= request_address;
        context_slot[allocate_pointer] <= request_slot;
        context_entry[allocate_pointer] <= request_entry;
        context_line[allocate_pointer] <= request_line;
        context_abort[allocate_pointer] <= allocate_abort;
        context_done[allocate_pointer] <= 1'b0;
      end

      if (run_finish && run_live[0] && context_state[run_context[0]] == WAITING) begin
        context_state[run_context[0]] <= READY;
      end

      if (line_start) begin
        context_state[receive_pointer] <= RECEIVING;
      end

      if (line_end) begin
        context_state[receive_pointer] <= RECEIVED;
      end

      if (line_done) begin
        context_done[line_done_context] <= 1'b1;
      end

      if (retire) begin
        context_valid[retire_pointer] <= 1'b0;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      engine_pointer <= '0;
      engine_backlog <= '0;
      receive_pointer <= '0;
      retire_pointer <= '0;
    end else begin
      if (request_valid) begin
        allocate_pointer <= allocate_pointer + 2'd1;
      end

      if (engine_pass) begin
        engine_pointer <= engine_pointer + 2'd1;
      end

      engine_backlog <= engine_backlog + 3'(request_valid) - 3'(engine_pass);

      if (line_end || receive_skip) begin
        receive_pointer <= receive_pointer + 2'd1;
      end

      if (retire) begin
        retire_pointer <= retire_pointer + 2'd1;
      end
    end
  end

  // RUN QUEUE
  // Runs of retired contexts still deliver blocks but must not mark a context ready.
  logic run_kept [2];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      run_kept[index] = run_live[index] && !(retire && run_context[index] == retire_pointer);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_context[0] <= '0;
      run_context[1] <= '0;
      run_live[0] <= 1'b0;
      run_live[1] <= 1'b0;
      run_slot <= 1'b0;
      run_count <= '0;
      block_count <= '0;
      start_spacing <= 8'hff;
    end else begin
      if (engine_start) begin
        start_spacing <= '0;
      end else if (start_spacing != 8'hff) begin
        start_spacing <= start_spacing + 8'd1;
      end

      if (block_valid) begin
        block_count <= run_finish ? 3'd0 : block_count + 3'd1;
      end

      if (engine_start) begin
        run_slot <= context_slot[engine_pointer];
      end

      if (run_finish) begin
        run_context[0] <= run_context[1];
        run_live[0] <= run_kept[1];
        run_live[1] <= 1'b0;
      end else begin
        run_live[0] <= run_kept[0];
        run_live[1] <= run_kept[1];
      end

      if (engine_start && (run_count == 2'd0 || (run_count == 2'd1 && run_finish))) begin
        run_context[0] <= engine_pointer;
        run_live[0] <= 1'b1;
      end else if (engine_start) begin
        run_context[1] <= engine_pointer;
        run_live[1] <= 1'b1;
      end

      run_count <= run_count + 2'(engine_start) - 2'(run_finish);
    end
  end

endmodule
