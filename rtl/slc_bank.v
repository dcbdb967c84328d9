// Bank partition: intake, two sub-banks, out register, policy table and march BIST
//
// Every input is registered at the bank edge and every output comes from a
// register. The intake hands commands to the sub-banks, fills go straight to
// the sub-bank named in fill_id, and the out register takes one item a cycle
// from either sub-bank. Two inputs skip the edge register: scan_en drives the
// clock gates directly, and out_ready only steers the out register's clock
// gates, its valid flag and its spare. With SUB_BANKS at 1 every command and
// fill goes to sub-bank 0, and the second sub-bank has its inputs tied off and
// its outputs ignored.
module slc_bank #(
`ifdef SLC_SUB_BANKS
    parameter SUB_BANKS = `SLC_SUB_BANKS
`else
    parameter SUB_BANKS = 2
`endif
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [24:0]  scan_in,
    output wire [24:0]  scan_out,

    input  wire         cmd_valid,
    input  wire [74:0]  cmd_req,
    input  wire [511:0] cmd_wdata,
    input  wire [63:0]  cmd_wbe,
    input  wire         fill_valid,
    input  wire [2:0]   fill_id,
    input  wire         fill_poison,
    output wire         cmd_credit,

    output wire         out_valid,
    output wire [1:0]   out_kind,
    output wire [63:0]  out_hdr,
    output wire [511:0] out_data,
    input  wire         out_ready,

    input  wire         policy_valid,
    input  wire [3:0]   policy_class,
    input  wire [7:0]   policy_insert,
    input  wire [7:0]   policy_promote,

    input  wire [3:0]   occ_class,
    output reg  [9:0]   occ_count0,
    output reg  [9:0]   occ_count1,

    input  wire         bist_start,
    output wire         bist_done,
    output wire         bist_fail,
    output wire [4:0]   bist_fail_macro,
    output reg          ready,
    output reg          busy,

    output reg  [1:0]   ecc_corrected,
    output reg  [1:0]   ecc_uncorrected,
    input  wire         inject_tag,
    input  wire         inject_data,
    input  wire         inject_double
);

    // Chains are stitched in the layout
    assign scan_out = 25'd0;

    // Reset, one more register after the top's
    reg bank_rst_n;

    always @(posedge clk)
        bank_rst_n <= rst_n;

    // Sideband edge registers. The policy class is decoded before its register,
    // so that each class entry of the table is enabled straight from a flop.
    reg [15:0] edge_policy_write;
    reg [15:0] edge_policy_pair;
    reg [3:0]  edge_occ_class;
    reg        edge_bist_start;
    reg        edge_inject_tag;
    reg        edge_inject_data;
    reg        edge_inject_double;

    always @(posedge clk) begin
        if (!bank_rst_n) begin
            edge_policy_write  <= 16'd0;
            edge_bist_start    <= 1'b0;
            edge_inject_tag    <= 1'b0;
            edge_inject_data   <= 1'b0;
            edge_inject_double <= 1'b0;
        end else begin
            edge_policy_write  <= {16{policy_valid}} & (16'd1 << policy_class);
            edge_bist_start    <= bist_start;
            edge_inject_tag    <= inject_tag;
            edge_inject_data   <= inject_data;
            edge_inject_double <= inject_double;
        end
        edge_policy_pair  <= {policy_promote, policy_insert};
        edge_occ_class    <= occ_class;
    end

    // Poison mark of a fill, in step with the intake's fill registers
    reg edge_fill_poison;

    always @(posedge clk)
        edge_fill_poison <= fill_poison;

    // Probability table, {P_promote, P_insert} of class c in bits 16c+15:16c
    reg [255:0] policy_table;
    integer c;

    always @(posedge clk) begin
        if (!bank_rst_n) begin
            policy_table <= {16{16'h8080}};
        end else begin
            for (c = 0; c < 16; c = c + 1)
                if (edge_policy_write[c])
                    policy_table[16*c +: 16] <= edge_policy_pair;
        end
    end

    // Sub-bank connections
    wire [1:0]    sub_req_valid;
    wire [1:0]    sub_req_ready;
    wire [191:0]  sub_req;
    wire [1023:0] sub_req_wdata;
    wire [127:0]  sub_req_wbe;
    wire [1:0]    sub_fill_valid;
    wire [1:0]    sub_fill_reg;
    wire [511:0]  sub_fill_data;
    wire          intake_busy;

    wire [1:0]    sub_out_valid;
    wire [1:0]    sub_out_ready;
    wire [3:0]    sub_out_kind;
    wire [127:0]  sub_out_hdr;
    wire [1023:0] sub_out_data;

    wire [19:0]   sub_occ_count;
    wire [1:0]    sub_ready;
    wire [1:0]    sub_busy;
    wire [1:0]    sub_corrected;
    wire [1:0]    sub_uncorrected;
    wire [1:0]    sub_tag_taken;
    wire [1:0]    sub_data_taken;
    wire [29:0]   sub_bist_error;

    wire          bist_mode;
    wire          bist_clear;
    wire          bist_we;
    wire          bist_re;
    wire [7:0]    bist_addr;
    wire          bist_bit;
    wire          sweep;
    wire          bist_running;

    slc_bank_intake #(
        .SUB_BANKS (SUB_BANKS)
    ) u_intake (
        .clk            (clk),
        .rst_n          (bank_rst_n),
        .cmd_valid      (cmd_valid),
        .cmd_req        (cmd_req),
        .cmd_wdata      (cmd_wdata),
        .cmd_wbe        (cmd_wbe),
        .fill_valid     (fill_valid),
        .fill_id        (fill_id),
        .cmd_credit     (cmd_credit),
        .req_valid      (sub_req_valid),
        .req_ready      (sub_req_ready),
        .req            (sub_req),
        .req_wdata      (sub_req_wdata),
        .req_wbe        (sub_req_wbe),
        .sub_fill_valid (sub_fill_valid),
        .fill_reg       (sub_fill_reg),
        .fill_data      (sub_fill_data),
        .busy           (intake_busy)
    );

    // Error injection levels, held until a sub-bank plants the error
    reg inject_tag_armed;
    reg inject_data_armed;
    reg inject_double_armed;

    always @(posedge clk) begin
        if (!bank_rst_n) begin
            inject_tag_armed    <= 1'b0;
            inject_data_armed   <= 1'b0;
            inject_double_armed <= 1'b0;
        end else begin
            if (edge_inject_tag)
                inject_tag_armed <= 1'b1;
            else if (|sub_tag_taken)
                inject_tag_armed <= 1'b0;

            if (edge_inject_data)
                inject_data_armed <= 1'b1;
            else if (|sub_data_taken)
                inject_data_armed <= 1'b0;

            if (edge_inject_tag | edge_inject_data | edge_inject_double)
                inject_double_armed <= edge_inject_double;
        end
    end

    // The second sub-bank takes nothing when SUB_BANKS is 1
    wire second_used = (SUB_BANKS == 2);

    // Sub-bank 1 is disarmed in a cycle in which sub-bank 0 plants, because
    // both write in the same slot phase and would otherwise both take one
    // arming. The path crosses the bank but starts only a few gates behind
    // sub-bank 0's stage 2 registers.
    wire tag_armed1  = inject_tag_armed & ~sub_tag_taken[0] & second_used;
    wire data_armed1 = inject_data_armed & ~sub_data_taken[0] & second_used;

    slc_subbank #(
        .SUB_BANKS (SUB_BANKS),
        .SEED      (16'hACE1)
    ) u_subbank0 (
        .clk               (clk),
        .rst_n             (bank_rst_n),
        .scan_en           (scan_en),
        .req_valid         (sub_req_valid[0]),
        .req_ready         (sub_req_ready[0]),
        .req               (sub_req[95:0]),
        .req_wdata         (sub_req_wdata[511:0]),
        .req_wbe           (sub_req_wbe[63:0]),
        .fill_valid        (sub_fill_valid[0]),
        .fill_reg          (sub_fill_reg),
        .fill_data         (sub_fill_data),
        .fill_poison       (edge_fill_poison),
        .out_valid         (sub_out_valid[0]),
        .out_ready         (sub_out_ready[0]),
        .out_kind          (sub_out_kind[1:0]),
        .out_hdr           (sub_out_hdr[63:0]),
        .out_data          (sub_out_data[511:0]),
        .policy_table      (policy_table),
        .occ_class         (edge_occ_class),
        .occ_count         (sub_occ_count[9:0]),
        .sweep             (sweep),
        .ready             (sub_ready[0]),
        .busy              (sub_busy[0]),
        .ecc_corrected     (sub_corrected[0]),
        .ecc_uncorrected   (sub_uncorrected[0]),
        .inject_tag        (inject_tag_armed),
        .inject_data       (inject_data_armed),
        .inject_double     (inject_double_armed),
        .inject_tag_taken  (sub_tag_taken[0]),
        .inject_data_taken (sub_data_taken[0]),
        .bist_mode         (bist_mode),
        .bist_clear        (bist_clear),
        .bist_we           (bist_we),
        .bist_re           (bist_re),
        .bist_addr         (bist_addr),
        .bist_bit          (bist_bit),
        .bist_error        (sub_bist_error[14:0])
    );

    // The instance stays outside a generate block so that its name is the same
    // in both configurations. With SUB_BANKS at 1 its inputs are tied and its
    // outputs unread, so synthesis is free to remove it.
    wire [1:0]   sub1_kind;
    wire [63:0]  sub1_hdr;
    wire [511:0] sub1_data;
    wire [9:0]   sub1_occ_count;
    wire [14:0]  sub1_bist_error;
    wire         sub1_out_valid;
    wire         sub1_req_ready;
    wire         sub1_ready;
    wire         sub1_busy;
    wire         sub1_corrected;
    wire         sub1_uncorrected;
    wire         sub1_tag_taken;
    wire         sub1_data_taken;

    // The second sub-bank runs its slots a cycle later than the first, so
    // that the two take commands and return credits in alternate cycles.
    slc_subbank #(
        .SUB_BANKS (SUB_BANKS),
        .SEED      (16'h5EED),
        .PHASE     (1'b1)
    ) u_subbank1 (
        .clk               (clk),
        .rst_n             (bank_rst_n),
        .scan_en           (scan_en),
        .req_valid         (sub_req_valid[1] & second_used),
        .req_ready         (sub1_req_ready),
        .req               (sub_req[191:96]),
        .req_wdata         (sub_req_wdata[1023:512]),
        .req_wbe           (sub_req_wbe[127:64]),
        .fill_valid        (sub_fill_valid[1] & second_used),
        .fill_reg          (sub_fill_reg),
        .fill_data         (sub_fill_data),
        .fill_poison       (edge_fill_poison),
        .out_valid         (sub1_out_valid),
        .out_ready         (sub_out_ready[1] & second_used),
        .out_kind          (sub1_kind),
        .out_hdr           (sub1_hdr),
        .out_data          (sub1_data),
        .policy_table      (policy_table),
        .occ_class         (edge_occ_class),
        .occ_count         (sub1_occ_count),
        .sweep             (sweep & second_used),
        .ready             (sub1_ready),
        .busy              (sub1_busy),
        .ecc_corrected     (sub1_corrected),
        .ecc_uncorrected   (sub1_uncorrected),
        .inject_tag        (tag_armed1),
        .inject_data       (data_armed1),
        .inject_double     (inject_double_armed),
        .inject_tag_taken  (sub1_tag_taken),
        .inject_data_taken (sub1_data_taken),
        .bist_mode         (bist_mode & second_used),
        .bist_clear        (bist_clear),
        .bist_we           (bist_we),
        .bist_re           (bist_re),
        .bist_addr         (bist_addr),
        .bist_bit          (bist_bit),
        .bist_error        (sub1_bist_error)
    );

    assign sub_req_ready[1]        = sub1_req_ready & second_used;
    assign sub_out_valid[1]        = sub1_out_valid & second_used;
    assign sub_out_kind[3:2]       = sub1_kind;
    assign sub_out_hdr[127:64]     = sub1_hdr;
    assign sub_out_data[1023:512]  = sub1_data;
    assign sub_occ_count[19:10]    = second_used ? sub1_occ_count : 10'd0;
    assign sub_ready[1]            = sub1_ready | ~second_used;
    assign sub_busy[1]             = sub1_busy & second_used;
    assign sub_corrected[1]        = sub1_corrected & second_used;
    assign sub_uncorrected[1]      = sub1_uncorrected & second_used;
    assign sub_tag_taken[1]        = sub1_tag_taken & second_used;
    assign sub_data_taken[1]       = sub1_data_taken & second_used;
    assign sub_bist_error[29:15]   = second_used ? sub1_bist_error : 15'd0;

    // Out register
    slc_bank_out u_out (
        .clk       (clk),
        .rst_n     (bank_rst_n),
        .scan_en   (scan_en),
        .sub_valid (sub_out_valid),
        .sub_ready (sub_out_ready),
        .sub_kind  (sub_out_kind),
        .sub_hdr   (sub_out_hdr),
        .sub_data  (sub_out_data),
        .out_valid (out_valid),
        .out_kind  (out_kind),
        .out_hdr   (out_hdr),
        .out_data  (out_data),
        .out_ready (out_ready)
    );

    // March test
    slc_bank_bist #(
        .SUB_BANKS (SUB_BANKS)
    ) u_bist (
        .clk        (clk),
        .rst_n      (bank_rst_n),
        .start      (edge_bist_start),
        .bist_mode  (bist_mode),
        .bist_clear (bist_clear),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_addr  (bist_addr),
        .bist_bit   (bist_bit),
        .bist_error (sub_bist_error),
        .sweep      (sweep),
        .sub_ready  (sub_ready),
        .running    (bist_running),
        .done       (bist_done),
        .fail       (bist_fail),
        .fail_macro (bist_fail_macro)
    );

    // Status and counts out
    always @(posedge clk) begin
        if (!bank_rst_n) begin
            ready           <= 1'b0;
            busy            <= 1'b0;
            ecc_corrected   <= 2'b00;
            ecc_uncorrected <= 2'b00;
        end else begin
            ready           <= &sub_ready & ~bist_running;
            busy            <= intake_busy | (|sub_busy) | out_valid;
            ecc_corrected   <= sub_corrected;
            ecc_uncorrected <= sub_uncorrected;
        end
        occ_count0 <= sub_occ_count[9:0];
        occ_count1 <= sub_occ_count[19:10];
    end

endmodule
