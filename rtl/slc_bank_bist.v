// March C- controller for the bank's 30 SRAM collars
//
// A start pulse runs {up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0}
// over word addresses 0 to 255 on every collar at once, one operation a cycle.
// The collars compare the read data themselves and keep a sticky error flag.
// After the last compare the flags are captured, both sub-banks sweep their
// sets, and bist_done reports the lowest failing macro once they are ready again.
module slc_bank_bist #(
    parameter SUB_BANKS = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,

    output reg         bist_mode,
    output reg         bist_clear,
    output reg         bist_we,
    output reg         bist_re,
    output reg  [7:0]  bist_addr,
    output reg         bist_bit,
    input  wire [29:0] bist_error,

    output reg         sweep,
    input  wire [1:0]  sub_ready,

    output wire        running,
    output reg         done,
    output reg         fail,
    output reg  [4:0]  fail_macro
);

    localparam IDLE   = 3'd0;
    localparam MARCH  = 3'd1;
    localparam DRAIN  = 3'd2;
    localparam SWEEP  = 3'd3;
    localparam SETTLE = 3'd4;
    localparam FINISH = 3'd5;

    reg [2:0] state;
    reg [2:0] element;
    reg       second;
    reg [7:0] address;
    reg [1:0] wait_count;
    reg [29:0] errors;

    // Operation of the march position, driven to the collars one cycle later
    // from registers because the bus spans the whole bank.
    wire pairs  = (element != 3'd0) & (element != 3'd5);
    wire op_we  = (state == MARCH) & (pairs ? second : (element == 3'd0));
    wire op_re  = (state == MARCH) & (pairs ? ~second : (element == 3'd5));
    wire op_bit = op_we ? element[0] : ~element[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            bist_we <= 1'b0;
            bist_re <= 1'b0;
        end else begin
            bist_we <= op_we;
            bist_re <= op_re;
        end
        bist_addr <= address;
        bist_bit  <= op_bit;
    end

    wire descending = (element == 3'd3) | (element == 3'd4);
    wire last_op    = ~pairs | second;
    wire last_word  = descending ? (address == 8'd0) : (address == 8'd255);

    wire [29:0] counted = (SUB_BANKS == 2) ? errors : {15'd0, errors[14:0]};
    wire sub_banks_ready = sub_ready[0] & (sub_ready[1] | (SUB_BANKS != 2));

    // Lowest failing macro
    reg [4:0] lowest;
    integer m;

    always @* begin
        lowest = 5'd0;
        for (m = 29; m >= 0; m = m - 1)
            if (counted[m])
                lowest = m[4:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state      <= IDLE;
            element    <= 3'd0;
            second     <= 1'b0;
            address    <= 8'd0;
            wait_count <= 2'd0;
            bist_mode  <= 1'b0;
            bist_clear <= 1'b1;
            sweep      <= 1'b0;
            done       <= 1'b0;
            fail       <= 1'b0;
            fail_macro <= 5'd0;
        end else begin
            sweep <= 1'b0;
            done  <= 1'b0;
            case (state)
                // The collars have no reset, so their flags are held clear while idle.
                IDLE: begin
                    bist_clear <= 1'b1;
                    if (start) begin
                        state     <= MARCH;
                        element   <= 3'd0;
                        second    <= 1'b0;
                        address   <= 8'd0;
                        bist_mode <= 1'b1;
                    end
                end

                MARCH: begin
                    bist_clear <= 1'b0;
                    if (!last_op) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        if (!last_word) begin
                            address <= descending ? address - 8'd1 : address + 8'd1;
                        end else if (element == 3'd5) begin
                            state      <= DRAIN;
                            wait_count <= 2'd0;
                        end else begin
                            element <= element + 3'd1;
                            address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
                        end
                    end
                end

                // The last read leaves a cycle after its position, compares
                // a cycle later, and its flag settles one cycle after that.
                DRAIN: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd3) begin
                        errors    <= bist_error;
                        bist_mode <= 1'b0;
                        state     <= SWEEP;
                    end
                end

                SWEEP: begin
                    sweep      <= 1'b1;
                    wait_count <= 2'd0;
                    state      <= SETTLE;
                end

                // A sub-bank drops ready a cycle or two after the sweep pulse,
                // so ready is only looked at after a short wait.
                SETTLE: begin
                    if (wait_count != 2'd3)
                        wait_count <= wait_count + 2'd1;
                    else if (sub_banks_ready)
                        state <= FINISH;
                end

                FINISH: begin
                    done       <= 1'b1;
                    fail       <= |counted;
                    fail_macro <= lowest;
                    bist_clear <= 1'b1;
                    state      <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    assign running = (state != IDLE);

endmodule
