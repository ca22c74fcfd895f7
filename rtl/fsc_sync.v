// Bit synchronizer

module fsc_sync #(
    parameter RESET_VALUE = 0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    (* async_reg = "true" *)
    reg meta;
    (* async_reg = "true" *)
    reg stable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= RESET_VALUE[0];
            stable <= RESET_VALUE[0];
        end else begin
            meta <= d;
            stable <= meta;
        end
    end

    assign q = stable;

endmodule
