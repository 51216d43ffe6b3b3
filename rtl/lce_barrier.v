// Commit barrier

module lce_barrier (
    input  wire        clk,
    input  wire        rst,

    output reg         slot_avail,
    output reg  [5:0]  slot_id,
    input  wire        slot_take,
    input  wire [15:0] take_tag,

    input  wire        rec_done,
    input  wire [5:0]  rec_done_slot,
    input  wire        close_valid,
    input  wire [5:0]  close_slot,
    input  wire        close_failed,

    input  wire        lb_valid,
    input  wire [5:0]  lb_slot,
    input  wire        lb_marker,
    input  wire        lb_error,

    output reg         mk_valid,
    input  wire        mk_ready,
    output reg  [5:0]  mk_slot,
    output reg  [15:0] mk_tag,
    output reg  [3:0]  mk_records,

    output reg         cpl_valid,
    input  wire        cpl_ready,
    output reg  [15:0] cpl_tag,
    output reg  [1:0]  cpl_status,

    output reg  [63:0] slot_resolved,
    output reg  [63:0] slot_commit,
    output reg  [63:0] slot_hold,
    input  wire        done_valid,
    input  wire [5:0]  done_slot,

    output reg         evt_committed,
    output reg         evt_aborted,
    output reg         err_log_write,
    output reg         err_marker_write,
    output reg  [6:0]  open_count
);

    localparam [2:0] S_FREE        = 3'd0;
    localparam [2:0] S_OPEN        = 3'd1;
    localparam [2:0] S_CLOSED      = 3'd2;
    localparam [2:0] S_MARKER      = 3'd3;
    localparam [2:0] S_RESOLVED    = 3'd4;
    localparam [2:0] S_CLOSING     = 3'd5;
    localparam [2:0] S_MARKER_SENT = 3'd6;

    integer s;
    integer g;

    // Per-slot state and counts. The progress count goes up with each
    // record response until the slot resolves, and down with each record
    // installed or skipped after it, so the slot is done at zero.
    reg [2:0]  state [0:63];
    reg [3:0]  appended [0:63];
    reg [3:0]  progress [0:63];
    reg [63:0] failed;
    reg [63:0] log_error;
    reg [63:0] marker_error;
    reg [63:0] accepted;

    reg [63:0] is_free;
    reg [63:0] is_closing;
    reg [63:0] is_closed;
    reg [63:0] is_marker;
    reg [63:0] is_marker_sent;
    reg [63:0] is_owed;
    reg [63:0] ready;
    reg [63:0] free_now;

    always @(*) begin
        for (s = 0; s < 64; s = s + 1) begin
            is_free[s] = state[s] == S_FREE;
            is_closing[s] = state[s] == S_CLOSING;
            is_closed[s] = state[s] == S_CLOSED;
            is_marker[s] = state[s] == S_MARKER;
            is_marker_sent[s] = state[s] == S_MARKER_SENT;
            is_owed[s] = (state[s] == S_OPEN || state[s] == S_CLOSING || state[s] == S_CLOSED) && (progress[s] != appended[s]);
            free_now[s] = (state[s] == S_RESOLVED) && accepted[s] && (progress[s] == 4'd0);
        end
    end

    // Lowest set bit of a slot vector, as a search over groups of eight
    // so that its depth does not rest on synthesis
    function automatic [2:0] lowest8;
        input [7:0] bits;
        begin
            if (bits[0])
                lowest8 = 3'd0;
            else if (bits[1])
                lowest8 = 3'd1;
            else if (bits[2])
                lowest8 = 3'd2;
            else if (bits[3])
                lowest8 = 3'd3;
            else if (bits[4])
                lowest8 = 3'd4;
            else if (bits[5])
                lowest8 = 3'd5;
            else if (bits[6])
                lowest8 = 3'd6;
            else if (bits[7])
                lowest8 = 3'd7;
            else
                lowest8 = 3'd0;
        end
    endfunction

    function automatic [5:0] lowest;
        input [63:0] vector;
        reg   [7:0]  group_any;
        reg   [2:0]  group_index;
        integer index;
        begin
            for (index = 0; index < 8; index = index + 1)
                group_any[index] = vector[8*index +: 8] != 8'd0;
            group_index = lowest8(group_any);
            lowest = {group_index, lowest8(vector[8*group_index +: 8])};
        end
    endfunction

    // At least two of eight bits set, over pairs and fours
    function automatic several8;
        input [7:0] bits;
        reg   [3:0] pair_any;
        reg   [3:0] pair_both;
        reg   [1:0] four_any;
        reg   [1:0] four_several;
        integer index;
        begin
            for (index = 0; index < 4; index = index + 1) begin
                pair_any[index] = bits[2*index] | bits[2*index+1];
                pair_both[index] = bits[2*index] & bits[2*index+1];
            end
            for (index = 0; index < 2; index = index + 1) begin
                four_any[index] = pair_any[2*index] | pair_any[2*index+1];
                four_several[index] = pair_both[2*index] | pair_both[2*index+1]
                                    | (pair_any[2*index] & pair_any[2*index+1]);
            end
            several8 = four_several[0] | four_several[1] | (four_any[0] & four_any[1]);
        end
    endfunction

    // At least two bits of a slot vector set, over groups of eight
    function automatic several;
        input [63:0] vector;
        reg   [7:0]  group_any;
        reg   [7:0]  group_several;
        integer index;
        begin
            for (index = 0; index < 8; index = index + 1) begin
                group_any[index] = vector[8*index +: 8] != 8'd0;
                group_several[index] = several8(vector[8*index +: 8]);
            end
            several = (group_several != 8'd0) | several8(group_any);
        end
    endfunction

    function automatic [63:0] decode;
        input [5:0] slot;
        begin
            decode = 64'd1 << slot;
        end
    endfunction

    // Status of a resolved slot
    function automatic [1:0] slot_status;
        input failed_bit;
        input log_error_bit;
        input marker_error_bit;
        begin
            if (failed_bit)
                slot_status = 2'd1;
            else if (log_error_bit)
                slot_status = 2'd2;
            else if (marker_error_bit)
                slot_status = 2'd3;
            else
                slot_status = 2'd0;
        end
    endfunction

    // Transaction table: tag at the take, record count at the close.
    // A take can come every cycle, so a closing slot waits in its own
    // state for a cycle without a take, and counts as closed once its
    // count is written. The next slot to write is chosen a cycle ahead.
    reg        close_pick_valid;
    reg  [5:0] close_pick_slot;

    wire       close_write = close_pick_valid && !slot_take;
    wire [63:0] close_next = (is_closing & ~(decode(close_pick_slot) & {64{close_write}}))
                           | (decode(close_slot) & {64{close_valid}});

    always @(posedge clk) begin
        if (rst)
            close_pick_valid <= 1'b0;
        else
            close_pick_valid <= close_next != 64'd0;
    end

    always @(posedge clk) begin
        close_pick_slot <= lowest(close_next);
    end

    reg        table_read;
    reg  [5:0] table_read_slot;
    wire [63:0] table_data;

    lce_sram_slot u_slot_table (
        .clk          (clk),
        .write        (slot_take || close_write),
        .write_address(slot_take ? slot_id : close_pick_slot),
        .write_data   (slot_take ? {48'd0, take_tag} : {44'd0, appended[close_pick_slot], 16'd0}),
        .write_mask   (slot_take ? 64'h0000_0000_0000_FFFF : 64'h0000_0000_000F_0000),
        .read         (table_read),
        .read_address (table_read_slot),
        .read_data    (table_data)
    );

    // Resolve one closed slot a cycle, from the ready bits of the last
    // cycle. A marker response pushes a completion too, so resolution
    // waits in that cycle.
    wire        marker_response = lb_valid && lb_marker && is_marker_sent[lb_slot];
    // Ignore a record response for a slot that owes none
    wire        record_response = lb_valid && !lb_marker && is_owed[lb_slot];
    wire [63:0] resolve_candidates = ready & is_closed & {64{!marker_response}};
    wire        resolve = resolve_candidates != 64'd0;
    wire [5:0]  resolve_slot = lowest(resolve_candidates);
    wire        resolve_to_marker = !failed[resolve_slot] && !log_error[resolve_slot];

    always @(posedge clk) begin
        for (s = 0; s < 64; s = s + 1)
            ready[s] <= is_closed[s] && (progress[s] == appended[s]);
    end

    // Completions in the order the slots resolve
    reg  [5:0] cpl_queue [0:63];
    reg  [5:0] cpl_queue_head;
    reg  [5:0] cpl_queue_tail;
    reg  [6:0] cpl_queue_count;
    reg  [5:0] cpl_slot;

    wire       cpl_push = marker_response || (resolve && !resolve_to_marker);
    wire [5:0] cpl_push_slot = marker_response ? lb_slot : resolve_slot;

    // Table reads for markers and completions, one a cycle. A read can start
    // in the cycle that its port's entry is taken, so each port can offer an
    // entry every other cycle.
    reg        fetch_cpl;
    reg        fetch_mk;
    reg        fetch_turn;

    wire        want_cpl = (cpl_queue_count != 7'd0) && !fetch_cpl;
    wire        want_mk = (is_marker != 64'd0) && (!mk_valid || mk_ready) && !fetch_mk;
    wire        pick_cpl = want_cpl && (!want_mk || fetch_turn);
    wire        start_mk = want_mk && !pick_cpl;
    wire [5:0]  cpl_head_slot = cpl_queue[cpl_queue_head];
    wire [5:0]  marker_slot = lowest(is_marker);

    // Pick the completion read without cpl_ready, which arrives late from the
    // port, and drop the read when the entry ahead is not taken. The marker
    // then waits for its next turn.
    wire        start_cpl = pick_cpl && (!cpl_valid || cpl_ready);

    always @(*) begin
        table_read = pick_cpl || start_mk;
        table_read_slot = pick_cpl ? cpl_head_slot : marker_slot;
    end

    always @(posedge clk) begin
        if (rst) begin
            cpl_queue_head <= 6'd0;
            cpl_queue_tail <= 6'd0;
            cpl_queue_count <= 7'd0;
            fetch_cpl <= 1'b0;
            fetch_mk <= 1'b0;
            fetch_turn <= 1'b0;
        end else begin
            if (cpl_push)
                cpl_queue_tail <= cpl_queue_tail + 6'd1;
            if (start_cpl)
                cpl_queue_head <= cpl_queue_head + 6'd1;
            cpl_queue_count <= cpl_queue_count + {6'd0, cpl_push} - {6'd0, start_cpl};
            fetch_cpl <= start_cpl;
            fetch_mk <= start_mk;
            if (want_cpl && want_mk)
                fetch_turn <= !fetch_turn;
        end
    end

    always @(posedge clk) begin
        if (cpl_push)
            cpl_queue[cpl_queue_tail] <= cpl_push_slot;
    end

    // Marker and completion ports
    always @(posedge clk) begin
        if (rst) begin
            mk_valid <= 1'b0;
            cpl_valid <= 1'b0;
        end else begin
            if (fetch_mk)
                mk_valid <= 1'b1;
            else if (mk_ready)
                mk_valid <= 1'b0;
            if (fetch_cpl)
                cpl_valid <= 1'b1;
            else if (cpl_ready)
                cpl_valid <= 1'b0;
        end
    end

    // Take the status in the fetch cycle from the registered slot; it was
    // fixed when the slot entered the completion queue
    always @(posedge clk) begin
        if (start_mk)
            mk_slot <= marker_slot;
        if (fetch_mk) begin
            mk_tag <= table_data[15:0];
            mk_records <= table_data[19:16];
        end
        if (start_cpl)
            cpl_slot <= cpl_head_slot;
        if (fetch_cpl) begin
            cpl_tag <= table_data[15:0];
            cpl_status <= slot_status(failed[cpl_slot], log_error[cpl_slot], marker_error[cpl_slot]);
        end
    end

    wire cpl_accept = cpl_valid && cpl_ready;

    // Slot life
    wire [63:0] take_hit = decode(slot_id) & {64{slot_take}};
    wire [63:0] close_hit = decode(close_slot) & {64{close_valid}};
    wire [63:0] close_write_hit = decode(close_pick_slot) & {64{close_write}};
    wire [63:0] resolve_hit = decode(resolve_slot) & {64{resolve}};
    wire [63:0] marker_sent_hit = decode(marker_slot) & {64{start_mk}};
    wire [63:0] lb_hit = decode(lb_slot);
    wire [63:0] marker_response_hit = lb_hit & {64{marker_response}};
    wire [63:0] record_response_hit = lb_hit & {64{record_response}};
    wire [63:0] rec_done_hit = decode(rec_done_slot) & {64{rec_done}};
    wire [63:0] done_hit = decode(done_slot) & {64{done_valid}};
    wire [63:0] accept_hit = decode(cpl_slot) & {64{cpl_accept}};

    always @(posedge clk) begin
        if (rst) begin
            for (s = 0; s < 64; s = s + 1)
                state[s] <= S_FREE;
        end else begin
            for (s = 0; s < 64; s = s + 1) begin
                if (take_hit[s])
                    state[s] <= S_OPEN;
                else if (close_hit[s])
                    state[s] <= S_CLOSING;
                else if (close_write_hit[s])
                    state[s] <= S_CLOSED;
                else if (resolve_hit[s])
                    state[s] <= resolve_to_marker ? S_MARKER : S_RESOLVED;
                else if (marker_sent_hit[s])
                    state[s] <= S_MARKER_SENT;
                else if (marker_response_hit[s])
                    state[s] <= S_RESOLVED;
                else if (free_now[s])
                    state[s] <= S_FREE;
            end
        end
    end

    always @(posedge clk) begin
        for (s = 0; s < 64; s = s + 1) begin
            if (take_hit[s]) begin
                appended[s] <= 4'd0;
                progress[s] <= 4'd0;
                failed[s] <= 1'b0;
                log_error[s] <= 1'b0;
                marker_error[s] <= 1'b0;
                accepted[s] <= 1'b0;
            end else begin
                if (rec_done_hit[s])
                    appended[s] <= appended[s] + 4'd1;
                if (record_response_hit[s])
                    progress[s] <= progress[s] + 4'd1;
                else if (done_hit[s])
                    progress[s] <= progress[s] - 4'd1;
                if (record_response_hit[s] && lb_error)
                    log_error[s] <= 1'b1;
                if (marker_response_hit[s] && lb_error)
                    marker_error[s] <= 1'b1;
                if (close_hit[s])
                    failed[s] <= close_failed;
                if (accept_hit[s])
                    accepted[s] <= 1'b1;
            end
        end
    end

    // Slot state to the applier
    always @(posedge clk) begin
        if (rst) begin
            slot_resolved <= 64'd0;
            slot_commit <= 64'd0;
            slot_hold <= 64'd0;
        end else begin
            for (s = 0; s < 64; s = s + 1) begin
                slot_resolved[s] <= state[s] == S_RESOLVED;
                slot_commit[s] <= state[s] == S_RESOLVED && !failed[s] && !log_error[s] && !marker_error[s];
                slot_hold[s] <= state[s] == S_RESOLVED && marker_error[s];
            end
        end
    end

    // Offer the lowest free slot, never the one taken at this edge
    reg [63:0] offer_candidates;
    reg        offer_one;
    reg        offer_two;

    always @(*) begin
        offer_candidates = is_free;
        if (slot_take)
            offer_candidates[slot_id] = 1'b0;
    end

    always @(posedge clk) begin
        if (rst) begin
            offer_one <= 1'b0;
            offer_two <= 1'b0;
        end else begin
            offer_one <= offer_candidates != 64'd0;
            offer_two <= several(offer_candidates);
        end
    end

    always @(posedge clk) begin
        slot_id <= lowest(offer_candidates);
    end

    // Promise a slot for a take in the next cycle. The registered flags do
    // not yet count a take in this cycle, so a take right behind it needs a
    // second free slot. It is also refused while a closing slot waits for the
    // table write port, since takes in a row would hold the close off.
    always @(*) begin
        slot_avail = slot_take ? (offer_two && !close_pick_valid && !close_valid) : offer_one;
    end

    // Slots in use, counted over two cycles
    reg [3:0] open_group [0:7];

    always @(posedge clk) begin
        if (rst) begin
            for (g = 0; g < 8; g = g + 1)
                open_group[g] <= 4'd0;
            open_count <= 7'd0;
        end else begin
            for (g = 0; g < 8; g = g + 1)
                open_group[g] <= count_ones(~is_free[8*g +: 8]);
            open_count <= {3'd0, open_group[0]} + {3'd0, open_group[1]} + {3'd0, open_group[2]} + {3'd0, open_group[3]}
                        + {3'd0, open_group[4]} + {3'd0, open_group[5]} + {3'd0, open_group[6]} + {3'd0, open_group[7]};
        end
    end

    function automatic [3:0] count_ones;
        input [7:0] bits;
        integer index;
        begin
            count_ones = 4'd0;
            for (index = 0; index < 8; index = index + 1)
                count_ones = count_ones + {3'd0, bits[index]};
        end
    endfunction

    // Events to the registers and the scoreboard
    always @(posedge clk) begin
        if (rst) begin
            evt_committed <= 1'b0;
            evt_aborted <= 1'b0;
            err_log_write <= 1'b0;
            err_marker_write <= 1'b0;
        end else begin
            evt_committed <= cpl_accept && cpl_status == 2'd0;
            evt_aborted <= cpl_accept && cpl_status != 2'd0;
            err_log_write <= record_response && lb_error;
            err_marker_write <= marker_response && lb_error;
        end
    end

endmodule
