// Miss registers of a sub-bank, each paired with a fill buffer and a victim buffer entry
//
// A lookup miss takes the lowest entry whose miss register and victim entry
// are both free, and a write miss leaves its bytes in the fill buffer with their
// mask. A fill only adds the bytes that the mask leaves open. When the fill is
// installed the entry owes its response, and a dirty victim owes a writeback
// once both halves of its data have been read. The miss register is free again
// when the response has left, the victim entry when its writeback has left or
// at the install if there is nothing to write back.
module slc_subbank_miss (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // Head request check
    input  wire [45:0]   probe_line,
    output wire          probe_busy,
    output wire [3:0]    free,

    // Allocation on a lookup miss
    input  wire          alloc,
    input  wire [45:0]   alloc_line,
    input  wire [3:0]    alloc_class,
    input  wire          alloc_write,
    input  wire [15:0]   alloc_id,
    input  wire [7:0]    alloc_source,
    input  wire [511:0]  alloc_data,
    input  wire [63:0]   alloc_mask,

    // Fills
    input  wire          fill_valid,
    input  wire [1:0]    fill_reg,
    input  wire [511:0]  fill_data,
    input  wire          fill_poison,
    output wire [3:0]    fill_waiting,
    input  wire          install_issue,
    input  wire [1:0]    install_issue_index,

    // Install decided
    input  wire          install,
    input  wire [1:0]    install_index,
    input  wire          install_writeback,
    input  wire [45:0]   install_victim_line,
    input  wire [3:0]    install_victim_class,

    // Victim data, one half-line at a time
    input  wire          victim_load_low,
    input  wire          victim_load_high,
    input  wire [1:0]    victim_index,
    input  wire [255:0]  victim_half,
    input  wire          victim_poison,

    // Out path
    output wire [3:0]    command_pending_next,
    output wire [3:0]    response_pending_next,
    output wire [3:0]    writeback_ready_next,
    input  wire [3:0]    command_taken,
    input  wire [3:0]    response_taken,
    input  wire [3:0]    writeback_taken,

    output wire [183:0]  lines,
    output wire [15:0]   classes,
    output wire [3:0]    writes,
    output wire [63:0]   ids,
    output wire [31:0]   sources,
    output wire [2047:0] fill_lines,
    output wire [3:0]    fill_poison_flags,
    output wire [183:0]  victim_lines,
    output wire [15:0]   victim_classes,
    output wire [3:0]    victim_poison_flags,
    output wire [2047:0] victim_lines_data,

    output wire          busy
);

    // Entry state
    reg [3:0] miss_busy;
    reg [3:0] command_owed;
    reg [3:0] filled;
    reg [3:0] response_owed;
    reg [3:0] victim_busy;
    reg [3:0] writeback_owed;
    reg [3:0] victim_complete;
    reg [3:0] poison;
    reg [3:0] fill_poisoned;

    reg [45:0]  line         [0:3];
    reg [3:0]   line_class   [0:3];
    reg         line_write   [0:3];
    reg [15:0]  line_id      [0:3];
    reg [7:0]   line_source  [0:3];
    reg [45:0]  victim_line  [0:3];
    reg [3:0]   victim_class [0:3];

    assign free = ~miss_busy & ~victim_busy;

    wire [1:0] free_index = free[0] ? 2'd0 :
                            free[1] ? 2'd1 :
                            free[2] ? 2'd2 : 2'd3;

    // Same-line checks of the head request
    // A victim's line is rebuilt with the bank bits of the fold taken as zero,
    // so the probe is brought to that form before the compare. The bank bits
    // of the probe's own fold are this bank's number.
    wire [1:0]  probe_bank = probe_line[8:7] ^ probe_line[11:10] ^ probe_line[14:13] ^ probe_line[17:16];
    wire [45:0] probe_bank0_line = probe_line ^ {37'b0, probe_bank, 7'b0};

    reg [3:0] line_match;
    reg [3:0] victim_match;
    integer i;

    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            line_match[i]   = miss_busy[i] & (line[i] == probe_line);
            victim_match[i] = writeback_owed[i] & (victim_line[i] == probe_bank0_line);
        end
    end

    assign probe_busy = |line_match | |victim_match;

    // Control
    wire [3:0] alloc_hit   = {4{alloc}} & (4'd1 << free_index);
    wire [3:0] fill_hit    = {4{fill_valid}} & (4'd1 << fill_reg);
    wire [3:0] issue_hit   = {4{install_issue}} & (4'd1 << install_issue_index);
    wire [3:0] install_hit = {4{install}} & (4'd1 << install_index);
    wire [3:0] low_hit     = {4{victim_load_low}} & (4'd1 << victim_index);
    wire [3:0] high_hit    = {4{victim_load_high}} & (4'd1 << victim_index);

    // Next values of the flags that the out path picks from, passed on so
    // that the out path can register its choice
    wire [3:0] command_next   = (command_owed | alloc_hit) & ~command_taken;
    wire [3:0] response_next  = (response_owed | install_hit) & ~response_taken;
    wire [3:0] writeback_next = (writeback_owed | (install_hit & {4{install_writeback}})) &
                                ~writeback_taken;
    wire [3:0] complete_next  = (victim_complete | high_hit) & ~writeback_taken;

    always @(posedge clk) begin
        if (!rst_n) begin
            miss_busy       <= 4'd0;
            command_owed    <= 4'd0;
            filled          <= 4'd0;
            response_owed   <= 4'd0;
            victim_busy     <= 4'd0;
            writeback_owed  <= 4'd0;
            victim_complete <= 4'd0;
        end else begin
            miss_busy       <= (miss_busy | alloc_hit) & ~response_taken;
            command_owed    <= command_next;
            filled          <= (filled | fill_hit) & ~issue_hit;
            response_owed   <= response_next;
            victim_busy     <= (victim_busy | alloc_hit) &
                               ~(install_hit & {4{~install_writeback}}) & ~writeback_taken;
            writeback_owed  <= writeback_next;
            victim_complete <= complete_next;
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (alloc_hit[i]) begin
                line[i]        <= alloc_line;
                line_class[i]  <= alloc_class;
                line_write[i]  <= alloc_write;
                line_id[i]     <= alloc_id;
                line_source[i] <= alloc_source;
            end
            if (install_hit[i]) begin
                victim_line[i]  <= install_victim_line;
                victim_class[i] <= install_victim_class;
            end
            if (fill_hit[i])
                fill_poisoned[i] <= fill_poison;
            if (low_hit[i])
                poison[i] <= victim_poison;
            else if (high_hit[i])
                poison[i] <= poison[i] | victim_poison;
        end
    end

    // Fill and victim buffers on gated clocks
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            reg [511:0] fill_buffer;
            reg [63:0]  fill_mask;
            reg [255:0] victim_low;
            reg [255:0] victim_high;
            wire        fill_clk;
            wire        low_clk;
            wire        high_clk;

            slc_clock_gate u_fill_gate (
                .clk         (clk),
                .enable      (alloc_hit[e] | fill_hit[e]),
                .test_enable (scan_en),
                .gated_clk   (fill_clk)
            );

            slc_clock_gate u_low_gate (
                .clk         (clk),
                .enable      (low_hit[e]),
                .test_enable (scan_en),
                .gated_clk   (low_clk)
            );

            slc_clock_gate u_high_gate (
                .clk         (clk),
                .enable      (high_hit[e]),
                .test_enable (scan_en),
                .gated_clk   (high_clk)
            );

            // Bytes under the mask were written by the miss and stay
            wire [511:0] byte_mask;
            genvar b;
            for (b = 0; b < 64; b = b + 1) begin : g_byte
                assign byte_mask[8*b +: 8] = {8{fill_mask[b]}};
            end

            // A fill only comes for a busy entry and an allocation only takes
            // a free one, so the early fill flag picks the source and the late
            // allocation only reaches the clock gate.
            always @(posedge fill_clk) begin
                if (!fill_hit[e]) begin
                    fill_buffer <= alloc_data;
                    fill_mask   <= alloc_mask;
                end else begin
                    fill_buffer <= (fill_buffer & byte_mask) | (fill_data & ~byte_mask);
                end
            end

            always @(posedge low_clk)
                victim_low <= victim_half;

            always @(posedge high_clk)
                victim_high <= victim_half;

            assign lines[46*e +: 46]               = line[e];
            assign classes[4*e +: 4]               = line_class[e];
            assign writes[e]                       = line_write[e];
            assign ids[16*e +: 16]                 = line_id[e];
            assign sources[8*e +: 8]               = line_source[e];
            assign fill_lines[512*e +: 512]        = fill_buffer;
            assign victim_lines[46*e +: 46]        = victim_line[e];
            assign victim_classes[4*e +: 4]        = victim_class[e];
            assign victim_poison_flags[e]          = poison[e];
            assign victim_lines_data[512*e +: 512] = {victim_high, victim_low};

            // A full-line write miss keeps no byte of a poisoned fill
            assign fill_poison_flags[e] = fill_poisoned[e] & ~&fill_mask;
        end
    endgenerate

    assign command_pending_next  = command_next;
    assign response_pending_next = response_next;
    assign writeback_ready_next  = writeback_next & complete_next;
    assign fill_waiting          = filled;

    assign busy = |miss_busy | |victim_busy;

endmodule
