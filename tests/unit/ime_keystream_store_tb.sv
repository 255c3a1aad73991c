`timescale 1ns / 1ps

module ime_keystream_store_tb;

  localparam int CONTEXTS = 4;
  localparam int INDICES = 5;
  localparam int RANDOM_WRITES = 2000;
  localparam int READS_PER_CHECK = CONTEXTS * 9;
  localparam int FULL_CHECKS = 6 + RANDOM_WRITES / 50;

  // DUT

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         write;
  logic [1:0]   write_context;
  logic [2:0]   write_index;
  logic [127:0] write_data;
  logic [1:0]   read_context;
  logic [2:0]   read_word;
  logic [63:0]  read_data;
  logic [1:0]   mask_context;
  logic [63:0]  mask_data;

  ime_keystream_store dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write         (write),
    .write_context (write_context),
    .write_index   (write_index),
    .write_data    (write_data),
    .read_context  (read_context),
    .read_word     (read_word),
    .read_data     (read_data),
    .mask_context  (mask_context),
    .mask_data     (mask_data)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  int errors;
  int reads_checked;
  bit sequence_done;

  // REFERENCE CONTENTS

  // Index 4 is the tag mask, only its low 64 bits are stored
  logic [127:0] contents [CONTEXTS][INDICES];

  task automatic clear_contents();
    for (int line_context = 0; line_context < CONTEXTS; line_context++) begin
      for (int index = 0; index < INDICES; index++) contents[line_context][index] = '0;
    end
  endtask

  task automatic fill_contents(input logic [127:0] value);
    for (int line_context = 0; line_context < CONTEXTS; line_context++) begin
      for (int index = 0; index < INDICES; index++) begin
        contents[line_context][index] = (index == 4) ? {64'b0, value[63:0]} : value;
      end
    end
  endtask

  // Reads are combinational, so every address is checked between two edges
  task automatic check_all(input string when);
    for (int line_context = 0; line_context < CONTEXTS; line_context++) begin
      for (int word = 0; word < 8; word++) begin
        logic [127:0] block;
        logic [63:0]  expected_word;
        read_context = line_context[1:0];
        read_word    = word[2:0];
        #0.01;
        block         = contents[line_context][word / 2];
        expected_word = word[0] ? block[127:64] : block[63:0];
        reads_checked++;
        if (read_data !== expected_word) begin
          errors++;
          $display("%s: context %0d word %0d = %016h, expected %016h", when, line_context, word, read_data, expected_word);
        end
      end

      mask_context = line_context[1:0];
      #0.01;
      reads_checked++;
      if (mask_data !== contents[line_context][4][63:0]) begin
        errors++;
        $display("%s: context %0d mask = %016h, expected %016h", when, line_context, mask_data, contents[line_context][4][63:0]);
      end
    end
  endtask

  task automatic write_block(input int line_context, input int index, input logic [127:0] data);
    @(negedge clk);
    write         = 1'b1;
    write_context = line_context[1:0];
    write_index   = index[2:0];
    write_data    = data;
    @(negedge clk);
    write         = 1'b0;
    write_data    = {$urandom, $urandom, $urandom, $urandom};
    contents[line_context][index] = (index == 4) ? {64'b0, data[63:0]} : data;
  endtask

  // SEQUENCE

  initial begin
    errors        = 0;
    reads_checked = 0;
    rst_n         = 1'b0;
    scan_en       = 1'b0;
    write         = 1'b0;
    write_context = '0;
    write_index   = '0;
    write_data    = '1;
    read_context  = '0;
    read_word     = '0;
    mask_context  = '0;

    // Reset with a write pending and ones on the data bus
    write = 1'b1;
    repeat (2) @(negedge clk);
    write = 1'b0;
    rst_n = 1'b1;
    clear_contents();
    @(negedge clk);
    check_all("after reset");

    // Every block once, in order
    for (int line_context = 0; line_context < CONTEXTS; line_context++) begin
      for (int index = 0; index < INDICES; index++) begin
        write_block(line_context, index, {$urandom, $urandom, $urandom, $urandom});
      end
    end
    check_all("after ordered writes");

    // Random writes, idle cycles with a live bus between them
    for (int count = 0; count < RANDOM_WRITES; count++) begin
      write_block($urandom_range(0, CONTEXTS - 1), $urandom_range(0, INDICES - 1), {$urandom, $urandom, $urandom, $urandom});
      if ($urandom_range(0, 3) == 0) begin
        write_context = 2'($urandom);
        write_index   = 3'($urandom);
        @(negedge clk);
      end
      if (count % 50 == 0) check_all("during random writes");
    end
    check_all("after random writes");

    // Index values 5 to 7 write nothing
    for (int index = 5; index < 8; index++) begin
      @(negedge clk);
      write         = 1'b1;
      write_context = 2'($urandom);
      write_index   = index[2:0];
      write_data    = {$urandom, $urandom, $urandom, $urandom};
      @(negedge clk);
      write = 1'b0;
    end
    check_all("after unused indices");

    // Scan enable opens every gate, so every block takes the bus value
    write_data = {$urandom, $urandom, $urandom, $urandom};
    scan_en    = 1'b1;
    @(negedge clk);
    scan_en = 1'b0;
    fill_contents(write_data);
    check_all("after one scan_en cycle");

    // Reset in the middle of traffic clears everything
    for (int count = 0; count < 20; count++) begin
      write_block($urandom_range(0, CONTEXTS - 1), $urandom_range(0, INDICES - 1), {$urandom, $urandom, $urandom, $urandom});
    end
    @(negedge clk);
    rst_n      = 1'b0;
    write      = 1'b1;
    write_data = '1;
    @(negedge clk);
    rst_n = 1'b1;
    write = 1'b0;
    clear_contents();
    check_all("after second reset");

    sequence_done = 1'b1;
    $finish;
  end

  initial begin
    #100000;
    $display("timeout");
    $finish;
  end

  // Verdict printed last, after the simulator's own finish message
  final begin
    $display("%0d reads checked, %0d errors", reads_checked, errors);
    if (sequence_done && errors == 0 && reads_checked == READS_PER_CHECK * FULL_CHECKS) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

endmodule
