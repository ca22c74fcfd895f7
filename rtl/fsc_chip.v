// Chip top with pad ring

module fsc_chip (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        host_clk,
    input  wire        host_valid,
    input  wire [15:0] host_data,
    output wire        host_ready,
    input  wire        eng_clk,
    input  wire        eng_stall,
    output wire        eng_valid,
    output wire        eng_sol,
    output wire [23:0] eng_data,
    input  wire        ring_clk,
    input  wire        ring_en,
    input  wire        ring_in,
    output wire        ring_out
);

    wire        clk_core;
    wire        rst_n_core;
    wire        test_mode_core;
    wire        scan_en_core;
    wire        host_clk_core;
    wire        host_valid_core;
    wire [15:0] host_data_core;
    wire        host_ready_core;
    wire        eng_clk_core;
    wire        eng_stall_core;
    wire        eng_valid_core;
    wire        eng_sol_core;
    wire [23:0] eng_data_core;
    wire        ring_clk_core;
    wire        ring_en_core;
    wire        ring_in_core;
    wire        ring_out_core;

    // Supply pins of every pad join through the pad ring abutment, so they stay open here.

    // Connect west pads
    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (rst_n_core)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_core)
    );

    sg13g2_IOPadIn u_pad_clk (
        .pad (clk),
        .p2c (clk_core)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_west ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_west ();

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (scan_en_core)
    );

    // Connect south pads
    sg13g2_IOPadIn u_pad_host_data_15 (
        .pad (host_data[15]),
        .p2c (host_data_core[15])
    );

    sg13g2_IOPadIn u_pad_host_data_14 (
        .pad (host_data[14]),
        .p2c (host_data_core[14])
    );

    sg13g2_IOPadIn u_pad_host_data_13 (
        .pad (host_data[13]),
        .p2c (host_data_core[13])
    );

    sg13g2_IOPadIn u_pad_host_data_12 (
        .pad (host_data[12]),
        .p2c (host_data_core[12])
    );

    sg13g2_IOPadIn u_pad_host_data_11 (
        .pad (host_data[11]),
        .p2c (host_data_core[11])
    );

    sg13g2_IOPadIn u_pad_host_data_10 (
        .pad (host_data[10]),
        .p2c (host_data_core[10])
    );

    sg13g2_IOPadIn u_pad_host_data_9 (
        .pad (host_data[9]),
        .p2c (host_data_core[9])
    );

    sg13g2_IOPadIn u_pad_host_data_8 (
        .pad (host_data[8]),
        .p2c (host_data_core[8])
    );

    sg13g2_IOPadIn u_pad_host_valid (
        .pad (host_valid),
        .p2c (host_valid_core)
    );

    sg13g2_IOPadIn u_pad_host_clk (
        .pad (host_clk),
        .p2c (host_clk_core)
    );

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_south ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_south ();

    sg13g2_IOPadOut16mA u_pad_host_ready (
        .pad (host_ready),
        .c2p (host_ready_core)
    );

    sg13g2_IOPadIn u_pad_host_data_7 (
        .pad (host_data[7]),
        .p2c (host_data_core[7])
    );

    sg13g2_IOPadIn u_pad_host_data_6 (
        .pad (host_data[6]),
        .p2c (host_data_core[6])
    );

    sg13g2_IOPadIn u_pad_host_data_5 (
        .pad (host_data[5]),
        .p2c (host_data_core[5])
    );

    sg13g2_IOPadIn u_pad_host_data_4 (
        .pad (host_data[4]),
        .p2c (host_data_core[4])
    );

    sg13g2_IOPadIn u_pad_host_data_3 (
        .pad (host_data[3]),
        .p2c (host_data_core[3])
    );

    sg13g2_IOPadIn u_pad_host_data_2 (
        .pad (host_data[2]),
        .p2c (host_data_core[2])
    );

    sg13g2_IOPadIn u_pad_host_data_1 (
        .pad (host_data[1]),
        .p2c (host_data_core[1])
    );

    sg13g2_IOPadIn u_pad_host_data_0 (
        .pad (host_data[0]),
        .p2c (host_data_core[0])
    );

    // Connect north pads
    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_north_0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();

    sg13g2_IOPadOut16mA u_pad_eng_data_23 (
        .pad (eng_data[23]),
        .c2p (eng_data_core[23])
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_22 (
        .pad (eng_data[22]),
        .c2p (eng_data_core[22])
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_21 (
        .pad (eng_data[21]),
        .c2p (eng_data_core[21])
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_20 (
        .pad (eng_data[20]),
        .c2p (eng_data_core[20])
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_19 (
        .pad (eng_data[19]),
        .c2p (eng_data_core[19])
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_18 (
        .pad (eng_data[18]),
        .c2p (eng_data_core[18])
    );

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_north_1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();

    sg13g2_IOPadOut16mA u_pad_eng_data_17 (
        .pad (eng_data[17]),
        .c2p (eng_data_core[17])
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_16 (
        .pad (eng_data[16]),
        .c2p (eng_data_core[16])
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_15 (
        .pad (eng_data[15]),
        .c2p (eng_data_core[15])
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_14 (
        .pad (eng_data[14]),
        .c2p (eng_data_core[14])
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_13 (
        .pad (eng_data[13]),
        .c2p (eng_data_core[13])
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_12 (
        .pad (eng_data[12]),
        .c2p (eng_data_core[12])
    );

    sg13g2_IOPadOut16mA u_pad_eng_valid (
        .pad (eng_valid),
        .c2p (eng_valid_core)
    );

    sg13g2_IOPadOut16mA u_pad_eng_sol (
        .pad (eng_sol),
        .c2p (eng_sol_core)
    );

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_north ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_north ();

    sg13g2_IOPadIn u_pad_eng_clk (
        .pad (eng_clk),
        .p2c (eng_clk_core)
    );

    sg13g2_IOPadIn u_pad_eng_stall (
        .pad (eng_stall),
        .p2c (eng_stall_core)
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_11 (
        .pad (eng_data[11]),
        .c2p (eng_data_core[11])
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_10 (
        .pad (eng_data[10]),
        .c2p (eng_data_core[10])
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_9 (
        .pad (eng_data[9]),
        .c2p (eng_data_core[9])
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_8 (
        .pad (eng_data[8]),
        .c2p (eng_data_core[8])
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_7 (
        .pad (eng_data[7]),
        .c2p (eng_data_core[7])
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_6 (
        .pad (eng_data[6]),
        .c2p (eng_data_core[6])
    );

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_north_2 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_north_2 ();

    sg13g2_IOPadOut16mA u_pad_eng_data_5 (
        .pad (eng_data[5]),
        .c2p (eng_data_core[5])
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_4 (
        .pad (eng_data[4]),
        .c2p (eng_data_core[4])
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_3 (
        .pad (eng_data[3]),
        .c2p (eng_data_core[3])
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_2 (
        .pad (eng_data[2]),
        .c2p (eng_data_core[2])
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_1 (
        .pad (eng_data[1]),
        .c2p (eng_data_core[1])
    );

    sg13g2_IOPadOut16mA u_pad_eng_data_0 (
        .pad (eng_data[0]),
        .c2p (eng_data_core[0])
    );

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_north_3 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_north_3 ();

    // Connect east pads
    sg13g2_IOPadIn u_pad_ring_en (
        .pad (ring_en),
        .p2c (ring_en_core)
    );

    sg13g2_IOPadIn u_pad_ring_in (
        .pad (ring_in),
        .p2c (ring_in_core)
    );

    sg13g2_IOPadIn u_pad_ring_clk (
        .pad (ring_clk),
        .p2c (ring_clk_core)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_east ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_east ();

    sg13g2_IOPadOut16mA u_pad_ring_out (
        .pad (ring_out),
        .c2p (ring_out_core)
    );

    // Instantiate core
    fsc_core u_core (
        .clk        (clk_core),
        .rst_n      (rst_n_core),
        .test_mode  (test_mode_core),
        .scan_en    (scan_en_core),
        .host_clk   (host_clk_core),
        .host_valid (host_valid_core),
        .host_data  (host_data_core),
        .host_ready (host_ready_core),
        .eng_clk    (eng_clk_core),
        .eng_stall  (eng_stall_core),
        .eng_valid  (eng_valid_core),
        .eng_sol    (eng_sol_core),
        .eng_data   (eng_data_core),
        .ring_clk   (ring_clk_core),
        .ring_en    (ring_en_core),
        .ring_in    (ring_in_core),
        .ring_out   (ring_out_core)
    );

endmodule
