// SEC-DED correction of a tag code word {check[6:0], data[43:0]} from its syndrome
//
// The syndrome (check bits read, exclusive-or the check bits of the data read)
// is computed a cycle earlier from the array output, so only the column match
// and the flip remain here. A single error, in a data or a check bit, is
// corrected in the returned word. A word with an uncorrectable error is
// returned as read.
module slc_tag_ecc_decode (
    input  wire [50:0] word,
    input  wire [6:0]  syndrome,
    output wire [50:0] corrected,
    output wire        fixed,
    output wire        uncorrectable
);

    localparam [43:0] ROW0 = 44'hff800007fff;
    localparam [43:0] ROW1 = 44'hff801ff801f;
    localparam [43:0] ROW2 = 44'h1f87e0781e1;
    localparam [43:0] ROW3 = 44'he3b8e388e22;
    localparam [43:0] ROW4 = 44'h6cdb2c93244;
    localparam [43:0] ROW5 = 44'hb56d5525488;
    localparam [43:0] ROW6 = 44'hda769a46910;

    // Data bit flips
    wire [43:0] flip;

    genvar i;
    generate
        for (i = 0; i < 44; i = i + 1) begin : g_column
            assign flip[i] = (syndrome == {ROW6[i], ROW5[i], ROW4[i], ROW3[i],
                                           ROW2[i], ROW1[i], ROW0[i]});
        end
    endgenerate

    // Check bit flips have a syndrome of weight one
    wire [6:0] check_flip;

    generate
        for (i = 0; i < 7; i = i + 1) begin : g_check
            assign check_flip[i] = (syndrome == (7'd1 << i));
        end
    endgenerate

    assign fixed         = |flip | |check_flip;
    assign uncorrectable = (|syndrome) & ~fixed;
    assign corrected     = word ^ {check_flip, flip};

endmodule
