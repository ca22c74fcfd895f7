// Configuration ring driver

`timescale 1ns/1ps

module fsc_ring_driver (
  input  logic ring_clk,
  input  logic ring_out,
  output logic ring_en,
  output logic ring_in
);

  int   updates = 0;
  event update_started;

  initial begin
    ring_en = 1'b0;
    ring_in = 1'b0;
  end

  // Shift a frame in MSB first, read the old one out, then wait out the update
  task automatic access(input bit [55:0] frame_in, output bit [55:0] frame_out);
    @(negedge ring_clk);
    for (int i = 0; i < 56; i++) begin
      ring_en <= 1'b1;
      ring_in <= frame_in[55 - i];
      @(negedge ring_clk);
      frame_out[55 - i] = ring_out;
    end
    ring_en <= 1'b0;
    ring_in <= 1'b0;
    @(posedge ring_clk);
    -> update_started;
    updates++;
    repeat (16) @(posedge ring_clk);
  endtask

  // Start shifting on the coming rising edge, for an access right after a reset
  task automatic access_at_next_edge(input bit [55:0] frame_in, output bit [55:0] frame_out);
    ring_en <= 1'b1;
    ring_in <= frame_in[55];
    @(negedge ring_clk);
    frame_out[55] = ring_out;
    for (int i = 1; i < 56; i++) begin
      ring_en <= 1'b1;
      ring_in <= frame_in[55 - i];
      @(negedge ring_clk);
      frame_out[55 - i] = ring_out;
    end
    ring_en <= 1'b0;
    ring_in <= 1'b0;
    @(posedge ring_clk);
    -> update_started;
    updates++;
    repeat (16) @(posedge ring_clk);
  endtask

endmodule
