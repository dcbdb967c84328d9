// Out path of a sub-bank: a three-entry response queue and the pick of the next item
//
// Responses from the pipeline go straight out when the queue is empty and the
// bank takes them, and into the queue otherwise. The issue logic reserves a
// queue entry for every request it starts, so the pipeline never waits here.
// Three entries let a sub-bank start a request in every slot, because a read
// hit reaches the queue five cycles after its issue. Items owed by the miss
// registers (read commands, writebacks, responses of installed fills) come
// from their own buffers and go when the queue and the pipeline have nothing.
// The pick and out_valid are registered, computed from the next values of the
// flags they depend on.
module slc_subbank_out (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          pipe_valid,
    input  wire          pipe_valid_next,
    input  wire [31:0]   pipe_header,
    input  wire [511:0]  pipe_data,
    output wire [1:0]    queued,
    output wire          leaving,

    input  wire [3:0]    command_pending_next,
    input  wire [3:0]    response_pending_next,
    input  wire [3:0]    writeback_ready_next,
    output wire [3:0]    command_taken,
    output wire [3:0]    response_taken,
    output wire [3:0]    writeback_taken,

    input  wire [183:0]  lines,
    input  wire [15:0]   classes,
    input  wire [3:0]    writes,
    input  wire [63:0]   ids,
    input  wire [31:0]   sources,
    input  wire [2047:0] fill_lines,
    input  wire [3:0]    fill_poison,
    input  wire [183:0]  victim_lines,
    input  wire [15:0]   victim_classes,
    input  wire [3:0]    victim_poison,
    input  wire [2047:0] victim_data,

    output reg           out_valid,
    output reg  [1:0]    out_kind,
    output reg  [63:0]   out_hdr,
    output reg  [511:0]  out_data,
    input  wire          out_ready
);

    // Queue state, with one-hot pointers
    reg [1:0] count;
    reg [2:0] read_slot;
    reg [2:0] write_slot;

    wire [31:0]  head_header;
    wire [511:0] head_data;

    // Pick: the queue first, then the pipeline, then read commands,
    // writebacks and fill responses, each from its lowest entry
    function [3:0] lowest;
        input [3:0] bits;
        begin
            lowest = bits & ~{bits[2:0], 1'b0} & ~{bits[1:0], 2'b0} & ~{bits[0], 3'b0};
        end
    endfunction

    function [13:0] choice;
        input [1:0] queue_count;
        input       pipe;
        input [3:0] commands;
        input [3:0] writebacks;
        input [3:0] responses;
        reg         buffers;
        begin
            buffers = ~|queue_count & ~pipe;
            choice  = {|queue_count, ~|queue_count & pipe,
                       {4{buffers}} & lowest(commands),
                       {4{buffers & ~|commands}} & lowest(writebacks),
                       {4{buffers & ~|commands & ~|writebacks}} & lowest(responses)};
        end
    endfunction

    reg       pick_queue;
    reg       pick_pipe;
    reg [3:0] pick_command;
    reg [3:0] pick_writeback;
    reg [3:0] pick_response;

    // Copies of the data selects, one per quarter of the line:
    // {queue, pipeline, writebacks, fill responses with data}. A write miss
    // answers with no data. Its flag is set long before its response, so the
    // flag of this cycle serves for the next.
    reg [9:0] quarter_pick [0:3];

    wire [1:0]  count_next;
    wire [13:0] next_pick = choice(count_next, pipe_valid_next, command_pending_next,
                                   writeback_ready_next, response_pending_next);
    integer     c;

    always @(posedge clk) begin
        if (!rst_n) begin
            {pick_queue, pick_pipe, pick_command, pick_writeback, pick_response} <= 14'd0;
            for (c = 0; c < 4; c = c + 1)
                quarter_pick[c] <= 10'd0;
            out_valid <= 1'b0;
        end else begin
            {pick_queue, pick_pipe, pick_command, pick_writeback, pick_response} <= next_pick;
            for (c = 0; c < 4; c = c + 1)
                quarter_pick[c] <= {next_pick[13:12], next_pick[7:4], next_pick[3:0] & ~writes};
            out_valid <= |count_next | pipe_valid_next | |command_pending_next |
                         |writeback_ready_next | |response_pending_next;
        end
    end

    assign command_taken   = pick_command & {4{out_ready}};
    assign writeback_taken = pick_writeback & {4{out_ready}};
    assign response_taken  = pick_response & {4{out_ready}};

    // Item contents, one-hot selected
    integer i;

    always @* begin
        out_kind = 2'd0;
        out_hdr  = 64'd0;

        if (pick_queue)
            out_hdr[31:0] = head_header;
        if (pick_pipe)
            out_hdr[31:0] = pipe_header;

        for (i = 0; i < 4; i = i + 1) begin
            // Memory read command, [54] is the bank's to set
            if (pick_command[i]) begin
                out_kind = 2'd1;
                out_hdr  = {7'd0, 2'd0, 1'b0, i[1:0], classes[4*i +: 4], 1'b0, 1'b0,
                            lines[46*i +: 46]};
            end
            if (pick_writeback[i]) begin
                out_kind = 2'd2;
                out_hdr  = {7'd0, 2'd0, 1'b0, i[1:0], victim_classes[4*i +: 4],
                            victim_poison[i], 1'b1, victim_lines[46*i +: 46]};
            end
            // Response of an installed fill, never a hit
            if (pick_response[i])
                out_hdr[31:0] = {1'b0, fill_poison[i] & ~writes[i], 1'b0, writes[i],
                                 classes[4*i +: 4], sources[8*i +: 8], ids[16*i +: 16]};
        end
    end

    // Data, a quarter of the line per copy of the selects
    integer q;
    integer n;

    always @* begin
        for (q = 0; q < 4; q = q + 1) begin
            out_data[128*q +: 128] = ({128{quarter_pick[q][9]}} & head_data[128*q +: 128]) |
                                     ({128{quarter_pick[q][8]}} & pipe_data[128*q +: 128]);
            for (n = 0; n < 4; n = n + 1)
                out_data[128*q +: 128] = out_data[128*q +: 128] |
                    ({128{quarter_pick[q][4+n]}} & victim_data[512*n + 128*q +: 128]) |
                    ({128{quarter_pick[q][n]}} & fill_lines[512*n + 128*q +: 128]);
        end
    end

    // Queue entries on gated clocks
    wire enqueue = pipe_valid & ~(pick_pipe & out_ready);
    wire dequeue = pick_queue & out_ready;

    wire [2:0] entry_load = {3{enqueue}} & write_slot;

    reg [31:0]  entry_header [0:2];
    reg [511:0] entry_data   [0:2];

    genvar e;
    generate
        for (e = 0; e < 3; e = e + 1) begin : g_entry
            reg [31:0]  header;
            reg [511:0] data;
            wire        entry_clk;

            slc_clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_load[e]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                header <= pipe_header;
                data   <= pipe_data;
            end

            always @* begin
                entry_header[e] = header;
                entry_data[e]   = data;
            end
        end
    endgenerate

    assign head_header = ({32{read_slot[0]}} & entry_header[0]) |
                         ({32{read_slot[1]}} & entry_header[1]) |
                         ({32{read_slot[2]}} & entry_header[2]);
    assign head_data   = ({512{read_slot[0]}} & entry_data[0]) |
                         ({512{read_slot[1]}} & entry_data[1]) |
                         ({512{read_slot[2]}} & entry_data[2]);

    always @(posedge clk) begin
        if (!rst_n) begin
            count      <= 2'd0;
            read_slot  <= 3'b001;
            write_slot <= 3'b001;
        end else begin
            count <= count_next;
            if (dequeue)
                read_slot <= {read_slot[1:0], read_slot[2]};
            if (enqueue)
                write_slot <= {write_slot[1:0], write_slot[2]};
        end
    end

    assign queued     = count;
    assign leaving    = dequeue;
    assign count_next = count + {1'b0, enqueue} - {1'b0, dequeue};

endmodule
