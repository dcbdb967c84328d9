// Bank out register with a round-robin pick of the two sub-banks
//
// The out register drives the bank's out pins and holds while out_ready is low.
// A spare register behind it catches the one item granted in a cycle where the
// out register stalls, so the grant to the sub-banks depends only on bank
// registers. The wide part of the out register holds by its clock gates, so the
// out_ready pin reaches only the nine gate enables and the valid and spare flags.
//
// Timing with the sub-bank: an item offered with out_valid in cycle N is granted
// in cycle N (out_ready of that sub-bank high) whenever the spare register is
// empty, and stands in the out register from cycle N + 1 unless the out register
// stalled in cycle N. A read hit thus leaves its sub-bank in cycle 8 and is on
// the bank's out pins in cycle 9. When both sub-banks offer, the one not served
// last goes first.
module slc_bank_out (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire [1:0]    sub_valid,
    output wire [1:0]    sub_ready,
    input  wire [3:0]    sub_kind,
    input  wire [127:0]  sub_hdr,
    input  wire [1023:0] sub_data,

    output reg           out_valid,
    output reg  [1:0]    out_kind,
    output reg  [63:0]   out_hdr,
    output reg  [511:0]  out_data,
    input  wire          out_ready
);

    reg         spare_valid;
    reg [1:0]   spare_kind;
    reg [63:0]  spare_hdr;
    reg [511:0] spare_data;

    // Round-robin pick. The pick and the spare's flag steer 578 bits, so
    // both are kept once per part of the out register.
    reg       last;
    reg [8:0] part_last;
    reg [8:0] part_spare;

    wire pick = sub_valid[1] & (~sub_valid[0] | ~last);

    assign sub_ready = {~spare_valid & pick, ~spare_valid & ~pick};

    wire granted = ~spare_valid & (|sub_valid);

    wire advance = out_ready | ~out_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
            part_spare  <= 9'd0;
            last        <= 1'b0;
            part_last   <= 9'd0;
        end else begin
            if (advance)
                out_valid <= spare_valid | granted;
            spare_valid <= ~advance & (spare_valid | granted);
            part_spare  <= {9{~advance & (spare_valid | granted)}};
            if (granted) begin
                last      <= pick;
                part_last <= {9{pick}};
            end
        end
    end

    // Out register in nine parts, the kind and header, then eight 64-bit
    // words, each with its own spare part
    wire [8:0] part_clk;
    wire [8:0] part_pick = {9{sub_valid[1]}} & (~{9{sub_valid[0]}} | ~part_last);
    wire [8:0] part_load = ~part_spare & {9{|sub_valid}};

    genvar p;
    generate
        for (p = 0; p < 9; p = p + 1) begin : g_part
            slc_clock_gate u_gate (
                .clk         (clk),
                .enable      (advance),
                .test_enable (scan_en),
                .gated_clk   (part_clk[p])
            );
        end
    endgenerate

    // Commands carry the sub-bank number in bit 54 of the memory command
    wire [1:0]  kind   = part_pick[0] ? sub_kind[3:2]   : sub_kind[1:0];
    wire [63:0] hdr    = part_pick[0] ? sub_hdr[127:64] : sub_hdr[63:0];
    wire [63:0] marked = {hdr[63:55], hdr[54] | ((|kind) & part_pick[0]), hdr[53:0]};

    always @(posedge part_clk[0]) begin
        out_kind <= part_spare[0] ? spare_kind : kind;
        out_hdr  <= part_spare[0] ? spare_hdr  : marked;
    end

    always @(posedge clk) begin
        if (part_load[0]) begin
            spare_kind <= kind;
            spare_hdr  <= marked;
        end
    end

    generate
        for (p = 1; p < 9; p = p + 1) begin : g_word
            wire [63:0] word = part_pick[p] ? sub_data[512 + 64*(p-1) +: 64] : sub_data[64*(p-1) +: 64];

            always @(posedge part_clk[p])
                out_data[64*(p-1) +: 64] <= part_spare[p] ? spare_data[64*(p-1) +: 64] : word;

            // The spare copies every granted item
            always @(posedge clk)
                if (part_load[p])
                    spare_data[64*(p-1) +: 64] <= word;
        end
    endgenerate

endmodule
