// Row stage of the egress: merges the out paths of two banks into a response register and a
// memory register. Each bank's transfers pass through its own skid buffer, whose head goes to the
// response register or the memory register by kind, so a bank keeps the order of its items. Both
// registers take a new item in the cycle they are emptied, and each alternates between the banks
// when both have an item for it.
module slc_egress_row (
    input  wire          clk,
    input  wire          rst_n,

    input  wire [1:0]    bank_out_valid,
    input  wire [3:0]    bank_out_kind,
    input  wire [113:0]  bank_out_hdr,
    input  wire [1023:0] bank_out_data,
    output wire [1:0]    bank_out_ready,

    output reg           response_valid,
    output reg  [31:0]   response_hdr,
    output reg  [511:0]  response_data,
    input  wire          response_take,

    output reg           memory_valid,
    output reg           memory_write,
    output reg           memory_side,
    output reg  [56:0]   memory_hdr,
    output reg  [511:0]  memory_data,
    input  wire          memory_take,

    output wire          busy
);

    wire [1:0]   head_valid;
    wire [1:0]   head_kind [0:1];
    wire [56:0]  head_hdr  [0:1];
    wire [511:0] head_data [0:1];
    wire [1:0]   head_take;
    wire [1:0]   skid_busy;

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : gen_side
            slc_egress_skid u_skid (
                .clk        (clk),
                .rst_n      (rst_n),
                .in_valid   (bank_out_valid[s]),
                .in_kind    (bank_out_kind[2*s+1:2*s]),
                .in_hdr     (bank_out_hdr[57*s+56:57*s]),
                .in_data    (bank_out_data[512*s+511:512*s]),
                .in_ready   (bank_out_ready[s]),
                .head_valid (head_valid[s]),
                .head_kind  (head_kind[s]),
                .head_hdr   (head_hdr[s]),
                .head_data  (head_data[s]),
                .head_take  (head_take[s]),
                .busy       (skid_busy[s])
            );
        end
    endgenerate

    // Requests by kind
    wire [1:0] wants_response = head_valid & {head_kind[1] == 2'd0, head_kind[0] == 2'd0};
    wire [1:0] wants_memory   = head_valid & ~wants_response;

    wire response_free = !response_valid || response_take;
    wire memory_free   = !memory_valid || memory_take;

    // Alternating grants
    reg response_prefer1;
    reg memory_prefer1;

    wire response_grant1 = response_free && wants_response[1] && (!wants_response[0] || response_prefer1);
    wire response_grant0 = response_free && wants_response[0] && !response_grant1;
    wire memory_grant1   = memory_free && wants_memory[1] && (!wants_memory[0] || memory_prefer1);
    wire memory_grant0   = memory_free && wants_memory[0] && !memory_grant1;

    assign head_take = {response_grant1 || memory_grant1, response_grant0 || memory_grant0};

    always @(posedge clk) begin
        if (!rst_n) begin
            response_prefer1 <= 1'b0;
            memory_prefer1   <= 1'b0;
            response_valid   <= 1'b0;
            memory_valid     <= 1'b0;
        end else begin
            if (response_grant0 || response_grant1)
                response_prefer1 <= response_grant0;
            if (memory_grant0 || memory_grant1)
                memory_prefer1 <= memory_grant0;
            response_valid <= response_grant0 || response_grant1 || !response_free;
            memory_valid   <= memory_grant0 || memory_grant1 || !memory_free;
        end
    end

    // Row registers
    always @(posedge clk) begin
        if (response_grant0 || response_grant1) begin
            response_hdr  <= response_grant1 ? head_hdr[1][31:0] : head_hdr[0][31:0];
            response_data <= response_grant1 ? head_data[1] : head_data[0];
        end
        if (memory_grant0 || memory_grant1) begin
            memory_write <= memory_grant1 ? (head_kind[1] == 2'd2) : (head_kind[0] == 2'd2);
            memory_side  <= memory_grant1;
            memory_hdr   <= memory_grant1 ? head_hdr[1] : head_hdr[0];
            memory_data  <= memory_grant1 ? head_data[1] : head_data[0];
        end
    end

    assign busy = (skid_busy != 2'b0) || response_valid || memory_valid;

endmodule
