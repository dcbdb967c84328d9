// Mesh ingress: north input registers, the request buffer and the bank dispatch registers.
// A request captured at the pins either goes straight to its bank's dispatch register or is parked
// in a 12-entry buffer. Each bank keeps a head, the buffered entry it sends next, which alternates
// between its two sub-banks where it can. Each cycle the oldest head of a bank that holds a command
// credit is picked and read out in the next cycle, so a stalled bank never blocks the others. At
// most one request is dispatched a cycle. Fills from the memory interface use the same dispatch
// registers and always win.
module slc_ingress #(
    parameter SUB_BANKS = 2
) (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          mesh_req_valid,
    input  wire [95:0]   mesh_req,
    input  wire [511:0]  mesh_req_wdata,
    input  wire [63:0]   mesh_req_wbe,
    output reg           mesh_req_credit,

    input  wire          control_ready,
    input  wire          hold_dispatch,
    output reg           started,
    output reg           sample_valid,
    output reg  [45:0]   sample_line,
    output reg  [3:0]    sample_class,

    input  wire [3:0]    fill_valid,
    input  wire [2:0]    fill_id,
    input  wire [511:0]  fill_data,

    input  wire [3:0]    bank_cmd_credit,
    output wire [3:0]    bank_cmd_valid,
    output wire [299:0]  bank_cmd_req,
    output wire [2047:0] bank_cmd_wdata,
    output wire [255:0]  bank_cmd_wbe,
    output wire [3:0]    bank_fill_valid,
    output wire [11:0]   bank_fill_id,

    output wire          busy
);

    // Reserved request bits 95:75 are ignored by the banks, so they are not stored.
    localparam DEPTH       = 12;
    localparam REQ_BITS    = 75;
    localparam ENTRY_BITS  = REQ_BITS + 512 + 64;
    localparam WDATA_LOW   = REQ_BITS;
    localparam WBE_LOW     = REQ_BITS + 512;
    localparam BANK_CREDITS = 3'd4;

    integer i;
    integer b;

    // Input registers
    reg                  in_valid;
    reg [ENTRY_BITS-1:0] in_entry;

    always @(posedge clk) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= mesh_req_valid;
    end

    // Loaded every cycle, because an enable from mesh_req_valid would put a 651-way fan-out on the
    // pin path.
    always @(posedge clk)
        in_entry <= {mesh_req_wbe, mesh_req_wdata, mesh_req[REQ_BITS-1:0]};

    // Bank from bits 2:1 of the address fold, sub-bank from bit 0
    wire [1:0] in_fold = in_entry[8:7] ^ in_entry[11:10] ^ in_entry[14:13] ^ in_entry[17:16];
    wire [3:0] in_bank = 4'b0001 << in_fold;
    wire       in_sub  = (SUB_BANKS == 2) & (in_entry[6] ^ in_entry[9] ^ in_entry[12] ^ in_entry[15]);

    wire unused_reserved = &{1'b0, mesh_req[95:REQ_BITS]};

    // Request buffer state
    reg [DEPTH-1:0]      buffer_valid;
    reg [3:0]            buffer_bank  [0:DEPTH-1];
    reg [DEPTH-1:0]      buffer_sub;
    reg [DEPTH-1:0]      buffer_older [0:DEPTH-1];
    reg [DEPTH-1:0]      unit_older   [0:DEPTH-1];
    reg [ENTRY_BITS-1:0] buffer_entry [0:DEPTH-1];

    // Picked entry, read out in the next cycle
    reg             picked_valid;
    reg [DEPTH-1:0] picked;
    reg [3:0]       picked_bank;

    // Bank availability. A credit pulse opens its bank to the pick in the cycle it arrives, which
    // takes a cycle off the credit loop. The bypass waits for the count.
    reg  [2:0] bank_credits [0:3];
    reg  [3:0] bank_has_credit;
    wire [3:0] bank_open = hold_dispatch ? 4'b0 : bank_has_credit;
    wire [3:0] pick_open = hold_dispatch ? 4'b0 : (bank_has_credit | bank_cmd_credit);

    // A fill to the picked entry's bank wins, and the entry waits a cycle in the pick register.
    wire picked_load = picked_valid && ((picked_bank & fill_valid) == 4'b0);
    wire pick_free   = !picked_valid || picked_load;

    // Sub-bank sent to last, for each bank
    reg [3:0] last_sub;

    // Heads: for each bank the oldest entry for the sub-bank that was not sent to last, or else its
    // oldest entry. Each sub-bank takes a command every other cycle, so a run of commands for one
    // of them would leave the other idle. The heads are registers, so that the pick only compares
    // four of them.
    reg [4*DEPTH-1:0] head;
    reg [3:0]         head_valid;
    reg [3:0]         head_sub;
    reg [DEPTH-1:0]   head_age [0:3];
    reg [3:0]         buffered_for_bank;

    always @* begin
        buffered_for_bank = 4'b0;
        for (i = 0; i < DEPTH; i = i + 1)
            if (buffer_valid[i])
                buffered_for_bank = buffered_for_bank | buffer_bank[i];

        for (b = 0; b < 4; b = b + 1) begin
            head_age[b] = {DEPTH{1'b0}};
            for (i = 0; i < DEPTH; i = i + 1)
                if (head[DEPTH*b + i])
                    head_age[b] = head_age[b] | buffer_older[i];
        end
    end

    // Pick: the oldest head of an open bank
    reg [3:0]       pick_bank;
    reg [DEPTH-1:0] pick;
    reg             pick_sub;
    integer         c;

    always @* begin
        for (b = 0; b < 4; b = b + 1) begin
            pick_bank[b] = pick_open[b] && head_valid[b];
            for (c = 0; c < 4; c = c + 1)
                if (c != b && pick_open[c] && head_valid[c] &&
                    ((head[DEPTH*c +: DEPTH] & head_age[b]) != {DEPTH{1'b0}}))
                    pick_bank[b] = 1'b0;
        end
        pick     = {DEPTH{1'b0}};
        pick_sub = 1'b0;
        for (b = 0; b < 4; b = b + 1) begin
            if (pick_bank[b]) begin
                pick     = pick | head[DEPTH*b +: DEPTH];
                pick_sub = pick_sub | head_sub[b];
            end
        end
    end

    wire new_pick = pick_free && (pick_bank != 4'b0);

    // A new request bypasses the buffer only when no buffered entry is on its way to a dispatch
    // register and none waits for its bank, which keeps each bank's order and one dispatch a cycle.
    wire bypass = in_valid && !picked_valid
               && ((in_bank & bank_open & ~buffered_for_bank & ~fill_valid) != 4'b0);

    wire       dispatch     = picked_load || bypass;
    wire [3:0] command_load = (picked_load ? picked_bank : 4'b0) | (bypass ? in_bank : 4'b0);
    wire [3:0] credit_spent = (new_pick ? pick_bank : 4'b0) | (bypass ? in_bank : 4'b0);

    always @(posedge clk) begin
        if (!rst_n)
            picked_valid <= 1'b0;
        else if (pick_free)
            picked_valid <= new_pick;
    end

    always @(posedge clk) begin
        if (new_pick) begin
            picked      <= pick;
            picked_bank <= pick_bank;
        end
    end

    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1) begin
            if (!rst_n)
                last_sub[b] <= 1'b0;
            else if (credit_spent[b])
                last_sub[b] <= (bypass && in_bank[b]) ? in_sub : pick_sub;
        end
    end

    // Buffer read port
    reg [ENTRY_BITS-1:0] buffer_out;

    always @* begin
        buffer_out = {ENTRY_BITS{1'b0}};
        for (i = 0; i < DEPTH; i = i + 1)
            buffer_out = buffer_out | ({ENTRY_BITS{picked[i]}} & buffer_entry[i]);
    end

    wire [ENTRY_BITS-1:0] candidate = picked_valid ? buffer_out : in_entry;

    // Free slot for the new request
    // The picked slot is left out of the buffer's valid bits but keeps its data until it is read.
    wire [DEPTH-1:0] slot_used = buffer_valid | (picked_valid ? picked : {DEPTH{1'b0}});
    reg  [DEPTH-1:0] allocate;
    reg              slot_found;

    always @* begin
        allocate   = {DEPTH{1'b0}};
        slot_found = 1'b0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (!slot_used[i] && !slot_found) begin
                allocate[i] = 1'b1;
                slot_found  = 1'b1;
            end
        end
    end

    // Buffer update
    // The free slot is written whenever a request is in the input register and only marked valid
    // if it did not bypass, which keeps the bypass decision off the write enables.
    wire store = in_valid && !bypass;
    wire [DEPTH-1:0] remaining = buffer_valid & ~(new_pick ? pick : {DEPTH{1'b0}});

    always @(posedge clk) begin
        if (!rst_n)
            buffer_valid <= {DEPTH{1'b0}};
        else
            buffer_valid <= remaining | (store ? allocate : {DEPTH{1'b0}});
    end

    // Entries for the new request's bank and sub-bank
    reg [DEPTH-1:0] same_unit;

    always @* begin
        for (i = 0; i < DEPTH; i = i + 1)
            same_unit[i] = (buffer_bank[i] == in_bank) && (buffer_sub[i] == in_sub);
    end

    always @(posedge clk) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (in_valid && allocate[i]) begin
                buffer_entry[i] <= in_entry;
                buffer_bank[i]  <= in_bank;
                buffer_sub[i]   <= in_sub;
                buffer_older[i] <= buffer_valid;
                unit_older[i]   <= buffer_valid & same_unit;
            end else if (in_valid) begin
                buffer_older[i] <= buffer_older[i] & ~allocate;
                unit_older[i]   <= unit_older[i] & ~allocate;
            end
        end
    end

    // Next heads for both outcomes of the pick, which only steers the last choice. first marks the
    // oldest entry of each bank and sub-bank, and after the oldest one that is not a head, which
    // follows a picked head in its sub-bank. A new entry is younger than all others.
    reg [DEPTH-1:0]   head_any;
    reg [DEPTH-1:0]   first;
    reg [DEPTH-1:0]   after;
    reg [DEPTH-1:0]   other_first;
    reg [DEPTH-1:0]   same_after;
    reg               new_here;
    reg               keep;
    reg [DEPTH-1:0]   stay_head;
    reg               stay_valid;
    reg               stay_sub;
    reg [DEPTH-1:0]   take_head;
    reg               take_valid;
    reg               take_sub;
    reg [4*DEPTH-1:0] head_next;
    reg [3:0]         head_valid_next;
    reg [3:0]         head_sub_next;

    always @* begin
        head_any = head[0 +: DEPTH] | head[DEPTH +: DEPTH] | head[2*DEPTH +: DEPTH] | head[3*DEPTH +: DEPTH];
        for (i = 0; i < DEPTH; i = i + 1) begin
            first[i] = buffer_valid[i] && ((buffer_valid & unit_older[i]) == {DEPTH{1'b0}});
            after[i] = buffer_valid[i] && !head_any[i] && ((buffer_valid & ~head_any & unit_older[i]) == {DEPTH{1'b0}});
        end

        for (b = 0; b < 4; b = b + 1) begin
            for (i = 0; i < DEPTH; i = i + 1) begin
                other_first[i] = first[i] && buffer_bank[i][b] && (buffer_sub[i] != head_sub[b]);
                same_after[i]  = after[i] && buffer_bank[i][b] && (buffer_sub[i] == head_sub[b]);
            end
            new_here = in_valid && in_bank[b];

            // Not picked: a new entry goes ahead only of a head for the sub-bank sent to last
            keep = head_valid[b] && !(new_here && head_sub[b] == last_sub[b] && in_sub != last_sub[b]);
            stay_valid = keep || new_here;
            if (keep) begin
                stay_head = head[DEPTH*b +: DEPTH];
                stay_sub  = head_sub[b];
            end else begin
                stay_head = new_here ? allocate : {DEPTH{1'b0}};
                stay_sub  = in_sub;
            end

            // Picked: the other sub-bank's oldest entry, else the next of the same sub-bank
            take_valid = other_first != {DEPTH{1'b0}} || new_here || same_after != {DEPTH{1'b0}};
            if (other_first != {DEPTH{1'b0}}) begin
                take_head = other_first;
                take_sub  = !head_sub[b];
            end else if (new_here && in_sub != head_sub[b]) begin
                take_head = allocate;
                take_sub  = in_sub;
            end else if (same_after != {DEPTH{1'b0}}) begin
                take_head = same_after;
                take_sub  = head_sub[b];
            end else begin
                take_head = new_here ? allocate : {DEPTH{1'b0}};
                take_sub  = in_sub;
            end

            // A request that bypasses the buffer leaves its bank without a head
            if (bypass && in_bank[b]) begin
                head_next[DEPTH*b +: DEPTH]     = {DEPTH{1'b0}};
                head_valid_next[b]              = 1'b0;
                head_sub_next[b]                = stay_sub;
            end else if (new_pick && pick_bank[b]) begin
                head_next[DEPTH*b +: DEPTH]     = take_head;
                head_valid_next[b]              = take_valid;
                head_sub_next[b]                = take_sub;
            end else begin
                head_next[DEPTH*b +: DEPTH]     = stay_head;
                head_valid_next[b]              = stay_valid;
                head_sub_next[b]                = stay_sub;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head       <= {4*DEPTH{1'b0}};
            head_valid <= 4'b0;
            head_sub   <= 4'b0;
        end else begin
            head       <= head_next;
            head_valid <= head_valid_next;
            head_sub   <= head_sub_next;
        end
    end

    // Bank command credits
    // The spent credit is known late in the cycle, so it only selects between precomputed counts.
    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1) begin
            if (!rst_n)
                bank_has_credit[b] <= 1'b1;
            else
                bank_has_credit[b] <= credit_spent[b] ? (bank_cmd_credit[b] ? bank_has_credit[b] : (bank_credits[b] > 3'd1))
                                                      : (bank_cmd_credit[b] || bank_has_credit[b]);
            if (!rst_n)
                bank_credits[b] <= BANK_CREDITS;
            else if (credit_spent[b] && !bank_cmd_credit[b])
                bank_credits[b] <= bank_credits[b] - 3'd1;
            else if (!credit_spent[b] && bank_cmd_credit[b])
                bank_credits[b] <= bank_credits[b] + 3'd1;
        end
    end

    // Dispatch registers
    reg [3:0]          dispatch_cmd_valid;
    reg [3:0]          dispatch_fill_valid;
    reg [2:0]          dispatch_fill_id [0:3];
    reg [REQ_BITS-1:0] dispatch_req     [0:3];
    reg [511:0]        dispatch_wdata   [0:3];
    reg [63:0]         dispatch_wbe     [0:3];

    always @(posedge clk) begin
        if (!rst_n) begin
            dispatch_cmd_valid  <= 4'b0;
            dispatch_fill_valid <= 4'b0;
        end else begin
            dispatch_cmd_valid  <= command_load;
            dispatch_fill_valid <= fill_valid;
        end
    end

    // The data registers load on the pick register's bank even when a fill holds the pick back, so
    // that the fill check stays off the wide enables. The fill takes the register in that case.
    wire [3:0] data_load = (picked_valid ? picked_bank : 4'b0) | (bypass ? in_bank : 4'b0);

    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1) begin
            if (fill_valid[b]) begin
                dispatch_wdata[b]   <= fill_data;
                dispatch_fill_id[b] <= fill_id;
            end else if (data_load[b]) begin
                dispatch_req[b]   <= candidate[REQ_BITS-1:0];
                dispatch_wdata[b] <= candidate[WBE_LOW-1:WDATA_LOW];
                dispatch_wbe[b]   <= candidate[ENTRY_BITS-1:WBE_LOW];
            end
        end
    end

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_bank_pins
            assign bank_cmd_valid[g]              = dispatch_cmd_valid[g];
            assign bank_cmd_req[75*g+74:75*g]     = dispatch_req[g];
            assign bank_cmd_wdata[512*g+511:512*g] = dispatch_wdata[g];
            assign bank_cmd_wbe[64*g+63:64*g]     = dispatch_wbe[g];
            assign bank_fill_valid[g]             = dispatch_fill_valid[g];
            assign bank_fill_id[3*g+2:3*g]        = dispatch_fill_id[g];
        end
    endgenerate

    // Sampled request to the shadow monitor
    always @(posedge clk) begin
        if (!rst_n)
            sample_valid <= 1'b0;
        else
            sample_valid <= dispatch;
    end

    always @(posedge clk) begin
        if (picked_valid || in_valid) begin
            sample_line  <= candidate[45:0];
            sample_class <= candidate[50:47];
        end
    end

    // Request credits
    // The twelve initial credits are owed from the first rise of ready, then one for each request
    // dispatched, which sample_valid marks a cycle later.
    reg  [3:0] credits_owed;
    wire [3:0] owed_total = (control_ready && !started) ? 4'd12 : credits_owed + {3'b0, sample_valid};
    wire       owed_any   = owed_total != 4'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            started         <= 1'b0;
            credits_owed    <= 4'd0;
            mesh_req_credit <= 1'b0;
        end else begin
            started         <= started || control_ready;
            credits_owed    <= owed_total - {3'b0, owed_any};
            mesh_req_credit <= owed_any;
        end
    end

    // Activity
    // A command or fill stays invisible in the bank's busy output for a few cycles after it leaves
    // the dispatch register, so the last three cycles of dispatch count as busy here.
    reg [2:0] recent_dispatch;
    wire      dispatch_held = (dispatch_cmd_valid != 4'b0) || (dispatch_fill_valid != 4'b0);

    always @(posedge clk) begin
        if (!rst_n)
            recent_dispatch <= 3'b0;
        else
            recent_dispatch <= {recent_dispatch[1:0], dispatch_held};
    end

    assign busy = in_valid || (buffer_valid != {DEPTH{1'b0}}) || picked_valid || dispatch_held || (recent_dispatch != 3'b0);

endmodule
