// SEC-DED check bits of a tag entry (44 data bits, 7 check bits)
//
// The code is a Hsiao code: every data column has odd weight (35 columns of
// weight 3, then 9 of weight 5), so the all-zero word is a code word and a
// single error always gives an odd syndrome. The decoder holds the same rows.
module slc_tag_ecc_encode (
    input  wire [43:0] data,
    output wire [6:0]  check
);

    localparam [43:0] ROW0 = 44'hff800007fff;
    localparam [43:0] ROW1 = 44'hff801ff801f;
    localparam [43:0] ROW2 = 44'h1f87e0781e1;
    localparam [43:0] ROW3 = 44'he3b8e388e22;
    localparam [43:0] ROW4 = 44'h6cdb2c93244;
    localparam [43:0] ROW5 = 44'hb56d5525488;
    localparam [43:0] ROW6 = 44'hda769a46910;

    assign check = {^(data & ROW6), ^(data & ROW5), ^(data & ROW4), ^(data & ROW3),
                    ^(data & ROW2), ^(data & ROW1), ^(data & ROW0)};

endmodule
