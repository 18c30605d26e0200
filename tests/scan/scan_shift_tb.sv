`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int COMPARED_BITS = 256;
  localparam real SHIFT_PERIOD = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic [3:0] ing_valid = '0;
  logic [4:0] ing_client = '0;
  logic [263:0] ing_block = '0;
  logic egr_credit = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [7:0] scan_in = '0;

  wire egr_valid;
  wire [512:0] egr_block;
  wire [15:0] egr_crc;
  wire [4:0] egr_client;
  wire egr_last;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [7:0] scan_out;

  tcx dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ing_valid(ing_valid),
    .ing_client(ing_client),
    .ing_block(ing_block),
    .egr_valid(egr_valid),
    .egr_block(egr_block),
    .egr_crc(egr_crc),
    .egr_client(egr_client),
    .egr_last(egr_last),
    .egr_credit(egr_credit),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // tester clocks, the ring clock a quarter period behind
  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(SHIFT_PERIOD / 4.0);
    forever #(SHIFT_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  int length[CHAINS];
  int mismatches[CHAINS];
  int first_mismatch[CHAINS];
  bit done[CHAINS];

  // one xorshift stream a chain, so that a shorter or longer chain cannot
  // repeat the expected bits
  function automatic bit [31:0] next_state(input bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Each stage holds the complement of its scan input, so a bit shifted in
  // comes out inverted when the chain length is odd. The output is sampled at
  // the falling edge, before the next bit is driven.
  task automatic shift_chain(input int chain);
    bit pattern[$];
    bit [31:0] state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
    bit invert = length[chain] % 2;
    int total = length[chain] + COMPARED_BITS;
    logic observed;
    for (int cycle = 0; cycle < total; cycle++) begin
      if (chain < 7) @(negedge clk);
      else @(negedge ring_clk);
      if (cycle >= length[chain]) begin
        observed = scan_out[chain];
        if (observed !== (pattern[cycle - length[chain]] ^ invert)) begin
          if (mismatches[chain] == 0) first_mismatch[chain] = cycle - length[chain];
          mismatches[chain]++;
        end
      end
      state = next_state(state);
      pattern.push_back(state[0]);
      scan_in[chain] = state[0];
    end
    done[chain] = 1'b1;
  endtask

  initial begin
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN CHECK FAIL: no length for chain %0d", chain);
        $error("scan check has no chain lengths");
        $finish;
      end
      mismatches[chain] = 0;
      done[chain] = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait (done.and());
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("scan check: chain %0d, %0d flops on %s, %0d bits out after exactly %0d shifts", chain, length[chain],
                 chain < 7 ? "clk" : "ring_clk", COMPARED_BITS, length[chain]);
      end else begin
        $display("scan check: chain %0d, %0d flops on %s, %0d of %0d bits wrong, the first bit %0d", chain, length[chain],
                 chain < 7 ? "clk" : "ring_clk", mismatches[chain], COMPARED_BITS, first_mismatch[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN CHECK PASS: 8 of 8 chains shift bit for bit");
    end else begin
      $display("SCAN CHECK FAIL: %0d of 8 chains wrong", failed);
      $error("scan check failed");
    end
    $finish;
  end

  initial begin
    #(SHIFT_PERIOD * 4000);
    $display("SCAN CHECK FAIL: time-out at %0.1f ns", $realtime);
    $error("scan check timed out");
    $finish;
  end

endmodule
