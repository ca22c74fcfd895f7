// Reset synchronizer

module fsc_reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    input  wire test_rst_n,
    output wire rst_n
);

    (* async_reg = "true" *)
    reg meta;
    (* async_reg = "true" *)
    reg stable;

    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            meta <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta <= 1'b1;
            stable <= meta;
        end
    end

    // Bypass in test mode so the scan tester controls every reset
    // A kit cell keeps the bypass as one mux, so that in func mode the raw
    // reset reaches nothing past the synchronizer.
    sg13g2_mux2_1 u_bypass (
        .A0 (stable),
        .A1 (test_rst_n),
        .S  (test_mode),
        .X  (rst_n)
    );

endmodule
