// 16-bit Fibonacci LFSR, x^16 + x^14 + x^13 + x^11 + 1, stepped every cycle
module slc_lfsr #(
    parameter [15:0] SEED = 16'hACE1
) (
    input  wire        clk,
    input  wire        rst_n,
    output reg  [15:0] value
);

    wire feedback = value[15] ^ value[13] ^ value[12] ^ value[10];

    always @(posedge clk) begin
        if (!rst_n)
            value <= SEED;
        else
            value <= {value[14:0], feedback};
    end

endmodule
