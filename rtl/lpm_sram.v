// One 2048x39 single-port SRAM macro.
module lpm_sram (
  input         clk,
  input         enable,
  input         write,
  input  [10:0] address,
  input  [38:0] write_data,
  output [38:0] read_data
);

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
