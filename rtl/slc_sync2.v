// Two-flop synchronizer
module slc_sync2 (
    input  wire clk,
    input  wire d,
    output reg  q
);

    reg first;

    always @(posedge clk) begin
        first <= d;
        q     <= first;
    end

endmodule
