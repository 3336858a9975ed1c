// Shifts a pseudo-random pattern through every scan chain of the netlist and checks it at scan_out.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam CHAINS = 16;
  localparam PERIOD = 10.0;

  // Chain lengths and inversions, written from the netlist by the shift script
  integer length [0:CHAINS-1];
  reg     invert [0:CHAINS-1];
  integer cycles;
  `include "chains.vh"

  reg clk = 1'b0;
  reg axi_clk = 1'b0;
  reg rst_n = 1'b1;
  reg axi_rst_n = 1'b1;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  ogu dut (
    .clk       (clk),
    .axi_clk   (axi_clk),
    .rst_n     (rst_n),
    .axi_rst_n (axi_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  reg [CHAINS-1:0] applied [0:8191];
  reg [31:0] lfsr [0:CHAINS-1];
  integer chain;
  integer cycle;
  integer checked [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer failures;
  reg expected;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 32'h1234_5679 + 32'h0101_0101 * chain;
      checked[chain] = 0;
      errors[chain] = 0;
    end
    if (cycles > 8192) begin
      $display("SCAN FAIL: %0d cycles exceed the bench's history", cycles);
      $finish;
    end

    // Both clocks run at the shift rate in phase. Inputs change and outputs are sampled while the clocks are low.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      applied[cycle] = scan_in;
      #(PERIOD / 2);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      axi_clk = 1'b0;
      #(PERIOD / 4);

      // After edge cycle+1 the last flop of a chain of n holds the bit applied before edge cycle+2-n
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle + 1 >= length[chain]) begin
          expected = applied[cycle + 1 - length[chain]][chain] ^ invert[chain];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors[chain] = errors[chain] + 1;
          end
        end
      end
    end

    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %2d: %4d flops, %s, %4d bits checked, %0d wrong", chain, length[chain],
               invert[chain] ? "inverted" : "upright", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < 64)
        failures = failures + 1;
    end
    if (failures == 0)
      $display("SCAN PASS: %0d chains shifted %0d cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains wrong", failures, CHAINS);
    $finish;
  end

endmodule
