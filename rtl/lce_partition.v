// Partition ring and buffers

module lce_partition #(
    parameter PART_INDEX = 0,
    parameter NUM_PARTITIONS = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         app_valid,
    input  wire [511:0] app_data,
    output wire         app_ready,

    input  wire         desc_valid,
    input  wire [5:0]   desc_slot,
    input  wire [2:0]   desc_beats,
    input  wire         desc_crc_ok,
    output reg          desc_room,

    output wire         fl_valid,
    output wire [5:0]   fl_slot,
    output wire [2:0]   fl_beats,
    input  wire         fl_start,
    output wire [511:0] fl_data,
    output wire         fl_data_valid,
    input  wire         fl_pop,

    output wire         ap_desc_valid,
    output wire [5:0]   ap_desc_slot,
    output wire [2:0]   ap_desc_beats,
    output wire         ap_desc_crc_ok,
    input  wire         ap_skip,
    input  wire         ap_read,
    input  wire         ap_hold,
    input  wire         ap_spare,
    output reg          ap_fill_valid,
    output reg  [511:0] ap_fill_data,
    output reg          ap_fill_first,
    output reg          ap_fill_last,
    output wire [511:0] ap_data,
    output wire         ap_data_valid,
    input  wire         ap_pop
);

    localparam [1:0] PHASE_AT_RESET = PART_INDEX % 3;

    // Flush also takes an append or apply cycle that its owner leaves
    // unused, so that a record's later beats never wait for flush's own
    // cycle while the ring idles. Below four partitions every ring cycle
    // counts: the flush buffer then holds eight beats, so that flush reads
    // on while a burst waits for the W channel, and the staging buffer holds
    // eight, so that an eight-beat record never holds ingest.
    localparam DEEP_BUFFERS = NUM_PARTITIONS < 4;
    localparam FB_BITS = DEEP_BUFFERS ? 3 : 2;
    localparam FB_DEPTH = 1 << FB_BITS;
    localparam STAGE_BITS = DEEP_BUFFERS ? 3 : 2;
    localparam STAGE_DEPTH = 1 << STAGE_BITS;

    genvar entry;
    genvar lane;

    // Rotate append, flush and apply slots
    reg [1:0] phase;

    always @(posedge clk) begin
        if (rst)
            phase <= PHASE_AT_RESET;
        else if (phase == 2'd2)
            phase <= 2'd0;
        else
            phase <= phase + 2'd1;
    end

    // Register the ring port a cycle ahead
    reg         ring_ce;
    reg         ring_we;
    reg  [7:0]  ring_addr;
    wire [511:0] ring_wdata;
    wire [511:0] ring_rdata;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : gen_lane
            lce_sram_ring u_ram (
                .clk  (clk),
                .ce   (ring_ce),
                .we   (ring_we),
                .addr (ring_addr),
                .wdata(ring_wdata[lane*64 +: 64]),
                .rdata(ring_rdata[lane*64 +: 64])
            );
        end
    endgenerate

    // Stage appended beats
    reg  [STAGE_BITS-1:0]  stage_head;
    reg  [STAGE_BITS-1:0]  stage_tail;
    reg  [STAGE_BITS:0]    stage_count;
    wire [STAGE_DEPTH*512-1:0] stage_flat;
    wire          stage_push = app_valid & app_ready;

    // Take a beat into a full buffer in the cycle its head goes to the ring
    assign app_ready = (stage_count != STAGE_DEPTH) | ring_we;

    generate
        for (entry = 0; entry < STAGE_DEPTH; entry = entry + 1) begin : gen_stage
            wire        gated_clk;
            reg [511:0] data;

            lce_clock_gate u_gate (
                .clk        (clk),
                .enable     (stage_push & (stage_tail == entry)),
                .test_enable(scan_en),
                .gated_clk  (gated_clk)
            );

            always @(posedge gated_clk)
                data <= app_data;

            assign stage_flat[entry*512 +: 512] = data;
        end
    endgenerate

    assign ring_wdata = stage_flat[stage_head*512 +: 512];

    always @(posedge clk) begin
        if (rst) begin
            stage_head <= {STAGE_BITS{1'b0}};
            stage_tail <= {STAGE_BITS{1'b0}};
            stage_count <= {(STAGE_BITS+1){1'b0}};
        end else begin
            if (stage_push)
                stage_tail <= stage_tail + 1'b1;
            if (ring_we)
                stage_head <= stage_head + 1'b1;
            if (stage_push & !ring_we)
                stage_count <= stage_count + 1'b1;
            else if (!stage_push & ring_we)
                stage_count <= stage_count - 1'b1;
        end
    end

    // Store descriptors
    reg  [6:0]   desc_tail;
    reg  [6:0]   flush_index;
    reg  [6:0]   apply_index;
    wire [639:0] desc_flat;

    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : gen_desc
            wire       gated_clk;
            reg  [9:0] data;

            lce_clock_gate u_gate (
                .clk        (clk),
                .enable     (desc_valid & (desc_tail[5:0] == entry)),
                .test_enable(scan_en),
                .gated_clk  (gated_clk)
            );

            always @(posedge gated_clk)
                data <= {desc_crc_ok, desc_beats, desc_slot};

            assign desc_flat[entry*10 +: 10] = data;
        end
    endgenerate

    // Count ring pointers in beats
    reg  [8:0] append_ptr;
    reg  [8:0] flush_ptr;
    reg  [8:0] apply_ptr;
    wire       ring_full = (append_ptr[8] != apply_ptr[8]) & (append_ptr[7:0] == apply_ptr[7:0]);

    // Track the flush buffer. fb_level counts the beat read from the ring
    // for it and not yet landed as well, so that a record is offered as its
    // last beat is read and its burst frees the buffer before the next
    // flush slot, with a cycle to spare for a marker taken first. A
    // one-beat record, whose burst would then wait for that beat, is
    // offered once fb_one shows its beat in the buffer or landing there.
    reg  [FB_BITS-1:0] fb_head;
    reg  [FB_BITS-1:0] fb_tail;
    reg  [FB_BITS:0]   fb_count;
    reg  [FB_BITS:0]   fb_level;
    reg                fb_one;

    // Track the apply reader: the record being read, with the beats it has
    // left after this one, and one record whose read was asked for meanwhile
    reg        ap_reading;
    reg  [2:0] ap_left;
    reg        ap_first;
    reg        ap_queued;
    reg  [2:0] ap_queued_beats;
    reg  [2:0] ab_head;
    reg  [2:0] ab_tail;
    reg  [3:0] ab_count;
    reg  [3:0] ab_level;

    // Give append the flush cycle while three beats or more are staged and
    // flush trails append by fewer than four beats. Flush is then reading
    // the record still arriving, which cannot be offered before its last
    // beat is appended, and a five- to eight-beat record would otherwise
    // hold ingest. Flush keeps its cycle whenever it trails by four or more.
    wire [8:0] flush_behind = append_ptr - flush_ptr;
    wire       append_first = (stage_count > 2) & !ring_full & (flush_behind < 9'd4);

    // Track the ring's read pipeline
    reg access_flush;
    reg access_apply;
    reg access_first;
    reg access_last;
    reg return_flush;
    reg return_apply;
    reg return_first;
    reg return_last;

    // Choose the next access. A beat whose write is under way still counts
    // in stage_count.
    wire flush_next;
    wire flush_ready;
    wire stage_waiting = stage_count > ring_we;
    wire append_want = stage_waiting & !ring_full;

    // The applier holds the reads while a filled record waits to be taken.
    // A record's first beat is read only once the last beat of the record
    // before has reached the fill register, so that its header lands no
    // sooner than that record's check result, and at most one header
    // arrives before the hold is seen.
    wire last_under_way = (access_apply & access_last) | (return_apply & return_last);
    wire apply_can = ap_reading & !ap_hold & (ab_level != 4'd8) & !(ap_first & last_under_way);

    // Reads take their own cycle, and the spare turns of the check engine
    // that the applier gives this partition wherever append and flush
    // leave the ring idle. Those make up own turns lost while the apply
    // buffer was full.
    wire apply_own = (phase == 2'd1) & apply_can;
    wire apply_spare = ap_spare & apply_can & !append_want & !flush_ready;
    wire apply_next = apply_own | apply_spare;
    wire apply_done = apply_next & (ap_left == 3'd0);

    // Append also takes a flush or apply cycle that its owner leaves unused
    wire append_next = append_want & !flush_next & !apply_own;

    // Flush reads while the buffer has room for a beat not yet read. A read
    // may come in any cycle, so fb_level, which counts the beats under way
    // too, measures the room.
    assign flush_ready = (flush_behind != 9'd0) & ((fb_level != FB_DEPTH) | fl_pop);
    assign flush_next = flush_ready & (((phase == 2'd0) & !append_first)
                                       | ((phase == 2'd1) & !apply_own & !append_want)
                                       | ((phase == 2'd2) & !append_want));

    always @(posedge clk) begin
        if (append_next)
            ring_addr <= append_ptr[7:0];
        else if (flush_next)
            ring_addr <= flush_ptr[7:0];
        else
            ring_addr <= apply_ptr[7:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            ring_ce <= 1'b0;
            ring_we <= 1'b0;
            access_flush <= 1'b0;
            access_apply <= 1'b0;
            return_flush <= 1'b0;
            return_apply <= 1'b0;
            ap_fill_valid <= 1'b0;
        end else begin
            ring_ce <= append_next | flush_next | apply_next;
            ring_we <= append_next;
            access_flush <= flush_next;
            access_apply <= apply_next;
            return_flush <= access_flush;
            return_apply <= access_apply;
            ap_fill_valid <= return_apply;
        end
    end

    always @(posedge clk) begin
        access_first <= ap_first;
        access_last <= ap_left == 3'd0;
        return_first <= access_first;
        return_last <= access_last;
        ap_fill_first <= return_first;
        ap_fill_last <= return_last;
    end

    // Register apply reads
    wire read_gated_clk;

    lce_clock_gate u_read_gate (
        .clk        (clk),
        .enable     (return_apply),
        .test_enable(scan_en),
        .gated_clk  (read_gated_clk)
    );

    always @(posedge read_gated_clk)
        ap_fill_data <= ring_rdata;

    // Fill the flush buffer from the ring
    wire [FB_DEPTH*512-1:0] fb_flat;

    generate
        for (entry = 0; entry < FB_DEPTH; entry = entry + 1) begin : gen_flush
            wire        gated_clk;
            reg [511:0] data;

            lce_clock_gate u_gate (
                .clk        (clk),
                .enable     (return_flush & (fb_tail == entry)),
                .test_enable(scan_en),
                .gated_clk  (gated_clk)
            );

            always @(posedge gated_clk)
                data <= ring_rdata;

            assign fb_flat[entry*512 +: 512] = data;
        end
    endgenerate

    assign fl_data = fb_flat[fb_head*512 +: 512];

    always @(posedge clk) begin
        if (rst) begin
            fb_head <= {FB_BITS{1'b0}};
            fb_tail <= {FB_BITS{1'b0}};
            fb_count <= {(FB_BITS+1){1'b0}};
            fb_level <= {(FB_BITS+1){1'b0}};
            fb_one <= 1'b0;
        end else begin
            if (return_flush)
                fb_tail <= fb_tail + 1'b1;
            if (fl_pop)
                fb_head <= fb_head + 1'b1;
            if (return_flush & !fl_pop)
                fb_count <= fb_count + 1'b1;
            else if (!return_flush & fl_pop)
                fb_count <= fb_count - 1'b1;
            if (flush_next & !fl_pop)
                fb_level <= fb_level + 1'b1;
            else if (!flush_next & fl_pop)
                fb_level <= fb_level - 1'b1;
            fb_one <= (fb_level > 1) | ((fb_level == 1) & !fl_pop);
        end
    end

    // Offer the head record to flush in bursts of at most four beats: a
    // record of up to four beats whole, a longer one as its first four beats
    // and then the rest. A burst is offered once all its beats are in the
    // flush buffer, and a first half also needs the record's last beat in
    // the ring. A beat read from the ring counts as in the buffer: it lands
    // there two cycles after its read, before the burst needs it.
    // Every beat of a started record is then in the ring or the flush
    // buffer, so no burst waits for ring space, which only the applier
    // frees, and no burst waits for a flush read. The log master's start of
    // a record's last burst takes the descriptor, so the next one is known
    // by the time that burst's last beat leaves.
    reg        fl_started;
    reg        fl_second;
    reg  [2:0] fl_sent;
    reg  [2:0] fl_sent_last;
    reg        fl_known;
    reg  [8:0] fl_desc;
    reg  [8:0] fl_base;
    reg        fl_whole;
    wire       fl_last_pop = fl_pop & (fl_sent == fl_sent_last);
    wire [2:0] fl_burst = fl_second ? {1'b0, fl_desc[7:6]} : (fl_desc[8] ? 3'd3 : fl_desc[8:6]);
    wire       fl_enough = (fl_burst == 3'd0) ? fb_one : (fb_level > fl_burst);

    // Beats of the head record in the ring, counted from its first beat,
    // which is the next beat to leave the flush buffer while no record is
    // started. fl_desc is that record's whenever fl_known is high;
    // append_ptr only grows meanwhile.
    wire [8:0] fl_written = append_ptr - fl_base;

    assign fl_slot = fl_desc[5:0];
    assign fl_beats = fl_desc[8:6];
    assign fl_valid = fl_known & !fl_started & fl_enough & (fl_whole | !fl_desc[8] | fl_second);
    assign fl_data_valid = fl_started & (fb_count != 0);

    always @(posedge clk) begin
        fl_desc <= desc_flat[flush_index[5:0]*10 +: 9];
    end

    always @(posedge clk) begin
        if (rst) begin
            fl_base <= 9'd0;
            fl_whole <= 1'b0;
        end else begin
            if (fl_pop)
                fl_base <= fl_base + 9'd1;
            fl_whole <= fl_known & !fl_started & ((fl_written[8:3] != 6'd0) | (fl_written[2:0] > fl_desc[8:6]));
        end
    end

    always @(posedge clk) begin
        if (fl_start)
            fl_sent_last <= fl_burst;
    end

    // Offer the head record to the applier. A read takes the descriptor at
    // once, so the next one is offered while the record is still read.
    reg        ap_known;
    reg  [9:0] ap_desc;
    wire       ap_advance = ap_read | ap_skip;

    assign ap_desc_slot = ap_desc[5:0];
    assign ap_desc_beats = ap_desc[8:6];
    assign ap_desc_crc_ok = ap_desc[9];
    assign ap_desc_valid = ap_known & !ap_queued;

    always @(posedge clk) begin
        ap_desc <= desc_flat[apply_index[5:0]*10 +: 10];
    end

    // Advance pointers. Ring space is freed beat by beat as the applier reads
    // it, and the descriptor when the applier starts the record's read or
    // skips it.
    // Count room from the registered indices, so an entry freed at this edge
    // shows as room one cycle later
    wire [6:0] desc_tail_next = desc_tail + {6'd0, desc_valid};
    wire [6:0] apply_index_next = apply_index + {6'd0, ap_advance};
    wire [6:0] desc_used = desc_tail - apply_index;
    wire       desc_room_next = desc_valid ? (desc_used < 7'd62) : (desc_used < 7'd63);

    always @(posedge clk) begin
        if (rst) begin
            append_ptr <= 9'd0;
            flush_ptr <= 9'd0;
            apply_ptr <= 9'd0;
            desc_tail <= 7'd0;
            flush_index <= 7'd0;
            apply_index <= 7'd0;
            desc_room <= 1'b0;
            fl_started <= 1'b0;
            fl_second <= 1'b0;
            fl_sent <= 3'd0;
            fl_known <= 1'b0;
            ap_known <= 1'b0;
            ap_reading <= 1'b0;
            ap_left <= 3'd0;
            ap_first <= 1'b0;
            ap_queued <= 1'b0;
        end else begin
            if (append_next)
                append_ptr <= append_ptr + 9'd1;
            if (flush_next)
                flush_ptr <= flush_ptr + 9'd1;
            if (apply_next)
                apply_ptr <= apply_ptr + 9'd1;
            else if (ap_skip)
                apply_ptr <= apply_ptr + {5'd0, ap_desc[8:6]} + 9'd1;

            desc_tail <= desc_tail_next;
            apply_index <= apply_index_next;
            desc_room <= desc_room_next;

            if (fl_start)
                fl_started <= 1'b1;
            else if (fl_last_pop)
                fl_started <= 1'b0;
            if (fl_last_pop)
                fl_sent <= 3'd0;
            else if (fl_pop)
                fl_sent <= fl_sent + 3'd1;

            // Keep the descriptor of a long record over its first half. The
            // log master counts the halves the same way.
            if (fl_start)
                fl_second <= fl_desc[8] & !fl_second;
            if (fl_start & (fl_second | !fl_desc[8]))
                flush_index <= flush_index + 7'd1;
            fl_known <= (flush_index != desc_tail) & !fl_start;

            // Offer a record to the applier only once flush has started it.
            // The applier reads or skips it only after its slot resolves,
            // which needs the response of its log write, so after flush
            // has read and sent every beat of it.
            ap_known <= (apply_index != flush_index) & !ap_advance;

            // A read asked for while another record is read waits in the
            // queue and starts in the apply slot after that record's last
            if (ap_read & (!ap_reading | apply_done)) begin
                ap_reading <= 1'b1;
                ap_left <= ap_desc[8:6];
                ap_first <= 1'b1;
            end else if (apply_done & ap_queued) begin
                ap_left <= ap_queued_beats;
                ap_first <= 1'b1;
            end else if (apply_next) begin
                ap_reading <= !apply_done;
                ap_left <= ap_left - 3'd1;
                ap_first <= 1'b0;
            end
            if (ap_read & ap_reading & !apply_done)
                ap_queued <= 1'b1;
            else if (apply_done)
                ap_queued <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (ap_read)
            ap_queued_beats <= ap_desc[8:6];
    end

    // Buffer apply beats
    wire [4095:0] ab_flat;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : gen_apply
            wire        gated_clk;
            reg [511:0] data;

            lce_clock_gate u_gate (
                .clk        (clk),
                .enable     (ap_fill_valid & (ab_tail == entry)),
                .test_enable(scan_en),
                .gated_clk  (gated_clk)
            );

            always @(posedge gated_clk)
                data <= ap_fill_data;

            assign ab_flat[entry*512 +: 512] = data;
        end
    endgenerate

    assign ap_data = ab_flat[ab_head*512 +: 512];
    assign ap_data_valid = ab_count != 4'd0;

    always @(posedge clk) begin
        if (rst) begin
            ab_head <= 3'd0;
            ab_tail <= 3'd0;
            ab_count <= 4'd0;
            ab_level <= 4'd0;
        end else begin
            if (ap_fill_valid)
                ab_tail <= ab_tail + 3'd1;
            if (ap_pop)
                ab_head <= ab_head + 3'd1;
            if (ap_fill_valid & !ap_pop)
                ab_count <= ab_count + 4'd1;
            else if (!ap_fill_valid & ap_pop)
                ab_count <= ab_count - 4'd1;
            if (apply_next & !ap_pop)
                ab_level <= ab_level + 4'd1;
            else if (!apply_next & ap_pop)
                ab_level <= ab_level - 4'd1;
        end
    end

endmodule
