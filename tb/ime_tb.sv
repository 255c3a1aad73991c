// Self-checking testbench of the inline-decryption block at its ports.
`timescale 1ns/1ps

module ime_tb;
  import ime_tb_aes::*;

  // CONSTANTS
  localparam int LANES = 8;
  localparam int IDS = 64;
  localparam int ENTRIES = 64;
  localparam int CREDITS = 4;
  localparam int LINE_SLOTS = 32;
  localparam int SBOX_COUNT = 8;
  localparam int LINE_INTERVAL = 800 / SBOX_COUNT;
  localparam int LINE_CYCLES_LIMIT = 110;
  localparam int QUIET_CYCLES = 256;
  localparam int LATENCY_LIMIT = 20;
  localparam int RESET_RELAY_DEPTH = 2;
  localparam int CORE_RESET_CYCLES = 16 + RESET_RELAY_DEPTH;
  localparam int RX_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int REGISTER_HOLD_CYCLES = 24;
  localparam int FRAMING_CLOSE_CYCLES = 64;   // bench bound, from a word's last beat to req_ready low

  // A line frees its entry and line slot once its fourth beat has left the banks, while its beats
  // may still wait for axi_rready. The output stage holds three such lines (12 beats) on top of the
  // 64 entries and 32 slots.
  localparam int RELEASE_SLACK = 3;

  // A line whose tag arrived less than this many cycles before a lane abort may return either result
  localparam int ABORT_RACE_CYCLES = 40;

  localparam real RX_HALF_PERIOD = 1.25;
  localparam real CFG_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  // keystream ready: delivery 8, engine start 1, rounds 800 / SBOX_COUNT, drain and store 5
  localparam real FIRST_BEAT_MIN = 8.0 + 1.0 + real'(LINE_INTERVAL) + 5.0;
  localparam real FIRST_BEAT_MAX = 170.0;
  localparam real LAST_BEAT_MAX = 200.0;

  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_STATUS_CLEAR = 6'h02;
  localparam logic [5:0] REG_IRQ_ENABLE = 6'h03;
  localparam logic [5:0] REG_LANE_OPEN = 6'h04;
  localparam logic [5:0] REG_KEY0 = 6'h08;
  localparam logic [5:0] REG_HKEY0 = 6'h0C;
  localparam logic [5:0] REG_COMMIT = 6'h0E;
  localparam logic [31:0] ID_VALUE = 32'h494D4501;

  localparam int STATUS_TAG_FAIL = 0;
  localparam int STATUS_POISON = 1;
  localparam int STATUS_ABORT = 2;
  localparam int STATUS_SLOT0_VALID = 5;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // line faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_TAG = 1;
  localparam int FAULT_CIPHER = 2;
  localparam int FAULT_POISON = 3;
  localparam int FAULT_PAIRED = 4;
  localparam int FAULT_EXTRA_WORD = 5;
  localparam int FAULT_EARLY = 6;
  localparam int FAULT_FIRST_WORD = 7;    // unrequested, cut after word 0

  // expected results
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_SLVERR = 1;
  localparam int EXPECT_EITHER = 2;

  // failure codes
  localparam int CODE_PASS = 0;
  localparam int CODE_TAG_FAIL = 1;
  localparam int CODE_POISON = 2;
  localparam int CODE_ABORT = 3;
  localparam int CODE_UNKNOWN = 4;

  // line states
  localparam int STATE_OFFERED = 0;
  localparam int STATE_QUEUED = 1;
  localparam int STATE_SENDING = 2;
  localparam int STATE_SENT = 3;
  localparam int STATE_DROPPED = 4;
  localparam int STATE_ANSWERED = 5;
  localparam int STATE_DISCARDED = 6;

  // key slot states
  localparam int SLOT_INVALID = 0;
  localparam int SLOT_VALID = 1;
  localparam int SLOT_UNKNOWN = 2;

  // ready policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD_LOW = 2;

  // LINE RECORD
  class line_record;
    int serial;
    int lane;
    logic [33:0] address;
    logic [5:0] id;
    logic slot;
    int fault;
    int poison_beat;
    int tamper_bit;
    real delay;
    real first_offset;    // first beat exactly this long after acceptance, 0 when unused
    real first_at;        // first beat exactly at this time, 0 when unused
    real tag_start;
    bit own_key;
    logic [127:0] key;
    logic [63:0] hash_key;
    bit key_valid;
    logic [511:0] plain;
    logic [511:0] cipher;
    logic [63:0] tag;
    int expect_result;
    int code;
    int state;
    real accept_time;
    int accept_cycle;
    real first_time;
    real tag_time;
    int response_cycle;
    real response_time;
    logic [1:0] response;
    bit credit_returned;
    bit unrequested;
    bit early;            // returned before the minimum latency on purpose

    function new();
      serial = 0;
      lane = 0;
      address = '0;
      id = '0;
      slot = 1'b0;
      fault = FAULT_NONE;
      poison_beat = 0;
      tamper_bit = 0;
      delay = FIRST_BEAT_MIN;
      first_offset = 0.0;
      first_at = 0.0;
      tag_start = 0.0;
      own_key = 1'b0;
      key = '0;
      hash_key = '0;
      key_valid = 1'b0;
      plain = '0;
      cipher = '0;
      tag = '0;
      expect_result = EXPECT_OKAY;
      code = CODE_PASS;
      state = STATE_OFFERED;
      accept_time = 0.0;
      accept_cycle = 0;
      first_time = 0.0;
      tag_time = 0.0;
      response_cycle = 0;
      response_time = 0.0;
      response = 2'b11;
      credit_returned = 1'b0;
      unrequested = 1'b0;
      early = 1'b0;
    endfunction
  endclass

  // DUT SIGNALS
  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  logic [LANES-1:0] rx_clk = '0;
  logic [LANES-1:0] rx_rst_n = '0;
  logic [31:0] rx_dq [LANES];
  logic [3:0] rx_sb [LANES];

  logic req_valid = 1'b0;
  logic [7:0] req_ready;
  logic [2:0] req_lane = '0;
  logic [33:0] req_addr = '0;
  logic [5:0] req_id = '0;
  logic req_slot = 1'b0;

  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [127:0] axi_rdata;
  logic [5:0] axi_rid;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic irq;

  // DUT
  ime_top dut (
    .clk_core   (clk_core),
    .cfg_clk    (cfg_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rx0_clk    (rx_clk[0]),
    .rx1_clk    (rx_clk[1]),
    .rx2_clk    (rx_clk[2]),
    .rx3_clk    (rx_clk[3]),
    .rx4_clk    (rx_clk[4]),
    .rx5_clk    (rx_clk[5]),
    .rx6_clk    (rx_clk[6]),
    .rx7_clk    (rx_clk[7]),
    .rx0_rst_n  (rx_rst_n[0]),
    .rx1_rst_n  (rx_rst_n[1]),
    .rx2_rst_n  (rx_rst_n[2]),
    .rx3_rst_n  (rx_rst_n[3]),
    .rx4_rst_n  (rx_rst_n[4]),
    .rx5_rst_n  (rx_rst_n[5]),
    .rx6_rst_n  (rx_rst_n[6]),
    .rx7_rst_n  (rx_rst_n[7]),
    .rx0_dq     (rx_dq[0]),
    .rx1_dq     (rx_dq[1]),
    .rx2_dq     (rx_dq[2]),
    .rx3_dq     (rx_dq[3]),
    .rx4_dq     (rx_dq[4]),
    .rx5_dq     (rx_dq[5]),
    .rx6_dq     (rx_dq[6]),
    .rx7_dq     (rx_dq[7]),
    .rx0_sb     (rx_sb[0]),
    .rx1_sb     (rx_sb[1]),
    .rx2_sb     (rx_sb[2]),
    .rx3_sb     (rx_sb[3]),
    .rx4_sb     (rx_sb[4]),
    .rx5_sb     (rx_sb[5]),
    .rx6_sb     (rx_sb[6]),
    .rx7_sb     (rx_sb[7]),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_lane   (req_lane),
    .req_addr   (req_addr),
    .req_id     (req_id),
    .req_slot   (req_slot),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata  (axi_rdata),
    .axi_rid    (axi_rid),
    .axi_rresp  (axi_rresp),
    .axi_rlast  (axi_rlast),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .irq        (irq)
  );

  // RUN STATE
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit checks_armed = 1'b0;
  // from this time irq must be low (set by a core reset, cleared by the next acceptance; negative: no rule)
  real irq_low_from = -1.0;
  bit finished = 1'b0;
  real core_period = 1.0;
  real core_guard = 0.02;
  real core_drive = 0.1;
  real delay_scale = 1.0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[32 * word +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [33:0] random_address();
    return {2'($urandom), 32'($urandom)};
  endfunction

  // KEY MODEL
  logic [127:0] slot_key [2];
  logic [63:0] slot_hash [2];
  int slot_state [2];

  // candidate keys while a cfg reset leaves a commit undecided
  logic [127:0] slot_other_key [2];
  logic [63:0] slot_other_hash [2];
  bit slot_other_valid [2];
  bit commit_in_flight [2];

  // SCOREBOARD STATE
  line_record lane_queue [LANES][$];
  line_record id_queue [IDS][$];
  line_record offer_queue [LANES][$];
  line_record all_lines [$];
  int serial_count = 0;
  int accepted_count [LANES];
  int finished_count [LANES];
  int last_accept_cycle [LANES];
  int accepted_total = 0;
  int answered_total = 0;
  int open_in_lane [LANES];
  logic [2:0] status_seen = '0;
  bit status_unknown = 1'b0;

  // Release 5.046 of Verilator miscompiles a null test joined to a one-bit term, so null tests go through here
  function automatic bit absent(input line_record line);
    if (line == null)
      return 1'b1;
    return 1'b0;
  endfunction

  // a lower bound of the lane's lines still holding a credit
  function automatic void return_credit(input line_record line);
    if (!line.credit_returned && !line.unrequested)
      finished_count[line.lane]++;
    line.credit_returned = 1'b1;
  endfunction

  function automatic line_record new_line(input int lane, input logic [5:0] id, input logic slot);
    line_record line;
    line = new();
    line.serial = serial_count++;
    line.lane = lane;
    line.id = id;
    line.slot = slot;
    line.address = random_address();
    line.plain = random_line();
    line.delay = delay_scale * (FIRST_BEAT_MIN + real'($urandom_range(0, int'(FIRST_BEAT_MAX - FIRST_BEAT_MIN))));
    return line;
  endfunction

  function automatic void offer(input line_record line);
    offer_queue[line.lane].push_back(line);
  endfunction

  function automatic int offers_pending();
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++)
      count += offer_queue[lane].size();
    return count;
  endfunction

  function automatic int lines_open();
    int count;
    count = 0;
    for (int id = 0; id < IDS; id++)
      count += id_queue[id].size();
    return count;
  endfunction

  // CLOCKS


  initial begin
    #(SCAN_PERIOD / 4.0);
    forever begin
      #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    end
  end

  // MEMORY-CONTROLLER MODEL
  real rx_half [LANES];
  real rx_stretch [LANES];
  bit rx_stop [LANES];
  line_record rx_line [LANES];
  int rx_beat [LANES];
  int rx_driven [LANES];
  int rx_line_beats [LANES];
  real rx_last_valid [LANES];
  real rx_phase_target [LANES];
  real rx_align_at [LANES];
  bit rx_hold [LANES];

  function automatic void encrypt(input line_record line);
    logic [127:0] key;
    logic [63:0] hash_key;
    if (line.own_key || line.key_valid) begin
      key = line.key;
      hash_key = line.hash_key;
    end else begin
      key = '0;
      hash_key = '0;
    end
    encrypt_line(key, hash_key, line.address, line.plain, line.cipher, line.tag);

    case (line.fault)
      FAULT_TAG:
        line.tag[line.tamper_bit % 64] = ~line.tag[line.tamper_bit % 64];
      FAULT_CIPHER:
        line.cipher[line.tamper_bit % 512] = ~line.cipher[line.tamper_bit % 512];
      FAULT_PAIRED: begin
        line.cipher[448] = ~line.cipher[448];
        line.tag[0] = ~line.tag[0];
      end
      default: ;
    endcase
  endfunction

  function automatic void beat_value(input line_record line, input int beat,
                                     output logic [31:0] dq, output logic [3:0] sb);
    bit poison;
    int data_beats;
    data_beats = line.fault == FAULT_EXTRA_WORD ? 18 : 16;
    poison = line.fault == FAULT_POISON && beat == line.poison_beat;
    if (beat < 16) begin
      dq = line.cipher[32 * beat +: 32];
      sb = {poison, 1'b0, beat == 0, 1'b1};
    end else if (beat < data_beats) begin
      dq = $urandom;
      sb = {poison, 1'b0, 1'b0, 1'b1};
    end else begin
      dq = line.tag[32 * (beat - data_beats) +: 32];
      sb = {poison, 1'b1, 1'b0, 1'b1};
    end
  endfunction

  function automatic bit line_due(input int lane, input real edge_time);
    line_record line;
    if (lane_queue[lane].size() == 0)
      return 1'b0;
    line = lane_queue[lane][0];
    if (rx_hold[lane] && !line.unrequested)
      return 1'b0;
    if (line.first_at > 0.0)
      return edge_time + 2.0 * rx_half[lane] > line.first_at + 0.001;
    return edge_time >= line.accept_time + line.delay - 0.001;
  endfunction

  // called a quarter period before the coming edge
  function automatic void rx_drive(input int lane);
    logic [31:0] dq;
    logic [3:0] sb;
    real edge_time;
    real phase;
    real shift;
    edge_time = $realtime + rx_half[lane] / 2.0 + rx_stretch[lane];
    rx_driven[lane] = -1;

    // move the coming rising edge onto the grid of rx_align_at, between lines only
    if (rx_align_at[lane] > 0.0 && rx_clk[lane] == 1'b0 && absent(rx_line[lane])) begin
      shift = rx_align_at[lane] - edge_time;
      shift = shift - 2.0 * rx_half[lane] * $floor(shift / (2.0 * rx_half[lane]));
      rx_stretch[lane] += shift;
      edge_time += shift;
      rx_align_at[lane] = -1.0;
    end

    if (scramble) begin
      rx_dq[lane] = $urandom;
      rx_sb[lane] = 4'($urandom);
      return;
    end

    if (absent(rx_line[lane]) && rx_clk[lane] == 1'b0 && rx_rst_n[lane] && core_rst_n
        && line_due(lane, edge_time)) begin
      rx_line[lane] = lane_queue[lane].pop_front();
      if (rx_line[lane].state == STATE_QUEUED)
        rx_line[lane].state = STATE_SENDING;
      rx_beat[lane] = 0;
      case (rx_line[lane].fault)
        FAULT_EXTRA_WORD: rx_line_beats[lane] = 20;
        FAULT_FIRST_WORD: rx_line_beats[lane] = 2;
        default: rx_line_beats[lane] = 18;
      endcase

      // A line with a set first-beat time starts exactly then. Otherwise the whole line may move so
      // that its last tag beat lands at the wanted clk_core phase.
      if (rx_line[lane].first_at > 0.0) begin
        shift = rx_line[lane].first_at - edge_time;
        if (shift < -0.001)
          fail($sformatf("model could not start line %0d at %0.3f ns", rx_line[lane].serial,
                         rx_line[lane].first_at));
        else if (shift > 0.0)
          rx_stretch[lane] += shift;
      end else if (rx_phase_target[lane] >= 0.0) begin
        phase = edge_time + real'(rx_line_beats[lane] - 1) * rx_half[lane] - core_period / 2.0;
        phase = phase - core_period * $floor(phase / core_period);
        shift = rx_phase_target[lane] - phase;
        shift = shift - core_period * $floor(shift / core_period);
        rx_stretch[lane] += shift;
      end
    end

    // a line told to hold its tag idles from beat 16 until then, in whole rx_clk cycles
    if (!absent(rx_line[lane]) && rx_beat[lane] == 16 && rx_line[lane].tag_start > 0.0
        && (edge_time < rx_line[lane].accept_time + rx_line[lane].tag_start || rx_clk[lane] == 1'b1)) begin
      rx_dq[lane] = $urandom;
      rx_sb[lane] = 4'b0000;
      return;
    end

    if (!absent(rx_line[lane])) begin
      beat_value(rx_line[lane], rx_beat[lane], dq, sb);
      rx_driven[lane] = rx_beat[lane];
      rx_beat[lane]++;
    end else begin
      dq = $urandom;
      sb = 4'b0000;
    end
    rx_dq[lane] = dq;
    rx_sb[lane] = sb;
  endfunction

  // called at the edge that captures the beat driven last
  function automatic void rx_capture(input int lane);
    line_record line;
    line = rx_line[lane];
    if (absent(line) || rx_driven[lane] < 0)
      return;
    rx_last_valid[lane] = $realtime;

    if (rx_driven[lane] == 0) begin
      line.first_time = $realtime;
      if (!line.early && !line.unrequested
          && $realtime < line.accept_time + delay_scale * FIRST_BEAT_MIN - 0.001)
        fail($sformatf("model sent line %0d %0.3f ns after its acceptance, before the minimum latency",
                       line.serial, $realtime - line.accept_time));
    end

    if (rx_driven[lane] == rx_line_beats[lane] - 1) begin
      line.tag_time = $realtime;
      if (line.state == STATE_SENDING)
        line.state = STATE_SENT;
      return_credit(line);
      if (line.delay >= delay_scale * FIRST_BEAT_MIN
          && $realtime > line.accept_time + delay_scale * LAST_BEAT_MAX + 0.001)
        note($sformatf("model sent line %0d past the 200 ns limit", line.serial));
      rx_line[lane] = null;
    end
  endfunction

  // lines of an aborted lane: queued ones are never sent, recent ones may still be aborted
  function automatic void drop_lane_lines(input int lane);
    line_record line;
    if (!absent(rx_line[lane])) begin
      if (rx_line[lane].state == STATE_SENDING)
        rx_line[lane].state = STATE_DROPPED;
      rx_line[lane].expect_result = EXPECT_SLVERR;
      rx_line[lane].code = CODE_ABORT;
      return_credit(rx_line[lane]);
      rx_line[lane] = null;
    end
    while (lane_queue[lane].size() > 0) begin
      line = lane_queue[lane].pop_front();
      if (line.state == STATE_QUEUED)
        line.state = STATE_DROPPED;
      line.expect_result = EXPECT_SLVERR;
      line.code = CODE_ABORT;
      return_credit(line);
    end
    rx_sb[lane] = 4'b0000;
    rx_driven[lane] = -1;
    abort_recent_lines(lane);
  endfunction

  function automatic void abort_recent_lines(input int lane);
    foreach (all_lines[index]) begin
      if (all_lines[index].lane == lane && all_lines[index].state == STATE_SENT
          && all_lines[index].expect_result == EXPECT_OKAY
          && all_lines[index].tag_time > $realtime - ABORT_RACE_CYCLES * core_period) begin
        all_lines[index].expect_result = EXPECT_EITHER;
        all_lines[index].code = CODE_UNKNOWN;
      end
    end
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx
    initial begin
      rx_dq[lane] = '0;
      rx_sb[lane] = '0;
      rx_stretch[lane] = 0.0;
      rx_stop[lane] = 1'b0;
      rx_line[lane] = null;
      rx_beat[lane] = 0;
      rx_driven[lane] = -1;
      rx_line_beats[lane] = 18;
      rx_last_valid[lane] = 0.0;
      rx_phase_target[lane] = -1.0;
      rx_align_at[lane] = -1.0;
      rx_hold[lane] = 1'b0;
      rx_half[lane] = RX_HALF_PERIOD;
      #0.001;
      rx_half[lane] = RX_HALF_PERIOD + 0.001 * (real'($urandom_range(0, 2)) - 1.0);
      #(real'($urandom_range(0, 2499)) / 1000.0);
      forever begin
        #(rx_half[lane] / 2.0);
        rx_drive(lane);
        #(rx_half[lane] / 2.0 + rx_stretch[lane]);
        rx_stretch[lane] = 0.0;
        if (rx_stop[lane])
          wait (!rx_stop[lane]);
        rx_clk[lane] = ~rx_clk[lane];
        rx_capture(lane);
      end
    end
  end

  // REQUEST DRIVER
  line_record presented = null;
  bit offer_blind = 1'b0;
  bit scramble = 1'b0;
  int ready_policy = READY_ALWAYS;
  int ready_percent = 100;
  int stall_per_mille = 0;
  int stall_left = 0;
  bit lane_suspect [LANES];
  bit lane_overflowed [LANES];

  function automatic void randomize_request_payload();
    req_lane = 3'($urandom);
    req_addr = random_address();
    req_id = 6'($urandom);
    req_slot = 1'($urandom);
  endfunction

  function automatic void drive_ready();
    if (scramble) begin
      axi_rready = 1'($urandom);
      return;
    end
    case (ready_policy)
      READY_ALWAYS:
        axi_rready = 1'b1;
      READY_RANDOM: begin
        if (stall_left == 0 && $urandom_range(0, 999) < stall_per_mille)
          stall_left = $urandom_range(100, 600);
        if (stall_left > 0) begin
          stall_left--;
          axi_rready = 1'b0;
        end else begin
          axi_rready = $urandom_range(0, 99) < ready_percent;
        end
      end
      default:
        axi_rready = 1'b0;
    endcase
  endfunction

  // called after each clk_core edge: req_ready is read before req_valid is raised
  function automatic void core_drive_inputs();
    int candidates [$];
    int pick;
    drive_ready();

    if (scramble) begin
      presented = null;
      req_valid = 1'($urandom);
      randomize_request_payload();
      return;
    end

    if (absent(presented)) begin
      for (int lane = 0; lane < LANES; lane++)
        if (offer_queue[lane].size() > 0 && req_ready[lane])
          candidates.push_back(lane);
      if (candidates.size() == 0 && offer_blind)
        for (int lane = 0; lane < LANES; lane++)
          if (offer_queue[lane].size() > 0)
            candidates.push_back(lane);
      if (candidates.size() > 0) begin
        pick = candidates[$urandom_range(0, candidates.size() - 1)];
        presented = offer_queue[pick][0];
      end
    end

    if (!absent(presented)) begin
      req_valid = 1'b1;
      req_lane = 3'(presented.lane);
      req_addr = presented.address;
      req_id = presented.id;
      req_slot = presented.slot;
    end else begin
      req_valid = 1'b0;
      randomize_request_payload();
    end
  endfunction

  // ACCEPTANCE
  int core_cycle = 0;
  int lane_closed_from [LANES];
  int lane_closed_until [LANES];
  bit ready_forbidden = 1'b0;

  function automatic void set_expectation(input line_record line);
    if (line.own_key)
      return;
    if (!line.key_valid) begin
      line.expect_result = EXPECT_SLVERR;
      line.code = line.fault == FAULT_NONE ? CODE_ABORT : CODE_UNKNOWN;
      return;
    end
    case (line.fault)
      FAULT_NONE: begin
        line.expect_result = EXPECT_OKAY;
        line.code = CODE_PASS;
      end
      FAULT_TAG, FAULT_CIPHER, FAULT_PAIRED: begin
        line.expect_result = EXPECT_SLVERR;
        line.code = CODE_TAG_FAIL;
      end
      FAULT_POISON: begin
        line.expect_result = EXPECT_SLVERR;
        line.code = CODE_POISON;
      end
      default: begin
        line.expect_result = EXPECT_SLVERR;
        line.code = CODE_ABORT;
      end
    endcase
  endfunction

  function automatic void accept_request();
    line_record line;
    int lane;
    lane = int'(req_lane);

    if (!absent(presented) && presented.lane == lane) begin
      line = presented;
      void'(offer_queue[lane].pop_front());
      presented = null;
    end else begin
      // scrambled inputs just ahead of a core reset
      line = new();
      line.serial = serial_count++;
      line.lane = lane;
      line.address = req_addr;
      line.id = req_id;
      line.slot = req_slot;
      line.own_key = 1'b1;
      line.expect_result = EXPECT_EITHER;
      line.code = CODE_UNKNOWN;
    end

    line.accept_time = $realtime;
    line.accept_cycle = core_cycle;
    irq_low_from = -1.0;
    if (line.first_offset > 0.0)
      line.first_at = line.accept_time + line.first_offset;
    if (!line.own_key) begin
      if (slot_state[line.slot] == SLOT_UNKNOWN)
        fail($sformatf("line %0d uses slot %0d while its key is undecided", line.serial, line.slot));
      line.key_valid = slot_state[line.slot] == SLOT_VALID;
      line.key = slot_key[line.slot];
      line.hash_key = slot_hash[line.slot];
    end

    // the port acknowledges a commit after the core applied it, so either key may be in use
    if (!line.own_key && commit_in_flight[line.slot]) begin
      line.key_valid = 1'b1;
      line.key = slot_other_key[line.slot];
      line.hash_key = slot_other_hash[line.slot];
      set_expectation(line);
      line.own_key = 1'b1;
      if (line.expect_result == EXPECT_OKAY) begin
        line.expect_result = EXPECT_EITHER;
        line.code = CODE_UNKNOWN;
      end
    end

    encrypt(line);
    set_expectation(line);
    if (lane_overflowed[lane]) begin
      line.expect_result = EXPECT_SLVERR;
      line.code = CODE_ABORT;
    end
    if (lane_suspect[lane] && line.expect_result == EXPECT_OKAY) begin
      line.expect_result = EXPECT_EITHER;
      line.code = CODE_UNKNOWN;
    end

    line.state = STATE_QUEUED;
    if (!rx_rst_n[lane]) begin
      line.state = STATE_DROPPED;
      line.expect_result = EXPECT_SLVERR;
      line.code = CODE_ABORT;
      line.credit_returned = 1'b1;
    end else begin
      lane_queue[lane].push_back(line);
    end

    id_queue[line.id].push_back(line);
    all_lines.push_back(line);
    open_in_lane[lane]++;
    accepted_count[lane]++;
    if (line.credit_returned)
      finished_count[lane]++;
    accepted_total++;
    last_accept_cycle[lane] = core_cycle;
  endfunction

  // PORT CHECKS
  logic [7:0] sampled_ready;
  logic sampled_rvalid;
  logic sampled_rready;
  logic [127:0] sampled_rdata;
  logic [5:0] sampled_rid;
  logic [1:0] sampled_rresp;
  logic sampled_rlast;
  logic sampled_reset_n;
  bit stalled = 1'b0;
  logic [127:0] stalled_rdata;
  logic [5:0] stalled_rid;
  logic [1:0] stalled_rresp;
  logic stalled_rlast;

  function automatic void core_sample();
    sampled_ready = req_ready;
    sampled_rvalid = axi_rvalid;
    sampled_rready = axi_rready;
    sampled_rdata = axi_rdata;
    sampled_rid = axi_rid;
    sampled_rresp = axi_rresp;
    sampled_rlast = axi_rlast;
    sampled_reset_n = core_rst_n;
    if (checks_armed && !core_rst_n && (req_ready != 8'h00 || axi_rvalid))
      fail($sformatf("req_ready %02h or axi_rvalid %0b while core_rst_n is low", req_ready, axi_rvalid));
  endfunction

  function automatic void check_ready_rules();
    for (int lane = 0; lane < LANES; lane++) begin
      if (!sampled_ready[lane])
        continue;
      if (core_cycle - last_accept_cycle[lane] < LINE_INTERVAL)
        fail($sformatf("req_ready[%0d] %0d cycles after an acceptance", lane,
                       core_cycle - last_accept_cycle[lane]));
      if (accepted_count[lane] - finished_count[lane] >= CREDITS)
        fail($sformatf("req_ready[%0d] with %0d lines of the lane not yet returned", lane,
                       accepted_count[lane] - finished_count[lane]));
      if (core_cycle >= lane_closed_from[lane] && core_cycle < lane_closed_until[lane])
        fail($sformatf("req_ready[%0d] while the lane must be closed", lane));
      if (open_in_lane[lane] >= LINE_SLOTS + RELEASE_SLACK)
        fail($sformatf("req_ready[%0d] with %0d lines of the lane open", lane, open_in_lane[lane]));
    end
    if (sampled_ready != 8'h00 && ready_forbidden)
      fail($sformatf("req_ready %02h while a key commit is pending", sampled_ready));
    if (sampled_ready != 8'h00 && lines_open() >= ENTRIES + RELEASE_SLACK)
      fail($sformatf("req_ready %02h with %0d lines open", sampled_ready, lines_open()));
  endfunction

  // AXI CHECKER
  line_record burst_line = null;
  int burst_beat = 0;
  logic [5:0] burst_id;
  logic [1:0] burst_resp;
  bit burst_active = 1'b0;

  function automatic void status_note(input line_record line);
    if (line.response != RESP_SLVERR)
      return;
    case (line.code)
      CODE_TAG_FAIL: status_seen[STATUS_TAG_FAIL] = 1'b1;
      CODE_POISON: status_seen[STATUS_POISON] = 1'b1;
      CODE_ABORT: status_seen[STATUS_ABORT] = 1'b1;
      default: status_unknown = 1'b1;
    endcase
  endfunction

  // name the younger line of the ID whose data came out in place of the oldest one
  function automatic void report_overtaking(input logic [5:0] id, input logic [127:0] data);
    line_record oldest;
    line_record younger;
    oldest = id_queue[id][0];
    for (int index = 1; index < id_queue[id].size(); index++) begin
      younger = id_queue[id][index];
      if (younger.plain[127:0] == data) begin
        fail($sformatf("line %0d (lane %0d) of ID %0d returned ahead of line %0d (lane %0d), %0d cycles older",
                       younger.serial, younger.lane, id, oldest.serial, oldest.lane,
                       younger.accept_cycle - oldest.accept_cycle));
        return;
      end
    end
  endfunction

  function automatic void axi_beat();
    line_record line;
    if (!burst_active) begin
      burst_active = 1'b1;
      burst_id = sampled_rid;
      burst_resp = sampled_rresp;
      burst_beat = 0;
      burst_line = null;
      if (id_queue[sampled_rid].size() == 0)
        fail($sformatf("burst of ID %0d with no request of that ID open", sampled_rid));
      else
        burst_line = id_queue[sampled_rid][0];
    end

    if (sampled_rid != burst_id)
      fail($sformatf("beat of ID %0d inside a burst of ID %0d", sampled_rid, burst_id));
    if (sampled_rresp != burst_resp)
      fail($sformatf("rresp changed inside the burst of ID %0d", burst_id));
    if (sampled_rlast != (burst_beat == 3))
      fail($sformatf("rlast %0b on beat %0d of ID %0d", sampled_rlast, burst_beat, burst_id));

    line = burst_line;
    if (!absent(line)) begin
      if (sampled_rresp == RESP_OKAY) begin
        if (line.expect_result == EXPECT_SLVERR)
          fail($sformatf("line %0d (lane %0d, ID %0d, fault %0d, state %0d) returned OKAY, SLVERR expected",
                         line.serial, line.lane, line.id, line.fault, line.state));
        else if (sampled_rdata != line.plain[128 * burst_beat +: 128]) begin
          fail($sformatf("line %0d (lane %0d, ID %0d) beat %0d data %032h, expected %032h", line.serial,
                         line.lane, line.id, burst_beat, sampled_rdata, line.plain[128 * burst_beat +: 128]));
          if (burst_beat == 0)
            report_overtaking(burst_id, sampled_rdata);
        end
      end else if (sampled_rresp == RESP_SLVERR) begin
        if (line.expect_result == EXPECT_OKAY)
          fail($sformatf("line %0d (lane %0d, ID %0d, slot %0d, state %0d) returned SLVERR, OKAY expected",
                         line.serial, line.lane, line.id, line.slot, line.state));
        if (sampled_rdata != '0)
          fail($sformatf("line %0d SLVERR beat %0d carries data", line.serial, burst_beat));
      end else begin
        fail($sformatf("line %0d returned rresp %02b", line.serial, sampled_rresp));
      end
    end

    burst_beat++;
    if (burst_beat == 4) begin
      if (!absent(line)) begin
        void'(id_queue[burst_id].pop_front());
        line.state = STATE_ANSWERED;
        line.response = burst_resp;
        line.response_cycle = core_cycle;
        line.response_time = $realtime;
        return_credit(line);
        answered_total++;
        open_in_lane[line.lane]--;
        status_note(line);
      end
      burst_line = null;
      burst_active = 1'b0;
    end
  endfunction

  function automatic void check_stall();
    if (!stalled)
      return;
    if (!sampled_rvalid)
      fail("axi_rvalid fell before the beat was accepted");
    else if (sampled_rdata != stalled_rdata || sampled_rid != stalled_rid || sampled_rresp != stalled_rresp
             || sampled_rlast != stalled_rlast)
      fail("AXI beat changed while axi_rready was low");
  endfunction

  function automatic void core_edge();
    core_cycle++;
    if (!checks_armed)
      return;
    if (!core_rst_n || !sampled_reset_n) begin
      stalled = 1'b0;
      return;
    end

    check_ready_rules();
    if (req_valid && sampled_ready[req_lane])
      accept_request();
    check_stall();
    if (sampled_rvalid && sampled_rready)
      axi_beat();

    stalled = sampled_rvalid && !sampled_rready;
    stalled_rdata = sampled_rdata;
    stalled_rid = sampled_rid;
    stalled_rresp = sampled_rresp;
    stalled_rlast = sampled_rlast;
  endfunction

  // CORE CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_guard = 0.02 * core_period;
    core_drive = 0.1 * core_period;
    delay_scale = core_period;
    forever begin
      #(core_period / 2.0 - core_guard);
      core_sample();
      #(core_guard);
      clk_core = 1'b1;
      core_edge();
      #(core_drive);
      core_drive_inputs();
      #(core_period / 2.0 - core_drive);
      clk_core = 1'b0;
    end
  end

  always @(negedge core_rst_n) begin
    #0.001;
    if (checks_armed && (req_ready != 8'h00 || axi_rvalid))
      fail("req_ready or axi_rvalid did not fall with core_rst_n");
  end

  // REGISTER PORT
  real cfg_guard = 0.2;
  real cfg_drive = 1.0;
  logic sampled_ack;
  logic [31:0] sampled_reg_rdata;
  logic sampled_irq;
  logic previous_ack = 1'b0;
  int cfg_cycle = 0;
  int cfg_reset_count = 0;
  logic [2:0] irq_enable_model = 3'b111;

  function automatic void cfg_sample();
    sampled_ack = reg_ack;
    sampled_reg_rdata = reg_rdata;
    sampled_irq = irq;
    if (!checks_armed)
      return;
    // A core reset clears STATUS, and no failure can be recorded before a line is accepted, so
    // irq must stay low from the time the cleared level has crossed to cfg_clk (the relay tree and
    // the STATUS and irq-level registers in clk_core, two synchronizer stages and the irq register
    // in cfg_clk) until the first acceptance after the reset.
    if (irq_low_from >= 0.0 && $realtime >= irq_low_from && irq !== 1'b0)
      fail($sformatf("irq %b after a core reset cleared STATUS, with no line accepted since", irq));
    if (!cfg_rst_n) begin
      if (reg_ack)
        fail("reg_ack while cfg_rst_n is low");
      sampled_ack = 1'b0;
      previous_ack = 1'b0;
      return;
    end
    if (reg_ack && previous_ack)
      fail("reg_ack high for more than one cfg_clk cycle");
    if (reg_ack && !reg_req)
      fail("reg_ack without a request");
    if (reg_ack && reg_we && reg_rdata != '0)
      fail($sformatf("reg_rdata %08h on a write acknowledge", reg_rdata));
    previous_ack = reg_ack;
  endfunction

  initial begin
    forever begin
      #(CFG_PERIOD / 2.0 - cfg_guard);
      cfg_sample();
      #(cfg_guard);
      cfg_clk = 1'b1;
      cfg_cycle++;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
    end
  end

  always @(negedge cfg_rst_n) begin
    #0.001;
    if (checks_armed && reg_ack)
      fail("reg_ack did not fall with cfg_rst_n");
  end

  // REGISTER ANSWER TIME
  // An access made during or after a core reset is answered no sooner than 24 clk_core cycles after
  // the release. The answer then passes two synchronizer stages and the reg_ack register, so
  // reg_ack cannot rise before the second cfg_clk edge after the first one that sees it.
  // Otherwise the core sees a request within 3 ns of the edge that registers it and answers in the
  // next cycle, so reg_ack rises at the third cfg_clk edge after that one. A commit, the first
  // access after a cfg reset and an access cut by a core reset wait longer and are not timed.
  real access_start_time = -1.0;
  real access_request_edge = -1.0;
  logic [5:0] access_address = '0;
  bit access_timed = 1'b0;
  bit cfg_confirm_pending = 1'b1;
  logic ack_before = 1'b0;

  function automatic bit core_register(input logic [5:0] address);
    return address < REG_KEY0 || address > REG_HKEY0 + 6'd1;
  endfunction

  always @(posedge cfg_clk) begin
    real edge_time;
    edge_time = $realtime;
    if (reg_req && access_request_edge < 0.0)
      access_request_edge = edge_time;
    #0.01;
    if (checks_armed && reg_ack && !ack_before && access_start_time > core_reset_time
        && core_register(access_address)) begin
      if (!core_rst_n || core_release_time < core_reset_time)
        fail($sformatf("register %02h answered during a core reset", access_address));
      else if (edge_time < core_release_time + REGISTER_HOLD_CYCLES * core_period + 2.0 * CFG_PERIOD - 0.001)
        fail($sformatf("register %02h answered at %0.1f ns, %0.1f ns after a core reset ended", access_address,
                       edge_time, edge_time - core_release_time));
      else if (access_timed && access_address != REG_COMMIT
               && access_request_edge > core_release_time + (REGISTER_HOLD_CYCLES + 4) * core_period
               && edge_time > access_request_edge + 3.0 * CFG_PERIOD + 0.001)
        fail($sformatf("register %02h answered %0.0f cfg_clk cycles after the edge that took the request",
                       access_address, (edge_time - access_request_edge) / CFG_PERIOD));
    end
    if (reg_ack && !ack_before)
      cfg_confirm_pending = 1'b0;
    ack_before = reg_ack;
  end

  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acked, input int wait_cycles = 400);
    int generation;
    generation = cfg_reset_count;
    acked = 1'b0;
    read_data = '0;
    @(posedge cfg_clk);
    #(cfg_drive);
    if (generation != cfg_reset_count || !cfg_rst_n)
      return;
    access_start_time = $realtime;
    access_request_edge = -1.0;
    access_address = address;
    access_timed = !cfg_confirm_pending;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;

    for (int cycle = 0; cycle < wait_cycles; cycle++) begin
      @(posedge cfg_clk);
      if (generation != cfg_reset_count)
        return;
      if (sampled_ack) begin
        acked = 1'b1;
        read_data = sampled_reg_rdata;
        break;
      end
    end
    if (!acked)
      fail($sformatf("no acknowledge for register %02h after %0d cfg_clk cycles", address, wait_cycles));

    #(cfg_drive);
    if (generation != cfg_reset_count)
      return;
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 6'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit acked;
    reg_access(1'b1, address, data, read_data, acked);
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, address, 32'h0, data, acked);
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, data, value, mask));
  endtask

  task automatic expect_status(input logic [2:0] sticky);
    expect_register(REG_STATUS, 32'h0000_0007, {29'h0, sticky});
  endtask

  task automatic clear_status(input logic [2:0] bits);
    reg_write(REG_STATUS_CLEAR, {29'h0, bits});
    status_seen &= ~bits;
    if (bits == 3'b111)
      status_unknown = 1'b0;
  endtask

  // every failure seen on the AXI port is in STATUS, and nothing else unless a cause was ambiguous
  task automatic check_status_model();
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if ((data[2:0] & status_seen) != status_seen)
      fail($sformatf("STATUS %08h misses failures returned on the AXI port (%03b)", data, status_seen));
    if (!status_unknown && (data[2:0] & ~status_seen) != 3'b000)
      fail($sformatf("STATUS %08h shows failures that were not returned (%03b)", data, status_seen));
    if (!status_unknown)
      expect_irq(|(status_seen & irq_enable_model));
  endtask

  task automatic set_irq_enable(input logic [2:0] enable);
    reg_write(REG_IRQ_ENABLE, {29'h0, enable});
    irq_enable_model = enable;
  endtask

  // irq crosses two synchronizers, so give it a few cfg_clk cycles
  task automatic expect_irq(input bit value);
    repeat (6) @(posedge cfg_clk);
    if (sampled_irq != value)
      fail($sformatf("irq %0b, expected %0b", sampled_irq, value));
  endtask

  // KEYS
  task automatic load_key(input logic slot, input logic [127:0] key, input logic [63:0] hash_key,
                          output bit committed);
    logic [31:0] read_data;
    bit acked;
    committed = 1'b0;
    for (int word = 0; word < 4; word++) begin
      reg_access(1'b1, REG_KEY0 + 6'(word), key[32 * word +: 32], read_data, acked);
      if (!acked)
        return;
    end
    for (int word = 0; word < 2; word++) begin
      reg_access(1'b1, REG_HKEY0 + 6'(word), hash_key[32 * word +: 32], read_data, acked);
      if (!acked)
        return;
    end
    commit_key(slot, key, hash_key, committed);
  endtask

  task automatic commit_key(input logic slot, input logic [127:0] key, input logic [63:0] hash_key,
                            output bit committed);
    logic [31:0] read_data;
    int core_resets;
    slot_other_key[slot] = key;
    slot_other_hash[slot] = hash_key;
    slot_other_valid[slot] = slot_state[slot] == SLOT_VALID;
    core_resets = core_reset_count;
    commit_in_flight[slot] = 1'b1;
    commit_started = 1'b1;
    reg_access(1'b1, REG_COMMIT, {31'h0, slot}, read_data, committed);
    commit_started = 1'b0;
    commit_in_flight[slot] = 1'b0;
    commit_ack_time = $realtime;

    // a core reset during the commit may clear the slot before or after the copy
    if (core_resets != core_reset_count) begin
      slot_state[slot] = SLOT_UNKNOWN;
      slot_other_valid[slot] = 1'b0;
    end else if (committed) begin
      slot_key[slot] = key;
      slot_hash[slot] = hash_key;
      slot_state[slot] = SLOT_VALID;
    end else begin
      slot_state[slot] = SLOT_UNKNOWN;
    end
  endtask

  function automatic logic [63:0] random_hash_key();
    logic [63:0] value;
    value = {32'($urandom), 32'($urandom)};
    if (value < 64'd2)
      value = 64'h9e37_79b9_7f4a_7c15;
    return value;
  endfunction

  function automatic logic [127:0] random_key();
    return {32'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
  endfunction

  task automatic load_random_key(input logic slot);
    bit committed;
    load_key(slot, random_key(), random_hash_key(), committed);
    if (!committed)
      fail($sformatf("key commit of slot %0d not acknowledged", slot));
  endtask

  // RESETS
  int core_release_cycle = 0;
  real core_reset_time = 0.0;
  real core_release_time = 0.0;
  int core_reset_count = 0;
  bit commit_started = 1'b0;
  real commit_ack_time = 0.0;

  function automatic void discard_all_lines();
    foreach (all_lines[index]) begin
      if (all_lines[index].state != STATE_ANSWERED) begin
        all_lines[index].state = STATE_DISCARDED;
        all_lines[index].credit_returned = 1'b1;
      end
    end
    for (int id = 0; id < IDS; id++)
      id_queue[id].delete();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
      rx_line[lane] = null;
      rx_driven[lane] = -1;
      rx_sb[lane] = 4'b0000;
      accepted_count[lane] = 0;
      finished_count[lane] = 0;
      last_accept_cycle[lane] = -1000;
      open_in_lane[lane] = 0;
    end
    burst_line = null;
    burst_active = 1'b0;
    stalled = 1'b0;
  endfunction

  function automatic void core_reset_asserted();
    core_reset_count++;
    if (irq_low_from < 0.0)
      irq_low_from = $realtime + 5.0 * core_period + 3.0 * CFG_PERIOD;
    discard_all_lines();
    for (int slot = 0; slot < 2; slot++)
      slot_state[slot] = SLOT_INVALID;
    status_seen = '0;
    status_unknown = 1'b0;
    irq_enable_model = 3'b111;
  endfunction

  // assert at the given fraction of a clk_core cycle after a rising edge
  task automatic core_reset(input real phase, input int cycles = CORE_RESET_CYCLES);
    @(posedge clk_core);
    #(phase * core_period);
    core_reset_now(cycles);
  endtask

  task automatic core_reset_now(input int cycles = CORE_RESET_CYCLES);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    core_reset_asserted();
    #(real'(cycles) * core_period);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    core_release_time = $realtime;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_closed_from[lane] = core_cycle;
      lane_closed_until[lane] = core_cycle + QUIET_CYCLES;
    end
  endtask

  task automatic rx_reset(input int lane, input real length = 2.0 * RX_HALF_PERIOD * RX_RESET_CYCLES);
    int assert_cycle;
    rx_rst_n[lane] = 1'b0;
    assert_cycle = core_cycle;
    drop_lane_lines(lane);
    lane_closed_from[lane] = assert_cycle + 8;
    lane_closed_until[lane] = assert_cycle + QUIET_CYCLES;
    #(length);
    rx_rst_n[lane] = 1'b1;
    if (lane_closed_until[lane] < core_cycle + 2)
      lane_closed_until[lane] = core_cycle + 2;
  endtask

  task automatic cfg_reset(input real length = CFG_PERIOD * CFG_RESET_CYCLES);
    cfg_rst_n = 1'b0;
    cfg_reset_count++;
    reg_req = 1'b0;
    previous_ack = 1'b0;
    access_timed = 1'b0;
    cfg_confirm_pending = 1'b1;
    #(length);
    cfg_rst_n = 1'b1;
  endtask

  // WAITS
  task automatic wait_lanes_open(input logic [7:0] lanes = 8'hff, input int limit = 4000);
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(posedge clk_core);
      if ((sampled_ready & lanes) == lanes)
        return;
    end
    fail($sformatf("lanes %02h not open after %0d cycles (req_ready %02h)", lanes, limit, sampled_ready));
  endtask

  task automatic wait_answered(input line_record line, input int limit = 4000);
    for (int cycle = 0; cycle < limit; cycle++) begin
      if (line.state == STATE_ANSWERED || line.state == STATE_DISCARDED)
        return;
      @(posedge clk_core);
    end
    fail($sformatf("line %0d (lane %0d, ID %0d) not answered after %0d cycles", line.serial, line.lane,
                   line.id, limit));
  endtask

  task automatic wait_idle(input int limit = 20000);
    for (int cycle = 0; cycle < limit; cycle++) begin
      if (lines_open() == 0 && offers_pending() == 0 && absent(presented))
        return;
      @(posedge clk_core);
    end
    fail($sformatf("%0d lines unanswered and %0d not accepted after %0d cycles", lines_open(),
                   offers_pending(), limit));
  endtask

  task automatic wait_lane_sent(input int lane);
    while (lane_queue[lane].size() != 0 || !absent(rx_line[lane]))
      @(posedge clk_core);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // COMMON STEPS
  function automatic void initialize_model();
    for (int lane = 0; lane < LANES; lane++) begin
      accepted_count[lane] = 0;
      finished_count[lane] = 0;
      last_accept_cycle[lane] = -1000;
      lane_closed_from[lane] = 0;
      lane_closed_until[lane] = 0;
      lane_suspect[lane] = 1'b0;
      lane_overflowed[lane] = 1'b0;
      open_in_lane[lane] = 0;
    end
    for (int slot = 0; slot < 2; slot++) begin
      slot_key[slot] = '0;
      slot_hash[slot] = '0;
      slot_state[slot] = SLOT_INVALID;
      slot_other_key[slot] = '0;
      slot_other_hash[slot] = '0;
      slot_other_valid[slot] = 1'b0;
      commit_in_flight[slot] = 1'b0;
    end
    sampled_ready = '0;
    sampled_rvalid = 1'b0;
    sampled_rready = 1'b0;
    sampled_reset_n = 1'b0;
    sampled_ack = 1'b0;
    sampled_irq = 1'b0;
  endfunction

  function automatic void make_open_lines_either();
    foreach (all_lines[index]) begin
      if (all_lines[index].state != STATE_ANSWERED && all_lines[index].state != STATE_DISCARDED
          && all_lines[index].expect_result == EXPECT_OKAY) begin
        all_lines[index].expect_result = EXPECT_EITHER;
        all_lines[index].code = CODE_UNKNOWN;
      end
    end
  endfunction

  function automatic line_record offer_line(input int lane, input logic [5:0] id, input logic slot,
                                            input int fault = FAULT_NONE);
    line_record line;
    line = new_line(lane, id, slot);
    line.fault = fault;
    line.tamper_bit = $urandom_range(0, 511);
    line.poison_beat = $urandom_range(0, 17);
    offer(line);
    return line;
  endfunction

  task automatic wait_accepted(input line_record line, input int limit = 4000);
    for (int cycle = 0; cycle < limit; cycle++) begin
      if (line.state != STATE_OFFERED)
        return;
      @(posedge clk_core);
    end
    fail($sformatf("line %0d for lane %0d not accepted after %0d cycles", line.serial, line.lane, limit));
  endtask

  task automatic offer_traffic(input int lines_per_lane, input int id_span = IDS, input int fault_percent = 0);
    int fault;
    for (int count = 0; count < lines_per_lane; count++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        fault = FAULT_NONE;
        if ($urandom_range(0, 99) < fault_percent)
          fault = $urandom_range(FAULT_TAG, FAULT_PAIRED);
        void'(offer_line(lane, 6'($urandom_range(0, id_span - 1)), 1'($urandom), fault));
      end
    end
  endtask

  task automatic bring_up(input bit load_slot1 = 1'b1);
    scramble = 1'b1;
    #(6.0 * RX_HALF_PERIOD);
    rx_rst_n = '1;
    #(CFG_PERIOD * (CFG_RESET_CYCLES + 1));
    cfg_rst_n = 1'b1;
    repeat (CORE_RESET_CYCLES + 4) @(posedge clk_core);
    scramble = 1'b0;
    @(posedge clk_core);
    #(0.5 * core_period);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    core_release_time = $realtime;
    for (int lane = 0; lane < LANES; lane++)
      lane_closed_until[lane] = core_cycle + QUIET_CYCLES;
    checks_armed = 1'b1;

    expect_register(REG_ID, '1, ID_VALUE);
    expect_register(REG_STATUS, 32'h0000_0077, 32'h0);
    expect_register(REG_IRQ_ENABLE, 32'h0000_0007, 32'h7);
    wait_lanes_open();
    expect_register(REG_LANE_OPEN, 32'h0000_00ff, 32'hff);
    expect_irq(1'b0);

    load_random_key(1'b0);
    if (load_slot1)
      load_random_key(1'b1);
    expect_register(REG_STATUS, 32'h0000_0077, {25'h0, load_slot1, 1'b1, 5'h0});
  endtask

  // key state after an interrupted commit: probe with either candidate
  task automatic resolve_slot(input logic slot);
    line_record probe;
    logic [31:0] status;
    if (slot_state[slot] != SLOT_UNKNOWN)
      return;
    clear_status(3'b111);

    probe = new_line($urandom_range(0, LANES - 1), 6'($urandom), slot);
    probe.own_key = 1'b1;
    probe.key = slot_other_key[slot];
    probe.hash_key = slot_other_hash[slot];
    probe.expect_result = EXPECT_EITHER;
    probe.code = CODE_UNKNOWN;
    offer(probe);
    wait_answered(probe);
    if (probe.response == RESP_OKAY) begin
      slot_key[slot] = slot_other_key[slot];
      slot_hash[slot] = slot_other_hash[slot];
      slot_state[slot] = SLOT_VALID;
      return;
    end

    if (slot_other_valid[slot]) begin
      probe = new_line($urandom_range(0, LANES - 1), 6'($urandom), slot);
      probe.own_key = 1'b1;
      probe.key = slot_key[slot];
      probe.hash_key = slot_hash[slot];
      probe.expect_result = EXPECT_OKAY;
      offer(probe);
      wait_answered(probe);
      if (probe.response != RESP_OKAY)
        fail($sformatf("slot %0d holds neither the old nor the new key", slot));
      slot_state[slot] = SLOT_VALID;
    end else begin
      // an invalid slot aborts, a slot with a wrong key fails its tag
      reg_read(REG_STATUS, status);
      if (status[STATUS_TAG_FAIL] || status[STATUS_SLOT0_VALID + slot])
        fail($sformatf("slot %0d is valid with a key that was never committed (STATUS %08h)", slot, status));
      slot_state[slot] = SLOT_INVALID;
    end
    clear_status(3'b111);
  endtask

  task automatic restore_keys();
    for (int slot = 0; slot < 2; slot++) begin
      resolve_slot(1'(slot));
      if (slot_state[slot] != SLOT_VALID)
        load_random_key(1'(slot));
    end
  endtask

  function automatic int round_up(input real value);
    int whole;
    whole = int'($floor(value + 1.0e-6));
    if (real'(whole) < value - 1.0e-6)
      whole++;
    return whole;
  endfunction

  // WORKLOAD
  // worst lane's mean acceptance interval once every lane is busy
  task automatic measure_rate(input line_record lines [$], output int cycles_per_line);
    int accept_cycles [LANES][$];
    real rate;
    real worst;
    int warm;
    warm = 4;
    worst = 0.0;
    foreach (lines[index])
      accept_cycles[lines[index].lane].push_back(lines[index].accept_cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      accept_cycles[lane].sort();
      rate = real'(accept_cycles[lane][$] - accept_cycles[lane][warm]) / real'(accept_cycles[lane].size() - 1 - warm);
      if (rate > worst)
        worst = rate;
    end
    note($sformatf("worst lane: %0.2f cycles per line", worst));
    cycles_per_line = round_up(worst);
  endtask

  task automatic run_workload();
    line_record lines [$];
    int many_ids;
    int one_id;
    int worst;
    logic [5:0] id;

    for (int count = 0; count < 24; count++)
      for (int lane = 0; lane < LANES; lane++)
        lines.push_back(offer_line(lane, 6'($urandom), 1'($urandom)));
    wait_idle();
    measure_rate(lines, many_ids);

    lines.delete();
    id = 6'($urandom);
    for (int count = 0; count < 24; count++)
      for (int lane = 0; lane < LANES; lane++)
        lines.push_back(offer_line(lane, id, 1'($urandom)));
    wait_idle();
    measure_rate(lines, one_id);

    worst = many_ids > one_id ? many_ids : one_id;
    $display("FIGURE line_cycles %0d", worst);
    if (worst > LINE_CYCLES_LIMIT)
      fail($sformatf("%0d cycles a line, limit %0d", worst, LINE_CYCLES_LIMIT));

    // The S-box count shows at the ports only through the line interval, which the ready checks hold
    // to 800 / SBOX_COUNT cycles, so the figure is the bench's count.
    $display("FIGURE sboxes %0d", SBOX_COUNT);
    if (worst < LINE_INTERVAL)
      fail($sformatf("%0d cycles a line, below the %0d of %0d S-boxes", worst, LINE_INTERVAL, SBOX_COUNT));
  endtask

  // LATENCY
  task automatic run_latency();
    line_record line;
    int worst;
    int latency;
    int bin;
    bit [15:0] bins_hit;
    real phase;
    worst = 0;
    bins_hit = '0;
    for (int step = 0; step < 16; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        rx_phase_target[lane] = (real'(step) + 0.5) * core_period / 16.0;
        line = offer_line(lane, 6'($urandom), 1'($urandom));
        line.delay = delay_scale * FIRST_BEAT_MIN + real'($urandom_range(0, 20));
        wait_answered(line);
        rx_phase_target[lane] = -1.0;

        latency = round_up((line.response_time - line.tag_time) / core_period);
        if (latency > worst)
          worst = latency;
        phase = line.tag_time - core_period / 2.0;
        phase = phase - core_period * $floor(phase / core_period);
        bin = int'($floor(phase * 16.0 / core_period)) % 16;
        bins_hit[bin] = 1'b1;
      end
    end
    if (bins_hit != '1)
      fail($sformatf("tag beat phases covered %04h, not all 16 steps", bins_hit));
    $display("FIGURE release_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("release latency %0d cycles, limit %0d", worst, LATENCY_LIMIT));

    run_simultaneous_results();
  endtask

  // SIMULTANEOUS RESULTS
  real rx_grid = 0.0;

  // Every rx clock runs at the nominal period with its rising edges on one grid, an eighth of a
  // clk_core period after a clk_core edge, so that lanes given the same beats act in the same cycle.
  task automatic align_rx_clocks();
    bit pending;
    for (int lane = 0; lane < LANES; lane++)
      rx_half[lane] = RX_HALF_PERIOD;
    rx_grid = core_period * ($floor($realtime / core_period) + 8.0) + 0.625 * core_period;
    for (int lane = 0; lane < LANES; lane++)
      rx_align_at[lane] = rx_grid;
    do begin
      @(posedge clk_core);
      pending = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (rx_align_at[lane] > 0.0)
          pending = 1'b1;
    end while (pending);
  endtask

  function automatic real next_grid_edge(input real after);
    real period;
    period = 2.0 * RX_HALF_PERIOD;
    return rx_grid + period * $ceil((after - rx_grid) / period);
  endfunction

  // Lines of several lanes start on the same rx edge, so their done and tag results reach the
  // result relays in the same cycle. Round 0 finishes all eight lanes together, rounds 1 and 2 one
  // half at a time, and round 2 puts every line on one ID.
  task automatic run_simultaneous_results();
    line_record lines [$];
    line_record line;
    real start;
    real latest;
    real offset;
    align_rx_clocks();
    for (int round = 0; round < 3; round++) begin
      lines.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        line = offer_line(lane, round == 2 ? 6'd42 : 6'(8 * round + lane), 1'($urandom));
        line.delay = 1.0e6;
        lines.push_back(line);
      end
      latest = 0.0;
      foreach (lines[index]) begin
        wait_accepted(lines[index]);
        if (lines[index].accept_time > latest)
          latest = lines[index].accept_time;
      end
      start = next_grid_edge(latest + delay_scale * FIRST_BEAT_MIN + 1.0);
      foreach (lines[index]) begin
        offset = 0.0;
        if (round == 1 && lines[index].lane >= 4)
          offset = 4.0 * RX_HALF_PERIOD;
        if (round == 2 && lines[index].lane < 4)
          offset = 4.0 * RX_HALF_PERIOD;
        lines[index].first_at = start + offset;
        lines[index].delay = lines[index].first_at - lines[index].accept_time;
      end
      foreach (lines[index])
        wait_answered(lines[index], 1000);
      foreach (lines[index]) begin
        if (lines[index].first_time < lines[index].first_at - 0.002
            || lines[index].first_time > lines[index].first_at + 0.002)
          fail($sformatf("line %0d started at %0.3f ns, not %0.3f", lines[index].serial,
                         lines[index].first_time, lines[index].first_at));
        if (lines[index].response != RESP_OKAY)
          fail($sformatf("line %0d of lane %0d, finishing with others, returned %02b", lines[index].serial,
                         lines[index].lane, lines[index].response));
      end

      // the same IDs once more, so that a lost result shows as a stalled ID
      foreach (lines[index])
        void'(offer_line(lines[index].lane, lines[index].id, 1'($urandom)));
      wait_idle(3000);
    end
    expect_status(3'b000);
  endtask

  // ORDERING
  task automatic run_ordering();
    line_record line;
    line_record first;
    logic [33:0] address;

    // one ID, slow lanes first
    for (int round = 0; round < 4; round++)
      for (int lane = 0; lane < LANES; lane++) begin
        line = offer_line(lane, 6'd9, 1'($urandom));
        line.delay = delay_scale * (FIRST_BEAT_MAX - 7.0 * lane);
      end
    wait_idle();

    // every ID, its second line ready long before its first
    for (int id = 0; id < IDS; id++) begin
      line = offer_line(id % 4, 6'(id), 1'($urandom));
      line.delay = delay_scale * FIRST_BEAT_MAX;
      wait_accepted(line);
      line = offer_line(4 + id % 4, 6'(id), 1'($urandom));
      line.delay = delay_scale * FIRST_BEAT_MIN;
      wait_accepted(line);
    end
    wait_idle();

    // every ID again, its second line accepted one to eight idle cycles after the first
    // The scoreboard's bypass sees only back-to-back allocations, so here the second line must find
    // its predecessor through the per-ID tail. Each pass moves the lanes and the gap.
    for (int pass = 0; pass < 3; pass++) begin
      for (int id = 0; id < IDS; id++) begin
        first = offer_line((id + pass) % LANES, 6'(id), 1'($urandom));
        first.delay = delay_scale * FIRST_BEAT_MAX;
        wait_accepted(first);
        wait_cycles(1 + (id + 3 * pass) % 8);
        line = offer_line((id + pass + 3) % LANES, 6'(id), 1'($urandom));
        line.delay = delay_scale * FIRST_BEAT_MIN;
        wait_accepted(line);
        if (line.accept_cycle - first.accept_cycle < 2)
          fail($sformatf("lines %0d and %0d of ID %0d accepted back to back", first.serial, line.serial, id));
      end
    end
    wait_idle();

    // the same line address twice, same and different IDs, lanes and slots
    for (int round = 0; round < 4; round++) begin
      address = random_address();
      for (int copy = 0; copy < 4; copy++) begin
        line = offer_line(copy < 2 ? 3 : 2 * copy, copy == 3 ? 6'd17 : 6'd16, 1'(copy == 2));
        line.address = address;
        line.delay = delay_scale * (copy == 0 ? FIRST_BEAT_MAX : FIRST_BEAT_MIN);
      end
    end
    wait_idle();

    // many IDs interleaved with back-pressure
    ready_policy = READY_RANDOM;
    ready_percent = 60;
    offer_traffic(10, 8);
    offer_traffic(10, IDS);
    wait_idle();
    ready_policy = READY_ALWAYS;

    run_full_chains();
  endtask

  // EVERY ENTRY IN CHAINS
  // With axi_rready held low, lines of four IDs take every scoreboard entry and the output stage's
  // three lines. Each ID runs over all lanes and the higher lanes return sooner, so most lines are
  // ready before an older line of their ID. Whatever entry a line holds, it must then leave after
  // every older line of its ID once axi_rready rises.
  task automatic run_full_chains();
    line_record lines [$];
    line_record line;
    logic [5:0] ids [4];
    logic [5:0] id;
    real newest_tag;
    int ready_early;
    int open;
    int start;
    int limit;

    id = 6'($urandom);
    foreach (ids[index])
      ids[index] = id + 6'(16 * index);

    // fill with axi_rready low
    ready_policy = READY_HOLD_LOW;
    for (int count = 0; count < ENTRIES + RELEASE_SLACK; count++) begin
      line = offer_line(count % LANES, ids[(count / LANES + count) % 4], 1'($urandom));
      line.delay = delay_scale * (FIRST_BEAT_MAX - 7.0 * real'(count % LANES));
      lines.push_back(line);
    end
    wait_accepting_stops();
    open = lines_open();
    note($sformatf("%0d lines of IDs %0d, %0d, %0d and %0d open with axi_rready held low", open, ids[0],
                   ids[1], ids[2], ids[3]));
    if (open < ENTRIES || open > ENTRIES + RELEASE_SLACK)
      fail($sformatf("%0d lines accepted with axi_rready held low, %0d entries", open, ENTRIES));

    // lines ready before an older line of their ID
    ready_early = 0;
    foreach (ids[index]) begin
      newest_tag = 0.0;
      for (int position = 0; position < id_queue[ids[index]].size(); position++) begin
        line = id_queue[ids[index]][position];
        if (line.state != STATE_SENT)
          continue;
        if (line.tag_time < newest_tag)
          ready_early++;
        else
          newest_tag = line.tag_time;
      end
    end
    note($sformatf("%0d lines ready before an older line of their ID", ready_early));
    if (ready_early == 0)
      fail("no line ready before an older line of its ID");

    // The port moves one line every four cycles. The bound doubles that for every line of the phase
    // and adds a return time for lines still waiting for an entry.
    limit = 8 * lines.size() + round_up(LAST_BEAT_MAX / core_period) + LATENCY_LIMIT;
    start = core_cycle;
    ready_policy = READY_ALWAYS;
    wait_idle(limit);
    note($sformatf("%0d lines of four IDs released in %0d cycles, bound %0d", lines.size(),
                   core_cycle - start, limit));
    foreach (lines[index])
      if (lines[index].state != STATE_ANSWERED)
        fail($sformatf("line %0d (lane %0d, ID %0d) of a full scoreboard not answered", lines[index].serial,
                       lines[index].lane, lines[index].id));
  endtask

  // FAILURES
  task automatic expect_failure(input int lane, input int fault, input logic [2:0] status_bits);
    line_record line;
    line = offer_line(lane, 6'($urandom), 1'($urandom), fault);
    wait_answered(line);
    expect_status(status_bits);
    expect_irq(|(status_bits & irq_enable_model));
    clear_status(status_bits);
    expect_status(3'b000);
    expect_irq(1'b0);
  endtask

  task automatic run_failures();
    line_record line;
    line_record stream [$];
    logic [5:0] id;

    // slot 1 never committed
    line = offer_line(4, 6'd3, 1'b1);
    wait_answered(line);
    expect_status(3'b100);
    expect_irq(1'b1);
    clear_status(3'b100);
    expect_irq(1'b0);
    load_random_key(1'b1);
    expect_register(REG_STATUS, 32'h0000_0077, 32'h0000_0060);

    expect_failure(3, FAULT_TAG, 3'b001);
    expect_failure(6, FAULT_POISON, 3'b010);

    // every lane's hash, with the paired flip that only a multiply by H after c7 catches
    for (int lane = 0; lane < LANES; lane++) begin
      void'(offer_line(lane, 6'($urandom), 1'($urandom), FAULT_PAIRED));
      void'(offer_line(lane, 6'($urandom), 1'($urandom), lane % 2 == 0 ? FAULT_TAG : FAULT_CIPHER));
      void'(offer_line(lane, 6'($urandom), 1'($urandom)));
    end
    wait_idle();
    expect_status(3'b001);
    clear_status(3'b001);

    // poison on each beat position
    for (int beat = 0; beat < 18; beat++) begin
      line = offer_line(beat % LANES, 6'($urandom), 1'($urandom), FAULT_POISON);
      line.poison_beat = beat;
    end
    wait_idle();
    expect_status(3'b010);
    clear_status(3'b010);
    expect_irq(1'b0);

    // interrupt enables
    set_irq_enable(3'b000);
    line = offer_line(1, 6'd5, 1'b0, FAULT_TAG);
    wait_answered(line);
    expect_status(3'b001);
    expect_irq(1'b0);
    set_irq_enable(3'b110);
    expect_irq(1'b0);
    set_irq_enable(3'b001);
    expect_irq(1'b1);
    expect_register(REG_IRQ_ENABLE, 32'h0000_0007, 32'h1);
    clear_status(3'b110);
    expect_status(3'b001);
    expect_irq(1'b1);
    line = offer_line(2, 6'd5, 1'b0, FAULT_POISON);
    wait_answered(line);
    expect_status(3'b011);
    clear_status(3'b001);
    expect_status(3'b010);
    expect_irq(1'b0);
    set_irq_enable(3'b010);
    expect_irq(1'b1);
    clear_status(3'b010);
    expect_irq(1'b0);
    set_irq_enable(3'b111);

    // failed lines keep their place in the order of their ID
    id = 6'($urandom);
    for (int count = 0; count < 6; count++)
      for (int lane = 0; lane < LANES; lane++)
        stream.push_back(offer_line(lane, id, 1'($urandom),
                                    (count + lane) % 4 == 0 ? $urandom_range(FAULT_TAG, FAULT_PAIRED) : FAULT_NONE));
    wait_idle();
    clear_status(3'b111);

    // register map
    expect_register(REG_ID, '1, ID_VALUE);
    for (int word = 0; word < 4; word++)
      expect_register(REG_KEY0 + 6'(word), '1, 32'h0);
    expect_register(REG_HKEY0, '1, 32'h0);
    expect_register(REG_HKEY0 + 6'd1, '1, 32'h0);
    expect_register(REG_COMMIT, '1, 32'h0);
    reg_write(6'h05, 32'hffff_ffff);
    reg_write(6'h3f, 32'hffff_ffff);
    expect_register(6'h05, '1, 32'h0);
    expect_register(6'h3f, '1, 32'h0);
    expect_register(REG_LANE_OPEN, 32'h0000_00ff, 32'hff);
    expect_register(REG_STATUS, 32'h0000_0077, 32'h0000_0060);
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    ready_policy = READY_RANDOM;
    ready_percent = 40;
    stall_per_mille = 4;
    offer_traffic(20, IDS, 5);
    wait_idle(40000);

    ready_policy = READY_HOLD_LOW;
    offer_traffic(3, 16);
    wait_cycles(1500);
    ready_policy = READY_RANDOM;
    ready_percent = 20;
    stall_per_mille = 0;
    wait_idle(40000);
    ready_policy = READY_ALWAYS;
    clear_status(3'b111);
  endtask

  // KEY COMMIT
  task automatic wait_commit_issued();
    while (!(commit_started && reg_req))
      @(posedge cfg_clk);
  endtask

  task automatic wait_lines_sent(input line_record lines [$]);
    bit all_sent;
    do begin
      @(posedge clk_core);
      all_sent = 1'b1;
      foreach (lines[index])
        if (lines[index].state == STATE_OFFERED || lines[index].state == STATE_QUEUED
            || lines[index].state == STATE_SENDING)
          all_sent = 1'b0;
    end while (!all_sent);
  endtask

  function automatic real latest_tag(input line_record lines [$]);
    real latest;
    latest = 0.0;
    foreach (lines[index])
      if (lines[index].tag_time > latest)
        latest = lines[index].tag_time;
    return latest;
  endfunction

  task automatic write_shadow(input logic [127:0] key, input logic [63:0] hash_key);
    for (int word = 0; word < 4; word++)
      reg_write(REG_KEY0 + 6'(word), key[32 * word +: 32]);
    for (int word = 0; word < 2; word++)
      reg_write(REG_HKEY0 + 6'(word), hash_key[32 * word +: 32]);
  endtask

  task automatic run_key_commit();
    logic [127:0] new_key;
    logic [63:0] new_hash;
    line_record line;
    line_record held [$];
    line_record blocked [$];
    bit committed;
    int offsets [$];

    // word by word with slot-0 lines in every gap
    new_key = random_key();
    new_hash = random_hash_key();
    for (int word = 0; word < 6; word++) begin
      for (int count = 0; count < 2; count++) begin
        line = offer_line($urandom_range(0, LANES - 1), 6'($urandom), 1'b0);
        wait_accepted(line);
      end
      if (word < 4)
        reg_write(REG_KEY0 + 6'(word), new_key[32 * word +: 32]);
      else
        reg_write(REG_HKEY0 + 6'(word - 4), new_hash[32 * (word - 4) +: 32]);
    end
    line = offer_line($urandom_range(0, LANES - 1), 6'($urandom), 1'b0);
    wait_accepted(line);
    commit_key(1'b0, new_key, new_hash, committed);
    if (!committed)
      fail("commit of slot 0 not acknowledged");
    for (int count = 0; count < 2 * LANES; count++)
      void'(offer_line(count % LANES, 6'($urandom), 1'b0));
    wait_idle();

    // commit held by outstanding slot-0 lines
    new_key = random_key();
    new_hash = random_hash_key();
    write_shadow(new_key, new_hash);
    for (int lane = 0; lane < 4; lane++) begin
      line = offer_line(lane, 6'($urandom), 1'b0);
      line.delay = delay_scale * FIRST_BEAT_MAX;
      held.push_back(line);
    end
    foreach (held[index])
      wait_accepted(held[index]);
    fork
      commit_key(1'b0, new_key, new_hash, committed);
      begin
        // the commit needs a few cycles to cross into clk_core
        wait_commit_issued();
        #(4.0 * CFG_PERIOD);
        ready_forbidden = 1'b1;
        wait_lines_sent(held);
        ready_forbidden = 1'b0;
      end
      begin
        wait_commit_issued();
        #(CFG_PERIOD);
        for (int lane = 4; lane < LANES; lane++)
          blocked.push_back(offer_line(lane, 6'($urandom), 1'b1));
        offer_blind = 1'b1;
      end
    join
    offer_blind = 1'b0;
    if (!committed)
      fail("held commit of slot 0 not acknowledged");
    else if (commit_ack_time < latest_tag(held))
      fail("commit acknowledged while lines of its slot were outstanding");
    for (int count = 0; count < 2 * LANES; count++)
      void'(offer_line(count % LANES, 6'($urandom), 1'b0));
    wait_idle();

    // cfg reset at several offsets of a held commit
    offsets = '{0, 1, 2, 3, 5, 8, 12, 15, 16, 17, 18, 19, 20, 22};
    foreach (offsets[step]) begin
      new_key = random_key();
      new_hash = random_hash_key();
      write_shadow(new_key, new_hash);
      held.delete();
      for (int count = 0; count < 3; count++) begin
        line = offer_line((step + count) % LANES, 6'($urandom), 1'b0);
        line.delay = delay_scale * FIRST_BEAT_MAX;
        held.push_back(line);
      end
      foreach (held[index])
        wait_accepted(held[index]);
      fork
        commit_key(1'b0, new_key, new_hash, committed);
        begin
          wait_commit_issued();
          #(real'(offsets[step]) * CFG_PERIOD + 3.0);
          cfg_reset();
        end
      join
      expect_register(REG_ID, '1, ID_VALUE);
      wait_idle();
      resolve_slot(1'b0);
      expect_register(REG_STATUS, 32'h0000_0020, 32'h0000_0020);
      for (int count = 0; count < 4; count++)
        void'(offer_line($urandom_range(0, LANES - 1), 6'($urandom), 1'b0));
      wait_idle();
    end
    clear_status(3'b111);
    expect_irq(1'b0);
  endtask

  // RX RESET
  task automatic rx_reset_in_line(input int lane, input int rx_cycle, input int lines_after);
    line_record first;
    line_record line;
    line_record after;
    real assert_time;

    for (int other = 1; other < 4; other++)
      void'(offer_line((lane + other) % LANES, 6'($urandom), 1'($urandom)));
    first = offer_line(lane, 6'($urandom), 1'($urandom));
    first.delay = delay_scale * 130.0;
    for (int count = 0; count < 2; count++) begin
      line = offer_line(lane, 6'($urandom), 1'($urandom));
      line.delay = delay_scale * FIRST_BEAT_MAX;
    end
    wait_accepted(first);

    while (first.state != STATE_SENDING || first.first_time == 0.0)
      #0.05;
    assert_time = first.first_time + 2.0 * rx_half[lane] * rx_cycle + 0.2 + real'($urandom_range(0, 800)) / 1000.0;
    #(assert_time - $realtime);
    note($sformatf("rx reset of lane %0d in rx cycle %0d of line %0d", lane, rx_cycle, first.serial));
    rx_reset(lane);

    after = offer_line(lane, 6'($urandom), 1'($urandom));
    offer_blind = 1'b1;
    wait_answered(after);
    offer_blind = 1'b0;
    expect_register(REG_STATUS, 32'h0000_0004, 32'h0000_0004);
    clear_status(3'b111);

    for (int count = 0; count < lines_after; count++)
      void'(offer_line(lane, 6'($urandom), 1'($urandom)));
    wait_idle();
  endtask

  task automatic run_rx_reset();
    line_record line;
    line_record lines [$];
    real offsets [$];
    int lane;

    for (int rx_cycle = 0; rx_cycle < 9; rx_cycle++)
      rx_reset_in_line(rx_cycle % LANES, rx_cycle, rx_cycle == 8 ? 20 : 2);

    // asynchronous assertion just ahead of the clk_core edge that takes a request
    offsets = '{0.005, 0.02, 0.05, 0.1, 0.2, 0.3};
    foreach (offsets[step]) begin
      lane = (step + 2) % LANES;
      wait_lanes_open(8'(1 << lane));
      line = offer_line(lane, 6'($urandom), 1'($urandom));
      #(core_drive + 0.001);
      if (presented != line)
        fail($sformatf("request for lane %0d not presented", lane));
      #(core_period - core_drive - 0.001 - offsets[step]);
      rx_reset(lane);
      wait_idle();
      clear_status(3'b111);
    end

    // reset while rx_clk is stopped with words in flight
    lane = 6;
    wait_lanes_open(8'(1 << lane));
    lines.delete();
    for (int count = 0; count < 2; count++) begin
      line = offer_line(lane, 6'($urandom), 1'($urandom));
      line.delay = delay_scale * (count == 0 ? FIRST_BEAT_MIN : FIRST_BEAT_MAX);
      lines.push_back(line);
    end
    wait_accepted(lines[0]);
    while (lines[0].state != STATE_SENDING || rx_beat[lane] < 7)
      #0.05;
    rx_stop[lane] = 1'b1;
    #20.0;
    rx_reset(lane, 100.0);
    lane_closed_until[lane] = 32'h7fff_ffff;
    #200.0;
    rx_stop[lane] = 1'b0;
    lane_closed_until[lane] = core_cycle + 2;
    for (int count = 0; count < 6; count++)
      void'(offer_line(lane, 6'($urandom), 1'($urandom)));
    offer_blind = 1'b1;
    wait_idle();
    offer_blind = 1'b0;
    clear_status(3'b111);
    reset_at_minimum(1'b0, 1'b0, 1'b1);
  endtask

  // CORE RESET
  task automatic run_core_reset();
    real phases [$];
    int lane;
    phases = '{0.05, 0.2, 0.35, 0.5, 0.65, 0.8, 0.95, 0.99};
    foreach (phases[step]) begin
      set_irq_enable(3'($urandom_range(0, 6)));
      ready_policy = READY_HOLD_LOW;
      offer_traffic(2, IDS, 10);
      wait_cycles(100 + $urandom_range(0, 100));
      for (int cycle = 0; cycle < 1000 && !sampled_rvalid; cycle++)
        @(posedge clk_core);
      // the second line waits out the lane's interval with req_valid high
      lane = $urandom_range(0, LANES - 1);
      void'(offer_line(lane, 6'($urandom), 1'($urandom)));
      void'(offer_line(lane, 6'($urandom), 1'($urandom)));
      offer_blind = 1'b1;
      wait_cycles(4);
      if (!sampled_rvalid || !req_valid)
        fail($sformatf("core reset with axi_rvalid %0b and req_valid %0b", sampled_rvalid, req_valid));
      if (step % 2 == 1) begin
        make_open_lines_either();
        scramble = 1'b1;
        wait_cycles(3);
      end
      fork
        begin
          core_reset(phases[step]);
          scramble = 1'b0;
          ready_policy = READY_ALWAYS;
        end

        // a read made during the reset waits out the hold and finds the reset values
        begin
          logic [31:0] data;
          wait (!core_rst_n);
          reg_read(REG_IRQ_ENABLE, data);
          if (data != 32'h0000_0007)
            fail($sformatf("IRQ_ENABLE reads %08h after a core reset", data));
        end
      join

      expect_register(REG_STATUS, 32'h0000_0077, 32'h0);
      expect_register(REG_IRQ_ENABLE, 32'h0000_0007, 32'h7);
      expect_irq(1'b0);
      restore_keys();
      wait_idle();
      offer_blind = 1'b0;
      offer_traffic(2);
      wait_idle();
      clear_status(3'b111);
    end
    reset_at_minimum(1'b1, 1'b0, 1'b0);
  endtask

  // CFG RESET
  task automatic run_cfg_reset();
    logic [31:0] data;
    line_record line;
    bit committed;
    bit seen;
    int start;
    int duration;

    start = cfg_cycle;
    reg_read(REG_IRQ_ENABLE, data);
    duration = cfg_cycle - start;
    note($sformatf("a clk_core register read takes %0d cfg_clk cycles", duration));

    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        line = offer_line(3, 6'($urandom), 1'b0, FAULT_TAG);
        wait_answered(line);
        expect_irq(1'b1);
      end
      for (int offset = 0; offset <= duration + 1; offset++) begin
        fork
          begin
            logic [31:0] read_data;
            bit acked;
            reg_access(1'b0, REG_IRQ_ENABLE, 32'h0, read_data, acked);
            if (acked && read_data[2:0] != irq_enable_model)
              fail($sformatf("IRQ_ENABLE read %0h during a cfg reset", read_data[2:0]));
          end
          begin
            @(posedge cfg_clk);
            #(real'(offset) * CFG_PERIOD + 4.0);
            cfg_reset();
          end
        join
        expect_register(REG_ID, '1, ID_VALUE);
        expect_irq(pass == 1);
        expect_register(REG_IRQ_ENABLE, 32'h0000_0007, {29'h0, irq_enable_model});
      end
    end
    clear_status(3'b111);
    expect_irq(1'b0);

    // status read while the failure arrives, some of them cut by a cfg reset
    for (int step = 0; step < 6; step++) begin
      line = offer_line(step, 6'($urandom), 1'b0, FAULT_TAG);
      line.delay = delay_scale * (FIRST_BEAT_MIN + 7.0 * step);
      while (line.state != STATE_SENDING)
        @(posedge cfg_clk);
      seen = 1'b0;
      while (line.state != STATE_ANSWERED) begin
        if (step % 2 == 1 && line.state == STATE_SENT && !seen) begin
          fork
            begin
              logic [31:0] read_data;
              bit acked;
              reg_access(1'b0, REG_STATUS, 32'h0, read_data, acked);
            end
            begin
              @(posedge cfg_clk);
              #(real'(step) * CFG_PERIOD / 2.0 + 2.0);
              cfg_reset();
            end
          join
        end
        reg_read(REG_STATUS, data);
        if (seen && !data[STATUS_TAG_FAIL])
          fail("STATUS TAG_FAIL fell without a clear");
        seen = seen | data[STATUS_TAG_FAIL];
        if (data[2:1] != 2'b00)
          fail($sformatf("STATUS %08h shows a failure that did not happen", data));
      end
      expect_status(3'b001);
      expect_irq(1'b1);
      clear_status(3'b001);
      expect_irq(1'b0);
    end

    // the shadow is cleared once the port leaves reset
    cfg_reset();
    commit_key(1'b1, '0, '0, committed);
    if (!committed)
      fail("commit of the cleared shadow not acknowledged");
    for (int lane = 0; lane < LANES; lane++)
      void'(offer_line(lane, 6'($urandom), 1'b1));
    wait_idle();
    load_random_key(1'b1);
    for (int lane = 0; lane < LANES; lane++)
      void'(offer_line(lane, 6'($urandom), 1'b1));
    wait_idle();
    reset_at_minimum(1'b0, 1'b1, 1'b0);
  endtask

  // RESETS AT THEIR MINIMUM LENGTHS
  bit reopen_watch = 1'b0;
  logic [7:0] reopened = '0;
  int reopen_cycle [LANES];

  always @(posedge clk_core) begin
    if (!reopen_watch)
      reopened <= '0;
    else
      for (int lane = 0; lane < LANES; lane++)
        if (!reopened[lane] && sampled_ready[lane]) begin
          reopened[lane] <= 1'b1;
          reopen_cycle[lane] = core_cycle;
        end
  end

  // every lane must reopen, and in the same cycle when told
  task automatic check_reopen(input bit same_cycle, input bit report, input int release_cycle);
    int earliest;
    int latest;
    for (int cycle = 0; cycle < 4000 && reopened != 8'hff; cycle++)
      @(posedge clk_core);
    reopen_watch = 1'b0;
    if (reopened != 8'hff) begin
      fail($sformatf("lanes %02h not reopened after the resets", ~reopened));
      return;
    end
    earliest = reopen_cycle[0];
    latest = reopen_cycle[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (reopen_cycle[lane] < earliest)
        earliest = reopen_cycle[lane];
      if (reopen_cycle[lane] > latest)
        latest = reopen_cycle[lane];
    end
    if (report)
      note($sformatf("lanes reopened %0d to %0d cycles after the last release", earliest - release_cycle,
                     latest - release_cycle));
    if (same_cycle)
      for (int lane = 1; lane < LANES; lane++)
        if (reopen_cycle[lane] != reopen_cycle[0])
          fail($sformatf("lane %0d reopened %0d cycles after lane 0 following a core reset", lane,
                         reopen_cycle[lane] - reopen_cycle[0]));
  endtask

  // put a request on the bus at once, whatever req_ready says
  function automatic void present_now(input line_record line);
    offer_blind = 1'b1;
    if (!absent(presented)) begin
      offer(line);
      return;
    end
    offer_queue[line.lane].push_front(line);
    presented = line;
    req_valid = 1'b1;
    req_lane = 3'(line.lane);
    req_addr = line.address;
    req_id = line.id;
    req_slot = line.slot;
  endfunction

  // Each reset is held for exactly its minimum length in mid-traffic. From the first cycle after the
  // last release a request waits on the bus, a register read is made and axi_rready is high. After a
  // core reset every lane must reopen in the same cycle, since every region leaves reset together and
  // the rx clocks run in phase.
  task automatic reset_at_minimum(input bit core, input bit cfg, input bit rx);
    line_record first;
    logic [31:0] data;
    logic [2:0] enable;
    int release_cycle;

    note($sformatf("resets at their minimum lengths: core %0b, cfg %0b, rx %0b", core, cfg, rx));
    ready_policy = READY_ALWAYS;
    align_rx_clocks();
    set_irq_enable(3'($urandom_range(1, 6)));
    offer_traffic(2);
    wait_cycles(LINE_INTERVAL + 40 + $urandom_range(0, 40));
    first = new_line($urandom_range(0, LANES - 1), 6'($urandom), 1'($urandom));
    fork
      if (core)
        core_reset_now();
      if (cfg)
        cfg_reset();
      if (rx)
        fork
          rx_reset(0);
          rx_reset(1);
          rx_reset(2);
          rx_reset(3);
          rx_reset(4);
          rx_reset(5);
          rx_reset(6);
          rx_reset(7);
        join
    join
    present_now(first);
    release_cycle = core_cycle;
    enable = core ? 3'b111 : irq_enable_model;

    reopen_watch = 1'b1;
    reg_read(REG_IRQ_ENABLE, data);
    if (data[2:0] != enable)
      fail($sformatf("IRQ_ENABLE reads %0h in the first access after the resets, expected %0h", data[2:0], enable));
    irq_enable_model = enable;
    check_reopen(core, core || rx, release_cycle);

    wait_answered(first);
    offer_blind = 1'b0;
    if (first.response != (first.expect_result == EXPECT_SLVERR ? RESP_SLVERR : RESP_OKAY))
      fail($sformatf("first request after the resets answered %02b", first.response));
    wait_idle();

    // The lanes see the reset through rx_clk as well, which can hide a region one cycle late. Five
    // releases one clk_core cycle apart against the rx grid take every alignment.
    if (core)
      for (int step = 0; step < 5; step++) begin
        #(next_grid_edge($realtime + 20.0) + real'(step) * core_period + 0.3 * core_period - $realtime);
        core_reset_now();
        reopen_watch = 1'b1;
        check_reopen(1'b1, 1'b1, core_cycle);
      end
    restore_keys();
    clear_status(3'b111);
    offer_traffic(1);
    wait_idle();
    expect_status(3'b000);
    expect_irq(1'b0);
  endtask

  // ALL RESETS
  task automatic assert_resets(input bit core, input bit cfg, input bit rx);
    fork
      if (core)
        core_reset_now();
      if (cfg)
        cfg_reset();
      if (rx)
        for (int lane = 0; lane < LANES; lane++)
          fork
            automatic int reset_lane = lane;
            rx_reset(reset_lane);
          join_none
    join
    wait fork;
  endtask

  task automatic run_all_resets();
    line_record line;
    int combinations [$];
    bit commit;
    bit core;
    bit cfg;
    bit rx;
    bit committed;
    logic [127:0] new_key;
    logic [63:0] new_hash;
    logic [2:0] enable;
    logic [31:0] data;

    combinations = '{7, 3, 5, 6};
    foreach (combinations[step]) begin
      core = combinations[step][0];
      cfg = combinations[step][1];
      rx = combinations[step][2];
      for (int offset = 0; offset < 6; offset++) begin
        commit = (offset + step) % 2 == 1;
        new_key = random_key();
        new_hash = random_hash_key();
        if (commit)
          write_shadow(new_key, new_hash);
        offer_traffic(1, IDS, 5);
        wait_cycles(120 + $urandom_range(0, 60));
        enable = 3'($urandom);

        // a transfer between clocks cut at each of its cfg_clk cycles
        fork
          if (!commit)
            begin
              logic [31:0] read_data;
              bit acked;
              reg_access(1'b1, REG_IRQ_ENABLE, {29'h0, enable}, read_data, acked);
            end
          else
            commit_key(1'(offset % 2), new_key, new_hash, committed);
          begin
            while (!reg_req)
              @(posedge cfg_clk);
            #(real'(offset) * CFG_PERIOD + 5.0);
            if (core) begin
              make_open_lines_either();
              scramble = 1'b1;
              wait_cycles(3);
              scramble = 1'b0;
            end
            assert_resets(core, cfg, rx);
          end
        join

        if (rx && !core)
          for (int lane = 0; lane < LANES; lane++)
            abort_recent_lines(lane);
        wait_lanes_open();
        if (core) begin
          irq_enable_model = 3'b111;
        end else begin
          reg_read(REG_IRQ_ENABLE, data);
          if (data[2:0] != irq_enable_model && data[2:0] != enable)
            fail($sformatf("IRQ_ENABLE %0h is neither the old nor the written value", data[2:0]));
          irq_enable_model = data[2:0];
        end
        set_irq_enable(3'b111);
        wait_idle();
        restore_keys();
        clear_status(3'b111);
        offer_traffic(1);
        wait_idle();
        expect_status(3'b000);
      end
    end

    // Core and cfg resets together while irq is high. The core reset clears STATUS, so irq must stay
    // low after both releases: no synchronizer may pass on a level from before the cfg reset.
    set_irq_enable(3'b111);
    line = offer_line($urandom_range(0, LANES - 1), 6'($urandom), 1'($urandom), FAULT_TAG);
    wait_answered(line);
    expect_status(3'b001);
    expect_irq(1'b1);
    fork
      core_reset_now();
      cfg_reset();
    join
    irq_enable_model = 3'b111;
    wait_lanes_open();
    expect_status(3'b000);
    expect_irq(1'b0);
    restore_keys();

    reset_at_minimum(1'b1, 1'b1, 1'b1);
  endtask

  // OVERFLOW
  task automatic wait_lane_closed(input int lane, input int limit);
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(posedge clk_core);
      if (!sampled_ready[lane])
        return;
    end
    fail($sformatf("lane %0d still open %0d cycles after a framing error", lane, limit));
  endtask

  task automatic wait_reopen_after_quiet(input int lane);
    real last_word;
    wait_lanes_open(8'(1 << lane));
    last_word = rx_last_valid[lane];
    if ($realtime < last_word + (QUIET_CYCLES - 1) * core_period)
      fail($sformatf("lane %0d reopened %0.1f ns after its last word", lane, $realtime - last_word));
  endtask

  // A line whose first beat comes exactly at the minimum return latency must pass, and so must one
  // that comes a nanosecond earlier. A line returned 70 ns after acceptance overflows the FIFO, so its
  // lane aborts every accepted line, raises ABORT, closes, drains and reopens after the quiet time,
  // while the other lanes go on.
  task automatic run_return_latency_edge();
    line_record line;
    line_record follow;
    line_record lines [$];
    real offsets [$];
    int lane;

    lane = 3;
    offsets = '{FIRST_BEAT_MIN, FIRST_BEAT_MIN - 1.0};
    foreach (offsets[step]) begin
      line = offer_line(lane, 6'($urandom), 1'($urandom));
      line.delay = delay_scale * offsets[step];
      line.early = offsets[step] < FIRST_BEAT_MIN;
      line.first_offset = line.delay;
      lines.push_back(line);
    end
    wait_idle();
    foreach (lines[index]) begin
      if (lines[index].first_time < lines[index].accept_time + lines[index].first_offset - 0.002
          || lines[index].first_time > lines[index].accept_time + lines[index].first_offset + 0.002)
        fail($sformatf("line %0d first beat %0.3f ns after acceptance, not %0.3f", lines[index].serial,
                       lines[index].first_time - lines[index].accept_time, lines[index].first_offset));
      if (lines[index].response != RESP_OKAY)
        fail($sformatf("line %0d returned %0.0f ns after acceptance answered %02b", lines[index].serial,
                       lines[index].first_offset, lines[index].response));
    end
    expect_status(3'b000);
    expect_register(REG_LANE_OPEN, 32'h0000_00ff, 32'hff);

    lane = 4;
    lines.delete();
    for (int other = 0; other < LANES; other++)
      if (other != lane)
        lines.push_back(offer_line(other, 6'($urandom), 1'($urandom)));
    line = offer_line(lane, 6'($urandom), 1'($urandom));
    line.delay = delay_scale * 70.0;
    line.early = 1'b1;
    line.first_offset = line.delay;
    wait_accepted(line);
    line.expect_result = EXPECT_SLVERR;
    line.code = CODE_ABORT;

    // A second request of the lane, on the same ID so that it answers after the first. Accepted
    // before the first line's answer, it must abort too.
    lane_overflowed[lane] = 1'b1;
    follow = offer_line(lane, line.id, 1'($urandom));
    wait_answered(line);
    lane_overflowed[lane] = 1'b0;
    if (line.response != RESP_SLVERR)
      fail($sformatf("line %0d returned 70 ns after acceptance answered %02b", line.serial, line.response));
    expect_register(REG_LANE_OPEN, 32'h0000_00ff, 32'(8'hff & ~(1 << lane)));
    expect_register(REG_STATUS, 32'h0000_0007, 32'h0000_0004);
    expect_irq(1'b1);
    wait_reopen_after_quiet(lane);
    wait_answered(follow);
    if (follow.accept_time < line.response_time)
      note($sformatf("second line of lane %0d accepted before the overflow's answer, answered %02b", lane,
                     follow.response));
    else
      note($sformatf("second line of lane %0d accepted after the lane reopened, answered %02b", lane,
                     follow.response));
    foreach (lines[index])
      if (lines[index].response != RESP_OKAY)
        fail($sformatf("line %0d of lane %0d answered %02b beside an overflow", lines[index].serial,
                       lines[index].lane, lines[index].response));
    for (int count = 0; count < 4; count++)
      void'(offer_line(lane, 6'($urandom), 1'($urandom)));
    wait_idle();
    clear_status(3'b111);
    expect_irq(1'b0);
    expect_register(REG_LANE_OPEN, 32'h0000_00ff, 32'hff);
  endtask

  task automatic run_overflow();
    line_record line;
    line_record lines [$];
    line_record extra;
    int lane;

    // minimum latency on every lane at the full rate
    for (int count = 0; count < 6; count++)
      for (lane = 0; lane < LANES; lane++) begin
        line = offer_line(lane, 6'($urandom), 1'($urandom));
        line.delay = delay_scale * FIRST_BEAT_MIN;
      end
    wait_idle();
    expect_status(3'b000);

    // The credits' worth on one lane, returned back to back. Requests are a line interval apart, so
    // the first line is held past the 200 ns of the contract and the others queue behind it.
    lane = 2;
    for (int count = 0; count < CREDITS; count++) begin
      line = offer_line(lane, 6'($urandom), 1'($urandom));
      line.delay = delay_scale * (count == 0 ? FIRST_BEAT_MIN + (CREDITS - 1) * LINE_INTERVAL + 20.0
                                             : FIRST_BEAT_MIN);
      lines.push_back(line);
    end
    wait_idle();
    for (int count = 1; count < CREDITS; count++)
      if (lines[count].first_time - lines[count - 1].tag_time > 1.5 * RX_HALF_PERIOD)
        fail($sformatf("line %0d not sent back to back", lines[count].serial));
    expect_status(3'b000);
    expect_register(REG_LANE_OPEN, 32'h0000_00ff, 32'hff);

    run_return_latency_edge();

    // a line far earlier than the minimum latency
    lane = 5;
    line = offer_line(lane, 6'($urandom), 1'($urandom), FAULT_EARLY);
    line.delay = 4.0 * core_period;
    line.early = 1'b1;
    wait_accepted(line);
    lane_suspect[lane] = 1'b1;
    wait_answered(line);
    expect_register(REG_STATUS, 32'h0000_0004, 32'h0000_0004);
    wait_reopen_after_quiet(lane);
    lane_suspect[lane] = 1'b0;
    for (int count = 0; count < 4; count++)
      void'(offer_line(lane, 6'($urandom), 1'($urandom)));
    wait_idle();
    clear_status(3'b111);

    // a line nobody asked for
    lane = 6;
    lines.delete();
    rx_hold[lane] = 1'b1;
    for (int count = 0; count < 3; count++)
      lines.push_back(offer_line(lane, 6'($urandom), 1'($urandom)));
    foreach (lines[index]) begin
      wait_accepted(lines[index]);
      lines[index].expect_result = EXPECT_SLVERR;
      lines[index].code = CODE_UNKNOWN;
    end
    lane_suspect[lane] = 1'b1;
    extra = new_line(lane, 6'h0, 1'b0);
    extra.unrequested = 1'b1;
    extra.key = random_key();
    extra.hash_key = random_hash_key();
    extra.own_key = 1'b1;
    extra.delay = 0.0;
    encrypt(extra);
    lane_queue[lane].push_front(extra);
    #(30.0);
    rx_hold[lane] = 1'b0;
    wait_idle();
    wait_lane_sent(lane);
    wait_cycles(40);

    // The side-band carries no request identity, so the extra line pairs with the oldest request
    // and shifts the rest: they fail their tags, and the line left over is a framing error that
    // finds no line outstanding. Either status bit may show.
    begin
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      if ((status & 32'h0000_0005) == 32'h0)
        fail($sformatf("STATUS %08h shows neither TAG_FAIL nor ABORT after an unrequested line", status));
    end
    wait_reopen_after_quiet(lane);
    lane_suspect[lane] = 1'b0;
    for (int count = 0; count < 4; count++)
      void'(offer_line(lane, 6'($urandom), 1'($urandom)));
    wait_idle();
    clear_status(3'b111);

    // A line start with no request of the lane waiting is a framing error even when the FIFO could
    // hold the rest of the line, so the first word alone must close the lane. A lane that drains with
    // no line outstanding sets no STATUS bit, and the lines after it must pass.
    lane = 1;
    extra = new_line(lane, 6'h0, 1'b0);
    extra.unrequested = 1'b1;
    extra.fault = FAULT_FIRST_WORD;
    extra.key = random_key();
    extra.hash_key = random_hash_key();
    extra.own_key = 1'b1;
    extra.delay = 0.0;
    encrypt(extra);
    lane_queue[lane].push_back(extra);
    wait_lane_sent(lane);
    wait_lane_closed(lane, FRAMING_CLOSE_CYCLES);
    expect_register(REG_LANE_OPEN, 32'(1 << lane), 32'h0);
    wait_reopen_after_quiet(lane);
    for (int count = 0; count < 4; count++)
      void'(offer_line(lane, 6'($urandom), 1'($urandom)));
    wait_idle();
    expect_status(3'b000);

    // extra beats inside a line
    lane = 7;
    lines.delete();
    for (int count = 0; count < 3; count++) begin
      line = offer_line(lane, 6'($urandom), 1'($urandom), count == 1 ? FAULT_EXTRA_WORD : FAULT_NONE);
      line.delay = delay_scale * (count == 0 ? FIRST_BEAT_MIN : FIRST_BEAT_MAX);
      lines.push_back(line);
    end
    foreach (lines[index])
      wait_accepted(lines[index]);
    lines[2].expect_result = EXPECT_SLVERR;
    lines[2].code = CODE_ABORT;
    lane_suspect[lane] = 1'b1;
    wait_idle();
    wait_lane_sent(lane);
    expect_register(REG_STATUS, 32'h0000_0004, 32'h0000_0004);
    wait_reopen_after_quiet(lane);
    lane_suspect[lane] = 1'b0;
    for (int count = 0; count < 4; count++)
      void'(offer_line(lane, 6'($urandom), 1'($urandom)));
    wait_idle();
    clear_status(3'b111);
    expect_register(REG_LANE_OPEN, 32'h0000_00ff, 32'hff);

    // The FIFO holds eight words. Each line's first eight words arrive long before its keystream and
    // its tag only after it, so the FIFO fills without overflowing and the line passes. Each line
    // moves the pointers by nine, so four lines start the fill at every position modulo four.
    for (int count = 0; count < 4; count++) begin
      lines.delete();
      for (lane = 0; lane < LANES; lane++) begin
        line = offer_line(lane, 6'($urandom), 1'($urandom));
        line.delay = delay_scale * 8.0;
        line.early = 1'b1;
        line.tag_start = delay_scale * (FIRST_BEAT_MIN + 40.0);
        lines.push_back(line);
      end
      foreach (lines[index])
        wait_answered(lines[index]);
    end
    expect_status(3'b000);
    expect_register(REG_LANE_OPEN, 32'h0000_00ff, 32'hff);
  endtask

  // RANDOM
  task automatic wait_accepting_stops();
    int quiet;
    int last_total;
    quiet = 0;
    last_total = accepted_total;
    while (quiet < 800) begin
      @(posedge clk_core);
      quiet = accepted_total == last_total ? quiet + 1 : 0;
      last_total = accepted_total;
    end
  endtask

  task automatic run_random();
    line_record line;
    int fault;
    int open;

    ready_policy = READY_RANDOM;
    ready_percent = 70;
    stall_per_mille = 2;
    for (int count = 0; count < 240; count++) begin
      fault = $urandom_range(0, 99) < 8 ? $urandom_range(FAULT_TAG, FAULT_PAIRED) : FAULT_NONE;
      line = offer_line($urandom_range(0, LANES - 1),
                        6'($urandom_range(0, 1) == 1 ? $urandom_range(0, 3) : $urandom_range(0, IDS - 1)),
                        1'($urandom), fault);
    end
    wait_idle(60000);

    // every line slot of one lane taken
    ready_policy = READY_HOLD_LOW;
    for (int count = 0; count < LINE_SLOTS + 8; count++)
      void'(offer_line(2, 6'($urandom), 1'($urandom)));
    wait_accepting_stops();
    note($sformatf("%0d lines of lane 2 open with axi_rready held low", open_in_lane[2]));
    if (open_in_lane[2] < LINE_SLOTS || open_in_lane[2] > LINE_SLOTS + RELEASE_SLACK)
      fail($sformatf("%0d lines of lane 2 accepted with axi_rready held low, %0d line slots", open_in_lane[2],
                     LINE_SLOTS));
    ready_policy = READY_RANDOM;
    wait_idle(40000);

    // every scoreboard entry taken, with a request waiting
    ready_policy = READY_HOLD_LOW;
    for (int count = 0; count < 10; count++)
      for (int lane = 0; lane < LANES; lane++) begin
        fault = $urandom_range(0, 9) == 0 ? $urandom_range(FAULT_TAG, FAULT_PAIRED) : FAULT_NONE;
        void'(offer_line(lane, 6'($urandom), 1'($urandom), fault));
      end
    offer_blind = 1'b1;
    wait_accepting_stops();
    open = lines_open();
    note($sformatf("%0d lines open with axi_rready held low", open));
    if (open < ENTRIES || open > ENTRIES + RELEASE_SLACK)
      fail($sformatf("%0d lines accepted with axi_rready held low, %0d entries", open, ENTRIES));
    if (!req_valid)
      fail("no request waiting while the scoreboard is full");
    ready_policy = READY_RANDOM;
    wait_idle(40000);
    offer_blind = 1'b0;
    ready_policy = READY_ALWAYS;
    clear_status(3'b111);
  endtask

  // RUN CONTROL
  real watchdog_ns = 300000.0;

  task automatic finish_run();
    int unanswered;
    offer_blind = 1'b0;
    ready_policy = READY_ALWAYS;
    wait_idle();
    check_status_model();
    unanswered = 0;
    foreach (all_lines[index])
      if (all_lines[index].state != STATE_ANSWERED && all_lines[index].state != STATE_DISCARDED)
        unanswered++;
    if (unanswered != 0)
      fail($sformatf("%0d accepted lines never answered", unanswered));
    for (int lane = 0; lane < LANES; lane++)
      if (lane_queue[lane].size() != 0 || !absent(rx_line[lane]))
        fail($sformatf("lane %0d still has lines to send", lane));
    note($sformatf("%0d lines accepted, %0d answered", accepted_total, answered_total));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    initialize_model();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (self_test_failures() != 0)
      fail("reference AES-128 or GF(2^64) self test failed");

    bring_up(test_name != "failures");
    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period));
    if (test_name == "workload")
      run_workload();
    else if (test_name == "latency")
      run_latency();
    else if (test_name == "ordering")
      run_ordering();
    else if (test_name == "failures")
      run_failures();
    else if (test_name == "backpressure")
      run_backpressure();
    else if (test_name == "key_commit")
      run_key_commit();
    else if (test_name == "rx_reset")
      run_rx_reset();
    else if (test_name == "core_reset")
      run_core_reset();
    else if (test_name == "cfg_reset")
      run_cfg_reset();
    else if (test_name == "all_resets")
      run_all_resets();
    else if (test_name == "overflow")
      run_overflow();
    else if (test_name == "random")
      run_random();
    else
      fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

  initial begin
    #(watchdog_ns);
    fail("watchdog expired");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
