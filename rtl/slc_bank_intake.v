// Bank intake: command register, four-slot queue, sub-bank select and credits
//
// Commands and fills are registered at the bank edge. A command waits in one of
// four slots until its sub-bank takes it, and each sub-bank takes its own oldest
// command, so the two sub-banks run out of order against each other but every
// line keeps its order. A command whose sub-bank has nothing queued goes straight
// from the edge register to the sub-bank, which keeps the read hit on time.
// The slots learn of a handshake one cycle late, so the sub-bank's ready only
// reaches a few flags. The next head for both outcomes is kept ready.
module slc_bank_intake #(
    parameter SUB_BANKS = 2
) (
    input  wire            clk,
    input  wire            rst_n,

    input  wire            cmd_valid,
    input  wire [74:0]     cmd_req,
    input  wire [511:0]    cmd_wdata,
    input  wire [63:0]     cmd_wbe,
    input  wire            fill_valid,
    input  wire [2:0]      fill_id,
    output reg             cmd_credit,

    output wire [1:0]      req_valid,
    input  wire [1:0]      req_ready,
    output wire [2*96-1:0] req,
    output wire [1023:0]   req_wdata,
    output wire [127:0]    req_wbe,

    output wire [1:0]      sub_fill_valid,
    output wire [1:0]      fill_reg,
    output wire [511:0]    fill_data,

    output wire            busy
);

    // The pins carry request bits 74:0; bits 95:75 of the request format are
    // reserved, and the sub-banks get them as zeros.
    localparam STORED = 75;

    // Edge registers
    reg               edge_cmd;
    reg [STORED-1:0]  edge_req;
    reg [511:0]       edge_wdata;
    reg [63:0]        edge_wbe;
    reg               edge_fill;
    reg [2:0]         edge_fill_id;

    always @(posedge clk) begin
        if (!rst_n) begin
            edge_cmd  <= 1'b0;
            edge_fill <= 1'b0;
        end else begin
            edge_cmd  <= cmd_valid;
            edge_fill <= fill_valid;
        end
        edge_req     <= cmd_req[STORED-1:0];
        edge_wdata   <= cmd_wdata;
        edge_wbe     <= cmd_wbe;
        edge_fill_id <= fill_id;
    end

    // Fold bit f[0] of the line address picks the sub-bank
    wire edge_sub = (SUB_BANKS == 2) &
                    (edge_req[6] ^ edge_req[9] ^ edge_req[12] ^ edge_req[15]);

    // Fills go straight on
    wire fill_sub = (SUB_BANKS == 2) & edge_fill_id[2];

    assign sub_fill_valid = {edge_fill & fill_sub, edge_fill & ~fill_sub};
    assign fill_reg       = edge_fill_id[1:0];
    assign fill_data      = edge_wdata;

    // Slot storage
    reg [3:0]        slot_valid;
    reg [3:0]        slot_sub;
    reg [STORED-1:0] slot_req   [0:3];
    reg [511:0]      slot_wdata [0:3];
    reg [63:0]       slot_wbe   [0:3];

    // older[4*i+j] is set when slot i was filled before slot j
    reg [15:0] older;

    // Handshakes of the last cycle: took0 and took1 (a copy per head
    // multiplexer group) flag a taken command, and gone0 and gone1 hold its
    // slot, which is freed at the end of this cycle. A command that takes
    // the bypass lands in a slot all the same, and leaves it the same way.
    reg [6:0] took0;
    reg [6:0] took1;
    reg [3:0] gone0;
    reg [3:0] gone1;

    // Oldest queued slot of each sub-bank for both outcomes of the last
    // handshake (stay: not taken, take: taken), as {no slot queued, slot}
    // copies for the head multiplexers: copies 0 and 1 steer the two halves
    // of the line address, which the sub-bank compares late in the cycle,
    // copy 2 the other request fields, and copies 3 to 6 a quarter of the
    // data each. With no slot queued the edge register goes on.
    reg [4:0] stay0 [0:6];
    reg [4:0] take0 [0:6];
    reg [4:0] stay1 [0:6];
    reg [4:0] take1 [0:6];
    reg [4:0] pick0 [0:6];
    reg [4:0] pick1 [0:6];

    integer i;
    integer j;

    // Head or bypass to each sub-bank
    reg [STORED-1:0] out_req0;
    reg [STORED-1:0] out_req1;
    reg [511:0]      out_wdata0;
    reg [511:0]      out_wdata1;
    reg [63:0]       out_wbe0;
    reg [63:0]       out_wbe1;

    always @* begin
        for (i = 0; i < 7; i = i + 1) begin
            pick0[i] = took0[i] ? take0[i] : stay0[i];
            pick1[i] = took1[i] ? take1[i] : stay1[i];
        end
    end

    wire       queued0 = ~pick0[2][4];
    wire       queued1 = ~pick1[2][4];
    wire [3:0] head0   = pick0[2][3:0];
    wire [3:0] head1   = pick1[2][3:0];

    always @* begin
        out_req0 = {{(STORED-46){pick0[2][4]}}, {23{pick0[1][4]}}, {23{pick0[0][4]}}} & edge_req;
        out_req1 = {{(STORED-46){pick1[2][4]}}, {23{pick1[1][4]}}, {23{pick1[0][4]}}} & edge_req;
        for (i = 0; i < 4; i = i + 1) begin
            out_req0 = out_req0 | ({{(STORED-46){pick0[2][i]}}, {23{pick0[1][i]}}, {23{pick0[0][i]}}} & slot_req[i]);
            out_req1 = out_req1 | ({{(STORED-46){pick1[2][i]}}, {23{pick1[1][i]}}, {23{pick1[0][i]}}} & slot_req[i]);
        end

        for (j = 0; j < 4; j = j + 1) begin
            out_wdata0[128*j +: 128] = {128{pick0[j+3][4]}} & edge_wdata[128*j +: 128];
            out_wdata1[128*j +: 128] = {128{pick1[j+3][4]}} & edge_wdata[128*j +: 128];
            out_wbe0[16*j +: 16]     = {16{pick0[j+3][4]}} & edge_wbe[16*j +: 16];
            out_wbe1[16*j +: 16]     = {16{pick1[j+3][4]}} & edge_wbe[16*j +: 16];
            for (i = 0; i < 4; i = i + 1) begin
                out_wdata0[128*j +: 128] = out_wdata0[128*j +: 128] |
                                           ({128{pick0[j+3][i]}} & slot_wdata[i][128*j +: 128]);
                out_wdata1[128*j +: 128] = out_wdata1[128*j +: 128] |
                                           ({128{pick1[j+3][i]}} & slot_wdata[i][128*j +: 128]);
                out_wbe0[16*j +: 16]     = out_wbe0[16*j +: 16] |
                                           ({16{pick0[j+3][i]}} & slot_wbe[i][16*j +: 16]);
                out_wbe1[16*j +: 16]     = out_wbe1[16*j +: 16] |
                                           ({16{pick1[j+3][i]}} & slot_wbe[i][16*j +: 16]);
            end
        end
    end

    wire bypass0 = edge_cmd & ~edge_sub & ~queued0;
    wire bypass1 = edge_cmd &  edge_sub & ~queued1;

    assign req_valid = {queued1 | bypass1, queued0 | bypass0};

    assign req       = {{(96-STORED){1'b0}}, out_req1, {(96-STORED){1'b0}}, out_req0};
    assign req_wdata = {out_wdata1, out_wdata0};
    assign req_wbe   = {out_wbe1, out_wbe0};

    // Slot bookkeeping
    wire taken0 = req_valid[0] & req_ready[0];
    wire taken1 = req_valid[1] & req_ready[1];

    wire [3:0] leave = ({4{took0[0]}} & gone0) | ({4{took1[0]}} & gone1);

    // The edge command always lands in the lowest free slot
    wire [3:0] free  = ~slot_valid;
    wire [3:0] first = free & ~{free[2:0], 1'b0} & ~{free[1:0], 2'b0} & ~{free[0], 3'b0};
    wire [3:0] place = {4{edge_cmd}} & first;

    // Command offered to each sub-bank, by slot
    wire [3:0] shown0 = queued0 ? head0 : place;
    wire [3:0] shown1 = queued1 ? head1 : place;

    // Oldest valid slot of one sub-bank, one-hot
    function [3:0] oldest;
        input [3:0]  valid;
        input [3:0]  sub;
        input [15:0] order;
        input        side;
        integer a;
        integer b;
        begin
            for (a = 0; a < 4; a = a + 1) begin
                oldest[a] = valid[a] & (sub[a] == side);
                for (b = 0; b < 4; b = b + 1)
                    if (b != a && valid[b] && sub[b] == side && order[4*b+a])
                        oldest[a] = 1'b0;
            end
        end
    endfunction

    reg [3:0]  sub_next;
    reg [15:0] older_next;

    always @* begin
        sub_next   = slot_sub;
        older_next = older;
        for (i = 0; i < 4; i = i + 1) begin
            if (place[i]) begin
                sub_next[i] = edge_sub;
                for (j = 0; j < 4; j = j + 1) begin
                    older_next[4*i+j] = 1'b0;
                    if (j != i)
                        older_next[4*j+i] = 1'b1;
                end
            end
        end
    end

    wire [3:0] valid_next = (slot_valid & ~leave) | place;

    wire [3:0] stay0_next = oldest(valid_next, sub_next, older_next, 1'b0);
    wire [3:0] take0_next = oldest(valid_next & ~shown0, sub_next, older_next, 1'b0);
    wire [3:0] stay1_next = oldest(valid_next, sub_next, older_next, 1'b1);
    wire [3:0] take1_next = oldest(valid_next & ~shown1, sub_next, older_next, 1'b1);

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 4'd0;
            took0      <= 7'd0;
            took1      <= 7'd0;
            for (i = 0; i < 7; i = i + 1) begin
                stay0[i] <= 5'b10000;
                take0[i] <= 5'b10000;
                stay1[i] <= 5'b10000;
                take1[i] <= 5'b10000;
            end
        end else begin
            slot_valid <= valid_next;
            took0      <= {7{taken0}};
            took1      <= {7{taken1}};
            for (i = 0; i < 7; i = i + 1) begin
                stay0[i] <= {~|stay0_next, stay0_next};
                take0[i] <= {~|take0_next, take0_next};
                stay1[i] <= {~|stay1_next, stay1_next};
                take1[i] <= {~|take1_next, take1_next};
            end
        end
        gone0    <= shown0;
        gone1    <= shown1;
        slot_sub <= sub_next;
        older    <= older_next;
    end

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (place[i]) begin
                slot_req[i]   <= edge_req;
                slot_wdata[i] <= edge_wdata;
                slot_wbe[i]   <= edge_wbe;
            end
        end
    end

    // Credits. A credit leaves in the cycle after the handshake, because its
    // slot is free two cycles before the earliest command that the credit
    // lets in can reach the edge register. The sub-banks run their slots a
    // cycle apart and take commands in alternate cycles, so one pulse a cycle
    // carries every credit.
    always @(posedge clk) begin
        if (!rst_n)
            cmd_credit <= 1'b0;
        else
            cmd_credit <= taken0 | taken1;
    end

    assign busy = edge_cmd | edge_fill | (|slot_valid);

endmodule
