// SEEDED VALUES
// Every value comes from a hash of its seed and index, so two runs with the
// same seed see the same data whatever else they do.
function automatic logic [63:0] mix(input logic [63:0] seed, input logic [63:0] index);
  logic [63:0] value;
  value = seed * 64'h9e37_79b9_7f4a_7c15 + index;
  value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
  value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
  return value ^ (value >> 31);
endfunction

// SCAN STEPS
// Each scan_clk cycle strobes scan_out, drives scan_in, then gives the
// rising and the falling edge. Falling-edge flops lead their chain, so a bit
// still moves one flop a cycle.
int shift_cycles = 4096;

//
// The resets stay as they were when the shift began, through its last
// cycle: the shift-mode constraints hold them at one value, which the
// bench's protocol must bear out (it shifts with them asserted and with
// them released). With +reset_in_shift, the receive reset changes in the
// ninth cycle of each shift, so that this check is seen to fail.
task automatic shift(input string phase, input logic [63:0] pattern_seed);
  string text_in [CHAINS];
  string text_out [CHAINS];
  logic [CHAINS-1:0] value;
  logic [63:0] random;
  logic [2:0] resets_at_start;
  int reset_changes;
  resets_at_start = reset_state();
  reset_changes = 0;
  for (int cycle = 0; cycle < shift_cycles; cycle++) begin
    if (cycle == 8 && $test$plusargs("reset_in_shift")) begin
      rx_rst_n = !rx_rst_n;
    end
    if (reset_state() !== resets_at_start) begin
      reset_changes++;
    end
    value = scan_out;
    #1000;
    for (int chain = 0; chain < CHAINS; chain++) begin
      random = mix(pattern_seed, 64'h6_0000_0000 + 64'(chain) * 64'h1_0000 + 64'(cycle));
      scan_in[chain] = random[0];
      text_in[chain] = {text_in[chain], scan_in[chain] ? "1" : "0"};
      text_out[chain] = {text_out[chain], value[chain] ? "1" : "0"};
    end
    #1500;
    scan_clk = 1'b1;
    #5000;
    scan_clk = 1'b0;
    #2500;
  end
  if (reset_state() !== resets_at_start) begin
    reset_changes++;
  end
  check(reset_changes == 0, $sformatf("resets static through shift %s (%0d cycles with a change)", phase, reset_changes));
  for (int chain = 0; chain < CHAINS; chain++) begin
    $display("SCAN %s %0d IN %s", phase, chain, text_in[chain]);
    $display("SCAN %s %0d OUT %s", phase, chain, text_out[chain]);
  end
endtask

// One scan_clk cycle, both edges, with scan_en low
task automatic capture();
  #1000;
  scan_en = 1'b0;
  #1500;
  scan_clk = 1'b1;
  #5000;
  scan_clk = 1'b0;
  #2500;
  scan_en = 1'b1;
endtask
