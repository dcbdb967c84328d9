// Memory interface: takes read commands and writebacks from the two row memory registers into the
// mem_cmd and mem_wb queues, and routes fills back to their banks. Every read command pushes its
// {bank, sub-bank, register} into the route queue, and since memory returns fills in command order
// the head of that queue names the owner of each fill. Both queues are filled in one order, so the
// k-th writeback command and the k-th mem_wb transfer belong together.
module slc_mem_if (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          started,

    input  wire [1:0]    memory_valid,
    input  wire [1:0]    memory_write,
    input  wire [3:0]    memory_bank,
    input  wire [113:0]  memory_hdr,
    input  wire [1023:0] memory_data,
    output wire [1:0]    memory_take,

    output wire          mem_cmd_valid,
    input  wire          mem_cmd_ready,
    output wire [63:0]   mem_cmd,
    output wire          mem_wb_valid,
    input  wire          mem_wb_ready,
    output wire [511:0]  mem_wb_data,
    input  wire          mem_fill_valid,
    output wire          mem_fill_ready,
    input  wire [511:0]  mem_fill_data,
    input  wire          mem_fill_poison,

    output reg  [3:0]    fill_valid,
    output wire [2:0]    fill_id,
    output reg  [511:0]  fill_data,
    output reg           fill_poison,

    output wire          busy
);

    // Each of the 32 miss registers of the slice has at most one read outstanding.
    localparam ROUTE_DEPTH = 32;

    wire command_room;
    wire writeback_room;

    // Row arbitration
    reg  prefer1;
    wire [1:0] can_take = memory_valid & {2{command_room}} & (~memory_write | {2{writeback_room}});
    wire       take1    = can_take[1] && (!can_take[0] || prefer1);
    wire       take0    = can_take[0] && !take1;
    wire       taking   = take0 || take1;

    assign memory_take = {take1, take0};

    always @(posedge clk) begin
        if (!rst_n)
            prefer1 <= 1'b0;
        else if (taking)
            prefer1 <= take0;
    end

    // Command with the bank number put back
    // A read command carries its request's line. A writeback's line is rebuilt
    // in the bank as bank 0 would, so the bank number goes into its line[8:7]
    // by exclusive-or. Both get the bank number in the top bits of the miss field.
    wire [56:0]  hdr   = take1 ? memory_hdr[113:57] : memory_hdr[56:0];
    wire [1:0]   bank  = take1 ? memory_bank[3:2] : memory_bank[1:0];
    wire         write = take1 ? memory_write[1] : memory_write[0];
    wire [511:0] data  = take1 ? memory_data[1023:512] : memory_data[511:0];

    wire [45:0] line    = hdr[45:0] ^ {37'b0, bank & {2{write}}, 7'b0};
    wire [56:0] command = {bank, hdr[54:47], write, line};
    wire        unused_hdr = &{1'b0, hdr[56:55], hdr[46]};

    wire [56:0] command_out;

    slc_mem_if_queue #(.WIDTH(57)) u_command_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (taking),
        .push_data (command),
        .room      (command_room),
        .out_valid (mem_cmd_valid),
        .out_data  (command_out),
        .out_ready (mem_cmd_ready)
    );

    assign mem_cmd = {7'b0, command_out};

    // Writeback data leaves only after its command
    // owed counts writeback commands sent whose data has not followed yet. It is
    // a register, so the data goes at the earliest in the cycle after the command.
    reg  [2:0] owed;
    wire       data_ready;
    wire       command_sent = mem_cmd_valid && mem_cmd_ready && command_out[46];
    wire       data_sent    = mem_wb_valid && mem_wb_ready;

    always @(posedge clk) begin
        if (!rst_n)
            owed <= 3'd0;
        else if (command_sent && !data_sent)
            owed <= owed + 3'd1;
        else if (data_sent && !command_sent)
            owed <= owed - 3'd1;
    end

    slc_mem_if_queue #(.WIDTH(512)) u_writeback_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (taking && write),
        .push_data (data),
        .room      (writeback_room),
        .out_valid (data_ready),
        .out_data  (mem_wb_data),
        .out_ready (mem_wb_ready && (owed != 3'd0))
    );

    assign mem_wb_valid = data_ready && (owed != 3'd0);

    // Fill route queue
    // The pointers carry a wrap bit, so a queue holding all 32 entries is told apart from an empty one.
    reg [4:0] route [0:ROUTE_DEPTH-1];
    reg [5:0] route_write_pointer;
    reg [5:0] route_read_pointer;

    wire route_push = taking && !write;
    wire fill_take  = mem_fill_valid && started;

    always @(posedge clk) begin
        if (!rst_n) begin
            route_write_pointer <= 6'd0;
            route_read_pointer  <= 6'd0;
        end else begin
            if (route_push)
                route_write_pointer <= route_write_pointer + 6'd1;
            if (fill_take)
                route_read_pointer <= route_read_pointer + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (route_push)
            route[route_write_pointer[4:0]] <= {bank, hdr[54:52]};
    end

    // Fill intake register
    // The owning bank is kept one-hot, because it selects the wide fill data at the dispatch registers.
    wire [4:0] route_head = route[route_read_pointer[4:0]];
    reg  [2:0] fill_route;

    assign mem_fill_ready = started;

    always @(posedge clk) begin
        if (!rst_n)
            fill_valid <= 4'b0;
        else
            fill_valid <= fill_take ? (4'b0001 << route_head[4:3]) : 4'b0;
    end

    // Loaded every cycle to keep the fill pin off the wide enable
    always @(posedge clk) begin
        fill_data   <= mem_fill_data;
        fill_poison <= mem_fill_poison;
        fill_route  <= route_head[2:0];
    end

    assign fill_id = fill_route;

    assign busy = (fill_valid != 4'b0) || (route_write_pointer != route_read_pointer) || mem_cmd_valid || mem_wb_valid;

endmodule
