// Clock multiplexer

module fsc_clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

    // Instantiate the cell so synthesis keeps one known arc per clock
    sg13g2_mux2_2 u_cell (
        .A0 (clk0),
        .A1 (clk1),
        .S  (select),
        .X  (clk_out)
    );

endmodule
