// 1024x8 two-port SRAM (port 0 read/write, port 1 read)
module xcor_sram_1024x8 (
  input clk0,
  input csb0,
  input web0,
  input [9:0] addr0,
  input [7:0] din0,
  output [7:0] dout0,
  input clk1,
  input csb1,
  input [9:0] addr1,
  output [7:0] dout1
);

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram (
    .clk0(clk0),
    .csb0(csb0),
    .web0(web0),
    .wmask0(1'b1),
    .addr0(addr0),
    .din0(din0),
    .dout0(dout0),
    .clk1(clk1),
    .csb1(csb1),
    .addr1(addr1),
    .dout1(dout1)
  );

endmodule
