// Two-entry skid buffer on one bank's out path, with a registered ready. The two entries form a
// ring with a write pointer and a read pointer. The free entry at the write pointer loads the
// bank's out bus in every cycle in which the buffer is not full, whether or not a transfer arrives,
// so the 571 load enables come from registers and not from the bank's late out valid.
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

    // Occupancy: held0 with one entry or more, held1 with two
    reg held0;
    reg held1;

    reg             write_slot;
    reg             read_slot;
    reg [WIDTH-1:0] slot0;
    reg [WIDTH-1:0] slot1;

    wire             arrive   = in_valid && in_ready;
    wire [WIDTH-1:0] incoming = {in_kind, in_hdr, in_data};
    wire [WIDTH-1:0] oldest   = read_slot ? slot1 : slot0;

    // An empty buffer passes the bank's transfer straight through
    assign head_valid = held0 || arrive;
    assign {head_kind, head_hdr, head_data} = held0 ? oldest : incoming;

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

    // A transfer taken in its own cycle is never stored
    wire stored = arrive && (held0 || !head_take);
    wire popped = held0 && head_take;

    // The bank may transfer in the cycle after ready was computed, so ready stays high while at
    // most one entry is held.
    always @(posedge clk) begin
        if (!rst_n) begin
            held0      <= 1'b0;
            held1      <= 1'b0;
            in_ready   <= 1'b0;
            write_slot <= 1'b0;
            read_slot  <= 1'b0;
        end else begin
            held0      <= held0_next;
            held1      <= held1_next;
            in_ready   <= !held1_next;
            write_slot <= write_slot ^ stored;
            read_slot  <= read_slot ^ popped;
        end
    end

    // Entries
    always @(posedge clk) begin
        if (!held1 && !write_slot)
            slot0 <= incoming;
        if (!held1 && write_slot)
            slot1 <= incoming;
    end

    assign busy = held0;

endmodule
