// Ingest stream parser

module lce_ingest #(
    parameter NUM_PARTITIONS = 4
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      scan_en,

    input  wire                      ing_tvalid,
    output wire                      ing_tready,
    input  wire [511:0]              ing_tdata,
    input  wire                      ing_tlast,

    output wire [NUM_PARTITIONS-1:0] app_valid,
    output wire [511:0]              app_data,
    input  wire [NUM_PARTITIONS-1:0] app_ready,

    output reg  [NUM_PARTITIONS-1:0] desc_valid,
    output reg  [5:0]                desc_slot,
    output reg  [2:0]                desc_beats,
    output reg                       desc_crc_ok,
    input  wire [NUM_PARTITIONS-1:0] desc_room,

    input  wire                      slot_avail,
    input  wire [5:0]                slot_id,
    output reg                       slot_take,
    output wire [15:0]               take_tag,

    output reg                       rec_done,
    output reg  [5:0]                rec_done_slot,
    output reg                       close_valid,
    output wire [5:0]                close_slot,
    output reg                       close_failed,

    output wire                      ins_valid,
    input  wire                      ins_ready,
    output wire                      ins_bank,
    output wire [7:0]                ins_set,
    output wire [31:0]               ins_tag,
    input  wire [2:0]                ins_free,

    output reg                       evt_beat,
    output reg                       err_crc,
    output reg                       err_format
);

    localparam P = NUM_PARTITIONS;

    genvar part;

    wire accept = ing_tvalid & ing_tready;

    // Track framing at the port
    reg       next_header;
    reg       next_first;
    reg [2:0] next_left;
    reg [2:0] next_index;

    wire [2:0] pin_length = ing_tdata[20:18];
    wire       pin_length_end = next_header ? (pin_length == 3'd0) : (next_left == 3'd1);
    wire       pin_boundary = pin_length_end | ing_tlast;

    always @(posedge clk) begin
        if (rst) begin
            next_header <= 1'b1;
            next_first <= 1'b1;
            next_left <= 3'd0;
            next_index <= 3'd0;
        end else if (accept) begin
            next_header <= pin_boundary;
            next_first <= ing_tlast;
            next_left <= next_header ? pin_length : next_left - 3'd1;
            next_index <= pin_boundary ? 3'd0 : next_index + 3'd1;
        end
    end

    // Land every accepted beat. The landing register is clocked whenever
    // ing_tready is high, which keeps the port out of the clock-gate enable,
    // and a beat held there always leaves it in such a cycle.
    reg         m_valid;
    reg         m_fresh;
    reg         m_header;
    reg         m_first;
    reg         m_length_end;
    reg         m_last;
    reg  [2:0]  m_index;
    reg         m_drop_held;
    reg  [1:0]  m_part_held;
    reg  [511:0] m_data;
    wire        m_gated_clk;

    lce_clock_gate u_land_gate (
        .clk        (clk),
        .enable     (ing_tready),
        .test_enable(scan_en),
        .gated_clk  (m_gated_clk)
    );

    // Step the low half of the beat from the port as it lands, with the crc
    // field of a header beat taken as zero. The CRC step is linear, so the
    // terms of the four 64-bit lanes of this half and the term of the
    // landing register's high half are XORed into the state. A term for each
    // lane keeps each port path to 64 nearby pins.
    wire [255:0] pin_low = next_header ? {ing_tdata[255:64], 32'd0, ing_tdata[31:0]} : ing_tdata[255:0];
    wire [127:0] pin_low_term;
    reg  [127:0] m_low_term;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_low_lane
            lce_crc32c u_crc_low (
                .crc_in (32'd0),
                .data   ({448'd0, pin_low[64 * lane +: 64]} << (64 * lane)),
                .crc_out(pin_low_term[32 * lane +: 32])
            );
        end
    endgenerate

    always @(posedge m_gated_clk) begin
        m_data <= ing_tdata;
        m_low_term <= pin_low_term;
    end

    always @(posedge clk) begin
        if (ing_tready) begin
            m_header <= next_header;
            m_first <= next_first;
            m_length_end <= pin_length_end;
            m_last <= ing_tlast;
            m_index <= next_index;
        end
    end

    // Hash the key
    wire [15:0] beat_tag = m_data[15:0];
    wire        beat_first_flag = m_data[16];
    wire        beat_last_flag = m_data[17];
    wire [1:0]  beat_hash;
    wire        beat_bank;
    wire [7:0]  beat_set;
    wire [31:0] beat_key_tag;
    wire [1:0]  beat_part;

    lce_key_hash u_key_hash (
        .key      (m_data[127:64]),
        .partition(beat_hash),
        .bank     (beat_bank),
        .set      (beat_set),
        .tag      (beat_key_tag)
    );

    assign take_tag = beat_tag;

    // Fold the hash onto fewer partitions
    generate
        if (P == 4) begin : gen_fold_none
            assign beat_part = beat_hash;
        end else if (P == 3) begin : gen_fold_three
            assign beat_part = (beat_hash == 2'd3) ? 2'd0 : beat_hash;
        end else if (P == 2) begin : gen_fold_two
            assign beat_part = {1'b0, beat_hash[0]};
        end else begin : gen_fold_one
            assign beat_part = 2'd0;
        end
    endgenerate

    // Hold transaction and record state
    reg  [15:0] txn_tag;
    reg  [5:0]  txn_slot;
    reg  [3:0]  txn_records;
    reg         txn_failed;
    reg         discard;
    reg  [1:0]  record_part;
    reg         record_last;
    reg         record_bank;
    reg  [7:0]  record_set;
    reg  [31:0] record_key_tag;

    // Step the CRC one beat a cycle
    reg  [31:0] crc_state;
    reg  [31:0] crc_expect;
    wire [31:0] crc_high_term;
    wire [31:0] crc_state_term;

    lce_crc32c u_crc_high (
        .crc_in (32'd0),
        .data   ({m_data[511:256], 256'd0}),
        .crc_out(crc_high_term)
    );

    lce_crc32c u_crc_state (
        .crc_in (m_header ? 32'hFFFF_FFFF : crc_state),
        .data   (512'd0),
        .crc_out(crc_state_term)
    );

    // Check the record a cycle after its end
    reg        check_valid;
    reg        check_record;
    reg        check_last;
    reg        check_cut;
    reg  [1:0] check_part;
    reg  [5:0] check_slot;
    reg  [2:0] check_beats;

    wire crc_match = crc_state == ~crc_expect;
    wire check_crc_ok = crc_match & !check_cut;
    wire check_crc_bad = check_valid & check_record & !check_crc_ok;
    wire check_insert = check_valid & check_record & check_crc_ok;

    // A bad CRC found here also drops the beat that landed behind the record,
    // so no later record of the transaction is appended.
    wire crc_kill = check_crc_bad & !check_last;

    // Check the landed beat. A header that fails is not appended, and a record
    // cut short by ing_tlast fails both its CRC and the format check.
    wire discard_now = !m_first & (discard | crc_kill);
    wire header_bad = m_first ? !beat_first_flag : (beat_first_flag | (beat_tag != txn_tag) | (txn_records == 4'd8));
    wire front_drop = discard_now | (m_header & header_bad);
    wire [1:0] front_part = m_header ? beat_part : record_part;
    wire record_boundary = m_length_end | m_last;
    wire live_end = record_boundary & !front_drop;
    wire last_flag = m_header ? beat_last_flag : record_last;
    wire cut_short = m_last & !m_length_end;
    wire end_bad = cut_short | (m_length_end & (m_last != last_flag));
    wire format_fail = (m_header & header_bad & !discard_now) | (live_end & end_bad);

    // Clock the CRC state and the header fields through gates, which keeps
    // an enable choice off the CRC path
    wire crc_gated_clk;
    wire header_gated_clk;

    lce_clock_gate u_crc_gate (
        .clk        (clk),
        .enable     (m_fresh),
        .test_enable(scan_en),
        .gated_clk  (crc_gated_clk)
    );

    lce_clock_gate u_header_gate (
        .clk        (clk),
        .enable     (m_fresh & m_header),
        .test_enable(scan_en),
        .gated_clk  (header_gated_clk)
    );

    always @(posedge crc_gated_clk)
        crc_state <= crc_state_term ^ m_low_term[31:0] ^ m_low_term[63:32] ^ m_low_term[95:64]
                   ^ m_low_term[127:96] ^ crc_high_term;

    always @(posedge header_gated_clk) begin
        crc_expect <= m_data[63:32];
        record_part <= beat_part;
        record_last <= beat_last_flag;
        record_bank <= beat_bank;
        record_set <= beat_set;
        record_key_tag <= beat_key_tag;
    end

    always @(posedge clk) begin
        if (m_fresh & m_first)
            txn_tag <= beat_tag;
        check_record <= live_end;
        check_last <= m_last;
        check_cut <= cut_short;
        check_part <= front_part;
        check_slot <= slot_take ? slot_id : txn_slot;
        check_beats <= m_index;
    end

    always @(posedge clk) begin
        if (rst) begin
            txn_records <= 4'd0;
            txn_failed <= 1'b0;
            discard <= 1'b0;
            check_valid <= 1'b0;
            err_crc <= 1'b0;
            err_format <= 1'b0;
        end else begin
            if (m_fresh & m_header & !front_drop)
                txn_records <= m_first ? 4'd1 : txn_records + 4'd1;
            txn_failed <= ((m_fresh & m_first) ? 1'b0 : txn_failed) | (m_fresh & format_fail) | crc_kill;
            if (m_fresh)
                discard <= !m_last & (discard_now | format_fail);
            else if (crc_kill)
                discard <= 1'b1;
            check_valid <= m_fresh & record_boundary;
            err_crc <= check_crc_bad;
            err_format <= m_fresh & format_fail;
        end
    end

    // Move beats from the landing register to the append register, through
    // the skid register when the append register is held. The append register
    // carries only registered checks, so the partitions see a shallow app_valid.
    reg         s_valid;
    reg         s_header;
    reg         s_end;
    reg         s_drop;
    reg  [1:0]  s_part;
    reg  [511:0] s_data;
    wire        s_gated_clk;

    reg         a_valid;
    reg         a_header;
    reg         a_end;
    reg         a_drop;
    reg  [1:0]  a_part;
    reg  [511:0] a_data;
    wire        a_gated_clk;

    wire       m_drop = m_fresh ? front_drop : m_drop_held;
    wire [1:0] m_part = m_fresh ? front_part : m_part_held;
    wire       m_end = record_boundary;

    // Let one record of a partition wait for its descriptor push
    wire [P-1:0] desc_ok;

    wire a_can = !a_header | desc_ok[a_part];
    wire a_leave = a_valid & (a_drop | (a_can & app_ready[a_part]));
    wire appended = a_leave & !a_drop;
    wire a_load = (!a_valid | a_leave) & (s_valid | m_valid);
    wire m_to_a = a_load & !s_valid;
    wire m_to_s = ing_tready & m_valid & !m_to_a;

    generate
        for (part = 0; part < P; part = part + 1) begin : gen_append
            assign app_valid[part] = a_valid & !a_drop & a_can & (a_part == part);
        end
    endgenerate

    assign app_data = a_data;

    lce_clock_gate u_skid_gate (
        .clk        (clk),
        .enable     (m_to_s),
        .test_enable(scan_en),
        .gated_clk  (s_gated_clk)
    );

    lce_clock_gate u_append_gate (
        .clk        (clk),
        .enable     (a_load),
        .test_enable(scan_en),
        .gated_clk  (a_gated_clk)
    );

    always @(posedge s_gated_clk)
        s_data <= m_data;

    always @(posedge a_gated_clk)
        a_data <= s_valid ? s_data : m_data;

    always @(posedge clk) begin
        m_drop_held <= m_drop;
        m_part_held <= m_part;
        if (m_to_s) begin
            s_header <= m_header;
            s_end <= m_end;
            s_drop <= m_drop;
            s_part <= m_part;
        end
        if (a_load) begin
            a_header <= s_valid ? s_header : m_header;
            a_end <= s_valid ? s_end : m_end;
            a_drop <= s_valid ? s_drop : m_drop;
            a_part <= s_valid ? s_part : m_part;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            m_valid <= 1'b0;
            m_fresh <= 1'b0;
            s_valid <= 1'b0;
            a_valid <= 1'b0;
        end else begin
            m_valid <= accept | (m_valid & !m_to_a & !m_to_s);
            m_fresh <= accept;
            s_valid <= m_to_s | (s_valid & !a_load);
            a_valid <= a_load | (a_valid & !a_leave);
        end
    end

    // Queue results, then push descriptor, record done and close in order
    reg  [14:0] result_entry [0:3];
    reg  [1:0]  result_head;
    reg  [1:0]  result_tail;
    reg  [2:0]  result_count;
    reg  [2:0]  ends_appended;
    reg         post_valid;
    reg         post_record;
    reg         post_close;
    reg         post_failed;

    wire        result_push = check_valid & (check_record | check_last);
    wire [14:0] head = result_entry[result_head];
    wire        head_record = head[14];
    wire        result_pop = (result_count != 3'd0) & (!head_record | (ends_appended != 3'd0));
    wire        desc_push = result_pop & head_record;

    always @(posedge clk) begin
        if (result_push)
            result_entry[result_tail] <= {check_record, check_last, txn_failed | check_crc_bad, check_part, check_slot, check_beats, check_crc_ok};
    end

    always @(posedge clk) begin
        if (rst) begin
            result_head <= 2'd0;
            result_tail <= 2'd0;
            result_count <= 3'd0;
            ends_appended <= 3'd0;
        end else begin
            if (result_push)
                result_tail <= result_tail + 2'd1;
            if (result_pop)
                result_head <= result_head + 2'd1;
            if (result_push & !result_pop)
                result_count <= result_count + 3'd1;
            else if (!result_push & result_pop)
                result_count <= result_count - 3'd1;
            if (appended & a_end & !desc_push)
                ends_appended <= ends_appended + 3'd1;
            else if (!(appended & a_end) & desc_push)
                ends_appended <= ends_appended - 3'd1;
        end
    end

    generate
        for (part = 0; part < P; part = part + 1) begin : gen_unpushed
            reg  [1:0] count;
            wire       header_in = appended & a_header & (a_part == part);

            always @(posedge clk) begin
                if (rst)
                    count <= 2'd0;
                else if (header_in & !desc_valid[part])
                    count <= count + 2'd1;
                else if (!header_in & desc_valid[part])
                    count <= count - 2'd1;
            end

            assign desc_ok[part] = desc_room[part] & !count[1];
        end
    endgenerate

    always @(posedge clk) begin
        desc_slot <= head[9:4];
        desc_beats <= head[3:1];
        desc_crc_ok <= head[0];
        post_record <= head_record;
        post_close <= head[13];
        post_failed <= head[12];
        rec_done_slot <= desc_slot;
        close_failed <= post_failed;
    end

    assign close_slot = rec_done_slot;

    generate
        for (part = 0; part < P; part = part + 1) begin : gen_desc
            always @(posedge clk) begin
                if (rst)
                    desc_valid[part] <= 1'b0;
                else
                    desc_valid[part] <= desc_push & (head[11:10] == part);
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            post_valid <= 1'b0;
            rec_done <= 1'b0;
            close_valid <= 1'b0;
        end else begin
            post_valid <= result_pop;
            rec_done <= post_valid & post_record;
            close_valid <= post_valid & post_close;
        end
    end

    // Take the slot offered while slot_take is high
    always @(posedge clk) begin
        if (slot_take)
            txn_slot <= slot_id;
    end

    always @(posedge clk) begin
        if (rst)
            slot_take <= 1'b0;
        else
            slot_take <= accept & next_first;
    end

    // Insert every record with a good CRC, so each descriptor with crc_ok
    // has exactly one tag to release. The insert is offered in the record's
    // check cycle and taken at the next edge; the header fields hold until
    // the next header lands, at that edge or later.
    assign ins_valid = check_insert;
    assign ins_bank = record_bank;
    assign ins_set = record_set;
    assign ins_tag = record_key_tag;

    // Hold a first beat until the barrier promises a slot for it. The promise
    // allows for a take in this cycle.
    wire slot_ok = !next_first | slot_avail;

    // Hold an in-flight entry for every record that may still be inserted
    // before the beat offered now. A beat accepted at edge n is inserted at
    // edge n + 2, so the inserts of the next three edges are those of the
    // beat landed two edges ago, now in its check cycle, of the beat landed
    // at the last edge, and of the beat offered now. A beat counts when it
    // ends a record by its length: a record cut short by ing_tlast fails its
    // CRC. ins_free counts the entries free after the last edge and those
    // sure to land at this edge, an insert from the edge that accepts it, so
    // every insert finds ins_ready high.
    reg  end_checked;
    wire end_landed = m_fresh & m_length_end;
    wire free_one = ins_free != 3'd0;
    wire free_two = ins_free[2] | ins_free[1];
    wire free_three = ins_free[2] | (ins_free[1] & ins_free[0]);
    wire credit_ok = (end_checked & end_landed) ? free_three : ((end_checked | end_landed) ? free_two : free_one);

    always @(posedge clk) begin
        if (rst)
            end_checked <= 1'b0;
        else
            end_checked <= end_landed;
    end

    // Keep the skid register empty for the beat after next
    wire skid_next = (s_valid & !a_load) | m_to_s;

    // The port's ready is the registered skid check with the slot and credit
    // checks of this cycle, none of which depends on ing_tvalid
    reg tready_held;

    assign ing_tready = tready_held & slot_ok & credit_ok;

    always @(posedge clk) begin
        if (rst) begin
            tready_held <= 1'b0;
            evt_beat <= 1'b0;
        end else begin
            tready_held <= !skid_next;
            evt_beat <= accept;
        end
    end

endmodule
