// (72,64) SEC-DED correction of one data word from its syndrome
//
// The syndrome (check bits read, exclusive-or the check bits of the data read)
// is computed a cycle earlier from the array output. A word with an
// uncorrectable error is returned as read.
module slc_data_ecc_decode (
    input  wire [63:0] data,
    input  wire [7:0]  syndrome,
    output wire [63:0] corrected,
    output wire [7:0]  flipped_bytes,
    output wire        fixed,
    output wire        uncorrectable
);

    localparam [63:0] ROW0 = 64'hff000000001fffff;
    localparam [63:0] ROW1 = 64'hff00000fffe0003f;
    localparam [63:0] ROW2 = 64'hff003ff003e007c1;
    localparam [63:0] ROW3 = 64'h0f0fc0f03c207842;
    localparam [63:0] ROW4 = 64'h7171c711c4438884;
    localparam [63:0] ROW5 = 64'h92b65926488c9108;
    localparam [63:0] ROW6 = 64'ha4daaa4a91152210;
    localparam [63:0] ROW7 = 64'h48ed348d221a4420;

    wire [63:0] flip;

    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : g_column
            assign flip[i] = (syndrome == {ROW7[i], ROW6[i], ROW5[i], ROW4[i],
                                           ROW3[i], ROW2[i], ROW1[i], ROW0[i]});
        end

        for (i = 0; i < 8; i = i + 1) begin : g_byte
            assign flipped_bytes[i] = |flip[8*i +: 8];
        end
    endgenerate

    // A flipped check bit leaves the data alone but still counts as corrected
    wire check_only = (syndrome == 8'h01) | (syndrome == 8'h02) | (syndrome == 8'h04) |
                      (syndrome == 8'h08) | (syndrome == 8'h10) | (syndrome == 8'h20) |
                      (syndrome == 8'h40) | (syndrome == 8'h80);

    assign fixed         = |flip | check_only;
    assign uncorrectable = (|syndrome) & ~fixed;
    assign corrected     = data ^ flip;

endmodule
