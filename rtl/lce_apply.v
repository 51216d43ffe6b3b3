// Applier

module lce_apply #(
    parameter NUM_PARTITIONS = 4
) (
    input  wire                          clk,
    input  wire                          rst,
    input  wire                          scan_en,

    input  wire [NUM_PARTITIONS-1:0]     ap_desc_valid,
    input  wire [6*NUM_PARTITIONS-1:0]   ap_desc_slot,
    input  wire [3*NUM_PARTITIONS-1:0]   ap_desc_beats,
    input  wire [NUM_PARTITIONS-1:0]     ap_desc_crc_ok,
    output reg  [NUM_PARTITIONS-1:0]     ap_skip,
    output reg  [NUM_PARTITIONS-1:0]     ap_read,
    output wire [NUM_PARTITIONS-1:0]     ap_hold,
    output reg  [NUM_PARTITIONS-1:0]     ap_spare,
    input  wire [NUM_PARTITIONS-1:0]     ap_fill_valid,
    input  wire [512*NUM_PARTITIONS-1:0] ap_fill_data,
    input  wire [NUM_PARTITIONS-1:0]     ap_fill_first,
    input  wire [NUM_PARTITIONS-1:0]     ap_fill_last,
    input  wire [512*NUM_PARTITIONS-1:0] ap_data,
    input  wire [NUM_PARTITIONS-1:0]     ap_data_valid,
    output wire [NUM_PARTITIONS-1:0]     ap_pop,

    input  wire [63:0]                   slot_resolved,
    input  wire [63:0]                   slot_commit,
    input  wire [63:0]                   slot_hold,
    output reg                           done_valid,
    output reg  [5:0]                    done_slot,

    output reg                           rel_valid,
    input  wire                          rel_ready,
    output reg                           rel_bank,
    output reg  [7:0]                    rel_set,
    output reg  [31:0]                   rel_tag,

    output reg                           home_awvalid,
    input  wire                          home_awready,
    output reg  [6:0]                    home_awid,
    output reg  [47:0]                   home_awaddr,
    output reg  [7:0]                    home_awlen,
    output reg                           home_wvalid,
    input  wire                          home_wready,
    output reg  [511:0]                  home_wdata,
    output reg                           home_wlast,
    input  wire                          home_bvalid,
    output reg                           home_bready,
    input  wire [6:0]                    home_bid,
    input  wire [1:0]                    home_bresp,

    input  wire                          inject_arm,
    output reg                           inject_used,
    output reg                           err_home_write,
    output reg                           err_apply_crc
);

    localparam P = NUM_PARTITIONS;
    localparam ENGINES = (NUM_PARTITIONS + 1) / 2;

    // Records waiting for home responses, in each partition. Below four
    // partitions a four-beat record can come every 12 cycles, so responses
    // after 200 cycles keep about 17 waiting, while at four the log master
    // gives each partition at most a quarter of its beats, about 12 records.
    localparam PENDING_DEPTH = (NUM_PARTITIONS == 4) ? 16 : 32;
    localparam PENDING_BITS = (NUM_PARTITIONS == 4) ? 4 : 5;

    localparam [1:0] D_EMPTY  = 2'd0;
    localparam [1:0] D_CHECK  = 2'd1;
    localparam [1:0] D_READY  = 2'd2;
    localparam [1:0] D_RETIRE = 2'd3;

    integer k;

    // Per-partition signals between the stages below
    wire [P-1:0]    check_valid;
    wire [P-1:0]    check_pass;
    reg  [32*P-1:0] header_crc;
    reg  [P-1:0]    inject_flag;

    wire [P-1:0]    pick_write_request;
    wire [P-1:0]    pick_discard_request;
    reg  [P-1:0]    pick_grant;
    wire [42*P-1:0] pick_home;
    wire [3*P-1:0]  pick_beats;
    wire [3*P-1:0]  pick_first_len;
    wire [3*P-1:0]  pick_second_len;
    wire [P-1:0]    pick_split;

    wire [P-1:0]    retire_request;
    reg  [P-1:0]    retire_grant;
    wire [P-1:0]    retire_release;
    wire [6*P-1:0]  retire_slot;
    wire [P-1:0]    retire_bank;
    wire [8*P-1:0]  retire_set;
    wire [32*P-1:0] retire_tag;

    wire [P-1:0]    response_hit;
    reg             aw_burst_sent;
    reg  [1:0]      aw_burst_part;

    reg             b_valid;
    reg  [6:0]      b_id;
    reg             b_error;

    integer m;
    integer n;
    integer r;

    // Take the inject request for the first record to start its check
    wire [P-1:0] check_start = ap_fill_valid & ap_fill_first;
    reg  [P-1:0] inject_take;

    always @(*) begin
        inject_take = {P{1'b0}};
        for (k = P - 1; k >= 0; k = k - 1) begin
            if (check_start[k] && inject_arm && !inject_used) begin
                inject_take = {P{1'b0}};
                inject_take[k] = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst)
            inject_used <= 1'b0;
        else
            inject_used <= |inject_take;
    end

    // Capture the header CRC and the inject flag at the first beat
    always @(posedge clk) begin
        for (k = 0; k < P; k = k + 1) begin
            if (check_start[k])
                inject_flag[k] <= inject_take[k];
        end
    end

    genvar h;
    generate
        for (h = 0; h < P; h = h + 1) begin : gen_header
            wire header_clk;

            lce_clock_gate u_header_gate (
                .clk        (clk),
                .enable     (check_start[h]),
                .test_enable(scan_en),
                .gated_clk  (header_clk)
            );

            always @(posedge header_clk) begin
                header_crc[32*h +: 32] <= ap_fill_data[512*h+32 +: 32];
            end
        end
    endgenerate

    // Count two rotations of partition 0 from reset
    reg [2:0] fill_turn;

    always @(posedge clk) begin
        if (rst)
            fill_turn <= 3'd0;
        else if (fill_turn == 3'd5)
            fill_turn <= 3'd0;
        else
            fill_turn <= fill_turn + 3'd1;
    end

    // Partition q fills in its own turn where (c + q) mod 3 is 1, c
    // counting cycles from reset. A check engine's third turn, where
    // neither of its two partitions fills in its own, is spare: its low
    // partition takes it in the first rotation of six cycles and its high
    // partition in the second. A partition alone on its engine may take
    // both turns that are not its own.
    function automatic fills_in;
        input integer q;
        input integer turn;
        integer partner;
        integer own;
        integer spare;
        begin
            partner = (q % 2 == 0) ? q + 1 : q - 1;
            own = (4 - (q % 3)) % 3;
            if (turn % 3 == own)
                fills_in = 1'b1;
            else if (partner >= P)
                fills_in = 1'b1;
            else begin
                spare = 3 - own - (4 - (partner % 3)) % 3;
                fills_in = (turn % 3 == spare) && ((turn < 3) == (q % 2 == 0));
            end
        end
    endfunction

    // Tell each partition, a cycle ahead, whether an apply read in the next
    // cycle would fill in a turn that it may take beyond its own. The read's
    // beat fills three cycles after the read.
    function automatic [P-1:0] spare_turns;
        input integer turn;
        integer q;
        begin
            for (q = 0; q < P; q = q + 1)
                spare_turns[q] = fills_in(q, (turn + 3) % 6) && ((turn % 3) != (4 - (q % 3)) % 3);
        end
    endfunction

    always @(posedge clk) begin
        if (rst)
            ap_spare <= spare_turns(0);
        else
            ap_spare <= spare_turns((fill_turn + 1) % 6);
    end

    // CRC engines, one for partitions 2e and 2e+1.
    // The pair's apply slots fall in different cycles, so at most one
    // of the two fills in a cycle.
    genvar e;
    genvar segment;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : gen_engine
            localparam LOW = 2 * e;
            localparam HIGH = (2 * e + 1 < P) ? 2 * e + 1 : 2 * e;

            wire fill_high = (HIGH != LOW) && ap_fill_valid[HIGH];
            wire fill_any = ap_fill_valid[LOW] || fill_high;

            // Steer the beat by the fill turn, known a cycle ahead, so
            // ap_fill_valid is not needed here. One select copy per 16 bits
            // keeps the fan-out low.
            reg [31:0] segment_high;

            always @(posedge clk) begin
                if (rst)
                    segment_high <= {32{(HIGH != LOW) && fills_in(HIGH, 0)}};
                else
                    segment_high <= {32{(HIGH != LOW) && fills_in(HIGH, (fill_turn + 1) % 6)}};
            end

            wire [511:0] beat;

            for (segment = 0; segment < 32; segment = segment + 1) begin : gen_segment
                assign beat[16*segment +: 16] = segment_high[segment] ? ap_fill_data[512*HIGH+16*segment +: 16] : ap_fill_data[512*LOW+16*segment +: 16];
            end

            wire first = segment_high[0] ? ap_fill_first[HIGH] : ap_fill_first[LOW];
            wire last = fill_high ? ap_fill_last[HIGH] : ap_fill_last[LOW];

            // Take the header's crc field as zero
            wire [511:0] beat_masked = {beat[511:64], beat[63:32] & {32{!first}}, beat[31:0]};

            // Data terms of lanes 0 to 3 and 4 to 7
            wire [31:0] north_term;
            wire [31:0] south_term;

            lce_crc32c u_north (
                .crc_in (32'd0),
                .data   ({256'd0, beat_masked[255:0]}),
                .crc_out(north_term)
            );

            lce_crc32c u_south (
                .crc_in (32'd0),
                .data   ({beat_masked[511:256], 256'd0}),
                .crc_out(south_term)
            );

            reg        a_valid;
            reg        a_high;
            reg        a_first;
            reg        a_last;
            reg [31:0] a_north;
            reg [31:0] a_south;

            always @(posedge clk) begin
                if (rst)
                    a_valid <= 1'b0;
                else
                    a_valid <= fill_any;
            end

            always @(posedge clk) begin
                a_high <= fill_high;
                a_first <= first;
                a_last <= last;
                a_north <= north_term;
                a_south <= south_term;
            end

            // State term, starting from all ones at the first beat
            reg  [31:0] state_low;
            reg  [31:0] state_high;
            wire [31:0] state_in = a_first ? 32'hFFFF_FFFF : (a_high ? state_high : state_low);
            wire [31:0] state_term;

            lce_crc32c u_state (
                .crc_in (state_in),
                .data   (512'd0),
                .crc_out(state_term)
            );

            wire [31:0] state_next = state_term ^ a_north ^ a_south;

            always @(posedge clk) begin
                if (a_valid && !a_high)
                    state_low <= state_next;
                if (a_valid && a_high)
                    state_high <= state_next;
            end

            reg final_low;
            reg final_high;

            always @(posedge clk) begin
                if (rst) begin
                    final_low <= 1'b0;
                    final_high <= 1'b0;
                end else begin
                    final_low <= a_valid && a_last && !a_high;
                    final_high <= a_valid && a_last && a_high;
                end
            end

            // Compare with the header, bit 0 inverted when injected
            reg check_valid_low;
            reg check_valid_high;
            reg check_pass_low;
            reg check_pass_high;

            wire [31:0] computed_low = ~state_low ^ {31'd0, inject_flag[LOW]};
            wire [31:0] computed_high = ~state_high ^ {31'd0, inject_flag[HIGH]};

            always @(posedge clk) begin
                if (rst) begin
                    check_valid_low <= 1'b0;
                    check_valid_high <= 1'b0;
                end else begin
                    check_valid_low <= final_low;
                    check_valid_high <= final_high;
                end
            end

            always @(posedge clk) begin
                check_pass_low <= computed_low == header_crc[32*LOW +: 32];
                check_pass_high <= computed_high == header_crc[32*HIGH +: 32];
            end

            assign check_valid[LOW] = check_valid_low;
            assign check_pass[LOW] = check_pass_low;
            if (HIGH != LOW) begin : gen_high
                assign check_valid[HIGH] = check_valid_high;
                assign check_pass[HIGH] = check_pass_high;
            end
        end
    endgenerate

    // Record sequence of each partition: a read stage that fills the
    // record and a dispose stage that waits for its check and its turn
    // at the home master, so the next read overlaps the check. Reads are
    // asked for ahead, up to three records before their handoff, each with
    // a ticket that holds its descriptor, so that the partition reads the
    // next record in the apply slot after the last beat of the one before.
    genvar p;
    generate
        for (p = 0; p < P; p = p + 1) begin : gen_part
            wire [5:0]   desc_slot = ap_desc_slot[6*p +: 6];
            wire [63:0]  fill_key = ap_fill_data[512*p+64 +: 64];
            wire [41:0]  fill_home = ap_fill_data[512*p+134 +: 42];
            wire         fill_first = ap_fill_valid[p] && ap_fill_first[p];
            wire         fill_last = ap_fill_valid[p] && ap_fill_last[p];

            reg         occ_valid;
            reg         occ_filled;
            reg         occ_checked;
            reg         occ_pass;
            reg         pend_valid;
            reg         pend_filled;
            reg         pend_checked;
            reg         pend_pass;
            reg         skip_guard;
            reg  [10:0] ticket [0:2];
            reg  [1:0]  ticket_write;
            reg  [1:0]  ticket_read;
            reg  [1:0]  ticket_count;
            reg         read_bank;
            reg  [7:0]  read_set;
            reg  [31:0] read_tag;
            reg  [41:0] read_home;

            reg  [1:0]  disp_state;
            reg         disp_pass;
            reg  [5:0]  disp_slot;
            reg  [2:0]  disp_beats;
            reg         disp_commit;
            reg         disp_hold;
            reg         disp_bank;
            reg  [7:0]  disp_set;
            reg  [31:0] disp_tag;
            reg  [41:0] disp_home;
            reg         disp_split;
            reg  [2:0]  disp_first_len;
            reg  [2:0]  disp_second_len;

            wire [48*PENDING_DEPTH-1:0] pending_entry;
            reg  [PENDING_DEPTH-1:0]    pending_error;
            reg                         pending_full;
            reg  [PENDING_BITS:0]       pending_write;
            reg  [PENDING_BITS:0]       pending_response;
            reg  [PENDING_BITS:0]       pending_head;
            reg         response_half;
            reg         response_error;

            // Decide on the head record once its slot has resolved.
            // ap_read and ap_skip and the skip's guard cycle give the
            // partition the cycles it needs to show the next head. A read
            // needs a free ticket; a skip waits until every read before it
            // has been handed off.
            wire desc_ready = ap_desc_valid[p] && slot_resolved[desc_slot] && !ap_read[p] && !ap_skip[p] && !skip_guard;
            wire start_skip = desc_ready && !ap_desc_crc_ok[p] && (ticket_count == 2'd0) && (disp_state == D_EMPTY);
            wire start_read = desc_ready && ap_desc_crc_ok[p] && (ticket_count != 2'd3);

            // The occupant is the oldest record read and not handed off,
            // with its header in the read registers, or on the fill bus
            // while occ_valid is low. Its ticket heads the queue. Hand it
            // to the dispose stage at its last beat when the stage is empty.
            wire handoff = (occ_filled || fill_last) && (disp_state == D_EMPTY);
            wire direct = !occ_valid && fill_first;
            wire new_header = fill_first || pend_valid;
            wire capture = new_header && (!occ_valid || handoff);
            wire handoff_checked = occ_checked || (check_valid[p] && occ_filled);

            // While a filled occupant waits for the dispose stage, the
            // partition's reads are held. A header that arrives meanwhile
            // stays on the fill bus (pending) until the occupant leaves,
            // since no later beat can overwrite it.
            assign ap_hold[p] = occ_filled;

            always @(posedge clk) begin
                if (rst) begin
                    ap_skip[p] <= 1'b0;
                    ap_read[p] <= 1'b0;
                    skip_guard <= 1'b0;
                end else begin
                    ap_skip[p] <= start_skip;
                    ap_read[p] <= start_read;
                    skip_guard <= ap_skip[p];
                end
            end

            // Check results come in fill order, three cycles after a
            // record's last beat: to the dispose stage in D_CHECK, else to
            // a filled occupant, else to a filled pending record
            always @(posedge clk) begin
                if (rst) begin
                    occ_valid <= 1'b0;
                    occ_filled <= 1'b0;
                    occ_checked <= 1'b0;
                end else if (occ_valid && !handoff) begin
                    occ_filled <= occ_filled || fill_last;
                    occ_checked <= occ_checked || (check_valid[p] && occ_filled);
                end else if (new_header && !(direct && handoff)) begin
                    occ_valid <= 1'b1;
                    occ_filled <= pend_valid ? pend_filled : fill_last;
                    occ_checked <= pend_checked || (check_valid[p] && pend_filled);
                end else begin
                    occ_valid <= 1'b0;
                    occ_filled <= 1'b0;
                    occ_checked <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (occ_valid && !handoff) begin
                    if (check_valid[p] && occ_filled && !occ_checked)
                        occ_pass <= check_pass[p];
                end else if (pend_checked) begin
                    occ_pass <= pend_pass;
                end else begin
                    occ_pass <= check_pass[p];
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    pend_valid <= 1'b0;
                    pend_filled <= 1'b0;
                    pend_checked <= 1'b0;
                end else if (fill_first && occ_valid && !handoff) begin
                    pend_valid <= 1'b1;
                    pend_filled <= fill_last;
                    pend_checked <= 1'b0;
                end else if (handoff) begin
                    pend_valid <= 1'b0;
                    pend_filled <= 1'b0;
                    pend_checked <= 1'b0;
                end else begin
                    pend_checked <= pend_checked || (check_valid[p] && pend_filled);
                end
            end

            always @(posedge clk) begin
                if (check_valid[p] && pend_filled && !pend_checked)
                    pend_pass <= check_pass[p];
            end

            // Capture the descriptor and the header
            wire        fill_bank;
            wire [7:0]  fill_set;
            wire [31:0] fill_tag;

            wire [1:0]  fill_partition;

            lce_key_hash u_hash (
                .key      (fill_key),
                .partition(fill_partition),
                .bank     (fill_bank),
                .set      (fill_set),
                .tag      (fill_tag)
            );

            // Tickets: a queue of three descriptors, written when the read
            // is asked for and read at the record's handoff
            always @(posedge clk) begin
                if (start_read)
                    ticket[ticket_write] <= {slot_hold[desc_slot], slot_commit[desc_slot], ap_desc_beats[3*p +: 3], desc_slot};
            end

            always @(posedge clk) begin
                if (rst) begin
                    ticket_write <= 2'd0;
                    ticket_read <= 2'd0;
                    ticket_count <= 2'd0;
                end else begin
                    if (start_read)
                        ticket_write <= (ticket_write == 2'd2) ? 2'd0 : ticket_write + 2'd1;
                    if (handoff)
                        ticket_read <= (ticket_read == 2'd2) ? 2'd0 : ticket_read + 2'd1;
                    if (start_read && !handoff)
                        ticket_count <= ticket_count + 2'd1;
                    else if (!start_read && handoff)
                        ticket_count <= ticket_count - 2'd1;
                end
            end

            wire [10:0] head_ticket = ticket[ticket_read];
            wire [5:0]  read_slot = head_ticket[5:0];
            wire [2:0]  read_beats = head_ticket[8:6];
            wire        read_commit = head_ticket[9];
            wire        read_hold = head_ticket[10];

            wire read_header_clk;

            lce_clock_gate u_read_gate (
                .clk        (clk),
                .enable     (capture),
                .test_enable(scan_en),
                .gated_clk  (read_header_clk)
            );

            always @(posedge read_header_clk) begin
                read_bank <= fill_bank;
                read_set <= fill_set;
                read_tag <= fill_tag;
                read_home <= fill_home;
            end

            // A one-beat record with no occupant before it hands off with
            // its header still on the fill bus
            wire        handoff_bank = occ_valid ? read_bank : fill_bank;
            wire [7:0]  handoff_set = occ_valid ? read_set : fill_set;
            wire [31:0] handoff_tag = occ_valid ? read_tag : fill_tag;
            wire [41:0] handoff_home = occ_valid ? read_home : fill_home;

            // Split at the 4 KB boundary, which only the last eight beats of a page can cross
            wire [3:0] read_end_low = {1'b0, handoff_home[2:0]} + {1'b0, read_beats};
            wire       read_split = (&handoff_home[5:3]) && read_end_low[3];

            // Dispose stage
            wire disp_write = disp_commit && disp_pass;
            wire head_complete = pending_head != pending_response;

            always @(posedge clk) begin
                if (rst) begin
                    disp_state <= D_EMPTY;
                end else begin
                    case (disp_state)
                        D_EMPTY: begin
                            if (handoff)
                                disp_state <= handoff_checked ? D_READY : D_CHECK;
                            else if (start_skip)
                                disp_state <= D_RETIRE;
                        end
                        D_CHECK: begin
                            if (check_valid[p])
                                disp_state <= D_READY;
                        end
                        D_READY: begin
                            if (pick_grant[p])
                                disp_state <= disp_write ? D_EMPTY : D_RETIRE;
                        end
                        default: begin
                            if (retire_grant[p] && !head_complete)
                                disp_state <= D_EMPTY;
                        end
                    endcase
                end
            end

            wire disp_clk;

            lce_clock_gate u_disp_gate (
                .clk        (clk),
                .enable     (handoff),
                .test_enable(scan_en),
                .gated_clk  (disp_clk)
            );

            always @(posedge disp_clk) begin
                disp_beats <= read_beats;
                disp_commit <= read_commit;
                disp_hold <= read_hold;
                disp_bank <= handoff_bank;
                disp_set <= handoff_set;
                disp_tag <= handoff_tag;
                disp_home <= handoff_home;
                disp_split <= read_split;
                disp_first_len <= read_split ? ~handoff_home[2:0] : read_beats;
                disp_second_len <= read_end_low[2:0];
            end

            always @(posedge clk) begin
                if (handoff) begin
                    disp_pass <= occ_checked ? occ_pass : check_pass[p];
                    disp_slot <= read_slot;
                end else if (start_skip) begin
                    disp_pass <= 1'b0;
                    disp_slot <= desc_slot;
                end else if (disp_state == D_CHECK && check_valid[p]) begin
                    disp_pass <= check_pass[p];
                end
            end

            assign pick_write_request[p] = (disp_state == D_READY) && disp_write && !pending_full;
            assign pick_discard_request[p] = (disp_state == D_READY) && !disp_write;
            assign pick_home[42*p +: 42] = disp_home;
            assign pick_beats[3*p +: 3] = disp_beats;
            assign pick_first_len[3*p +: 3] = disp_first_len;
            assign pick_second_len[3*p +: 3] = disp_second_len;
            assign pick_split[p] = disp_split;

            // Records waiting for home responses, which return in order
            wire pending_push = pick_grant[p] && disp_write;
            wire [46:0] head_entry = pending_entry[48*pending_head[PENDING_BITS-1:0] +: 47];
            wire        response_split = pending_entry[48*pending_response[PENDING_BITS-1:0] + 47];
            wire head_retire = retire_grant[p] && head_complete;
            wire response_last = !response_split || response_half;

            // Count bursts whose AW was accepted, so a response without one
            // is ignored. Every record has up to two, all of them pending.
            reg [PENDING_BITS+1:0] bursts_out;

            always @(posedge clk) begin
                if (rst)
                    bursts_out <= {(PENDING_BITS+2){1'b0}};
                else
                    bursts_out <= bursts_out + {{(PENDING_BITS+1){1'b0}}, aw_burst_sent && aw_burst_part == p} - {{(PENDING_BITS+1){1'b0}}, response_hit[p]};
            end

            assign response_hit[p] = b_valid && (b_id == p) && (bursts_out != {(PENDING_BITS+2){1'b0}});

            genvar entry;
            for (entry = 0; entry < PENDING_DEPTH; entry = entry + 1) begin : gen_pending
                wire       entry_clk;
                reg [47:0] entry_value;

                lce_clock_gate u_entry_gate (
                    .clk        (clk),
                    .enable     (pending_push && pending_write[PENDING_BITS-1:0] == entry),
                    .test_enable(scan_en),
                    .gated_clk  (entry_clk)
                );

                always @(posedge entry_clk) begin
                    entry_value <= {disp_split, disp_slot, disp_bank, disp_set, disp_tag};
                end

                assign pending_entry[48*entry +: 48] = entry_value;
            end

            // Count the entries in use a cycle ahead, for the pick
            wire [PENDING_BITS:0] pending_write_next = pending_write + {{PENDING_BITS{1'b0}}, pending_push};
            wire [PENDING_BITS:0] pending_head_next = pending_head + {{PENDING_BITS{1'b0}}, head_retire};
            wire [PENDING_BITS:0] pending_used_next = pending_write_next - pending_head_next;

            always @(posedge clk) begin
                if (rst)
                    pending_full <= 1'b0;
                else
                    pending_full <= pending_used_next == PENDING_DEPTH[PENDING_BITS:0];
            end

            always @(posedge clk) begin
                if (response_hit[p] && response_last)
                    pending_error[pending_response[PENDING_BITS-1:0]] <= response_error || b_error;
            end

            always @(posedge clk) begin
                if (rst) begin
                    pending_write <= {(PENDING_BITS+1){1'b0}};
                    pending_response <= {(PENDING_BITS+1){1'b0}};
                    pending_head <= {(PENDING_BITS+1){1'b0}};
                    response_half <= 1'b0;
                    response_error <= 1'b0;
                end else begin
                    pending_write <= pending_write_next;
                    pending_head <= pending_head_next;
                    if (response_hit[p] && response_last) begin
                        pending_response <= pending_response + {{PENDING_BITS{1'b0}}, 1'b1};
                        response_half <= 1'b0;
                        response_error <= 1'b0;
                    end else if (response_hit[p]) begin
                        response_half <= 1'b1;
                        response_error <= b_error;
                    end
                end
            end

            // Retire a completed home record first, else the dispose stage
            assign retire_request[p] = head_complete || (disp_state == D_RETIRE);
            assign retire_release[p] = head_complete ? !pending_error[pending_head[PENDING_BITS-1:0]] : (disp_pass && !disp_hold);
            assign retire_slot[6*p +: 6] = head_complete ? head_entry[46:41] : disp_slot;
            assign retire_bank[p] = head_complete ? head_entry[40] : disp_bank;
            assign retire_set[8*p +: 8] = head_complete ? head_entry[39:32] : disp_set;
            assign retire_tag[32*p +: 32] = head_complete ? head_entry[31:0] : disp_tag;
        end
    endgenerate

    // Round robin from the partition after the last grant
    function automatic [P-1:0] round_robin;
        input [P-1:0] request;
        input [1:0]   last;
        integer step;
        integer index;
        begin
            round_robin = {P{1'b0}};
            for (step = P; step >= 1; step = step - 1) begin
                index = {30'd0, last} + step;
                if (index >= P)
                    index = index - P;
                if (request[index]) begin
                    round_robin = {P{1'b0}};
                    round_robin[index] = 1'b1;
                end
            end
        end
    endfunction

    function automatic [1:0] encode;
        input [P-1:0] onehot;
        integer index;
        begin
            encode = 2'd0;
            for (index = 0; index < P; index = index + 1) begin
                if (onehot[index])
                    encode = index[1:0];
            end
        end
    endfunction

    // Home AW issue: one record at a time, second burst after a split.
    // Each AW goes to the port register, or to the skid entry while the
    // port waits, so home_awready steers only those two registers.
    reg        second_pending;
    reg  [2:0] second_len;
    reg [35:0] second_page;
    reg  [1:0] job_part;
    reg  [1:0] pick_last;

    reg  [9:0] w_queue [0:1];
    reg        w_queue_read;
    reg        w_queue_write;
    reg  [1:0] w_queue_count;

    reg        aw_skid_valid;
    reg [41:0] aw_skid_addr;
    reg  [2:0] aw_skid_len;
    reg  [1:0] aw_skid_id;

    wire aw_room = !aw_skid_valid;
    wire w_queue_room = w_queue_count != 2'd2;
    wire second_issue = second_pending && aw_room;

    wire [P-1:0] write_candidates = pick_write_request & {P{aw_room && !second_pending && w_queue_room}};
    wire [P-1:0] discard_candidates = pick_discard_request & {P{w_queue_room}};

    always @(*) begin
        pick_grant = round_robin(write_candidates | discard_candidates, pick_last);
    end

    wire        pick_is_write = |(pick_grant & write_candidates);
    wire        pick_is_discard = |(pick_grant & discard_candidates);
    wire [1:0]  pick_part = encode(pick_grant);
    reg  [41:0] pick_home_sel;
    reg  [2:0]  pick_beats_sel;
    reg  [2:0]  pick_first_len_sel;
    reg  [2:0]  pick_second_len_sel;
    reg         pick_split_sel;

    always @(*) begin
        pick_home_sel = 42'd0;
        pick_beats_sel = 3'd0;
        pick_first_len_sel = 3'd0;
        pick_second_len_sel = 3'd0;
        pick_split_sel = 1'b0;
        for (m = 0; m < P; m = m + 1) begin
            if (pick_grant[m]) begin
                pick_home_sel = pick_home_sel | pick_home[42*m +: 42];
                pick_beats_sel = pick_beats_sel | pick_beats[3*m +: 3];
                pick_first_len_sel = pick_first_len_sel | pick_first_len[3*m +: 3];
                pick_second_len_sel = pick_second_len_sel | pick_second_len[3*m +: 3];
                pick_split_sel = pick_split_sel | pick_split[m];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            second_pending <= 1'b0;
            pick_last <= 2'd0;
        end else begin
            if (second_issue)
                second_pending <= 1'b0;
            else if (pick_is_write)
                second_pending <= pick_split_sel;
            if (|pick_grant)
                pick_last <= pick_part;
        end
    end

    always @(posedge clk) begin
        if (pick_is_write) begin
            second_page <= pick_home_sel[41:6] + 36'd1;
            second_len <= pick_second_len_sel;
            job_part <= pick_part;
        end
    end

    // Next AW: the second burst of a split record, else the picked record
    wire        aw_issue = second_issue || pick_is_write;
    wire [41:0] issue_addr = second_pending ? {second_page, 6'd0} : pick_home_sel;
    wire [2:0]  issue_len = second_pending ? second_len : pick_first_len_sel;
    wire [1:0]  issue_id = second_pending ? job_part : pick_part;

    wire aw_port_free = !home_awvalid || home_awready;

    always @(posedge clk) begin
        if (rst) begin
            home_awvalid <= 1'b0;
            aw_skid_valid <= 1'b0;
        end else begin
            if (aw_port_free)
                home_awvalid <= aw_skid_valid || aw_issue;
            if (aw_skid_valid)
                aw_skid_valid <= !aw_port_free;
            else
                aw_skid_valid <= aw_issue && !aw_port_free;
        end
    end

    always @(posedge clk) begin
        if (aw_issue) begin
            aw_skid_addr <= issue_addr;
            aw_skid_len <= issue_len;
            aw_skid_id <= issue_id;
        end
    end

    always @(posedge clk) begin
        if (aw_port_free && aw_skid_valid) begin
            home_awaddr <= {aw_skid_addr, 6'd0};
            home_awlen <= {5'd0, aw_skid_len};
            home_awid <= {5'd0, aw_skid_id};
        end else if (aw_port_free && aw_issue) begin
            home_awaddr <= {issue_addr, 6'd0};
            home_awlen <= {5'd0, issue_len};
            home_awid <= {5'd0, issue_id};
        end
    end

    // Count accepted AWs for the response check. W does not wait for AW:
    // a write job's beats go out as soon as they are buffered, and the
    // slave may hold WREADY low until it has taken the AW (AXI4 A3.3.1).
    always @(posedge clk) begin
        if (rst)
            aw_burst_sent <= 1'b0;
        else
            aw_burst_sent <= home_awvalid && home_awready;
    end

    always @(posedge clk) begin
        aw_burst_part <= home_awid[1:0];
    end

    // W jobs in pick order: a write job sends the record's beats, a
    // discard job drops the beats of a record that is not written
    wire       w_queue_push = |pick_grant;
    wire [9:0] w_queue_in = {pick_is_discard, pick_split_sel, pick_first_len_sel, pick_beats_sel, pick_part};
    wire [9:0] w_queue_head = w_queue[w_queue_read];

    reg        cur_valid;
    reg [P-1:0] cur_select;
    reg        cur_discard;
    reg        cur_split;
    reg [2:0]  cur_first_len;
    reg [2:0]  cur_beats;
    reg [2:0]  cur_index;

    // A W beat goes to the port register, or to the skid entry while the
    // port waits, so home_wready steers only those two registers
    reg          w_skid_valid;
    reg  [511:0] w_skid_data;
    reg          w_skid_last;

    // Head beat of each partition for the W jobs
    wire [P-1:0]     lane_valid;
    wire [512*P-1:0] lane_data;

    wire cur_data_valid = |(lane_valid & cur_select);
    wire w_step = cur_valid && cur_data_valid && (cur_discard || !w_skid_valid);
    wire w_load = w_step && !cur_discard;
    wire cur_last = cur_index == cur_beats;
    wire cur_advance = !cur_valid || (w_step && cur_last);
    wire w_queue_pop = cur_advance && (w_queue_count != 2'd0);
    wire [P-1:0] lane_take = cur_select & {P{w_step}};

    // Below four partitions, move up to three beats of each partition out
    // of its apply buffer ahead of their W job. An eight-beat record fills
    // that buffer, and its home write starts six cycles after its last beat
    // lands, so without them the next record's reads would stop, while the
    // ring has hardly a cycle to spare to make them up. At four partitions
    // the spare apply turns make them up, and W takes the beats from the
    // buffer itself.
    genvar lane;
    generate
        if (P < 4) begin : gen_hold
            for (lane = 0; lane < P; lane = lane + 1) begin : gen_lane
                reg  [1:0]  hold_head;
                reg  [1:0]  hold_tail;
                reg  [1:0]  hold_count;
                wire [1535:0] hold_flat;
                wire hold_pull = ap_data_valid[lane] && (hold_count != 2'd3 || lane_take[lane]);

                assign ap_pop[lane] = hold_pull;
                assign lane_valid[lane] = hold_count != 2'd0;
                assign lane_data[512*lane +: 512] = hold_flat[512*hold_head +: 512];

                genvar entry;
                for (entry = 0; entry < 3; entry = entry + 1) begin : gen_entry
                    wire        entry_clk;
                    reg [511:0] entry_value;

                    lce_clock_gate u_entry_gate (
                        .clk        (clk),
                        .enable     (hold_pull && hold_tail == entry),
                        .test_enable(scan_en),
                        .gated_clk  (entry_clk)
                    );

                    always @(posedge entry_clk) begin
                        entry_value <= ap_data[512*lane +: 512];
                    end

                    assign hold_flat[512*entry +: 512] = entry_value;
                end

                always @(posedge clk) begin
                    if (rst) begin
                        hold_head <= 2'd0;
                        hold_tail <= 2'd0;
                        hold_count <= 2'd0;
                    end else begin
                        if (hold_pull)
                            hold_tail <= (hold_tail == 2'd2) ? 2'd0 : hold_tail + 2'd1;
                        if (lane_take[lane])
                            hold_head <= (hold_head == 2'd2) ? 2'd0 : hold_head + 2'd1;
                        if (hold_pull && !lane_take[lane])
                            hold_count <= hold_count + 2'd1;
                        else if (!hold_pull && lane_take[lane])
                            hold_count <= hold_count - 2'd1;
                    end
                end
            end
        end else begin : gen_direct
            assign ap_pop = lane_take;
            assign lane_valid = ap_data_valid;
            assign lane_data = ap_data;
        end
    endgenerate

    always @(posedge clk) begin
        if (w_queue_push)
            w_queue[w_queue_write] <= w_queue_in;
    end

    always @(posedge clk) begin
        if (rst) begin
            w_queue_read <= 1'b0;
            w_queue_write <= 1'b0;
            w_queue_count <= 2'd0;
        end else begin
            if (w_queue_push)
                w_queue_write <= !w_queue_write;
            if (w_queue_pop)
                w_queue_read <= !w_queue_read;
            if (w_queue_push && !w_queue_pop)
                w_queue_count <= w_queue_count + 2'd1;
            else if (w_queue_pop && !w_queue_push)
                w_queue_count <= w_queue_count - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cur_valid <= 1'b0;
            cur_select <= {P{1'b0}};
        end else if (cur_advance) begin
            cur_valid <= w_queue_pop;
            for (n = 0; n < P; n = n + 1)
                cur_select[n] <= w_queue_pop && (w_queue_head[1:0] == n[1:0]);
        end
    end

    always @(posedge clk) begin
        if (w_queue_pop) begin
            cur_beats <= w_queue_head[4:2];
            cur_first_len <= w_queue_head[7:5];
            cur_split <= w_queue_head[8];
            cur_discard <= w_queue_head[9];
            cur_index <= 3'd0;
        end else if (w_step) begin
            cur_index <= cur_index + 3'd1;
        end
    end

    // W beat, from the skid entry first
    reg  [511:0] w_source;
    wire         w_source_last = cur_last || (cur_split && cur_index == cur_first_len);
    wire         w_port_free = !home_wvalid || home_wready;
    wire         w_port_load = w_port_free && (w_skid_valid || w_load);
    wire         w_skid_clk;
    wire         wdata_clk;

    always @(*) begin
        w_source = 512'd0;
        for (r = 0; r < P; r = r + 1) begin
            if (cur_select[r])
                w_source = w_source | lane_data[512*r +: 512];
        end
    end

    lce_clock_gate u_wskid_gate (
        .clk        (clk),
        .enable     (w_load),
        .test_enable(scan_en),
        .gated_clk  (w_skid_clk)
    );

    always @(posedge w_skid_clk) begin
        w_skid_data <= w_source;
        w_skid_last <= w_source_last;
    end

    lce_clock_gate u_wdata_gate (
        .clk        (clk),
        .enable     (w_port_load),
        .test_enable(scan_en),
        .gated_clk  (wdata_clk)
    );

    always @(posedge wdata_clk) begin
        home_wdata <= w_skid_valid ? w_skid_data : w_source;
        home_wlast <= w_skid_valid ? w_skid_last : w_source_last;
    end

    always @(posedge clk) begin
        if (rst) begin
            home_wvalid <= 1'b0;
            w_skid_valid <= 1'b0;
        end else begin
            if (w_port_free)
                home_wvalid <= w_skid_valid || w_load;
            if (w_skid_valid)
                w_skid_valid <= !w_port_free;
            else
                w_skid_valid <= w_load && !w_port_free;
        end
    end

    // Home responses, registered at the port
    always @(posedge clk) begin
        if (rst) begin
            home_bready <= 1'b0;
            b_valid <= 1'b0;
        end else begin
            home_bready <= 1'b1;
            b_valid <= home_bvalid && home_bready;
        end
    end

    always @(posedge clk) begin
        b_id <= home_bid;
        b_error <= home_bresp[1];
    end

    // Retire one record a cycle: done to the barrier, tag release to the scoreboard
    reg  [1:0]  retire_last;
    wire        retire_open = !rel_valid || rel_ready;
    wire [1:0]  retire_part = encode(retire_grant);
    reg         retire_release_sel;
    reg  [5:0]  retire_slot_sel;
    reg         retire_bank_sel;
    reg  [7:0]  retire_set_sel;
    reg  [31:0] retire_tag_sel;

    always @(*) begin
        retire_grant = round_robin(retire_request & {P{retire_open}}, retire_last);
    end

    always @(*) begin
        retire_release_sel = 1'b0;
        retire_slot_sel = 6'd0;
        retire_bank_sel = 1'b0;
        retire_set_sel = 8'd0;
        retire_tag_sel = 32'd0;
        for (n = 0; n < P; n = n + 1) begin
            if (retire_grant[n]) begin
                retire_release_sel = retire_release_sel | retire_release[n];
                retire_slot_sel = retire_slot_sel | retire_slot[6*n +: 6];
                retire_bank_sel = retire_bank_sel | retire_bank[n];
                retire_set_sel = retire_set_sel | retire_set[8*n +: 8];
                retire_tag_sel = retire_tag_sel | retire_tag[32*n +: 32];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            done_valid <= 1'b0;
            rel_valid <= 1'b0;
            retire_last <= 2'd0;
        end else begin
            done_valid <= |retire_grant;
            if (|retire_grant)
                rel_valid <= retire_release_sel;
            else if (rel_ready)
                rel_valid <= 1'b0;
            if (|retire_grant)
                retire_last <= retire_part;
        end
    end

    always @(posedge clk) begin
        if (|retire_grant) begin
            done_slot <= retire_slot_sel;
            rel_bank <= retire_bank_sel;
            rel_set <= retire_set_sel;
            rel_tag <= retire_tag_sel;
        end
    end

    // Error pulses
    always @(posedge clk) begin
        if (rst) begin
            err_home_write <= 1'b0;
            err_apply_crc <= 1'b0;
        end else begin
            err_home_write <= (|response_hit) && b_error;
            err_apply_crc <= |(check_valid & ~check_pass);
        end
    end

endmodule
