// Shadow monitor: recency stacks of partial tags for the 64 sampled sets, and
// hit counters by class and stack position.
// Sampled requests wait in a four-entry queue, and one is started every four
// cycles. It reads the set's two stack rows, compares all 32 entries, writes
// the rows back with its tag at position 0 and raises its hit counter with a
// read-modify-write. After reset and on a clear, both stacks and all 128
// counter words are first written to zero.
module slc_shadow (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         enable,
    input  wire         clear,
    input  wire         halt,

    input  wire         sample_valid,
    // Only line[44:6] enter the set and tag functions.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [45:0]  sample_line,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [3:0]   sample_class,

    input  wire         hits_read,
    input  wire [8:0]   hits_index,
    output reg          hits_done,
    output reg  [15:0]  hits_data,

    output reg  [511:0] access,
    output reg  [31:0]  drops,
    output reg          sweeping,
    output reg          swept,

    // Stack rows, positions 0-15 in stack 0 and 16-31 in stack 1
    output reg          stack_ce,
    output reg          stack_we,
    output reg  [5:0]   stack_addr,
    output reg  [255:0] stack_wdata0,
    output reg  [255:0] stack_wdata1,
    input  wire [255:0] stack_rdata0,
    input  wire [255:0] stack_rdata1,

    // Counter file, word {class, position[4:2]}
    output reg          counter_re,
    output reg  [6:0]   counter_raddr,
    input  wire [63:0]  counter_rdata,
    output reg          counter_we,
    output reg  [6:0]   counter_waddr,
    output reg  [63:0]  counter_wdata,
    output reg  [63:0]  counter_wmask
);

    // Sample register
    reg        in_valid;
    reg [44:6] in_line;
    reg [3:0]  in_class;

    always @(posedge clk) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= sample_valid;
        in_line  <= sample_line[44:6];
        in_class <= sample_class;
    end

    wire        in_sampled = (in_line[11:9] == 3'd0);
    wire [2:0]  in_fold    = in_line[8:6] ^ in_line[11:9] ^ in_line[14:12] ^ in_line[17:15];
    wire [5:0]  in_set     = {in_fold, in_line[14:12]};
    wire [14:0] in_tag     = in_line[29:15] ^ in_line[44:30];
    wire        offered    = in_valid & in_sampled & enable & ~sweeping & ~halt & ~clear;

    // Queue
    reg [5:0]  queue_set   [0:3];
    reg [14:0] queue_tag   [0:3];
    reg [3:0]  queue_class [0:3];
    reg [1:0]  queue_head;
    reg [1:0]  queue_tail;
    reg [2:0]  queue_count;
    reg [1:0]  spacing;

    wire queue_full = (queue_count == 3'd4);
    wire stop       = clear | halt | sweeping;
    wire push       = offered & ~queue_full;
    wire pop        = (queue_count != 3'd0) & (spacing == 2'd0) & ~stop;

    always @(posedge clk) begin
        if (push) begin
            queue_set[queue_tail]   <= in_set;
            queue_tag[queue_tail]   <= in_tag;
            queue_class[queue_tail] <= in_class;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clear || halt) begin
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
            spacing     <= 2'd0;
        end else begin
            if (push)
                queue_tail <= queue_tail + 2'd1;
            if (pop)
                queue_head <= queue_head + 2'd1;
            queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
            if (pop)
                spacing <= 2'd3;
            else if (spacing != 2'd0)
                spacing <= spacing - 2'd1;
        end
    end

    // Operation pipeline
    // A: stack read sent, B: rows out and compared, C: rows rebuilt and
    // written, counter read sent, D: counter word out, E: counter written.
    reg        valid_a, valid_b, valid_c, valid_d, valid_e;
    reg [5:0]  set_a, set_b, set_c;
    reg [14:0] tag_a, tag_b, tag_c;
    reg [3:0]  class_a, class_b, class_c, class_d, class_e;
    reg [31:0] match_c;
    reg        hit_d, hit_e;
    reg [1:0]  lane_d, lane_e;
    reg [6:0]  word_d, word_e;

    wire [511:0] rows = {stack_rdata1, stack_rdata0};

    reg [31:0] match;
    integer p;

    always @(*) begin
        for (p = 0; p < 32; p = p + 1)
            match[p] = rows[16*p + 15] & (rows[16*p +: 15] == tag_b);
    end

    // New rows: the entries above the hit move down one place.
    reg [511:0] new_rows;
    reg [4:0]   position;
    wire        hit_c = |match_c;

    always @(*) begin
        new_rows[15:0] = {1'b1, tag_c};
        for (p = 1; p < 32; p = p + 1) begin
            if (|(match_c & ((32'd1 << p) - 32'd1)))
                new_rows[16*p +: 16] = rows[16*p +: 16];
            else
                new_rows[16*p +: 16] = rows[16*(p-1) +: 16];
        end
        position = 5'd0;
        for (p = 0; p < 32; p = p + 1)
            position = position | (match_c[p] ? p[4:0] : 5'd0);
    end

    always @(posedge clk) begin
        if (!rst_n || clear || halt) begin
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            valid_c <= 1'b0;
            valid_d <= 1'b0;
            valid_e <= 1'b0;
        end else begin
            valid_a <= pop;
            valid_b <= valid_a;
            valid_c <= valid_b;
            valid_d <= valid_c;
            valid_e <= valid_d;
        end

        if (pop) begin
            set_a   <= queue_set[queue_head];
            tag_a   <= queue_tag[queue_head];
            class_a <= queue_class[queue_head];
        end
        set_b   <= set_a;
        tag_b   <= tag_a;
        class_b <= class_a;
        set_c   <= set_b;
        tag_c   <= tag_b;
        class_c <= class_b;
        match_c <= match;
        hit_d   <= hit_c;
        lane_d  <= position[1:0];
        word_d  <= {class_c, position[4:2]};
        class_d <= class_c;
        hit_e   <= hit_d;
        lane_e  <= lane_d;
        word_e  <= word_d;
        class_e <= class_d;
    end

    // Counter file reads for the register port
    reg       read_sent;
    reg       read_out;
    reg [1:0] read_lane;

    wire engine_read  = valid_c & hit_c;
    wire engine_write = valid_e & hit_e;
    wire read_grant   = hits_read & ~read_sent & ~read_out & ~hits_done & ~stop & ~engine_read & ~engine_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_sent <= 1'b0;
            read_out    <= 1'b0;
            hits_done   <= 1'b0;
        end else begin
            read_sent <= read_grant;
            read_out    <= read_sent;
            hits_done   <= read_out;
        end
        if (read_grant)
            read_lane <= hits_index[1:0];
        if (read_out)
            hits_data <= counter_rdata[16*read_lane +: 16];
    end

    // Counter increment
    wire [15:0] counter_old = counter_rdata[16*lane_e +: 16];
    wire [15:0] counter_new = (counter_old == 16'hFFFF) ? counter_old : counter_old + 16'd1;

    // Sweep and macro commands
    reg [6:0] sweep_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweeping    <= 1'b1;
            swept       <= 1'b0;
            sweep_index <= 7'd0;
            stack_ce    <= 1'b0;
            stack_we    <= 1'b0;
            counter_re  <= 1'b0;
            counter_we  <= 1'b0;
        end else if (clear || halt) begin
            // No command goes out in the cycle a clear or halt arrives, so
            // one already on its way lands ahead of the sweep.
            sweeping    <= clear | sweeping;
            sweep_index <= 7'd0;
            stack_ce    <= 1'b0;
            stack_we    <= 1'b0;
            counter_re  <= 1'b0;
            counter_we  <= 1'b0;
        end else if (sweeping) begin
            stack_ce      <= ~sweep_index[6];
            stack_we      <= 1'b1;
            stack_addr    <= sweep_index[5:0];
            stack_wdata0  <= 256'd0;
            stack_wdata1  <= 256'd0;
            counter_re    <= 1'b0;
            counter_we    <= 1'b1;
            counter_waddr <= sweep_index;
            counter_wdata <= 64'd0;
            counter_wmask <= {64{1'b1}};
            sweep_index   <= sweep_index + 7'd1;
            if (sweep_index == 7'd127) begin
                sweeping <= 1'b0;
                swept    <= 1'b1;
            end
        end else begin
            stack_ce   <= pop | valid_c;
            stack_we   <= valid_c;
            counter_re <= engine_read | read_grant;
            counter_we <= engine_write;
            if (pop)
                stack_addr <= queue_set[queue_head];
            else if (valid_c)
                stack_addr <= set_c;
            if (valid_c) begin
                stack_wdata0 <= new_rows[255:0];
                stack_wdata1 <= new_rows[511:256];
            end
            if (engine_read)
                counter_raddr <= {class_c, position[4:2]};
            else if (read_grant)
                counter_raddr <= {hits_index[8:5], hits_index[4:2]};
            if (engine_write) begin
                counter_waddr <= word_e;
                counter_wdata <= {4{counter_new}};
                counter_wmask <= {48'd0, 16'hFFFF} << (16 * lane_e);
            end
        end
    end

    // Accesses by class
    // One class counter changes at most every fourth cycle, so the 512 flops
    // are clocked through a gate.
    reg [31:0] access_selected;
    reg [31:0] access_next;

    always @(posedge clk) begin
        access_selected <= access[32*class_c +: 32];
        access_next     <= (access_selected == 32'hFFFF_FFFF) ? access_selected : access_selected + 32'd1;
    end

    wire access_clk;
    wire access_write = valid_e & ~clear & ~halt;

    slc_clock_gate u_gate_access (
        .clk         (clk),
        .enable      (access_write | clear | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    // Constant slices only, for the reason given at the class targets in
    // the register block.
    integer c;

    always @(posedge access_clk) begin
        if (!rst_n || clear)
            access <= 512'd0;
        else if (access_write) begin
            for (c = 0; c < 16; c = c + 1)
                if (class_e == c[3:0])
                    access[32*c +: 32] <= access_next;
        end
    end

    // Dropped samples
    always @(posedge clk) begin
        if (!rst_n || clear)
            drops <= 32'd0;
        else if (offered && queue_full && drops != 32'hFFFF_FFFF)
            drops <= drops + 32'd1;
    end

endmodule
