// Sub-bank: 64 sets of 8 ways with SEC-DED tags, RRIP replacement and a (72,64) data array
//
// We issue on fixed two-cycle slots. Tag and RRPV words are read in the first
// cycle of a slot and written back in the second cycle of the next one, so only
// the lookup of the very next slot could see stale words, and it takes the
// pending ones by forwarding. The two halves of a line pass the data array in
// the two cycles after the decision, and a fill or a partial write hit writes
// them two cycles later again, so it holds the array for four cycles and
// leaves the next slot empty.
module slc_subbank #(
    parameter        SUB_BANKS = 2,
    parameter [15:0] SEED      = 16'hACE1,
    parameter        PHASE     = 1'b0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         req_valid,
    output wire         req_ready,
    input  wire [95:0]  req,
    input  wire [511:0] req_wdata,
    input  wire [63:0]  req_wbe,

    input  wire         fill_valid,
    input  wire [1:0]   fill_reg,
    input  wire [511:0] fill_data,
    input  wire         fill_poison,

    // A read hit taken in cycle 3 (the tag read) is offered here in cycle 8,
    // with out_valid from a register. The bank's out arbiter grants it in the
    // same cycle and registers it at the end of cycle 8. If the bank does not
    // take it, it waits in the response queue.
    output wire         out_valid,
    input  wire         out_ready,
    output wire [1:0]   out_kind,
    output wire [63:0]  out_hdr,
    output wire [511:0] out_data,

    input  wire [255:0] policy_table,
    input  wire [3:0]   occ_class,
    output reg  [9:0]   occ_count,

    input  wire         sweep,
    output reg          ready,
    output wire         busy,
    output reg          ecc_corrected,
    output reg          ecc_uncorrected,

    input  wire         inject_tag,
    input  wire         inject_data,
    input  wire         inject_double,
    output wire         inject_tag_taken,
    output wire         inject_data_taken,

    input  wire         bist_mode,
    input  wire         bist_clear,
    input  wire         bist_we,
    input  wire         bist_re,
    input  wire [7:0]   bist_addr,
    input  wire         bist_bit,
    output wire [14:0]  bist_error
);

    // Data operations carried down the data pipeline
    localparam [1:0] KIND_READ    = 2'd0;
    localparam [1:0] KIND_FULL    = 2'd1;
    localparam [1:0] KIND_PARTIAL = 2'd2;
    localparam [1:0] KIND_FILL    = 2'd3;

    // Line address from a stored tag and its set, with the bank bits of the
    // fold taken as zero
    function [45:0] tag_line;
        input [37:0] tag;
        input [5:0]  set;
        begin
            tag_line = {tag[37:7], set,
                        {2'b00, tag[0]} ^ set[2:0] ^ set[5:3] ^ tag[9:7],
                        tag[6:1]};
        end
    endfunction

    // Ways whose number has bit b set
    function [7:0] way_bit;
        input integer b;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1)
                way_bit[k] = ((k >> b) & 1) == 1;
        end
    endfunction

    // Lowest set bit
    function [7:0] lowest;
        input [7:0] bits;
        begin
            lowest = bits & ~{bits[6:0], 1'b0} & ~{bits[5:0], 2'b0} & ~{bits[4:0], 3'b0} &
                     ~{bits[3:0], 4'b0} & ~{bits[2:0], 5'b0} & ~{bits[1:0], 6'b0} &
                     ~{bits[0], 7'b0};
        end
    endfunction

    // SUB_BANKS only changes which lines reach this sub-bank, because f[0] is
    // stored and compared in both cases.
    wire [31:0] sub_banks_unused = SUB_BANKS;

    // Request fields
    wire [45:0] req_line   = req[45:0];
    wire        req_write  = req[46];
    wire [3:0]  req_class  = req[50:47];
    wire [15:0] req_id     = req[66:51];
    wire [7:0]  req_source = req[74:67];

    // Slot phase, sweep and LFSR

    reg        phase;
    reg        sweeping;
    reg [5:0]  sweep_set;
    wire [15:0] lfsr;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase     <= PHASE;
            sweeping  <= 1'b1;
            sweep_set <= 6'd0;
            ready     <= 1'b0;
        end else begin
            phase <= ~phase;
            if (sweep) begin
                sweeping  <= 1'b1;
                sweep_set <= 6'd0;
            end else if (sweeping) begin
                sweep_set <= sweep_set + 6'd1;
                if (&sweep_set)
                    sweeping <= 1'b0;
            end
            ready <= ~sweeping & ~sweep;
        end
    end

    slc_lfsr #(
        .SEED (SEED)
    ) u_lfsr (
        .clk   (clk),
        .rst_n (rst_n),
        .value (lfsr)
    );

    // Pipeline registers

    // Stage 1: the cycle after the tag read
    reg         s1_valid;
    reg         s1_fill;
    reg [1:0]   s1_index;
    reg [45:0]  s1_line;
    reg [3:0]   s1_class;
    reg         s1_write;
    reg [15:0]  s1_id;
    reg [7:0]   s1_source;
    reg [511:0] s1_wdata;
    reg [63:0]  s1_wbe;

    // Stage 2: the decision cycle
    reg         s2_valid;
    reg         s2_fill;
    reg [1:0]   s2_index;
    reg [45:0]  s2_line;
    reg [3:0]   s2_class;
    reg         s2_write;
    reg         s2_full;
    reg [15:0]  s2_id;
    reg [7:0]   s2_source;
    reg [407:0] s2_words;
    reg [55:0]  s2_syndrome;
    reg         s2_error;
    reg [7:0]   s2_match;
    reg [23:0]  s2_rrpv;
    reg [7:0]   s2_victim;
    reg [2:0]   s2_rrpv_max;
    reg [7:0]   s2_insert;
    reg [7:0]   s2_promote;
    reg [511:0] s2_wdata;
    reg [63:0]  s2_wbe;

    // Tag and RRPV writes of the second cycle of the next slot
    reg         wr_tag0;
    reg         wr_tag1;
    reg         wr_rrpv;
    reg [5:0]   wr_set;
    reg [7:0]   wr_new_way;
    reg [50:0]  wr_new_word;
    reg [7:0]   wr_kill;
    reg [23:0]  wr_rrpv_word;

    // Data pipeline, stages 3 to 5
    reg         e3_valid;
    reg [1:0]   e3_kind;
    reg         e3_read;
    reg [1:0]   e3_group;
    reg         e3_way0;
    reg [5:0]   e3_set;
    reg [1:0]   e3_index;
    reg [28:0]  e3_header;
    reg         e4_valid;
    reg [1:0]   e4_kind;
    reg         e4_read;
    reg [1:0]   e4_group;
    reg         e4_way0;
    reg [5:0]   e4_set;
    reg [1:0]   e4_index;
    reg [28:0]  e4_header;
    reg         e5_valid;
    reg         e5_response;
    reg         e5_read_out;
    reg         e5_victim;
    reg [1:0]   e5_index;
    reg [28:0]  e5_header;

    // Miss registers and out path

    wire          probe_busy;
    wire [3:0]    miss_free;
    wire [3:0]    fill_waiting;
    wire [3:0]    command_pending_next;
    wire [3:0]    response_pending_next;
    wire [3:0]    writeback_ready_next;
    wire [3:0]    command_taken;
    wire [3:0]    response_taken;
    wire [3:0]    writeback_taken;
    wire [183:0]  miss_lines;
    wire [15:0]   miss_classes;
    wire [3:0]    miss_writes;
    wire [63:0]  miss_ids;
    wire [31:0]   miss_sources;
    wire [2047:0] fill_lines;
    wire [3:0]    fill_poison_flags;
    wire [183:0]  victim_lines;
    wire [15:0]   victim_classes;
    wire [3:0]    victim_poison_flags;
    wire [2047:0] victim_data;
    wire          miss_busy;
    wire [1:0]    queued;
    wire          queue_leaving;

    // Stage 2 decisions

    wire [50:0] word [0:7];
    wire [7:0]  way_valid;
    wire [2:0]  way_rrpv [0:7];
    wire [7:0]  victim = s2_victim;

    // Correction of the words read. A check error cancels the slot, so the
    // decisions below may use the words as read.
    wire [407:0] s2_corrected;
    wire [7:0]   s2_fixed;
    wire [7:0]   s2_bad;

    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : g_way
            assign word[w]      = s2_words[51*w +: 51];
            assign way_valid[w] = word[w][5];
            assign way_rrpv[w]  = s2_rrpv[3*w +: 3];

            slc_tag_ecc_decode u_decode (
                .word          (word[w]),
                .syndrome      (s2_syndrome[7*w +: 7]),
                .corrected     (s2_corrected[51*w +: 51]),
                .fixed         (s2_fixed[w]),
                .uncorrectable (s2_bad[w])
            );
        end
    endgenerate

    // A check error anywhere in the set cancels the lookup. The corrected words
    // are written back and the same work is issued again in the next slot.
    wire cancel = s2_valid & s2_error;
    wire go     = s2_valid & ~cancel;
    wire hit    = |s2_match;

    wire req_hit  = go & ~s2_fill & hit;
    wire req_miss = go & ~s2_fill & ~hit;
    wire fill_go  = go & s2_fill;

    // A write of the whole line is armed from stage 1 and writes its low half
    // in this cycle. Its enable is taken back here unless the lookup hit
    // without error, which keeps the tag array output off the write enables.
    reg  full_armed;
    wire full_hit = full_armed & req_hit;

    wire partial   = s2_write & ~s2_full;
    wire write_hit = req_hit & s2_write;

    // Hit way
    reg [2:0]  hit_way;
    reg [3:0]  hit_class;
    integer    i;

    always @* begin
        hit_way   = 3'd0;
        hit_class = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (s2_match[i]) begin
                hit_way   = hit_way | i[2:0];
                hit_class = hit_class | word[i][3:0];
            end
        end
    end

    // Victim, chosen in stage 1
    reg [2:0]  victim_way;
    reg [50:0] victim_word;

    always @* begin
        victim_way  = 3'd0;
        victim_word = 51'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (s2_victim[i]) begin
                victim_way  = victim_way | i[2:0];
                victim_word = victim_word | word[i];
            end
        end
    end

    wire       any_invalid  = ~&way_valid;
    wire       victim_valid = victim_word[5];
    wire       writeback    = fill_go & victim_valid & victim_word[4];
    wire [3:0] victim_class = victim_word[3:0];

    // Draw against the class's probabilities
    wire near    = lfsr[7:0] < s2_insert;
    wire promote = lfsr[7:0] < s2_promote;

    reg [23:0] new_rrpv;

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            if (s2_fill) begin
                if (victim[i])
                    new_rrpv[3*i +: 3] = near ? 3'd2 : 3'd7;
                else if (any_invalid)
                    new_rrpv[3*i +: 3] = way_rrpv[i];
                else
                    new_rrpv[3*i +: 3] = way_rrpv[i] + (3'd7 - s2_rrpv_max);
            end else begin
                new_rrpv[3*i +: 3] = s2_match[i] ? 3'd0 : way_rrpv[i];
            end
        end
    end

    // New tag word of a fill or a write hit
    wire [37:0] s2_tag   = {s2_line[45:15], s2_line[5:0],
                            s2_line[6] ^ s2_line[9] ^ s2_line[12] ^ s2_line[15]};
    wire [43:0] new_data = s2_fill ? {s2_tag, 1'b1, s2_write, s2_class}
                                   : {s2_tag, 1'b1, 1'b1, hit_class};
    wire [6:0]  new_check;

    slc_tag_ecc_encode u_new_check (
        .data  (new_data),
        .check (new_check)
    );

    wire        tag_plant = inject_tag & (fill_go | write_hit);
    wire [50:0] tag_flip  = {49'd0, tag_plant & inject_double, tag_plant};

    assign inject_tag_taken = tag_plant;

    wire tag0_next = cancel | (fill_go & |victim[3:0]) | (write_hit & |s2_match[3:0]);
    wire tag1_next = cancel | (fill_go & |victim[7:4]) | (write_hit & |s2_match[7:4]);
    wire rrpv_next = fill_go | (req_hit & promote);

    always @(posedge clk) begin
        if (!rst_n) begin
            wr_tag0 <= 1'b0;
            wr_tag1 <= 1'b0;
            wr_rrpv <= 1'b0;
        end else begin
            wr_tag0 <= tag0_next;
            wr_tag1 <= tag1_next;
            wr_rrpv <= rrpv_next;
        end
        wr_set       <= s2_line[14:9];
        wr_new_way   <= fill_go ? victim : (write_hit ? s2_match : 8'd0);
        wr_new_word  <= {new_check, new_data} ^ tag_flip;
        wr_kill      <= cancel ? s2_bad : 8'd0;
        wr_rrpv_word <= new_rrpv;
    end

    // Words written in the second cycle of the slot, also forwarded
    wire [407:0] pending_words;

    generate
        for (w = 0; w < 8; w = w + 1) begin : g_pending
            assign pending_words[51*w +: 51] = wr_new_way[w] ? wr_new_word :
                                               wr_kill[w]    ? 51'd0 : word[w];
        end
    endgenerate

    // Class counters, moved a cycle after the install and steered by one-hot
    // registers. Installs come at most once a slot, so no two updates meet.
    reg [15:0] count_up;
    reg [15:0] count_down;
    reg [9:0]  class_count [0:15];

    always @(posedge clk) begin
        if (!rst_n) begin
            count_up   <= 16'd0;
            count_down <= 16'd0;
        end else begin
            count_up   <= {16{fill_go & ~sweeping}} & (16'd1 << s2_class);
            count_down <= {16{fill_go & ~sweeping & victim_valid}} & (16'd1 << victim_class);
        end

        for (i = 0; i < 16; i = i + 1) begin
            if (!rst_n || sweeping)
                class_count[i] <= 10'd0;
            else if (count_up[i] != count_down[i])
                class_count[i] <= count_up[i] ? class_count[i] + 10'd1 : class_count[i] - 10'd1;
        end
        occ_count <= class_count[occ_class];
    end

    // Issue, in the first cycle of a slot

    wire open = ~phase & ~sweeping;

    // Fills and partial write hits hold the data array into the next slot
    wire skip = go & (s2_fill | (partial & hit));

    wire [3:0] fill_first = fill_waiting & ~{fill_waiting[2:0], 1'b0} &
                            ~{fill_waiting[1:0], 2'b0} & ~{fill_waiting[0], 3'b0};
    wire [1:0] fill_index = {fill_first[3] | fill_first[2], fill_first[3] | fill_first[1]};
    wire [45:0] fill_line = miss_lines[46*fill_index +: 46];

    // A miss in stage 2 takes an entry at the end of this cycle, and a request
    // in stage 2 to the same line may be that miss.
    wire s2_request   = s2_valid & ~s2_fill;
    wire two_free     = (miss_free[0] & |miss_free[3:1]) | (miss_free[1] & |miss_free[3:2]) |
                        (miss_free[2] & miss_free[3]);
    wire entries_ok   = s2_request ? two_free : |miss_free;
    wire same_line    = s2_request & (s2_line == req_line);

    // Out queue entries not yet promised to a request on its way. An entry
    // that leaves in this cycle counts as free. Its grant comes from bank
    // registers, so the term is early.
    reg  [1:0] promised;
    wire       queue_ok = ({1'b0, queued} - {2'b00, queue_leaving} + {1'b0, promised}) < 3'd3;

    wire slot_free  = open & ~cancel & ~skip;
    wire issue_fill = slot_free & |fill_waiting;

    assign req_ready = slot_free & ~|fill_waiting & ~probe_busy & ~same_line &
                       entries_ok & queue_ok;

    wire issue_req    = req_ready & req_valid;
    wire issue_replay = open & cancel;
    wire issue_any    = issue_replay | issue_fill | issue_req;

    // The arrays are read as soon as there is a candidate, before the request
    // checks settle.
    wire read_arrays = open & (cancel | (~skip & (|fill_waiting | req_valid)));
    wire [5:0] issue_set = cancel        ? s2_line[14:9] :
                           |fill_waiting ? fill_line[14:9] : req_line[14:9];

    wire response_out;

    // The issue comes late, so it only picks between two counts
    wire [1:0] promised_kept = promised - {1'b0, req_miss} - {1'b0, response_out};

    always @(posedge clk) begin
        if (!rst_n)
            promised <= 2'd0;
        else
            promised <= issue_req ? promised_kept + 2'd1 : promised_kept;
    end

    // Write data at the head, on a gated clock. It is loaded for any write that
    // could issue, taken or not, so that the enable does not wait for the
    // request checks, and the data of a slot that issued nothing is never used.
    wire wdata_clk;

    slc_clock_gate u_wdata_gate (
        .clk         (clk),
        .enable      (slot_free & ~|fill_waiting & req_valid & req_write),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
    );

    always @(posedge wdata_clk) begin
        s1_wdata <= req_wdata;
        s1_wbe   <= req_wbe;
    end

    always @(posedge clk) begin
        if (!rst_n)
            s1_valid <= 1'b0;
        else if (!phase)
            s1_valid <= issue_any;
        else
            s1_valid <= 1'b0;

        if (issue_replay) begin
            s1_fill   <= s2_fill;
            s1_index  <= s2_index;
            s1_line   <= s2_line;
            s1_class  <= s2_class;
            s1_write  <= s2_write;
            s1_id     <= s2_id;
            s1_source <= s2_source;
        end else if (issue_fill) begin
            s1_fill   <= 1'b1;
            s1_index  <= fill_index;
            s1_line   <= fill_line;
            s1_class  <= miss_classes[4*fill_index +: 4];
            s1_write  <= miss_writes[fill_index];
            s1_id     <= miss_ids[16*fill_index +: 16];
            s1_source <= miss_sources[8*fill_index +: 8];
        end else if (!phase) begin
            s1_fill   <= 1'b0;
            s1_index  <= 2'd0;
            s1_line   <= req_line;
            s1_class  <= req_class;
            s1_write  <= req_write;
            s1_id     <= req_id;
            s1_source <= req_source;
        end
    end

    // Tag and RRPV arrays

    wire [255:0] tag0_rdata;
    wire [255:0] tag1_rdata;
    wire [63:0]  rrpv_rdata;

    wire         tag_write = wr_tag0 | wr_tag1;
    wire [5:0]   tag_addr  = sweeping ? sweep_set : (tag_write ? wr_set : issue_set);
    wire [255:0] tag0_wdata;
    wire [255:0] tag1_wdata;

    generate
        for (w = 0; w < 4; w = w + 1) begin : g_tag_data
            assign tag0_wdata[64*w +: 64] = sweeping ? 64'd0 : {13'd0, pending_words[51*w +: 51]};
            assign tag1_wdata[64*w +: 64] = sweeping ? 64'd0 :
                                            {13'd0, pending_words[51*(w+4) +: 51]};
        end
    endgenerate

    slc_sram_64x256 u_tag0 (
        .clk        (clk),
        .ce         (sweeping | read_arrays | wr_tag0),
        .we         (sweeping | wr_tag0),
        .addr       (tag_addr),
        .wdata      (tag0_wdata),
        .rdata      (tag0_rdata),
        .bist_mode  (bist_mode),
        .bist_clear (bist_clear),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_addr  (bist_addr),
        .bist_bit   (bist_bit),
        .bist_error (bist_error[0])
    );

    slc_sram_64x256 u_tag1 (
        .clk        (clk),
        .ce         (sweeping | read_arrays | wr_tag1),
        .we         (sweeping | wr_tag1),
        .addr       (tag_addr),
        .wdata      (tag1_wdata),
        .rdata      (tag1_rdata),
        .bist_mode  (bist_mode),
        .bist_clear (bist_clear),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_addr  (bist_addr),
        .bist_bit   (bist_bit),
        .bist_error (bist_error[1])
    );

    slc_rf_64x64 u_rrpv (
        .clk        (clk),
        .re         (read_arrays),
        .raddr      (issue_set),
        .rdata      (rrpv_rdata),
        .we         (sweeping | wr_rrpv),
        .waddr      (sweeping ? sweep_set : wr_set),
        .wdata      (sweeping ? {40'd0, 24'hFFFFFF} : {40'd0, wr_rrpv_word}),
        .wmask      ({64{1'b1}}),
        .bist_mode  (bist_mode),
        .bist_clear (bist_clear),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_addr  (bist_addr),
        .bist_bit   (bist_bit),
        .bist_error (bist_error[2])
    );

    // Stage 1: forwarding, syndromes and raw compare

    wire [37:0] s1_tag = {s1_line[45:15], s1_line[5:0],
                          s1_line[6] ^ s1_line[9] ^ s1_line[12] ^ s1_line[15]};

    // Forwarding flags, set in the issue cycle from the next values of the
    // write registers and the set being issued. The tag flag is kept twice per
    // way for the 408-bit word multiplexer and once per way for the syndromes.
    reg  [15:0] forward;
    reg  [7:0]  forward_check;
    reg         rrpv_ahead;
    wire        set_again = (s2_line[14:9] == issue_set);

    always @(posedge clk) begin
        if (!rst_n) begin
            forward       <= 16'd0;
            forward_check <= 8'd0;
            rrpv_ahead    <= 1'b0;
        end else begin
            forward       <= {16{(tag0_next | tag1_next) & set_again}};
            forward_check <= {8{(tag0_next | tag1_next) & set_again}};
            rrpv_ahead    <= rrpv_next & set_again;
        end
    end

    // Syndrome of a forwarded word. A write-back follows either a cancel,
    // which writes every word corrected or cleared, or an install or write
    // hit, which comes only from a set read without error. So every forwarded
    // word is a code word except the new one, which may carry a planted error.
    wire [6:0] written_check;

    slc_tag_ecc_encode u_forward_syndrome (
        .data  (wr_new_word[43:0]),
        .check (written_check)
    );

    wire [6:0] new_syndrome = wr_new_word[50:44] ^ written_check;

    wire [407:0] s1_words;
    wire [55:0]  s1_syndrome;
    wire [7:0]   s1_match;

    generate
        for (w = 0; w < 8; w = w + 1) begin : g_check
            wire [50:0] array_word = (w < 4) ? tag0_rdata[64*(w%4) +: 51] : tag1_rdata[64*(w%4) +: 51];
            wire [6:0]  check;

            assign s1_words[51*w +: 26]      = forward[2*w]     ? pending_words[51*w +: 26]      : array_word[25:0];
            assign s1_words[51*w + 26 +: 25] = forward[2*w + 1] ? pending_words[51*w + 26 +: 25] : array_word[50:26];
            assign s1_match[w] = s1_words[51*w + 5] & (s1_words[51*w + 6 +: 38] == s1_tag);

            slc_tag_ecc_encode u_syndrome (
                .data  (array_word[43:0]),
                .check (check)
            );

            assign s1_syndrome[7*w +: 7] = forward_check[w] ? {7{wr_new_way[w]}} & new_syndrome
                                                            : array_word[50:44] ^ check;
        end
    endgenerate

    // Victim: lowest invalid way, else the lowest way at the largest RRPV, which
    // the aging pass lifts to 7. Every way is compared with every other one, so
    // no chain of maximum stages stands behind the array output.
    wire [23:0] s1_rrpv = rrpv_ahead ? wr_rrpv_word : rrpv_rdata[23:0];

    reg [7:0] s1_invalid;
    reg [7:0] s1_top;
    reg [7:0] s1_victim;
    reg [2:0] s1_rrpv_max;
    integer   j;

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            s1_invalid[i] = ~s1_words[51*i + 5];
            s1_top[i]     = 1'b1;
            for (j = 0; j < 8; j = j + 1)
                if (s1_rrpv[3*j +: 3] > s1_rrpv[3*i +: 3])
                    s1_top[i] = 1'b0;
        end

        s1_victim = |s1_invalid ? lowest(s1_invalid) : lowest(s1_top);

        s1_rrpv_max = 3'd0;
        for (i = 0; i < 8; i = i + 1)
            s1_rrpv_max = s1_rrpv_max | ({3{s1_top[i]}} & s1_rrpv[3*i +: 3]);
    end

    always @(posedge clk) begin
        if (!rst_n)
            s2_valid <= 1'b0;
        else if (phase)
            s2_valid <= s1_valid;
        else
            s2_valid <= 1'b0;

        // The corrected words replace the words read at the end of the
        // decision cycle, in time for the write-back and the forwarding.
        if (phase)
            s2_words <= s1_words;
        else
            s2_words <= s2_corrected;

        // s1_wbe holds the bytes of every write in stage 1, and the flag is
        // read only for writes.
        if (phase) begin
            s2_fill     <= s1_fill;
            s2_index    <= s1_index;
            s2_line     <= s1_line;
            s2_class    <= s1_class;
            s2_write    <= s1_write;
            s2_full     <= &s1_wbe;
            s2_id       <= s1_id;
            s2_source   <= s1_source;
            s2_syndrome <= s1_syndrome;
            s2_error    <= |s1_syndrome;
            s2_match    <= s1_match;
            s2_rrpv     <= s1_rrpv;
            s2_victim   <= s1_victim;
            s2_rrpv_max <= s1_rrpv_max;
            s2_insert   <= policy_table[{s1_class, 4'd0} +: 8];
            s2_promote  <= policy_table[{s1_class, 4'd8} +: 8];
        end
    end

    // Write data for the data stages, on a gated clock
    wire data_hold_clk;

    slc_clock_gate u_data_hold_gate (
        .clk         (clk),
        .enable      (phase & s1_valid & ~s1_fill & s1_write),
        .test_enable (scan_en),
        .gated_clk   (data_hold_clk)
    );

    always @(posedge data_hold_clk) begin
        s2_wdata <= s1_wdata;
        s2_wbe   <= s1_wbe;
    end

    // Data array

    // Stage 2 starts the data work, each later stage does one half
    wire       s2_data_read  = (req_hit & ~(s2_write & s2_full)) | writeback;
    wire [2:0] s2_way        = s2_fill ? victim_way : hit_way;

    // Writes of stages 4 and 5 (the two halves of a fill or a partial write),
    // flagged a cycle ahead from stages 3 and 4. Every write of the first
    // cycle of a slot is a low half and every write of the second cycle a
    // high half.
    wire low_next  = e3_valid & (e3_kind == KIND_PARTIAL | e3_kind == KIND_FILL);
    wire high_next = e4_valid & (e4_kind == KIND_PARTIAL | e4_kind == KIND_FILL);

    // New bytes and byte mask of the next write, registered a cycle ahead so
    // that the write cycle only merges them over the old half. A full-line
    // write takes its low half from stage 1 and its high half from stage 2.
    wire        next_fill  = phase ? (e3_valid & e3_kind == KIND_FILL) : (e4_valid & e4_kind == KIND_FILL);
    wire        next_merge = phase ? (e3_valid & e3_kind == KIND_PARTIAL) : (e4_valid & e4_kind == KIND_PARTIAL);
    wire [1:0]  next_index = phase ? e3_index : e4_index;
    wire [511:0] next_line = fill_lines[512*next_index +: 512];
    wire        next_poison = next_fill & fill_poison_flags[next_index];

    wire [255:0] next_bytes = next_fill ? (phase ? next_line[255:0] : next_line[511:256]) :
                              ~phase    ? s2_wdata[511:256] :
                              next_merge ? s2_wdata[255:0] : s1_wdata[255:0];
    wire [31:0]  next_mask  = ~next_merge ? 32'hFFFFFFFF : (phase ? s2_wbe[31:0] : s2_wbe[63:32]);

    reg         write_low;
    reg [3:0]   write_merge;
    reg [3:0]   write_poison;
    reg [255:0] write_bytes;
    reg [31:0]  write_mask;
    wire        write_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_low    <= 1'b0;
            write_merge  <= 4'd0;
            write_poison <= 4'd0;
        end else begin
            write_low    <= low_next;
            write_merge  <= {4{next_merge}};
            write_poison <= {4{next_poison}};
        end
    end

    slc_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (low_next | high_next | (phase ? s1_valid & s1_write : s2_valid & s2_write)),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_bytes <= next_bytes;
        write_mask  <= next_mask;
    end

    wire a4 = write_low;

    // Array controls of the next cycle. A valid stage 2 and a write of stage 4
    // never meet, because a fill or a partial write leaves the next slot
    // empty. Every lookup in stage 2 and every stage 3 enables its group,
    // needed or not, because the exact condition waits for the victim's dirty
    // bit; a spare read only reloads the array output, which is taken only in
    // the cycle after a needed read. Enables and address are kept once per
    // group, so that no net reaches all twelve macros.
    wire s1_full_write = s1_valid & ~s1_fill & s1_write & &s1_wbe;
    wire [2:0] s1_hit_way;
    wire [2:0] s1_victim_way;

    generate
        for (w = 0; w < 3; w = w + 1) begin : g_s1_way
            assign s1_hit_way[w]    = |(s1_match & way_bit(w));
            assign s1_victim_way[w] = |(s1_victim & way_bit(w));
        end
    endgenerate

    wire [2:0] s1_way     = s1_fill ? s1_victim_way : s1_hit_way;
    wire       e3_next    = req_hit | fill_go;
    wire [1:0] group_next = phase ? (s1_valid ? s1_way[2:1] : e3_group)
                                  : (e3_next ? s2_way[2:1] : e4_group);
    wire [7:0] addr_next  = phase ? (s1_valid ? {s1_line[14:9], s1_way[0], 1'b0} : {e3_set, e3_way0, 1'b0})
                                  : (e3_next ? {s2_line[14:9], s2_way[0], 1'b1} : {e4_set, e4_way0, 1'b1});
    wire       we_next     = phase ? (s1_full_write | low_next) : (full_hit | high_next);
    wire       access_next = phase ? (s1_valid | low_next) : (e3_next | high_next);

    reg [3:0] data_ce;
    reg [3:0] data_we;
    reg [7:0] data_addr [0:3];

    always @(posedge clk) begin
        if (!rst_n) begin
            full_armed <= 1'b0;
            data_ce    <= 4'd0;
            data_we    <= 4'd0;
        end else begin
            full_armed <= phase & s1_full_write;
            data_ce    <= {4{access_next}} & (4'd1 << group_next);
            data_we    <= {4{we_next}};
        end
        for (i = 0; i < 4; i = i + 1)
            data_addr[i] <= addr_next;
    end

    wire [3:0] data_write = data_we & ~{4{full_armed & ~req_hit}};

    // Half-line of the group read last and its syndromes, registered as read.
    // The correction follows in the next cycle, where the response, the victim
    // buffer and the merge have time to spare. The group read is the one
    // enabled in the cycle before, kept once per 32 bits.
    wire [255:0] group_data  [0:3];
    wire [31:0]  group_check [0:3];
    wire         read_load  = (e3_valid & e3_read) | (e4_valid & e4_read);
    wire [255:0] read_data;
    wire [31:0]  read_syndrome;
    reg  [3:0]   read_pick [0:7];

    always @(posedge clk)
        for (i = 0; i < 8; i = i + 1)
            read_pick[i] <= data_ce;

    generate
        for (w = 0; w < 4; w = w + 1) begin : g_syndrome
            wire [3:0] low  = read_pick[2*w];
            wire [3:0] high = read_pick[2*w+1];
            wire [7:0] check = ({8{low[0]}} & group_check[0][8*w +: 8]) |
                               ({8{low[1]}} & group_check[1][8*w +: 8]) |
                               ({8{low[2]}} & group_check[2][8*w +: 8]) |
                               ({8{low[3]}} & group_check[3][8*w +: 8]);
            wire [7:0] expected;

            assign read_data[64*w +: 32]      = ({32{low[0]}} & group_data[0][64*w +: 32]) |
                                                ({32{low[1]}} & group_data[1][64*w +: 32]) |
                                                ({32{low[2]}} & group_data[2][64*w +: 32]) |
                                                ({32{low[3]}} & group_data[3][64*w +: 32]);
            assign read_data[64*w + 32 +: 32] = ({32{high[0]}} & group_data[0][64*w + 32 +: 32]) |
                                                ({32{high[1]}} & group_data[1][64*w + 32 +: 32]) |
                                                ({32{high[2]}} & group_data[2][64*w + 32 +: 32]) |
                                                ({32{high[3]}} & group_data[3][64*w + 32 +: 32]);

            slc_data_ecc_encode u_expected (
                .data  (read_data[64*w +: 64]),
                .check (expected)
            );

            assign read_syndrome[8*w +: 8] = check ^ expected;
        end
    endgenerate

    reg [255:0] raw;
    reg [31:0]  raw_syndrome;

    always @(posedge clk) begin
        if (read_load) begin
            raw          <= read_data;
            raw_syndrome <= read_syndrome;
        end
    end

    wire [255:0] clean;
    wire [3:0]   clean_fixed;
    wire [3:0]   clean_bad;
    wire [31:0]  clean_flips;

    generate
        for (w = 0; w < 4; w = w + 1) begin : g_decode
            slc_data_ecc_decode u_decode (
                .data          (raw[64*w +: 64]),
                .syndrome      (raw_syndrome[8*w +: 8]),
                .corrected     (clean[64*w +: 64]),
                .flipped_bytes (clean_flips[8*w +: 8]),
                .fixed         (clean_fixed[w]),
                .uncorrectable (clean_bad[w])
            );
        end
    endgenerate

    // Half-line written: new bytes over the corrected old ones
    wire [255:0] write_data;
    wire [255:0] merged_raw;
    wire [31:0]  write_check;
    wire [255:0] stored_data;

    // The first word of the first half written by a request or a fill takes
    // the armed data error.
    wire data_plant = inject_data & (full_hit | a4);
    assign inject_data_taken = data_plant;

    generate
        for (w = 0; w < 32; w = w + 1) begin : g_merge
            assign write_data[8*w +: 8] = write_mask[w] ? write_bytes[8*w +: 8] : clean[8*w +: 8];
            assign merged_raw[8*w +: 8] = write_mask[w] ? write_bytes[8*w +: 8] : raw[8*w +: 8];
        end

        for (w = 0; w < 4; w = w + 1) begin : g_encode
            wire [7:0]  check;
            wire        kept_flip = |(clean_flips[8*w +: 8] & ~write_mask[8*w +: 8]);
            wire [63:0] flip = (w == 0) ? {62'd0, data_plant & inject_double, data_plant} : 64'd0;

            // The check bits are encoded from the uncorrected old bytes, so the
            // correction stays out of this path. The code is linear, and the
            // check bits of a single corrected data bit are the syndrome, so
            // the syndrome is added when that bit survives the merge. A merge
            // into an uncorrectable word, and every word of a poisoned fill,
            // gets two check bits flipped, so that it reads as uncorrectable.
            slc_data_ecc_encode u_encode (
                .data  (merged_raw[64*w +: 64]),
                .check (check)
            );

            assign write_check[8*w +: 8] = check ^ ({8{kept_flip}} & raw_syndrome[8*w +: 8]) ^
                                           {6'd0, {2{(write_merge[w] & clean_bad[w]) | write_poison[w]}}};

            assign stored_data[64*w +: 64] = write_data[64*w +: 64] ^ flip;
        end
    endgenerate

    slc_sram_256x128 u_data_g0_h0 (
        .clk (clk), .ce (data_ce[0]), .we (data_write[0]), .addr (data_addr[0]),
        .wdata (stored_data[127:0]), .rdata (group_data[0][127:0]),
        .bist_mode (bist_mode), .bist_clear (bist_clear), .bist_we (bist_we), .bist_re (bist_re),
        .bist_addr (bist_addr), .bist_bit (bist_bit), .bist_error (bist_error[3])
    );

    slc_sram_256x128 u_data_g0_h1 (
        .clk (clk), .ce (data_ce[0]), .we (data_write[0]), .addr (data_addr[0]),
        .wdata (stored_data[255:128]), .rdata (group_data[0][255:128]),
        .bist_mode (bist_mode), .bist_clear (bist_clear), .bist_we (bist_we), .bist_re (bist_re),
        .bist_addr (bist_addr), .bist_bit (bist_bit), .bist_error (bist_error[4])
    );

    slc_sram_256x128 u_data_g1_h0 (
        .clk (clk), .ce (data_ce[1]), .we (data_write[1]), .addr (data_addr[1]),
        .wdata (stored_data[127:0]), .rdata (group_data[1][127:0]),
        .bist_mode (bist_mode), .bist_clear (bist_clear), .bist_we (bist_we), .bist_re (bist_re),
        .bist_addr (bist_addr), .bist_bit (bist_bit), .bist_error (bist_error[5])
    );

    slc_sram_256x128 u_data_g1_h1 (
        .clk (clk), .ce (data_ce[1]), .we (data_write[1]), .addr (data_addr[1]),
        .wdata (stored_data[255:128]), .rdata (group_data[1][255:128]),
        .bist_mode (bist_mode), .bist_clear (bist_clear), .bist_we (bist_we), .bist_re (bist_re),
        .bist_addr (bist_addr), .bist_bit (bist_bit), .bist_error (bist_error[6])
    );

    slc_sram_256x128 u_data_g2_h0 (
        .clk (clk), .ce (data_ce[2]), .we (data_write[2]), .addr (data_addr[2]),
        .wdata (stored_data[127:0]), .rdata (group_data[2][127:0]),
        .bist_mode (bist_mode), .bist_clear (bist_clear), .bist_we (bist_we), .bist_re (bist_re),
        .bist_addr (bist_addr), .bist_bit (bist_bit), .bist_error (bist_error[7])
    );

    slc_sram_256x128 u_data_g2_h1 (
        .clk (clk), .ce (data_ce[2]), .we (data_write[2]), .addr (data_addr[2]),
        .wdata (stored_data[255:128]), .rdata (group_data[2][255:128]),
        .bist_mode (bist_mode), .bist_clear (bist_clear), .bist_we (bist_we), .bist_re (bist_re),
        .bist_addr (bist_addr), .bist_bit (bist_bit), .bist_error (bist_error[8])
    );

    slc_sram_256x128 u_data_g3_h0 (
        .clk (clk), .ce (data_ce[3]), .we (data_write[3]), .addr (data_addr[3]),
        .wdata (stored_data[127:0]), .rdata (group_data[3][127:0]),
        .bist_mode (bist_mode), .bist_clear (bist_clear), .bist_we (bist_we), .bist_re (bist_re),
        .bist_addr (bist_addr), .bist_bit (bist_bit), .bist_error (bist_error[9])
    );

    slc_sram_256x128 u_data_g3_h1 (
        .clk (clk), .ce (data_ce[3]), .we (data_write[3]), .addr (data_addr[3]),
        .wdata (stored_data[255:128]), .rdata (group_data[3][255:128]),
        .bist_mode (bist_mode), .bist_clear (bist_clear), .bist_we (bist_we), .bist_re (bist_re),
        .bist_addr (bist_addr), .bist_bit (bist_bit), .bist_error (bist_error[10])
    );

    slc_sram_256x32 u_check_g0 (
        .clk (clk), .ce (data_ce[0]), .we (data_write[0]), .addr (data_addr[0]),
        .wdata (write_check), .rdata (group_check[0]),
        .bist_mode (bist_mode), .bist_clear (bist_clear), .bist_we (bist_we), .bist_re (bist_re),
        .bist_addr (bist_addr), .bist_bit (bist_bit), .bist_error (bist_error[11])
    );

    slc_sram_256x32 u_check_g1 (
        .clk (clk), .ce (data_ce[1]), .we (data_write[1]), .addr (data_addr[1]),
        .wdata (write_check), .rdata (group_check[1]),
        .bist_mode (bist_mode), .bist_clear (bist_clear), .bist_we (bist_we), .bist_re (bist_re),
        .bist_addr (bist_addr), .bist_bit (bist_bit), .bist_error (bist_error[12])
    );

    slc_sram_256x32 u_check_g2 (
        .clk (clk), .ce (data_ce[2]), .we (data_write[2]), .addr (data_addr[2]),
        .wdata (write_check), .rdata (group_check[2]),
        .bist_mode (bist_mode), .bist_clear (bist_clear), .bist_we (bist_we), .bist_re (bist_re),
        .bist_addr (bist_addr), .bist_bit (bist_bit), .bist_error (bist_error[13])
    );

    slc_sram_256x32 u_check_g3 (
        .clk (clk), .ce (data_ce[3]), .we (data_write[3]), .addr (data_addr[3]),
        .wdata (write_check), .rdata (group_check[3]),
        .bist_mode (bist_mode), .bist_clear (bist_clear), .bist_we (bist_we), .bist_re (bist_re),
        .bist_addr (bist_addr), .bist_bit (bist_bit), .bist_error (bist_error[14])
    );

    // Data stages

    wire response_next = e4_valid & (e4_kind != KIND_FILL);

    wire [1:0] s2_kind = s2_fill ? KIND_FILL :
                         ~s2_write ? KIND_READ :
                         s2_full ? KIND_FULL : KIND_PARTIAL;

    always @(posedge clk) begin
        if (!rst_n) begin
            e3_valid    <= 1'b0;
            e4_valid    <= 1'b0;
            e5_valid    <= 1'b0;
            e5_response <= 1'b0;
            e5_read_out <= 1'b0;
            e5_victim   <= 1'b0;
        end else begin
            e3_valid    <= e3_next;
            e4_valid    <= e3_valid;
            e5_valid    <= e4_valid;
            e5_response <= response_next;
            e5_read_out <= e4_valid & (e4_kind == KIND_READ);
            e5_victim   <= e4_valid & (e4_kind == KIND_FILL) & e4_read;
        end

        e3_kind   <= s2_kind;
        e3_read   <= s2_data_read;
        e3_group  <= s2_way[2:1];
        e3_way0   <= s2_way[0];
        e3_set    <= s2_line[14:9];
        e3_index  <= s2_index;
        e3_header <= {s2_write, s2_class, s2_source, s2_id};

        e4_kind   <= e3_kind;
        e4_read   <= e3_read;
        e4_group  <= e3_group;
        e4_way0   <= e3_way0;
        e4_set    <= e3_set;
        e4_index  <= e3_index;
        e4_header <= e3_header;

        e5_index  <= e4_index;
        e5_header <= e4_header;
    end

    // First half of a read, corrected
    reg [255:0] low_data;
    reg         low_fixed;
    reg         low_bad;

    always @(posedge clk) begin
        if (e4_valid && e4_kind == KIND_READ) begin
            low_data  <= clean;
            low_fixed <= |clean_fixed;
            low_bad   <= |clean_bad;
        end
    end

    // Response of a hit: the read line, or the acknowledgement of a write
    wire read_out = e5_read_out;
    assign response_out = e5_response;

    wire line_fixed = read_out & (low_fixed | |clean_fixed);
    wire line_bad   = read_out & (low_bad | |clean_bad);

    wire [31:0]  response_header = {line_fixed, line_bad, 1'b1, e5_header};
    wire [511:0] response_data   = read_out ? {clean, low_data} : 512'd0;

    // Victim halves into the victim buffer
    wire victim_low  = e4_valid & (e4_kind == KIND_FILL) & e4_read;
    wire victim_high = e5_victim;

    always @(posedge clk) begin
        if (!rst_n) begin
            ecc_corrected   <= 1'b0;
            ecc_uncorrected <= 1'b0;
        end else begin
            ecc_corrected   <= (s2_valid & |s2_fixed) | line_fixed;
            ecc_uncorrected <= (s2_valid & |s2_bad) | line_bad;
        end
    end

    // Miss registers

    slc_subbank_miss u_miss (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .probe_line            (req_line),
        .probe_busy            (probe_busy),
        .free                  (miss_free),
        .alloc                 (req_miss),
        .alloc_line            (s2_line),
        .alloc_class           (s2_class),
        .alloc_write           (s2_write),
        .alloc_id              (s2_id),
        .alloc_source          (s2_source),
        .alloc_data            (s2_wdata),
        .alloc_mask            (s2_write ? s2_wbe : 64'd0),
        .fill_valid            (fill_valid),
        .fill_reg              (fill_reg),
        .fill_data             (fill_data),
        .fill_poison           (fill_poison),
        .fill_waiting          (fill_waiting),
        .install_issue         (issue_fill & ~issue_replay),
        .install_issue_index   (fill_index),
        .install               (fill_go),
        .install_index         (s2_index),
        .install_writeback     (writeback),
        .install_victim_line   (tag_line(victim_word[43:6], s2_line[14:9])),
        .install_victim_class  (victim_class),
        .victim_load_low       (victim_low),
        .victim_load_high      (victim_high),
        .victim_index          (victim_low ? e4_index : e5_index),
        .victim_half           (clean),
        .victim_poison         (|clean_bad),
        .command_pending_next  (command_pending_next),
        .response_pending_next (response_pending_next),
        .writeback_ready_next  (writeback_ready_next),
        .command_taken         (command_taken),
        .response_taken        (response_taken),
        .writeback_taken       (writeback_taken),
        .lines                 (miss_lines),
        .classes               (miss_classes),
        .writes                (miss_writes),
        .ids                   (miss_ids),
        .sources               (miss_sources),
        .fill_lines            (fill_lines),
        .fill_poison_flags     (fill_poison_flags),
        .victim_lines          (victim_lines),
        .victim_classes        (victim_classes),
        .victim_poison_flags   (victim_poison_flags),
        .victim_lines_data     (victim_data),
        .busy                  (miss_busy)
    );

    slc_subbank_out u_out (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .pipe_valid            (response_out),
        .pipe_valid_next       (response_next),
        .pipe_header           (response_header),
        .pipe_data             (response_data),
        .queued                (queued),
        .leaving               (queue_leaving),
        .command_pending_next  (command_pending_next),
        .response_pending_next (response_pending_next),
        .writeback_ready_next  (writeback_ready_next),
        .command_taken         (command_taken),
        .response_taken        (response_taken),
        .writeback_taken       (writeback_taken),
        .lines                 (miss_lines),
        .classes               (miss_classes),
        .writes                (miss_writes),
        .ids                   (miss_ids),
        .sources               (miss_sources),
        .fill_lines            (fill_lines),
        .fill_poison           (fill_poison_flags),
        .victim_lines          (victim_lines),
        .victim_classes        (victim_classes),
        .victim_poison         (victim_poison_flags),
        .victim_data           (victim_data),
        .out_valid             (out_valid),
        .out_kind              (out_kind),
        .out_hdr               (out_hdr),
        .out_data              (out_data),
        .out_ready             (out_ready)
    );

    // Spare bits of the arrays, the reserved request bits and the high LFSR bits
    wire unused_bits = ^{req[95:75], lfsr[15:8], rrpv_rdata[63:24], fill_first[0],
                         tag0_rdata[255:243], tag0_rdata[191:179], tag0_rdata[127:115], tag0_rdata[63:51],
                         tag1_rdata[255:243], tag1_rdata[191:179], tag1_rdata[127:115], tag1_rdata[63:51]};

    assign busy = s1_valid | s2_valid | e3_valid | e4_valid | e5_valid | miss_busy | |queued;

endmodule
