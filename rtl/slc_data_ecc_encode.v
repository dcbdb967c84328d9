// (72,64) SEC-DED check bits of one data word
//
// Hsiao code with odd-weight columns (56 of weight 3, then 8 of weight 5); the
// decoder holds the same rows.
module slc_data_ecc_encode (
    input  wire [63:0] data,
    output wire [7:0]  check
);

    localparam [63:0] ROW0 = 64'hff000000001fffff;
    localparam [63:0] ROW1 = 64'hff00000fffe0003f;
    localparam [63:0] ROW2 = 64'hff003ff003e007c1;
    localparam [63:0] ROW3 = 64'h0f0fc0f03c207842;
    localparam [63:0] ROW4 = 64'h7171c711c4438884;
    localparam [63:0] ROW5 = 64'h92b65926488c9108;
    localparam [63:0] ROW6 = 64'ha4daaa4a91152210;
    localparam [63:0] ROW7 = 64'h48ed348d221a4420;

    assign check = {^(data & ROW7), ^(data & ROW6), ^(data & ROW5), ^(data & ROW4),
                    ^(data & ROW3), ^(data & ROW2), ^(data & ROW1), ^(data & ROW0)};

endmodule
