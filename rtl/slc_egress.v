// Mesh egress: the two row stages and the north egress register. Row 0 merges banks 0 and 1, row 1
// banks 2 and 3. The egress register takes one response a cycle from the two rows' response
// registers, alternating when both hold one, while the slice holds a response credit. The rows'
// memory registers go south to the memory interface.
module slc_egress (
    input  wire          clk,
    input  wire          rst_n,

    input  wire [3:0]    bank_out_valid,
    input  wire [7:0]    bank_out_kind,
    input  wire [255:0]  bank_out_hdr,
    input  wire [2047:0] bank_out_data,
    output wire [3:0]    bank_out_ready,

    output reg           mesh_rsp_valid,
    output reg  [31:0]   mesh_rsp_hdr,
    output reg  [511:0]  mesh_rsp_data,
    input  wire          mesh_rsp_credit,

    output wire [1:0]    memory_valid,
    output wire [1:0]    memory_write,
    output wire [3:0]    memory_bank,
    output wire [113:0]  memory_hdr,
    output wire [1023:0] memory_data,
    input  wire [1:0]    memory_take,

    output wire          busy
);

    localparam RESPONSE_CREDITS = 4'd8;

    wire [1:0]   response_valid;
    wire [31:0]  response_hdr  [0:1];
    wire [511:0] response_data [0:1];
    wire [1:0]   response_take;
    wire [1:0]   memory_side;
    wire [1:0]   row_busy;

    // Bank header bits 63:57 are zero in every format, so the rows carry bits 56:0 only.
    wire [113:0] row_hdr [0:1];
    wire         unused_hdr = &{1'b0, bank_out_hdr[255:249], bank_out_hdr[191:185], bank_out_hdr[127:121], bank_out_hdr[63:57]};

    assign row_hdr[0] = {bank_out_hdr[120:64],  bank_out_hdr[56:0]};
    assign row_hdr[1] = {bank_out_hdr[248:192], bank_out_hdr[184:128]};

    genvar r;
    generate
        for (r = 0; r < 2; r = r + 1) begin : gen_row
            slc_egress_row u_row (
                .clk            (clk),
                .rst_n          (rst_n),
                .bank_out_valid (bank_out_valid[2*r+1:2*r]),
                .bank_out_kind  (bank_out_kind[4*r+3:4*r]),
                .bank_out_hdr   (row_hdr[r]),
                .bank_out_data  (bank_out_data[1024*r+1023:1024*r]),
                .bank_out_ready (bank_out_ready[2*r+1:2*r]),
                .response_valid (response_valid[r]),
                .response_hdr   (response_hdr[r]),
                .response_data  (response_data[r]),
                .response_take  (response_take[r]),
                .memory_valid   (memory_valid[r]),
                .memory_write   (memory_write[r]),
                .memory_side    (memory_side[r]),
                .memory_hdr     (memory_hdr[57*r+56:57*r]),
                .memory_data    (memory_data[512*r+511:512*r]),
                .memory_take    (memory_take[r]),
                .busy           (row_busy[r])
            );
        end
    endgenerate

    assign memory_bank = {1'b1, memory_side[1], 1'b0, memory_side[0]};

    // Response credits
    // The credit pin is registered first, which delays each returned credit by a cycle.
    reg       credit_returned;
    reg [3:0] credits;
    reg       prefer1;

    wire send_ok = credits != 4'd0;
    wire grant1  = send_ok && response_valid[1] && (!response_valid[0] || prefer1);
    wire grant0  = send_ok && response_valid[0] && !grant1;
    wire sending = grant0 || grant1;

    assign response_take = {grant1, grant0};

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_returned <= 1'b0;
            credits         <= RESPONSE_CREDITS;
            prefer1         <= 1'b0;
            mesh_rsp_valid  <= 1'b0;
        end else begin
            credit_returned <= mesh_rsp_credit;
            credits         <= credits - {3'b0, sending} + {3'b0, credit_returned};
            if (sending)
                prefer1 <= grant0;
            mesh_rsp_valid  <= sending;
        end
    end

    // Egress register
    // A write acknowledgement carries zero data whatever the bank left on its data pins.
    wire [31:0]  selected_hdr  = grant1 ? response_hdr[1] : response_hdr[0];
    wire [511:0] selected_data = grant1 ? response_data[1] : response_data[0];

    always @(posedge clk) begin
        if (sending) begin
            mesh_rsp_hdr  <= selected_hdr;
            mesh_rsp_data <= selected_data & {512{!selected_hdr[28]}};
        end
    end

    assign busy = (row_busy != 2'b0) || mesh_rsp_valid;

endmodule
