`timescale 1ns/1ps

// A probe is bound to every staging bank and metadata buffer model by module name, so that RTL and
// netlist runs alike show the macro pins to the bench. Only the extra bench of the sign-off
// configuration compiles this file, because the bench proper sees the ports only.
module ogu_tb_macro_probe #(
  parameter bit STAGING = 1'b1
) (
  input       clk,
  input       ce_in,
  input       we_in,
  input [7:0] addr_in
);
  int macro = -1;

  initial macro = ogu_tb_macros::add_macro();

  always @(posedge clk) begin
    ogu_tb_macros::access_t access;
    if (ce_in !== 1'b0) begin
      access.stamp = $realtime;
      access.macro = macro;
      access.write = we_in === 1'b1;
      access.unknown = $isunknown({ce_in, we_in, addr_in});
      access.address = int'(addr_in);
      if (STAGING) ogu_tb_macros::staging.push_back(access);
      else ogu_tb_macros::metadata.push_back(access);
    end
  end
endmodule

bind fakeram_256x128 ogu_tb_macro_probe #(1'b1) ogu_tb_probe (
  .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in)
);
bind fakeram7_128x64 ogu_tb_macro_probe #(1'b0) ogu_tb_probe (
  .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in({1'b0, addr_in})
);
