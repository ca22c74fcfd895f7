// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 128;
  localparam real PERIOD = 40.0;

  logic        clk = 1'b0;
  logic [15:0] host_data = '0;
  wire         host_ready;
  wire         eng_valid;
  wire         eng_sol;
  wire  [23:0] eng_data;
  wire         ring_out;

  // Hold shift mode with reset released and the other clocks low
  fsc_core dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .host_clk   (1'b0),
    .host_valid (1'b0),
    .host_data  (host_data),
    .host_ready (host_ready),
    .eng_clk    (1'b0),
    .eng_stall  (1'b0),
    .eng_valid  (eng_valid),
    .eng_sol    (eng_sol),
    .eng_data   (eng_data),
    .ring_clk   (1'b0),
    .ring_en    (1'b0),
    .ring_in    (1'b0),
    .ring_out   (ring_out)
  );

  int   chain_in[CHAINS];
  int   chain_out[CHAINS];
  int   chain_length[CHAINS];
  int   cycles;
  bit   pattern[CHAINS][];
  logic seen[CHAINS][];

  // Read the chains from the plusargs
  task automatic read_chains();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_in=%%d", chain), chain_in[chain])
          || !$value$plusargs($sformatf("chain%0d_out=%%d", chain), chain_out[chain])
          || !$value$plusargs($sformatf("chain%0d_length=%%d", chain), chain_length[chain])) begin
        $display("SCAN SHIFT FAIL: chain %0d is missing from the plusargs", chain);
        $fatal(1, "scan shift: no chain list");
      end
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    cycles = longest + EXTRA;
  endtask

  // Fill each chain's pattern from its own 16-bit LFSR
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hace1 ^ (16'(chain) * 16'h1f35);
      pattern[chain] = new[cycles];
      seen[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endtask

  // Find the delay, in rising edges, at which the output repeats the input
  function automatic int measured_delay(int chain);
    for (int delay = 1; delay < cycles - EXTRA / 2; delay++) begin
      bit fits;
      fits = 1'b1;
      for (int cycle = delay - 1; cycle < cycles; cycle++)
        if (seen[chain][cycle] !== logic'(pattern[chain][cycle - delay + 1])) begin
          fits = 1'b0;
          break;
        end
      if (fits)
        return delay;
    end
    return -1;
  endfunction

  int failures = 0;

  initial begin
    read_chains();
    make_patterns();
    $display("scan shift: %0d chains, shifting %0d cycles at %0.1f ns", CHAINS, cycles, PERIOD);

    // Drive each bit ahead of a rising edge and sample after it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        host_data[chain_in[chain]] = pattern[chain][cycle];
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = eng_data[chain_out[chain]];
      if (cycle % 200 == 199)
        $display("scan shift: %0d of %0d cycles", cycle + 1, cycles);
    end

    // Check every chain against its length
    // The first bit driven must appear after exactly as many rising edges
    // as the chain holds flops, and every later bit must follow it.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int first_known;
      int delay;
      length = chain_length[chain];
      first_known = -1;
      delay = measured_delay(chain);
      for (int cycle = 0; cycle < cycles; cycle++)
        if (!$isunknown(seen[chain][cycle])) begin
          first_known = cycle;
          break;
        end
      if (delay == length) begin
        $display("scan shift: chain %0d host_data[%0d] to eng_data[%0d] passes, %0d edges, first known output after %0d",
                 chain, chain_in[chain], chain_out[chain], delay, first_known + 1);
      end else begin
        failures++;
        $display("scan shift: chain %0d host_data[%0d] to eng_data[%0d] FAILS: length %0d, measured delay %0d, first known output after %0d edges",
                 chain, chain_in[chain], chain_out[chain], length, delay, first_known + 1);
      end
    end

    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains did not shift their pattern through in their length", failures, CHAINS);
      $fatal(1, "scan shift: chain failure");
    end
    $display("SCAN SHIFT PASS: all %0d chains shifted their pattern through in exactly their length", CHAINS);
    $finish;
  end

endmodule
