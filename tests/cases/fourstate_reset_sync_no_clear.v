// Reset synchronizer without its asynchronous clear

module fsc_reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    input  wire test_rst_n,
    output wire rst_n
);

    reg meta;
    reg stable;

    // Leave out the clear, so the synchronizer powers up unknown and never asserts its reset
    always @(posedge clk) begin
        meta <= 1'b1;
        stable <= meta;
    end

    sg13g2_mux2_1 u_bypass (
        .A0 (stable),
        .A1 (test_rst_n),
        .S  (test_mode),
        .X  (rst_n)
    );

endmodule
