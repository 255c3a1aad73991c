`timescale 1ps/1ps

module ime_bank_pair_tb;

  localparam int CORE_HALF = 500;
  localparam int READ_LATENCY = 3;
  localparam int WORDS = 128;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst_n;

  always #CORE_HALF clk = !clk;

  ime_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  // DEVICE UNDER TEST
  logic         test_mode = 1'b0;
  logic         bank_wr_valid = 1'b0;
  logic         bank_wr_high = 1'b0;
  logic [6:0]   bank_wr_addr = '0;
  logic [63:0]  bank_wr_data = '0;
  logic         read_enable = 1'b0;
  logic [6:0]   read_address = '0;
  logic         read_data_valid;
  logic [127:0] read_data;

  ime_bank_pair dut (.*);

  // CHECK COUNTS
  int checks_passed = 0;
  int checks_failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      checks_passed++;
    end else begin
      checks_failed++;
      if (checks_failed <= 40) $display("%0t ps FAIL: %s", $time, message);
    end
  endtask

  // MODEL
  // A write sampled at one edge reaches the macro one edge later, so it is
  // seen by a read sampled at any later edge.
  logic [127:0] contents [WORDS];
  longint       edge_number = 0;
  bit           zero_expected = 1'b0;

  typedef struct {
    longint       edge_number;
    logic [127:0] value;
  } read_t;

  read_t read_queue [$];

  // MONITOR
  always @(posedge clk) begin
    if (rst_n) begin
      edge_number++;

      if (read_data_valid) begin
        if (read_queue.size() == 0) begin
          check(1'b0, "read data without a read");
        end else begin
          read_t expected;
          expected = read_queue.pop_front();
          check(expected.edge_number == edge_number, $sformatf("read latency differs by %0d", edge_number - expected.edge_number));
          check(read_data == expected.value, $sformatf("read data %h, expected %h", read_data, expected.value));
        end
      end
      if (read_queue.size() != 0 && read_queue[0].edge_number < edge_number) begin
        check(1'b0, "read data missing");
        void'(read_queue.pop_front());
      end

      if (read_enable) begin
        read_t expected;
        expected.edge_number = edge_number + READ_LATENCY;
        expected.value = zero_expected ? '0 : contents[read_address];
        read_queue.push_back(expected);
      end

      if (bank_wr_valid) begin
        if (bank_wr_high) contents[bank_wr_addr][127:64] = bank_wr_data;
        else contents[bank_wr_addr][63:0] = bank_wr_data;
      end
    end
  end

  // DRIVERS
  task automatic write_word(input logic high, input logic [6:0] address, input logic [63:0] data);
    @(negedge clk);
    bank_wr_valid = 1'b1;
    bank_wr_high = high;
    bank_wr_addr = address;
    bank_wr_data = data;
    @(negedge clk);
    bank_wr_valid = 1'b0;
  endtask

  task automatic read_word(input logic [6:0] address);
    @(negedge clk);
    read_enable = 1'b1;
    read_address = address;
    @(negedge clk);
    read_enable = 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  // SEQUENCE
  initial begin
    logic [127:0] held;

    for (int address = 0; address < WORDS; address++) contents[address] = 'x;
    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;
    wait (rst_n);
    idle(2);

    check(read_data == '0, "read data not cleared by reset");

    // Fill both banks
    for (int address = 0; address < WORDS; address++) begin
      write_word(1'b0, 7'(address), {$urandom, $urandom});
      write_word(1'b1, 7'(address), {$urandom, $urandom});
    end
    idle(4);

    // Single reads, then a read every cycle
    for (int address = 0; address < WORDS; address += 7) begin
      read_word(7'(address));
      idle(5);
    end
    @(negedge clk);
    for (int address = 0; address < WORDS; address++) begin
      read_enable = 1'b1;
      read_address = 7'(WORDS - 1 - address);
      @(negedge clk);
    end
    read_enable = 1'b0;
    idle(6);

    // Read data holds between reads
    held = read_data;
    idle(20);
    check(read_data == held, "read data changed without a read");

    // Writes and reads in the same cycles, with a read one cycle after the
    // write to the same word. A read of the word written in the same cycle is
    // left out because the macro defines no order for it.
    for (int round = 0; round < 400; round++) begin
      logic [6:0] address;
      address = 7'($urandom);
      @(negedge clk);
      bank_wr_valid = 1'b1;
      bank_wr_high = 1'($urandom);
      bank_wr_addr = address;
      bank_wr_data = {$urandom, $urandom};
      read_enable = 1'($urandom);
      read_address = address + 7'($urandom_range(1, 127));
      @(negedge clk);
      bank_wr_valid = 1'($urandom);
      bank_wr_addr = address + 7'($urandom_range(1, 127));
      read_enable = 1'b1;
      read_address = address;
    end
    @(negedge clk);
    bank_wr_valid = 1'b0;
    read_enable = 1'b0;
    idle(6);

    // Test mode zeroes the read data but keeps the array
    @(negedge clk);
    test_mode = 1'b1;
    zero_expected = 1'b1;
    idle(4);
    for (int address = 0; address < WORDS; address += 3) begin
      read_word(7'(address));
      idle(4);
      check(dut.read_data_q == '0, "read register holds data in test mode");
    end
    idle(6);
    zero_expected = 1'b0;
    @(negedge clk);
    test_mode = 1'b0;
    idle(4);
    for (int address = 0; address < WORDS; address += 5) begin
      read_word(7'(address));
      idle(3);
    end
    idle(8);

    check(read_queue.size() == 0, "reads left unanswered");
    $display("checks passed %0d, failed %0d", checks_passed, checks_failed);
    if (checks_failed == 0 && checks_passed > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(100_000_000);
    $display("time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
