// Log write master

module lce_flush #(
    parameter NUM_PARTITIONS = 4
) (
    input  wire                          clk,
    input  wire                          rst,
    input  wire                          scan_en,

    input  wire [NUM_PARTITIONS-1:0]     fl_valid,
    input  wire [NUM_PARTITIONS*6-1:0]   fl_slot,
    input  wire [NUM_PARTITIONS*3-1:0]   fl_beats,
    output wire [NUM_PARTITIONS-1:0]     fl_start,
    input  wire [NUM_PARTITIONS*512-1:0] fl_data,
    input  wire [NUM_PARTITIONS-1:0]     fl_data_valid,
    output wire [NUM_PARTITIONS-1:0]     fl_pop,

    input  wire                          mk_valid,
    output wire                          mk_ready,
    input  wire [5:0]                    mk_slot,
    input  wire [15:0]                   mk_tag,
    input  wire [3:0]                    mk_records,

    input  wire [47:0]                   log_base,
    input  wire [47:0]                   marker_base,

    output reg                           log_awvalid,
    input  wire                          log_awready,
    output reg  [6:0]                    log_awid,
    output wire [47:0]                   log_awaddr,
    output wire [7:0]                    log_awlen,
    output reg                           log_wvalid,
    input  wire                          log_wready,
    output reg  [511:0]                  log_wdata,
    output reg                           log_wlast,
    input  wire                          log_bvalid,
    output reg                           log_bready,
    input  wire [6:0]                    log_bid,
    input  wire [1:0]                    log_bresp,

    output wire                          lb_valid,
    output reg  [5:0]                    lb_slot,
    output reg                           lb_marker,
    output wire                          lb_error
);

    localparam P = NUM_PARTITIONS;
    localparam [P-1:0] ONE = 1;

    genvar part;
    integer index;

    // Queue bursts until their W beats are sent. A marker entry holds its
    // records and tag, a record entry its partition and length.
    reg  [20:0] burst_entry [0:3];
    reg  [1:0]  burst_head;
    reg  [1:0]  burst_tail;
    reg  [2:0]  burst_count;

    // Stage the chosen AW with its address formed
    reg         addr_valid;
    reg  [6:0]  addr_id;
    reg  [41:0] addr_line;
    reg  [2:0]  addr_len;

    // Keep one AW in a skid entry, so that only the AW register sees awready
    reg         aw_skid_valid;
    reg  [6:0]  aw_skid_id;
    reg  [41:0] aw_skid_line;
    reg  [2:0]  aw_skid_len;
    reg  [41:0] aw_line;
    reg  [2:0]  aw_len;

    wire addr_move = addr_valid & !aw_skid_valid;
    wire aw_free = !log_awvalid | log_awready;

    assign log_awaddr = {aw_line, 6'd0};
    assign log_awlen = {5'd0, aw_len};

    // Grant round robin over partitions, the first offered one after the
    // last grant, else the first offered one. A partition is passed over in
    // the cycle after its start, while its address sum still holds the old
    // count. Its fl_valid is low then anyway.
    reg  [P-1:0] after_last;
    reg  [P-1:0] started;
    wire [P-1:0] offered = fl_valid & ~started;
    wire [P-1:0] offered_after = offered & after_last;
    wire [P-1:0] request = (offered_after != {P{1'b0}}) ? offered_after : offered;
    wire [P-1:0] grant = request & ~(request - ONE);
    wire         grant_any = offered != {P{1'b0}};

    // Pick the granted partition's fields
    reg  [P-1:0] half_sent;
    reg  [1:0]  grant_part;
    reg  [5:0]  grant_slot;
    reg  [2:0]  grant_beats;
    reg  [11:0] grant_middle;
    reg  [2:0]  grant_low;
    reg  [11:0] record_seq [0:P-1];
    reg  [P*12-1:0] record_middle;

    always @(*) begin
        grant_part = 2'd0;
        grant_slot = 6'd0;
        grant_beats = 3'd0;
        grant_middle = 12'd0;
        grant_low = 3'd0;
        for (index = 0; index < P; index = index + 1) begin
            if (grant[index]) begin
                grant_part = grant_part | index[1:0];
                grant_slot = grant_slot | fl_slot[index*6 +: 6];
                grant_beats = grant_beats | fl_beats[index*3 +: 3];
                grant_middle = grant_middle | record_middle[index*12 +: 12];
                grant_low = grant_low | record_seq[index][2:0];
            end
        end
    end

    // Write a record of more than four beats as two bursts, its first four
    // beats at its log entry and the rest four beats on, so that other
    // partitions' bursts go out while the rest is read from its ring. The
    // partition offers the record's descriptor for both, and half_sent
    // marks a partition whose next start is a second half.
    wire        grant_second = (grant & half_sent) != {P{1'b0}};
    wire        grant_split = grant_beats[2] & !grant_second;
    wire [2:0]  grant_len = grant_second ? {1'b0, grant_beats[1:0]} : (grant_beats[2] ? 3'd3 : grant_beats);

    // Choose a marker or a record while the queue and the AW stage have room
    reg  marker_wrapped;
    wire choose = (burst_count != 3'd4) & (!addr_valid | !aw_skid_valid);
    wire take_marker = choose & mk_valid;
    wire take_record = choose & !mk_valid & grant_any;

    assign mk_ready = choose;
    assign fl_start = take_record ? grant : {P{1'b0}};

    // Count records and markers
    reg  [11:0] marker_seq;

    generate
        for (part = 0; part < P; part = part + 1) begin : gen_seq
            always @(posedge clk) begin
                if (rst) begin
                    record_seq[part] <= 12'd0;
                    half_sent[part] <= 1'b0;
                end else if (take_record & grant[part]) begin
                    if (!grant_split)
                        record_seq[part] <= record_seq[part] + 12'd1;
                    half_sent[part] <= grant_split;
                end
            end
        end
    endgenerate

    // Form log and marker addresses. Bits 22:12 are summed a cycle ahead from
    // the counters and select the upper bits or their increment. Every part
    // of the bases is taken at that same edge, so that an address never mixes
    // two values of a base.
    reg  [24:0] log_high;
    reg  [24:0] marker_high;
    reg  [11:0] marker_middle;
    reg  [11:0] marker_middle_next;
    wire [24:0] log_high_next = log_high + 25'd1;
    wire [24:0] marker_high_next = marker_high + 25'd1;

    always @(posedge clk) begin
        log_high <= log_base[47:23];
        marker_high <= marker_base[47:23];
        marker_middle <= {1'b0, marker_base[22:12]} + {6'd0, marker_seq[11:6]};
        marker_middle_next <= {1'b0, marker_base[22:12]} + {6'd0, marker_seq[11:6]} + 12'd1;
    end

    generate
        for (part = 0; part < P; part = part + 1) begin : gen_middle
            localparam [1:0] PART = part;

            always @(posedge clk) begin
                record_middle[part*12 +: 12] <= {1'b0, log_base[22:12]} + {1'b0, PART, record_seq[part][11:3]};
            end
        end
    endgenerate

    // In the cycle after the count passes a multiple of 64 the first sum
    // still holds the old count, and the second one is current
    wire [11:0] marker_middle_now = marker_wrapped ? marker_middle_next : marker_middle;
    wire [41:0] marker_line = {marker_middle_now[11] ? marker_high_next : marker_high,
                               marker_middle_now[10:0], marker_seq[5:0]};
    wire [41:0] record_line = {grant_middle[11] ? log_high_next : log_high,
                               grant_middle[10:0], grant_low, grant_second, 2'd0};

    always @(posedge clk) begin
        if (rst) begin
            marker_seq <= 12'd0;
            marker_wrapped <= 1'b0;
            started <= {P{1'b0}};
            after_last <= ~ONE;
            addr_valid <= 1'b0;
        end else begin
            marker_wrapped <= take_marker & (marker_seq[5:0] == 6'd63);
            started <= fl_start;
            if (take_marker)
                marker_seq <= marker_seq + 12'd1;
            if (take_record)
                after_last <= ~(grant | (grant - ONE));
            addr_valid <= take_marker | take_record | (addr_valid & !addr_move);
        end
    end

    always @(posedge clk) begin
        if (take_marker) begin
            addr_id <= {1'b1, mk_slot};
            addr_line <= marker_line;
            addr_len <= 3'd0;
        end else if (take_record) begin
            addr_id <= {1'b0, grant_slot};
            addr_line <= record_line;
            addr_len <= grant_len;
        end
    end

    // Move the staged AW to the AW register, or to the skid entry while the
    // AW register is held
    always @(posedge clk) begin
        if (addr_move) begin
            aw_skid_id <= addr_id;
            aw_skid_line <= addr_line;
            aw_skid_len <= addr_len;
        end
        if (aw_free & (aw_skid_valid | addr_move)) begin
            log_awid <= aw_skid_valid ? aw_skid_id : addr_id;
            aw_line <= aw_skid_valid ? aw_skid_line : addr_line;
            aw_len <= aw_skid_valid ? aw_skid_len : addr_len;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            log_awvalid <= 1'b0;
            aw_skid_valid <= 1'b0;
        end else begin
            if (aw_free)
                log_awvalid <= aw_skid_valid | addr_move;
            aw_skid_valid <= (aw_skid_valid | addr_move) & !aw_free;
        end
    end

    // Push the chosen burst
    wire        burst_push = take_marker | take_record;
    wire [20:0] burst_new = take_marker ? {1'b1, mk_records, mk_tag} : {1'b0, 15'd0, grant_part, grant_len};
    wire [20:0] burst = burst_entry[burst_head];
    wire        burst_marker = burst[20];
    wire [1:0]  burst_part = burst[4:3];
    wire [2:0]  burst_len = burst[2:0];

    always @(posedge clk) begin
        if (burst_push)
            burst_entry[burst_tail] <= burst_new;
    end

    // Send W beats back to back. A burst may start on W before its AW is
    // accepted, which AXI4 allows, because AW never waits for W. A beat is
    // sent while the W skid entry is empty, and goes to the W register or,
    // while that is held, to the skid entry.
    reg  [2:0]   beat_count;
    reg  [31:0]  marker_number;
    reg          w_skid_valid;
    reg  [511:0] w_skid_data;
    reg          w_skid_last;
    wire         beat_ready = (burst_count != 3'd0) & (burst_marker | fl_data_valid[burst_part]);
    wire         beat_send = beat_ready & !w_skid_valid;
    wire         beat_last = burst_marker | (burst_len == beat_count);
    wire         burst_done = beat_send & beat_last;
    wire         w_free = !log_wvalid | log_wready;
    wire         w_load = w_free & (w_skid_valid | beat_send);
    wire [511:0] record_beat = fl_data[burst_part*512 +: 512];
    wire [511:0] marker_beat = {448'd0, marker_number, 12'd0, burst[19:0]};
    wire [511:0] beat_data = burst_marker ? marker_beat : record_beat;

    generate
        for (part = 0; part < P; part = part + 1) begin : gen_pop
            assign fl_pop[part] = beat_send & !burst_marker & (burst_part == part);
        end
    endgenerate

    wire w_gated_clk;
    wire w_skid_gated_clk;

    lce_clock_gate u_wdata_gate (
        .clk        (clk),
        .enable     (w_load),
        .test_enable(scan_en),
        .gated_clk  (w_gated_clk)
    );

    lce_clock_gate u_wskid_gate (
        .clk        (clk),
        .enable     (beat_send),
        .test_enable(scan_en),
        .gated_clk  (w_skid_gated_clk)
    );

    always @(posedge w_gated_clk)
        log_wdata <= w_skid_valid ? w_skid_data : beat_data;

    always @(posedge w_skid_gated_clk)
        w_skid_data <= beat_data;

    always @(posedge clk) begin
        if (beat_send)
            w_skid_last <= beat_last;
        if (w_load)
            log_wlast <= w_skid_valid ? w_skid_last : beat_last;
    end

    always @(posedge clk) begin
        if (rst) begin
            log_wvalid <= 1'b0;
            w_skid_valid <= 1'b0;
            beat_count <= 3'd0;
            marker_number <= 32'd0;
            burst_head <= 2'd0;
            burst_tail <= 2'd0;
            burst_count <= 3'd0;
        end else begin
            if (w_free)
                log_wvalid <= w_skid_valid | beat_send;
            w_skid_valid <= (w_skid_valid | beat_send) & !w_free;
            if (burst_done)
                beat_count <= 3'd0;
            else if (beat_send)
                beat_count <= beat_count + 3'd1;
            if (beat_send & burst_marker)
                marker_number <= marker_number + 32'd1;
            if (burst_push)
                burst_tail <= burst_tail + 2'd1;
            if (burst_done)
                burst_head <= burst_head + 2'd1;
            if (burst_push & !burst_done)
                burst_count <= burst_count + 3'd1;
            else if (!burst_push & burst_done)
                burst_count <= burst_count - 3'd1;
        end
    end

    // Count first halves by slot, a cycle after their choice and so before
    // any response to them
    reg        split_new;
    reg  [5:0] split_new_slot;

    always @(posedge clk) begin
        if (rst)
            split_new <= 1'b0;
        else
            split_new <= take_record & grant_split;
        split_new_slot <= grant_slot;
    end

    // Pass one response for each record to the barrier, which counts records.
    // A record response is dropped while its slot has a first half not yet
    // matched by a dropped response, and the error of a dropped response is
    // carried into the next response of its slot that is passed on. A count
    // never exceeds its slot's bursts still owed a response, so the last
    // response of a slot finds it at zero and is passed on, and the barrier
    // cannot count a slot's records complete before that last response.
    // The B channel is registered as it arrives, and the drop is chosen by
    // the registered slot, so the late inputs reach no selection.
    reg         response_valid;
    reg         response_error;
    reg  [3:0]  split_open [0:63];
    reg         split_error [0:63];
    wire        response_record = response_valid & !lb_marker;
    wire        response_drop = response_record & (split_open[lb_slot] != 4'd0);

    assign lb_valid = response_valid & !response_drop;
    assign lb_error = response_error | (response_record & split_error[lb_slot]);

    always @(posedge clk) begin
        lb_slot <= log_bid[5:0];
        lb_marker <= log_bid[6];
        response_error <= log_bresp[1];
    end

    always @(posedge clk) begin
        if (rst) begin
            log_bready <= 1'b0;
            response_valid <= 1'b0;
        end else begin
            log_bready <= 1'b1;
            response_valid <= log_bvalid & log_bready;
        end
    end

    // Share one increment and one decrement between the slots, since a
    // cycle adds at most one first half and drops at most one response
    wire [3:0]  open_added = split_open[split_new_slot] + 4'd1;
    wire [3:0]  open_dropped = split_open[lb_slot] - 4'd1;

    genvar slot;

    generate
        for (slot = 0; slot < 64; slot = slot + 1) begin : gen_split
            wire add = split_new & (split_new_slot == slot);
            wire here = response_record & (lb_slot == slot);
            wire drop = here & response_drop;

            always @(posedge clk) begin
                if (rst) begin
                    split_open[slot] <= 4'd0;
                    split_error[slot] <= 1'b0;
                end else begin
                    if (add & !drop)
                        split_open[slot] <= open_added;
                    else if (drop & !add)
                        split_open[slot] <= open_dropped;
                    if (drop)
                        split_error[slot] <= lb_error;
                    else if (here)
                        split_error[slot] <= 1'b0;
                end
            end
        end
    endgenerate

endmodule
