// Reciprocal table
module fsc_lane_reciprocal (
  input  wire [7:0]  index,
  output wire [15:0] value
);

  // Build R[v] = (65280 + v/2) / v at elaboration, with R[0] = 0
  function [4095:0] reciprocal_table;
    input integer unused;
    integer v;
    begin
      reciprocal_table = {4096{1'b0}};
      for (v = 1; v < 256; v = v + 1)
        reciprocal_table[v*16 +: 16] = (65280 + (v >> 1)) / v;
    end
  endfunction

  localparam [4095:0] TABLE = reciprocal_table(0);

  assign value = TABLE[index*16 +: 16];

endmodule
