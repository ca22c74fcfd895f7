// Scan output multiplexer

module fsc_scan_out (
    input  wire       test_mode,
    input  wire [7:0] func_data,
    output wire [7:0] port_data
);

    wire [7:0] chain_tail;

    // Place chain tail buffers
    // The scan stitcher connects the last flop of each chain to a buffer input, which is tied low until then.
    (* keep *)
    sg13g2_buf_1 u_tail_0 (
        .A (1'b0),
        .X (chain_tail[0])
    );

    (* keep *)
    sg13g2_buf_1 u_tail_1 (
        .A (1'b0),
        .X (chain_tail[1])
    );

    (* keep *)
    sg13g2_buf_1 u_tail_2 (
        .A (1'b0),
        .X (chain_tail[2])
    );

    (* keep *)
    sg13g2_buf_1 u_tail_3 (
        .A (1'b0),
        .X (chain_tail[3])
    );

    (* keep *)
    sg13g2_buf_1 u_tail_4 (
        .A (1'b0),
        .X (chain_tail[4])
    );

    (* keep *)
    sg13g2_buf_1 u_tail_5 (
        .A (1'b0),
        .X (chain_tail[5])
    );

    (* keep *)
    sg13g2_buf_1 u_tail_6 (
        .A (1'b0),
        .X (chain_tail[6])
    );

    (* keep *)
    sg13g2_buf_1 u_tail_7 (
        .A (1'b0),
        .X (chain_tail[7])
    );

    // Select chain tails in test mode
    sg13g2_mux2_2 u_mux_0 (
        .A0 (func_data[0]),
        .A1 (chain_tail[0]),
        .S  (test_mode),
        .X  (port_data[0])
    );

    sg13g2_mux2_2 u_mux_1 (
        .A0 (func_data[1]),
        .A1 (chain_tail[1]),
        .S  (test_mode),
        .X  (port_data[1])
    );

    sg13g2_mux2_2 u_mux_2 (
        .A0 (func_data[2]),
        .A1 (chain_tail[2]),
        .S  (test_mode),
        .X  (port_data[2])
    );

    sg13g2_mux2_2 u_mux_3 (
        .A0 (func_data[3]),
        .A1 (chain_tail[3]),
        .S  (test_mode),
        .X  (port_data[3])
    );

    sg13g2_mux2_2 u_mux_4 (
        .A0 (func_data[4]),
        .A1 (chain_tail[4]),
        .S  (test_mode),
        .X  (port_data[4])
    );

    sg13g2_mux2_2 u_mux_5 (
        .A0 (func_data[5]),
        .A1 (chain_tail[5]),
        .S  (test_mode),
        .X  (port_data[5])
    );

    sg13g2_mux2_2 u_mux_6 (
        .A0 (func_data[6]),
        .A1 (chain_tail[6]),
        .S  (test_mode),
        .X  (port_data[6])
    );

    sg13g2_mux2_2 u_mux_7 (
        .A0 (func_data[7]),
        .A1 (chain_tail[7]),
        .S  (test_mode),
        .X  (port_data[7])
    );

endmodule
