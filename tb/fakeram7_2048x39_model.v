// Behavioural model of the fakeram7_2048x39 macro for RTL and netlist simulation.
module fakeram7_2048x39 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [10:0] addr_in,
  input      [38:0] wd_in,
  output reg [38:0] rd_out
);

  reg [38:0] memory [0:2047];

  integer index;

  always @(posedge clk) begin
    // An unknown enable, write or address during a possible access spoils the
    // whole array, as the kit's model does, so that the X check catches it.
    if (ce_in !== 1'b0 && we_in !== 1'b0 && (^{ce_in, we_in, addr_in} === 1'bx)) begin
      for (index = 0; index < 2048; index = index + 1)
        memory[index] <= {39{1'bx}};
    end
    // The kit's model ORs the write data into the old word, which breaks every
    // link swap, so this one replaces the word.
    else if (ce_in & we_in) begin
      memory[addr_in] <= wd_in;
    end

    // READ PORT
    if (ce_in === 1'b1 && we_in === 1'b0)
      rd_out <= memory[addr_in];
    else
      rd_out <= {39{1'bx}};
  end

endmodule
