// Two-entry skid buffer on one bank's out path, with a registered ready
module slc_egress_skid (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         in_valid,
    input  wire [1:0]   in_kind,
    input  wire [56:0]  in_hdr,
    input  wire [511:0] in_data,
    output reg          in_ready,

    output wire         head_valid,
    output wire [1:0]   head_kind,
    output wire [56:0]  head_hdr,
    output wire [511:0] head_data,
    input  wire         head_take,

    output wire         busy
);

    localparam WIDTH = 2 + 57 + 512;

    // Held entries, slot0 is the older one
    reg             held0;
    reg             held1;
    reg [WIDTH-1:0] slot0;
    reg [WIDTH-1:0] slot1;

    wire             arrive   = in_valid && in_ready;
    wire [WIDTH-1:0] incoming = {in_kind, in_hdr, in_data};

    // An empty buffer passes the bank's transfer straight through
    assign head_valid = held0 || arrive;
    assign {head_kind, head_hdr, head_data} = held0 ? slot0 : incoming;

    // Occupancy
    reg held0_next;
    reg held1_next;

    always @* begin
        held0_next = held0;
        held1_next = held1;
        if (!held0) begin
            held0_next = arrive && !head_take;
        end else if (!held1) begin
            held0_next = !head_take || arrive;
            held1_next = !head_take && arrive;
        end else if (head_take) begin
            held1_next = 1'b0;
        end
    end

    // The bank may transfer in the cycle after ready was computed, so ready stays high while at
    // most one entry is held.
    always @(posedge clk) begin
        if (!rst_n) begin
            held0    <= 1'b0;
            held1    <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            held0    <= held0_next;
            held1    <= held1_next;
            in_ready <= !held1_next;
        end
    end

    always @(posedge clk) begin
        if (!held0) begin
            if (arrive)
                slot0 <= incoming;
        end else if (!held1) begin
            if (head_take && arrive)
                slot0 <= incoming;
            else if (arrive)
                slot1 <= incoming;
        end else if (head_take) begin
            slot0 <= slot1;
        end
    end

    assign busy = held0;

endmodule
