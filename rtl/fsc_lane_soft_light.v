// Soft-light table
module fsc_lane_soft_light (
  input  wire [7:0] index,
  output wire [5:0] value
);

  // Return the floor square root of a small integer
  function integer floor_sqrt;
    input integer n;
    integer root;
    begin
      root = 0;
      while ((root + 1) * (root + 1) <= n)
        root = root + 1;
      floor_sqrt = root;
    end
  endfunction

  // Build D[v] - v at elaboration; it never exceeds 63
  function [1535:0] excess_table;
    input integer unused;
    integer v;
    integer d;
    begin
      excess_table = {1536{1'b0}};
      for (v = 0; v < 256; v = v + 1) begin
        if (v <= 63)
          d = (16 * v * v * v - 3060 * v * v + 260100 * v) / 65025;
        else
          d = floor_sqrt(255 * v);
        excess_table[v*6 +: 6] = d - v;
      end
    end
  endfunction

  localparam [1535:0] TABLE = excess_table(0);

  assign value = TABLE[index*6 +: 6];

endmodule
