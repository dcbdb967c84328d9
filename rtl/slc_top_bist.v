// BIST sequencer of the top.
// A start is taken only if the slice is idle in the cycle of the register
// write. We then hold dispatch, start the four banks, run march C- over the
// top's three SRAMs through their collars, clear the shadow monitor, and wait
// for every bank's done pulse before we release dispatch and post the result.
module slc_top_bist (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start_write,
    input  wire        clear_write,
    input  wire        slice_idle,

    output reg         hold_dispatch,
    output reg         bist_start,
    output reg         march,

    input  wire [3:0]  bank_bist_done,
    input  wire [3:0]  bank_bist_fail,
    input  wire [19:0] bank_bist_fail_macro,

    // Collar bus of the top's SRAMs
    output reg         bist_mode,
    output reg         bist_clear,
    output reg         bist_we,
    output reg         bist_re,
    output reg  [7:0]  bist_addr,
    output reg         bist_bit,
    input  wire [2:0]  collar_error,

    output reg         shadow_clear,
    input  wire        shadow_sweeping,

    output reg         done,
    output reg         fail,
    output reg         refused,
    output reg  [7:0]  result
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] CLEAR  = 3'd1;
    localparam [2:0] RUN    = 3'd2;
    localparam [2:0] DRAIN  = 3'd3;
    localparam [2:0] SWEEP  = 3'd4;
    localparam [2:0] BANKS  = 3'd5;
    localparam [2:0] REPORT = 3'd6;

    reg [2:0] state;
    reg [2:0] element;
    reg       second;
    reg [7:0] address;
    reg [1:0] wait_count;
    reg [2:0] top_error;

    wire accept = start_write & slice_idle & (state == IDLE);

    // March C- elements:
    // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
    wire       going_down   = (element == 3'd3) | (element == 3'd4);
    wire       two_ops      = (element != 3'd0) & (element != 3'd5);
    wire       read_value   = (element == 3'd2) | (element == 3'd4);
    wire       element_last = going_down ? (address == 8'd0) : (address == 8'd255);
    wire       op_last      = two_ops ? second : 1'b1;

    // Bank results
    reg [3:0]  bank_seen;
    reg [3:0]  bank_failed;
    reg [19:0] bank_macro;
    reg [3:0]  done_in;
    reg [3:0]  fail_in;
    reg [19:0] macro_in;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_in <= 4'd0;
        end else begin
            done_in <= bank_bist_done;
        end
        fail_in  <= bank_bist_fail;
        macro_in <= bank_bist_fail_macro;
    end

    integer b;

    always @(posedge clk) begin
        if (!rst_n || accept) begin
            bank_seen   <= 4'd0;
            bank_failed <= 4'd0;
        end else begin
            for (b = 0; b < 4; b = b + 1) begin
                if (done_in[b] && hold_dispatch) begin
                    bank_seen[b]        <= 1'b1;
                    bank_failed[b]      <= fail_in[b];
                    bank_macro[5*b +: 5] <= macro_in[5*b +: 5];
                end
            end
        end
    end

    // First failing macro
    // Numbers are 30b + i for the banks and 120 to 122 for the top.
    reg       any_fail;
    reg [6:0] first_macro;

    always @(*) begin
        any_fail    = (|bank_failed) | (|top_error);
        first_macro = 7'd0;
        if (bank_failed[0])
            first_macro = {2'b00, bank_macro[4:0]};
        else if (bank_failed[1])
            first_macro = 7'd30 + {2'b00, bank_macro[9:5]};
        else if (bank_failed[2])
            first_macro = 7'd60 + {2'b00, bank_macro[14:10]};
        else if (bank_failed[3])
            first_macro = 7'd90 + {2'b00, bank_macro[19:15]};
        else if (top_error[0])
            first_macro = 7'd120;
        else if (top_error[1])
            first_macro = 7'd121;
        else if (top_error[2])
            first_macro = 7'd122;
    end

    // Sequencer
    always @(posedge clk) begin
        if (!rst_n) begin
            state         <= IDLE;
            hold_dispatch <= 1'b0;
            bist_start    <= 1'b0;
            march         <= 1'b0;
            bist_mode     <= 1'b0;
            bist_clear    <= 1'b0;
            bist_we       <= 1'b0;
            bist_re       <= 1'b0;
            bist_addr     <= 8'd0;
            bist_bit      <= 1'b0;
            shadow_clear  <= 1'b0;
            done          <= 1'b0;
            fail          <= 1'b0;
            refused       <= 1'b0;
            result        <= 8'd0;
            element       <= 3'd0;
            second        <= 1'b0;
            address       <= 8'd0;
            wait_count    <= 2'd0;
            top_error     <= 3'd0;
        end else begin
            bist_start   <= 1'b0;
            bist_clear   <= 1'b0;
            shadow_clear <= 1'b0;

            // Status bits
            if (clear_write) begin
                done    <= 1'b0;
                fail    <= 1'b0;
                refused <= 1'b0;
            end
            if (start_write && !accept)
                refused <= 1'b1;

            case (state)
                IDLE: begin
                    if (accept) begin
                        hold_dispatch <= 1'b1;
                        bist_start    <= 1'b1;
                        march         <= 1'b1;
                        done          <= 1'b0;
                        fail          <= 1'b0;
                        result        <= 8'd0;
                        top_error     <= 3'd0;
                        state         <= CLEAR;
                    end
                end

                CLEAR: begin
                    // The shadow monitor stopped sending commands a cycle ago, so the
                    // collars can take over the macros now.
                    bist_mode  <= 1'b1;
                    bist_clear <= 1'b1;
                    element    <= 3'd0;
                    second     <= 1'b0;
                    address    <= 8'd0;
                    state      <= RUN;
                end

                RUN: begin
                    bist_addr <= address;
                    if (second) begin
                        bist_we  <= 1'b1;
                        bist_re  <= 1'b0;
                        bist_bit <= ~read_value;
                    end else begin
                        bist_we  <= (element == 3'd0);
                        bist_re  <= (element != 3'd0);
                        bist_bit <= read_value;
                    end

                    if (!op_last) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        if (!element_last) begin
                            address <= going_down ? address - 8'd1 : address + 8'd1;
                        end else if (element == 3'd5) begin
                            wait_count <= 2'd0;
                            state      <= DRAIN;
                        end else begin
                            element <= element + 3'd1;
                            address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
                        end
                    end
                end

                DRAIN: begin
                    // The last read is compared two cycles after it leaves here.
                    bist_we    <= 1'b0;
                    bist_re    <= 1'b0;
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd3) begin
                        top_error    <= collar_error;
                        bist_mode    <= 1'b0;
                        march        <= 1'b0;
                        shadow_clear <= 1'b1;
                        wait_count   <= 2'd0;
                        state        <= SWEEP;
                    end
                end

                SWEEP: begin
                    if (wait_count != 2'd3)
                        wait_count <= wait_count + 2'd1;
                    else if (!shadow_sweeping)
                        state <= BANKS;
                end

                BANKS: begin
                    if (bank_seen == 4'hF)
                        state <= REPORT;
                end

                default: begin
                    hold_dispatch <= 1'b0;
                    done          <= 1'b1;
                    fail          <= any_fail;
                    result        <= {any_fail, first_macro};
                    state         <= IDLE;
                end
            endcase
        end
    end

endmodule
