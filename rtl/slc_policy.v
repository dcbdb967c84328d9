// Policy controller: sets each class's insertion and promotion probabilities
// once an epoch of 4,096 core cycles. At the end of an epoch we step occ_class
// through the 16 classes, six cycles each, and take the eight sub-bank counts
// at the end of each step. Each class then runs down a five-stage pipeline
// (pair sums, total, error, shift, clamp) that writes HELD and PROB and sends
// the new pair to the banks.
module slc_policy (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         run,
    input  wire         enable,
    input  wire [7:0]   insert_base,
    input  wire [7:0]   promote_base,
    input  wire [2:0]   gain,
    input  wire [207:0] target,

    output reg  [3:0]   occ_class,
    input  wire [79:0]  occ_count,

    output reg          policy_valid,
    output reg  [3:0]   policy_class,
    output reg  [7:0]   policy_insert,
    output reg  [7:0]   policy_promote,

    output reg  [207:0] held,
    output reg  [255:0] prob,
    output reg  [31:0]  epoch_count
);

    // Epoch timer
    reg [11:0] epoch_timer;
    wire       epoch_end = run & (epoch_timer == 12'd4095);

    always @(posedge clk) begin
        if (!rst_n)
            epoch_timer <= 12'd0;
        else if (run)
            epoch_timer <= epoch_timer + 12'd1;
    end

    // Class walk
    // The banks answer at most four cycles after occ_class changes, and the
    // counts pass our input register, so a class is taken in its sixth cycle.
    reg [79:0] counts;
    reg        walking;
    reg [2:0]  step;
    wire       take = walking & (step == 3'd5);

    always @(posedge clk) begin
        counts <= occ_count;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            walking   <= 1'b0;
            step      <= 3'd0;
            occ_class <= 4'd0;
        end else if (epoch_end) begin
            walking   <= 1'b1;
            step      <= 3'd0;
            occ_class <= 4'd0;
        end else if (walking) begin
            if (step == 3'd5) begin
                step      <= 3'd0;
                occ_class <= occ_class + 4'd1;
                if (occ_class == 4'd15)
                    walking <= 1'b0;
            end else begin
                step <= step + 3'd1;
            end
        end
    end

    // Stage 1: pair sums and the class's settings
    reg        valid_1;
    reg [3:0]  class_1;
    reg [10:0] pair_1 [0:3];
    reg [12:0] target_1;
    reg [7:0]  insert_base_1;
    reg [7:0]  promote_base_1;
    reg [2:0]  gain_1;
    reg        enable_1;

    integer b;

    always @(posedge clk) begin
        if (!rst_n)
            valid_1 <= 1'b0;
        else
            valid_1 <= take;
        if (take) begin
            class_1        <= occ_class;
            target_1       <= target[13*occ_class +: 13];
            insert_base_1  <= insert_base;
            promote_base_1 <= promote_base;
            gain_1         <= gain;
            enable_1       <= enable;
            for (b = 0; b < 4; b = b + 1)
                pair_1[b] <= {1'b0, counts[20*b +: 10]} + {1'b0, counts[20*b + 10 +: 10]};
        end
    end

    // Stage 2: lines held
    reg        valid_2;
    reg [3:0]  class_2;
    reg [12:0] held_2;
    reg [12:0] target_2;
    reg [7:0]  insert_base_2;
    reg [7:0]  promote_base_2;
    reg [2:0]  gain_2;
    reg        enable_2;

    always @(posedge clk) begin
        if (!rst_n)
            valid_2 <= 1'b0;
        else
            valid_2 <= valid_1;
        if (valid_1) begin
            class_2        <= class_1;
            held_2         <= {2'd0, pair_1[0]} + {2'd0, pair_1[1]} + {2'd0, pair_1[2]} + {2'd0, pair_1[3]};
            target_2       <= target_1;
            insert_base_2  <= insert_base_1;
            promote_base_2 <= promote_base_1;
            gain_2         <= gain_1;
            enable_2       <= enable_1;
        end
    end

    // Stage 3: error against the target
    reg               valid_3;
    reg [3:0]         class_3;
    reg signed [14:0] error_3;
    reg [7:0]         insert_base_3;
    reg [7:0]         promote_base_3;
    reg [2:0]         gain_3;
    reg               enable_3;

    always @(posedge clk) begin
        if (!rst_n)
            valid_3 <= 1'b0;
        else
            valid_3 <= valid_2;
        if (valid_2) begin
            class_3        <= class_2;
            error_3        <= $signed({2'd0, target_2}) - $signed({2'd0, held_2});
            insert_base_3  <= insert_base_2;
            promote_base_3 <= promote_base_2;
            gain_3         <= gain_2;
            enable_3       <= enable_2;
        end
    end

    // Stage 4: step size
    reg               valid_4;
    reg [3:0]         class_4;
    reg signed [14:0] step_4;
    reg [7:0]         insert_base_4;
    reg [7:0]         promote_base_4;
    reg               enable_4;

    always @(posedge clk) begin
        if (!rst_n)
            valid_4 <= 1'b0;
        else
            valid_4 <= valid_3;
        if (valid_3) begin
            class_4        <= class_3;
            step_4         <= error_3 >>> gain_3;
            insert_base_4  <= insert_base_3;
            promote_base_4 <= promote_base_3;
            enable_4       <= enable_3;
        end
    end

    // Stage 5: clamped probabilities
    function [7:0] clamp;
        input [7:0]         base;
        input signed [14:0] delta;
        reg signed [15:0]   sum;
        begin
            sum = $signed({8'd0, base}) + $signed({delta[14], delta});
            if (sum < 0)
                clamp = 8'd0;
            else if (sum > 255)
                clamp = 8'd255;
            else
                clamp = sum[7:0];
        end
    endfunction

    wire [7:0] insert_4  = enable_4 ? clamp(insert_base_4, step_4) : insert_base_4;
    wire [7:0] promote_4 = enable_4 ? clamp(promote_base_4, step_4) : promote_base_4;

    always @(posedge clk) begin
        if (!rst_n) begin
            policy_valid   <= 1'b0;
            policy_class   <= 4'd0;
            policy_insert  <= 8'h80;
            policy_promote <= 8'h80;
        end else begin
            policy_valid <= valid_4;
            if (valid_4) begin
                policy_class   <= class_4;
                policy_insert  <= insert_4;
                policy_promote <= promote_4;
            end
        end
    end

    // HELD and PROB tables
    // Written a few times an epoch, so the 464 flops sit behind a clock gate.
    wire table_clk;

    slc_clock_gate u_gate_tables (
        .clk         (clk),
        .enable      (valid_2 | valid_4 | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    // Constant slices only, for the reason given at the class targets in
    // the register block.
    integer c;

    always @(posedge table_clk) begin
        for (c = 0; c < 16; c = c + 1) begin
            if (!rst_n) begin
                held[13*c +: 13] <= 13'd0;
                prob[16*c +: 16] <= 16'h8080;
            end else begin
                if (valid_2 && class_2 == c[3:0])
                    held[13*c +: 13] <= held_2;
                if (valid_4 && class_4 == c[3:0])
                    prob[16*c +: 16] <= {promote_4, insert_4};
            end
        end
    end

    // Updates so far
    always @(posedge clk) begin
        if (!rst_n)
            epoch_count <= 32'd0;
        else if (valid_4 && class_4 == 4'd15 && epoch_count != 32'hFFFF_FFFF)
            epoch_count <= epoch_count + 32'd1;
    end

endmodule
