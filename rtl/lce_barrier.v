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

    localparam [2:0] S_FREE     = 3'd0;
    localparam [2:0] S_OPEN     = 3'd1;
    localparam [2:0] S_CLOSED   = 3'd2;
    localparam [2:0] S_MARKER   = 3'd3;
    localparam [2:0] S_RESOLVED = 3'd4;

    integer s;
    integer g;

    // Per-slot state and counts
    reg [2:0]  state [0:63];
    reg [3:0]  appended [0:63];
    reg [3:0]  responses [0:63];
    reg [3:0]  done [0:63];
    reg [63:0] failed;
    reg [63:0] log_error;
    reg [63:0] accepted;
    reg [63:0] marker_sent;
    reg [1:0]  status [0:63];

    reg [63:0] is_free;
    reg [63:0] is_closed;
    reg [63:0] is_marker;
    reg [63:0] ready;
    reg [63:0] ready_to_marker;
    reg [63:0] free_now;

    always @(*) begin
        for (s = 0; s < 64; s = s + 1) begin
            is_free[s] = state[s] == S_FREE;
            is_closed[s] = state[s] == S_CLOSED;
            is_marker[s] = state[s] == S_MARKER;
            free_now[s] = (state[s] == S_RESOLVED) && accepted[s] && (done[s] == appended[s]);
        end
    end

    // Lowest set bit of a slot vector
    function automatic [5:0] lowest;
        input [63:0] vector;
        integer index;
        begin
            lowest = 6'd0;
            for (index = 63; index >= 0; index = index - 1) begin
                if (vector[index])
                    lowest = index[5:0];
            end
        end
    endfunction

    // Transaction table: tag at the take, record count at the close.
    // A close waits in a short queue for a cycle without a take, and the
    // slot counts as closed once its count is written.
    reg  [5:0] close_queue_slot [0:3];
    reg  [3:0] close_queue_failed;
    reg  [1:0] close_queue_head;
    reg  [1:0] close_queue_tail;
    reg  [2:0] close_queue_count;

    wire       close_write = (close_queue_count != 3'd0) && !slot_take;
    wire [5:0] close_write_slot = close_queue_slot[close_queue_head];
    wire       close_write_failed = close_queue_failed[close_queue_head];

    reg        table_read;
    reg  [5:0] table_read_slot;
    wire [63:0] table_data;

    lce_sram_slot u_slot_table (
        .clk          (clk),
        .write        (slot_take || close_write),
        .write_address(slot_take ? slot_id : close_write_slot),
        .write_data   (slot_take ? {48'd0, take_tag} : {44'd0, appended[close_write_slot], 16'd0}),
        .write_mask   (slot_take ? 64'h0000_0000_0000_FFFF : 64'h0000_0000_000F_0000),
        .read         (table_read),
        .read_address (table_read_slot),
        .read_data    (table_data)
    );

    always @(posedge clk) begin
        if (rst) begin
            close_queue_head <= 2'd0;
            close_queue_tail <= 2'd0;
            close_queue_count <= 3'd0;
        end else begin
            if (close_valid)
                close_queue_tail <= close_queue_tail + 2'd1;
            if (close_write)
                close_queue_head <= close_queue_head + 2'd1;
            close_queue_count <= close_queue_count + {2'd0, close_valid} - {2'd0, close_write};
        end
    end

    always @(posedge clk) begin
        if (close_valid) begin
            close_queue_slot[close_queue_tail] <= close_slot;
            close_queue_failed[close_queue_tail] <= close_failed;
        end
    end

    // Resolve one closed slot a cycle, from the ready bits of the last
    // cycle. A marker response pushes a completion too, so resolution
    // waits in that cycle.
    wire        marker_response = lb_valid && lb_marker && is_marker[lb_slot];
    wire        record_response = lb_valid && !lb_marker && (state[lb_slot] == S_OPEN || state[lb_slot] == S_CLOSED);
    wire [63:0] resolve_candidates = ready & is_closed & {64{!marker_response}};
    wire        resolve = resolve_candidates != 64'd0;
    wire [5:0]  resolve_slot = lowest(resolve_candidates);
    wire        resolve_to_marker = ready_to_marker[resolve_slot];

    always @(posedge clk) begin
        for (s = 0; s < 64; s = s + 1) begin
            ready[s] <= is_closed[s] && (responses[s] == appended[s]);
            ready_to_marker[s] <= !failed[s] && !log_error[s];
        end
    end

    // Completions in the order the slots resolve
    reg  [5:0] cpl_queue [0:63];
    reg  [5:0] cpl_queue_head;
    reg  [5:0] cpl_queue_tail;
    reg  [6:0] cpl_queue_count;
    reg  [5:0] cpl_slot;

    wire       cpl_push = marker_response || (resolve && !resolve_to_marker);
    wire [5:0] cpl_push_slot = marker_response ? lb_slot : resolve_slot;

    // Table reads for markers and completions, one a cycle
    reg        fetch_cpl;
    reg        fetch_mk;
    reg  [1:0] fetch_status;
    reg        fetch_turn;

    wire [63:0] marker_wanted = is_marker & ~marker_sent;
    wire        want_cpl = (cpl_queue_count != 7'd0) && !cpl_valid && !fetch_cpl;
    wire        want_mk = (marker_wanted != 64'd0) && !mk_valid && !fetch_mk;
    wire        start_cpl = want_cpl && (!want_mk || fetch_turn);
    wire        start_mk = want_mk && !start_cpl;
    wire [5:0]  cpl_head_slot = cpl_queue[cpl_queue_head];
    wire [5:0]  marker_slot = lowest(marker_wanted);

    always @(*) begin
        table_read = start_cpl || start_mk;
        table_read_slot = start_cpl ? cpl_head_slot : marker_slot;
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
        if (start_cpl)
            fetch_status <= status[cpl_head_slot];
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
            cpl_status <= fetch_status;
        end
    end

    wire cpl_accept = cpl_valid && cpl_ready;

    // Slot life
    always @(posedge clk) begin
        if (rst) begin
            for (s = 0; s < 64; s = s + 1)
                state[s] <= S_FREE;
        end else begin
            for (s = 0; s < 64; s = s + 1) begin
                if (slot_take && slot_id == s[5:0])
                    state[s] <= S_OPEN;
                else if (close_write && close_write_slot == s[5:0])
                    state[s] <= S_CLOSED;
                else if (resolve && resolve_slot == s[5:0])
                    state[s] <= resolve_to_marker ? S_MARKER : S_RESOLVED;
                else if (marker_response && lb_slot == s[5:0])
                    state[s] <= S_RESOLVED;
                else if (free_now[s])
                    state[s] <= S_FREE;
            end
        end
    end

    always @(posedge clk) begin
        for (s = 0; s < 64; s = s + 1) begin
            if (slot_take && slot_id == s[5:0]) begin
                appended[s] <= 4'd0;
                responses[s] <= 4'd0;
                done[s] <= 4'd0;
                failed[s] <= 1'b0;
                log_error[s] <= 1'b0;
                accepted[s] <= 1'b0;
                marker_sent[s] <= 1'b0;
            end else begin
                if (rec_done && rec_done_slot == s[5:0])
                    appended[s] <= appended[s] + 4'd1;
                if (record_response && lb_slot == s[5:0]) begin
                    responses[s] <= responses[s] + 4'd1;
                    log_error[s] <= log_error[s] || lb_error;
                end
                if (done_valid && done_slot == s[5:0])
                    done[s] <= done[s] + 4'd1;
                if (close_write && close_write_slot == s[5:0])
                    failed[s] <= close_write_failed;
                if (cpl_accept && cpl_slot == s[5:0])
                    accepted[s] <= 1'b1;
                if (start_mk && marker_slot == s[5:0])
                    marker_sent[s] <= 1'b1;
            end
            if (resolve && resolve_slot == s[5:0])
                status[s] <= failed[s] ? 2'd1 : 2'd2;
            if (marker_response && lb_slot == s[5:0])
                status[s] <= lb_error ? 2'd3 : 2'd0;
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
                slot_commit[s] <= state[s] == S_RESOLVED && status[s] == 2'd0;
                slot_hold[s] <= state[s] == S_RESOLVED && status[s] == 2'd3;
            end
        end
    end

    // Offer the lowest free slot, never the one taken at this edge
    reg [63:0] offer_candidates;

    always @(*) begin
        offer_candidates = is_free;
        if (slot_take)
            offer_candidates[slot_id] = 1'b0;
    end

    always @(posedge clk) begin
        if (rst)
            slot_avail <= 1'b0;
        else
            slot_avail <= offer_candidates != 64'd0;
    end

    always @(posedge clk) begin
        slot_id <= lowest(offer_candidates);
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
