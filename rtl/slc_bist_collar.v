// March test collar shared by the SRAM wrappers
module slc_bist_collar #(
    parameter WIDTH     = 32,
    parameter ADDR_BITS = 8
) (
    input  wire                 clk,
    input  wire                 bist_mode,
    input  wire                 bist_clear,
    input  wire                 bist_we,
    input  wire                 bist_re,
    input  wire [7:0]           bist_addr,
    input  wire                 bist_bit,
    input  wire [WIDTH-1:0]     read_data,
    output wire [ADDR_BITS-1:0] address,
    output wire                 write,
    output wire                 read,
    output reg                  bist_error
);

    wire in_range;

    generate
        if (ADDR_BITS < 8) begin : g_short
            assign in_range = ~|bist_addr[7:ADDR_BITS];
        end else begin : g_full
            assign in_range = 1'b1;
        end
    endgenerate

    assign address = bist_addr[ADDR_BITS-1:0];
    assign write   = bist_mode & bist_we & in_range;
    assign read    = bist_mode & bist_re & in_range;

    // Expected value, compared when the read data arrives. The compare is
    // registered in groups of 16 bits, so the sticky flag is set a cycle
    // after the compare.
    localparam GROUPS = WIDTH / 16;

    reg              check;
    reg              expected;
    reg [GROUPS-1:0] mismatch;

    always @(posedge clk) begin
        check    <= read;
        expected <= bist_bit;
    end

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_compare
            always @(posedge clk)
                mismatch[g] <= check & |(read_data[16*g +: 16] ^ {16{expected}});
        end
    endgenerate

    always @(posedge clk) begin
        if (bist_clear)
            bist_error <= 1'b0;
        else if (|mismatch)
            bist_error <= 1'b1;
    end

endmodule
