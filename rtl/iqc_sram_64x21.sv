// 64-word by 21-bit single-port SRAM (fakeram7_64x21)
module iqc_sram_64x21 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [20:0] wd,
  output logic [20:0] rd
);

  fakeram7_64x21 u_ram (
    .rd_out  (rd),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
