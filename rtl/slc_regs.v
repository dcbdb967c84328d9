// Register storage and the core side of the register port.
// Each access is copied into core flops and decoded in the next cycle. It is
// then written, read through a two-stage mux, or, for SHADOW_HITS, sent to the
// shadow monitor's counter file. The ECC event counters and the error
// injection pulses to the banks live here too.
module slc_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Register port, level handshake with the AXI front end
    input  wire         request,
    input  wire         request_write,
    input  wire [13:0]  request_address,
    input  wire [18:0]  request_wdata,
    input  wire [2:0]   request_wstrb,
    output reg          core_open,
    output reg          core_idle,
    output reg          core_ack,
    output reg  [31:0]  core_rdata,
    output reg          core_error,

    input  wire         ready,

    // Software fields
    output reg          policy_enable,
    output reg          shadow_enable,
    output reg          shadow_clear,
    output reg  [7:0]   insert_base,
    output reg  [7:0]   promote_base,
    output reg  [2:0]   gain,
    output reg  [207:0] target,
    output reg          bist_start_write,
    output reg          bist_clear_write,

    // Read-only sources
    input  wire         bist_busy,
    input  wire         bist_done,
    input  wire         bist_fail,
    input  wire         bist_refused,
    input  wire [7:0]   bist_result,
    input  wire [31:0]  epoch_count,
    input  wire [207:0] held,
    input  wire [255:0] prob,
    input  wire [511:0] shadow_access,
    input  wire [31:0]  shadow_drops,

    // Shadow hit counter reads
    output reg          hits_read,
    output reg  [8:0]   hits_index,
    input  wire         hits_done,
    input  wire [15:0]  hits_data,

    // ECC events and injection
    input  wire [7:0]   ecc_corrected,
    input  wire [7:0]   ecc_uncorrected,
    output reg  [3:0]   inject_tag,
    output reg  [3:0]   inject_data,
    output reg  [3:0]   inject_double
);

    localparam [31:0] ID_VALUE = 32'h534C_4301;

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] DECODE = 3'd1;
    localparam [2:0] WRITE  = 3'd2;
    localparam [2:0] SELECT = 3'd3;
    localparam [2:0] MERGE  = 3'd4;
    localparam [2:0] HITS   = 3'd5;
    localparam [2:0] ACK    = 3'd6;

    // Word offsets of the low block
    localparam [3:0] W_ID        = 4'd0;
    localparam [3:0] W_STATUS    = 4'd1;
    localparam [3:0] W_CONTROL   = 4'd2;
    localparam [3:0] W_BIST      = 4'd3;
    localparam [3:0] W_RESULT    = 4'd4;
    localparam [3:0] W_EPOCH     = 4'd5;
    localparam [3:0] W_POLICY    = 4'd6;
    localparam [3:0] W_CORRECTED = 4'd8;
    localparam [3:0] W_UNCORR    = 4'd9;
    localparam [3:0] W_INJECT    = 4'd10;
    localparam [3:0] W_DROPS     = 4'd11;

    reg [2:0]  state;
    reg        request_seen;
    reg        access_write;
    reg [13:0] address;
    reg [18:0] wdata;
    reg [2:0]  wstrb;

    // Open once the reset sweep has ended
    always @(posedge clk) begin
        if (!rst_n)
            core_open <= 1'b0;
        else if (ready)
            core_open <= 1'b1;
    end

    // Address decode
    wire in_low    = (address[13:4] == 10'd0) & (address[3:0] != 4'd7) & (address[3:0] <= 4'd11);
    wire in_class  = (address[13:6] == 8'd1);
    wire in_hits   = (address[13:9] == 5'd2);
    wire [3:0] low_word  = address[3:0];
    wire [1:0] class_set = address[5:4];
    wire [3:0] class_id  = address[3:0];

    reg       sel_low;
    reg       sel_class;
    reg       write_control;
    reg       write_policy;
    reg       write_inject;
    reg       write_target;

    // Access sequencer
    always @(posedge clk) begin
        if (!rst_n) begin
            state            <= IDLE;
            request_seen     <= 1'b0;
            core_idle        <= 1'b1;
            core_ack         <= 1'b0;
            core_error       <= 1'b0;
            sel_low          <= 1'b0;
            sel_class        <= 1'b0;
            write_control    <= 1'b0;
            write_policy     <= 1'b0;
            write_inject     <= 1'b0;
            write_target     <= 1'b0;
            bist_start_write <= 1'b0;
            bist_clear_write <= 1'b0;
            hits_read        <= 1'b0;
        end else begin
            request_seen     <= request;
            write_control    <= 1'b0;
            write_policy     <= 1'b0;
            write_inject     <= 1'b0;
            write_target     <= 1'b0;
            bist_start_write <= 1'b0;
            bist_clear_write <= 1'b0;

            case (state)
                IDLE: begin
                    if (core_open && request_seen) begin
                        access_write <= request_write;
                        address      <= request_address;
                        wdata        <= request_wdata;
                        wstrb        <= request_wstrb;
                        core_idle    <= 1'b0;
                        state        <= DECODE;
                    end
                end

                DECODE: begin
                    core_error <= ~(in_low | in_class | in_hits);
                    sel_low    <= in_low;
                    sel_class  <= in_class;
                    hits_index <= address[8:0];
                    if (access_write) begin
                        write_control    <= in_low & (low_word == W_CONTROL);
                        write_policy     <= in_low & (low_word == W_POLICY);
                        write_inject     <= in_low & (low_word == W_INJECT);
                        write_target     <= in_class & (class_set == 2'd0);
                        bist_start_write <= in_low & (low_word == W_BIST) & wstrb[0] & wdata[0];
                        bist_clear_write <= in_low & (low_word == W_BIST) & wstrb[0] & wdata[1];
                        state            <= WRITE;
                    end else if (in_hits) begin
                        hits_read <= 1'b1;
                        state     <= HITS;
                    end else begin
                        state <= SELECT;
                    end
                end

                WRITE: begin
                    core_ack <= 1'b1;
                    state    <= ACK;
                end

                SELECT: begin
                    state <= MERGE;
                end

                MERGE: begin
                    core_ack <= 1'b1;
                    state    <= ACK;
                end

                HITS: begin
                    if (hits_done) begin
                        hits_read <= 1'b0;
                        core_ack  <= 1'b1;
                        state     <= ACK;
                    end
                end

                default: begin
                    if (!request_seen) begin
                        core_ack  <= 1'b0;
                        core_idle <= 1'b1;
                        state     <= IDLE;
                    end
                end
            endcase
        end
    end

    // Software registers
    reg       inject_arm_tag;
    reg       inject_arm_data;
    reg       inject_arm_double;
    reg [1:0] inject_bank;
    reg       inject_pending;
    reg       inject_planted;

    always @(posedge clk) begin
        if (!rst_n) begin
            policy_enable <= 1'b1;
            shadow_enable <= 1'b1;
            shadow_clear  <= 1'b0;
            insert_base   <= 8'h80;
            promote_base  <= 8'h80;
            gain          <= 3'd3;
        end else begin
            shadow_clear <= 1'b0;
            if (write_control && wstrb[0]) begin
                policy_enable <= wdata[0];
                shadow_enable <= wdata[1];
                shadow_clear  <= wdata[2];
            end
            if (write_policy) begin
                if (wstrb[0])
                    insert_base <= wdata[7:0];
                if (wstrb[1])
                    promote_base <= wdata[15:8];
                if (wstrb[2])
                    gain <= wdata[18:16];
            end
        end
    end

    // Error injection
    // The bank keeps an error armed once it has seen the pulse, so the arm
    // bits here clear in the cycle after the pulse.
    always @(posedge clk) begin
        if (!rst_n) begin
            inject_arm_tag    <= 1'b0;
            inject_arm_data   <= 1'b0;
            inject_arm_double <= 1'b0;
            inject_bank       <= 2'd0;
            inject_pending    <= 1'b0;
            inject_planted    <= 1'b0;
            inject_tag        <= 4'd0;
            inject_data       <= 4'd0;
            inject_double     <= 4'd0;
        end else begin
            inject_pending <= 1'b0;
            inject_planted <= 1'b0;
            inject_tag     <= 4'd0;
            inject_data    <= 4'd0;
            inject_double  <= 4'd0;

            if (write_inject && wstrb[0]) begin
                inject_arm_tag    <= wdata[0];
                inject_arm_data   <= wdata[1];
                inject_arm_double <= wdata[2];
                inject_bank       <= wdata[5:4];
                inject_pending    <= wdata[0] | wdata[1];
            end else if (inject_pending) begin
                inject_tag[inject_bank]    <= inject_arm_tag;
                inject_data[inject_bank]   <= inject_arm_data;
                inject_double[inject_bank] <= inject_arm_double;
                inject_planted             <= 1'b1;
            end else if (inject_planted) begin
                inject_arm_tag  <= 1'b0;
                inject_arm_data <= 1'b0;
            end
        end
    end

    // Class targets
    // The 208 target flops are written only by software, so they sit behind
    // their own clock gate.
    wire target_clk;

    slc_clock_gate u_gate_target (
        .clk         (clk),
        .enable      (write_target | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (target_clk)
    );

    // Every class is written through a slice at a constant offset. A slice
    // at a variable offset becomes a shift by a negative amount in the
    // netlist, and some simulators misplace its data there.
    integer c;

    always @(posedge target_clk) begin
        for (c = 0; c < 16; c = c + 1) begin
            if (!rst_n)
                target[13*c +: 13] <= 13'd256;
            else if (write_target && class_id == c[3:0]) begin
                if (wstrb[0])
                    target[13*c +: 8] <= wdata[7:0];
                if (wstrb[1])
                    target[13*c + 8 +: 5] <= wdata[12:8];
            end
        end
    end

    // ECC event counters
    reg [7:0]  corrected_events;
    reg [7:0]  uncorrected_events;
    reg [3:0]  corrected_sum;
    reg [3:0]  uncorrected_sum;
    reg [31:0] corrected_total;
    reg [31:0] uncorrected_total;

    function [3:0] ones;
        input [7:0] bits;
        integer i;
        begin
            ones = 4'd0;
            for (i = 0; i < 8; i = i + 1)
                ones = ones + {3'd0, bits[i]};
        end
    endfunction

    function [31:0] add_saturate;
        input [31:0] total;
        input [3:0]  amount;
        reg   [32:0] sum;
        begin
            sum = {1'b0, total} + {29'd0, amount};
            add_saturate = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        end
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            corrected_events   <= 8'd0;
            uncorrected_events <= 8'd0;
            corrected_sum      <= 4'd0;
            uncorrected_sum    <= 4'd0;
            corrected_total    <= 32'd0;
            uncorrected_total  <= 32'd0;
        end else begin
            corrected_events   <= ecc_corrected;
            uncorrected_events <= ecc_uncorrected;
            corrected_sum      <= ones(corrected_events);
            uncorrected_sum    <= ones(uncorrected_events);
            corrected_total    <= add_saturate(corrected_total, corrected_sum);
            uncorrected_total  <= add_saturate(uncorrected_total, uncorrected_sum);
        end
    end

    // Read mux, first stage
    reg [31:0] low_value;
    reg [31:0] class_value;

    always @(*) begin
        case (low_word)
            W_ID:        low_value = ID_VALUE;
            W_STATUS:    low_value = {27'd0, bist_refused, bist_fail, bist_done, bist_busy, ready};
            W_CONTROL:   low_value = {30'd0, shadow_enable, policy_enable};
            W_RESULT:    low_value = {23'd0, bist_result[7], 1'b0, bist_result[6:0]};
            W_EPOCH:     low_value = epoch_count;
            W_POLICY:    low_value = {13'd0, gain, promote_base, insert_base};
            W_CORRECTED: low_value = corrected_total;
            W_UNCORR:    low_value = uncorrected_total;
            W_INJECT:    low_value = {26'd0, inject_bank, 1'b0, inject_arm_double, inject_arm_data, inject_arm_tag};
            W_DROPS:     low_value = shadow_drops;
            default:     low_value = 32'd0;
        endcase
    end

    always @(*) begin
        case (class_set)
            2'd0:    class_value = {19'd0, target[13*class_id +: 13]};
            2'd1:    class_value = {19'd0, held[13*class_id +: 13]};
            2'd2:    class_value = {16'd0, prob[16*class_id +: 16]};
            default: class_value = shadow_access[32*class_id +: 32];
        endcase
    end

    reg [31:0] low_stage;
    reg [31:0] class_stage;

    always @(posedge clk) begin
        if (state == SELECT) begin
            low_stage   <= low_value;
            class_stage <= class_value;
        end
    end

    // Read mux, second stage
    always @(posedge clk) begin
        if (!rst_n)
            core_rdata <= 32'd0;
        else if (state == DECODE)
            core_rdata <= 32'd0;
        else if (state == MERGE)
            core_rdata <= sel_low ? low_stage : (sel_class ? class_stage : 32'd0);
        else if (state == HITS && hits_done)
            core_rdata <= {16'd0, hits_data};
    end

endmodule
