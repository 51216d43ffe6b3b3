// Scoreboard

module lce_scoreboard (
    input  wire        clk,
    input  wire        rst,

    input  wire        ins_valid,
    output reg         ins_ready,
    output reg  [2:0]  ins_free,
    input  wire        ins_bank,
    input  wire [7:0]  ins_set,
    input  wire [31:0] ins_tag,

    input  wire        rel_valid,
    output reg         rel_ready,
    input  wire        rel_bank,
    input  wire [7:0]  rel_set,
    input  wire [31:0] rel_tag,

    input  wire        lkp_valid,
    output reg         lkp_ready,
    input  wire [63:0] lkp_key,
    output reg         lkp_rsp_valid,
    output reg         lkp_rsp_blocked,

    input  wire        recovery_set,
    input  wire        recovery_done,
    output reg         recovery,
    output reg  [11:0] overflow_count
);

    localparam DEPTH = 4;
    localparam QUEUE_DEPTH = 8;
    localparam [4:0] STARVE_LIMIT = 5'd16;

    integer i;
    integer j;
    integer w;

    // Tag macros and valid bits, two banks of 256 sets of four ways
    reg  [1023:0] way_valid [0:1];
    wire [127:0]  bank_read [0:1];
    reg  [3:0]    ram_enable [0:1];
    reg  [3:0]    ram_write [0:1];
    reg  [7:0]    ram_address [0:1];
    reg  [31:0]   ram_data [0:1];

    genvar b;
    genvar v;
    generate
        for (b = 0; b < 2; b = b + 1) begin : gen_bank
            for (v = 0; v < 4; v = v + 1) begin : gen_way
                lce_sram_tag u_ram (
                    .clk       (clk),
                    .enable    (ram_enable[b][v]),
                    .write     (ram_write[b][v]),
                    .address   (ram_address[b]),
                    .write_data(ram_data[b]),
                    .read_data (bank_read[b][32*v +: 32])
                );
            end
        end
    endgenerate

    // Lookup pipeline: accepted, reading its bank, answered
    wire        lkp_accept = lkp_valid && lkp_ready;
    wire        key_bank;
    wire [7:0]  key_set;
    wire [31:0] key_tag;
    wire [1:0]  key_partition;

    lce_key_hash u_lookup_hash (
        .key      (lkp_key),
        .partition(key_partition),
        .bank     (key_bank),
        .set      (key_set),
        .tag      (key_tag)
    );

    reg        look1_valid;
    reg        look1_bank;
    reg [7:0]  look1_set;
    reg [31:0] look1_tag;
    reg        look2_valid;
    reg        look2_bank;
    reg [7:0]  look2_set;
    reg [31:0] look2_tag;

    // In-flight inserts in fixed entries, with an age matrix so that
    // each bank's inserts land oldest first. Each entry keeps the valid
    // bits of its set up to date, so the way is chosen from registers.
    reg [DEPTH-1:0] inf_valid;
    reg [DEPTH-1:0] inf_bank;
    reg [7:0]       inf_set [0:DEPTH-1];
    reg [31:0]      inf_tag [0:DEPTH-1];
    reg [3:0]       inf_row [0:DEPTH-1];
    reg [4:0]       inf_wait [0:DEPTH-1];
    reg [DEPTH-1:0] inf_younger [0:DEPTH-1];

    // Release queue in fixed entries, with an age matrix so that each
    // bank's releases read oldest first and a release of one bank never
    // waits behind one of the other. Each entry keeps a mask of the
    // in-flight inserts of its bank, set and tag that were there when it
    // was queued.
    reg [QUEUE_DEPTH-1:0] rq_valid;
    reg [QUEUE_DEPTH-1:0] rq_bank;
    reg [7:0]             rq_set [0:QUEUE_DEPTH-1];
    reg [31:0]            rq_tag [0:QUEUE_DEPTH-1];
    reg [4:0]             rq_wait [0:QUEUE_DEPTH-1];
    reg [DEPTH-1:0]       rq_ahead [0:QUEUE_DEPTH-1];
    reg [QUEUE_DEPTH-1:0] rq_younger [0:QUEUE_DEPTH-1];

    // Release in its compare cycle, and the clear it made last
    reg        cmp_valid;
    reg        cmp_bank;
    reg [7:0]  cmp_set;
    reg [31:0] cmp_tag;
    reg        cleared_valid;
    reg        cleared_bank;
    reg [7:0]  cleared_set;
    reg [3:0]  cleared_way;

    reg [1:0]  release_turn;

    // Banks taken by the lookup accepted at the last edge
    wire [1:0] busy = {look1_valid && look1_bank, look1_valid && !look1_bank};

    // Row of an entry with the last clear applied
    reg [3:0] inf_row_now [0:DEPTH-1];

    always @(*) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            inf_row_now[i] = inf_row[i];
            if (cleared_valid && cleared_bank == inf_bank[i] && cleared_set == inf_set[i])
                inf_row_now[i] = inf_row[i] & ~cleared_way;
        end
    end

    // Find the oldest insert of each bank
    reg [DEPTH-1:0] oldest [0:1];
    reg [DEPTH-1:0] of_bank [0:1];
    reg [DEPTH-1:0] has_older;
    reg [1:0]       insert_waiting;
    reg [1:0]       insert_aged;
    reg [7:0]       pick_set [0:1];
    reg [31:0]      pick_tag [0:1];
    reg [3:0]       pick_row [0:1];

    always @(*) begin
        for (j = 0; j < 2; j = j + 1) begin
            oldest[j] = {DEPTH{1'b0}};
            pick_set[j] = 8'd0;
            pick_tag[j] = 32'd0;
            pick_row[j] = 4'd0;
            of_bank[j] = inf_valid & ~(inf_bank ^ {DEPTH{j[0]}});
            has_older = {DEPTH{1'b0}};
            for (i = 0; i < DEPTH; i = i + 1) begin
                if (of_bank[j][i])
                    has_older = has_older | inf_younger[i];
            end
            oldest[j] = of_bank[j] & ~has_older;
            insert_aged[j] = 1'b0;
            for (i = 0; i < DEPTH; i = i + 1) begin
                if (oldest[j][i]) begin
                    pick_set[j] = pick_set[j] | inf_set[i];
                    pick_tag[j] = pick_tag[j] | inf_tag[i];
                    pick_row[j] = pick_row[j] | inf_row_now[i];
                    insert_aged[j] = insert_aged[j] | (inf_wait[i] == STARVE_LIMIT);
                end
            end
            insert_waiting[j] = |oldest[j];
        end
    end

    // Find the oldest release of each bank. It may read once its earlier
    // inserts have landed. An insert of the bank goes first unless the queue
    // is full or the release has waited the limit, and when the insert has
    // waited the limit as well they take turns.
    reg [QUEUE_DEPTH-1:0] rq_oldest [0:1];
    reg [QUEUE_DEPTH-1:0] rq_of_bank [0:1];
    reg [QUEUE_DEPTH-1:0] rq_has_older;
    reg [QUEUE_DEPTH-1:0] rq_clear;
    reg [QUEUE_DEPTH-1:0] rq_aged;
    reg [1:0]             release_ok;
    reg [1:0]             release_first;
    reg [1:0]             release_can;

    always @(*) begin
        for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
            rq_clear[i] = rq_ahead[i] == {DEPTH{1'b0}};
            rq_aged[i] = rq_wait[i] == STARVE_LIMIT;
        end
        for (j = 0; j < 2; j = j + 1) begin
            rq_of_bank[j] = rq_valid & ~(rq_bank ^ {QUEUE_DEPTH{j[0]}});
            rq_has_older = {QUEUE_DEPTH{1'b0}};
            for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
                if (rq_of_bank[j][i])
                    rq_has_older = rq_has_older | rq_younger[i];
            end
            rq_oldest[j] = rq_of_bank[j] & ~rq_has_older;
            release_ok[j] = ((rq_oldest[j] & rq_clear) != {QUEUE_DEPTH{1'b0}}) && !busy[j];
            release_first[j] = (&rq_valid) || ((rq_oldest[j] & rq_aged) != {QUEUE_DEPTH{1'b0}});
            release_can[j] = release_ok[j] && (!insert_waiting[j] || (release_first[j] && (!insert_aged[j] || release_turn[j])));
        end
    end

    // Read one release a cycle, the older one when both banks can
    reg bank_one_older;

    always @(*) begin
        bank_one_older = 1'b0;
        for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
            if (rq_oldest[1][i] && (rq_younger[i] & rq_oldest[0]) != {QUEUE_DEPTH{1'b0}})
                bank_one_older = 1'b1;
        end
    end

    wire            release_go = release_can[0] || release_can[1];
    wire            release_bank = release_can[1] && (!release_can[0] || bank_one_older);
    wire [1:0]      release_take = {release_go && release_bank, release_go && !release_bank};
    wire [QUEUE_DEPTH-1:0] release_pick = release_go ? (release_bank ? rq_oldest[1] : rq_oldest[0]) : {QUEUE_DEPTH{1'b0}};
    reg  [7:0]      pick_release_set;
    reg  [31:0]     pick_release_tag;

    always @(*) begin
        pick_release_set = 8'd0;
        pick_release_tag = 32'd0;
        for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
            if (release_pick[i]) begin
                pick_release_set = pick_release_set | rq_set[i];
                pick_release_tag = pick_release_tag | rq_tag[i];
            end
        end
    end

    // Pass the turn on at each contended edge of a bank, but keep a
    // release's turn when the other bank's release read instead
    wire [1:0] contended = release_ok & release_first & insert_waiting & insert_aged;
    wire [1:0] release_turn_next;

    assign release_turn_next[0] = release_turn[0] ^ (contended[0] && (release_take[0] || !release_turn[0]));
    assign release_turn_next[1] = release_turn[1] ^ (contended[1] && (release_take[1] || !release_turn[1]));

    // Insert of each bank: first free way, or the overflow count
    reg [1:0] insert_go;
    reg [1:0] insert_full;
    reg [3:0] insert_way [0:1];

    always @(*) begin
        for (j = 0; j < 2; j = j + 1) begin
            insert_go[j] = insert_waiting[j] && !busy[j] && !release_take[j];
            insert_full[j] = &pick_row[j];
            insert_way[j] = 4'd0;
            for (w = 3; w >= 0; w = w - 1) begin
                if (!pick_row[j][w]) begin
                    insert_way[j] = 4'd0;
                    insert_way[j][w] = 1'b1;
                end
            end
        end
    end

    wire [1:0] insert_write = insert_go & ~insert_full;
    wire [1:0] insert_overflow = insert_go & insert_full;

    reg [DEPTH-1:0] landed;

    // An entry lands with its bank's insert. oldest already holds the bank
    // match, so neither term indexes by an entry's bank, which is unknown
    // while the entry is empty.
    always @(*) begin
        for (i = 0; i < DEPTH; i = i + 1)
            landed[i] = (oldest[0][i] && insert_go[0]) || (oldest[1][i] && insert_go[1]);
    end

    // Drive the banks: lookup read, else release read, else insert write
    always @(*) begin
        for (j = 0; j < 2; j = j + 1) begin
            if (busy[j]) begin
                ram_enable[j] = 4'hF;
                ram_write[j] = 4'h0;
                ram_address[j] = look1_set;
            end else if (release_take[j]) begin
                ram_enable[j] = 4'hF;
                ram_write[j] = 4'h0;
                ram_address[j] = pick_release_set;
            end else begin
                ram_enable[j] = insert_write[j] ? insert_way[j] : 4'h0;
                ram_write[j] = insert_write[j] ? insert_way[j] : 4'h0;
                ram_address[j] = pick_set[j];
            end
            ram_data[j] = pick_tag[j];
        end
    end

    // Compare each bank's read of the last edge with the tag of the
    // operation that read it. The raw macro output is used, so an insert
    // of the same bank cannot land between the read and the compare.
    reg  [1:0]  compare_lookup;
    reg  [3:0]  way_hit [0:1];
    reg  [3:0]  read_row [0:1];
    reg  [7:0]  compare_set [0:1];
    reg  [31:0] compare_tag [0:1];

    always @(*) begin
        for (j = 0; j < 2; j = j + 1) begin
            compare_lookup[j] = look2_valid && look2_bank == j[0];
            compare_set[j] = compare_lookup[j] ? look2_set : cmp_set;
            compare_tag[j] = compare_lookup[j] ? look2_tag : cmp_tag;
            read_row[j] = way_valid[j][{compare_set[j], 2'b00} +: 4];
            for (w = 0; w < 4; w = w + 1)
                way_hit[j][w] = read_row[j][w] && (bank_read[j][32*w +: 32] == compare_tag[j]);
        end
    end

    // Lookup answer
    reg inflight_hit;

    always @(*) begin
        inflight_hit = 1'b0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (inf_valid[i] && inf_bank[i] == look2_bank && inf_set[i] == look2_set && inf_tag[i] == look2_tag)
                inflight_hit = 1'b1;
        end
    end

    // An insert that overflowed at the last edge is not in the count yet
    reg [1:0] overflow_up;
    reg       overflow_down;

    wire lookup_blocked = recovery || (overflow_count != 12'd0) || (overflow_up != 2'd0) || inflight_hit || (|way_hit[look2_bank]);

    // Release compare: clear the first matching way, else count down
    wire [3:0] release_hit = way_hit[cmp_bank];
    reg  [3:0] release_way;

    always @(*) begin
        release_way = 4'd0;
        for (w = 3; w >= 0; w = w - 1) begin
            if (release_hit[w]) begin
                release_way = 4'd0;
                release_way[w] = 1'b1;
            end
        end
    end

    wire release_clear = cmp_valid && (release_hit != 4'd0);
    wire release_count_down = cmp_valid && (release_hit == 4'd0);

    // Valid bits
    generate
        for (b = 0; b < 2; b = b + 1) begin : gen_valid
            wire [1023:0] set_bits = insert_write[b] ? ({1020'd0, insert_way[b]} << {pick_set[b], 2'b00}) : 1024'd0;
            wire [1023:0] clear_bits = (release_clear && cmp_bank == b) ? ({1020'd0, release_way} << {cmp_set, 2'b00}) : 1024'd0;

            always @(posedge clk) begin
                if (rst)
                    way_valid[b] <= 1024'd0;
                else
                    way_valid[b] <= (way_valid[b] | set_bits) & ~clear_bits;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            cleared_valid <= 1'b0;
        end else begin
            cleared_valid <= release_clear;
        end
    end

    always @(posedge clk) begin
        cleared_bank <= cmp_bank;
        cleared_set <= cmp_set;
        cleared_way <= release_way;
    end

    // Overflow count, a cycle after the insert or release that changes it.
    // A pending decrement only makes lookups answer blocked one cycle longer.
    always @(posedge clk) begin
        if (rst) begin
            overflow_up <= 2'd0;
            overflow_down <= 1'b0;
            overflow_count <= 12'd0;
        end else begin
            overflow_up <= insert_overflow;
            overflow_down <= release_count_down;
            overflow_count <= overflow_count + {11'd0, overflow_up[0]} + {11'd0, overflow_up[1]} - {11'd0, overflow_down};
        end
    end

    // Accept an insert into the first free entry
    wire            insert_accept = ins_valid && ins_ready;
    reg [DEPTH-1:0] allocate;

    always @(*) begin
        allocate = {DEPTH{1'b0}};
        for (i = DEPTH - 1; i >= 0; i = i - 1) begin
            if (!inf_valid[i]) begin
                allocate = {DEPTH{1'b0}};
                allocate[i] = insert_accept;
            end
        end
    end

    // New entry's row: valid bits now, and the ways landing at this edge
    wire [3:0] new_row_base = way_valid[ins_bank][{ins_set, 2'b00} +: 4];
    wire [3:0] new_row = new_row_base | ((insert_write[ins_bank] && pick_set[ins_bank] == ins_set) ? insert_way[ins_bank] : 4'd0);

    wire [DEPTH-1:0] inf_keep = inf_valid & ~landed;

    always @(posedge clk) begin
        if (rst) begin
            inf_valid <= {DEPTH{1'b0}};
        end else begin
            inf_valid <= inf_keep | allocate;
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (allocate[i]) begin
                inf_bank[i] <= ins_bank;
                inf_set[i] <= ins_set;
                inf_tag[i] <= ins_tag;
                inf_row[i] <= new_row;
                inf_wait[i] <= 5'd0;
                inf_younger[i] <= {DEPTH{1'b0}};
            end else begin
                inf_row[i] <= inf_row_now[i] | ((insert_write[inf_bank[i]] && pick_set[inf_bank[i]] == inf_set[i]) ? insert_way[inf_bank[i]] : 4'd0);
                if (inf_wait[i] != STARVE_LIMIT)
                    inf_wait[i] <= inf_wait[i] + 5'd1;
                inf_younger[i] <= inf_younger[i] | allocate;
            end
        end
    end

    // Release queue
    wire release_accept = rel_valid && rel_ready;
    reg [DEPTH-1:0] new_ahead;

    always @(*) begin
        for (i = 0; i < DEPTH; i = i + 1)
            new_ahead[i] = inf_keep[i] && inf_bank[i] == rel_bank && inf_set[i] == rel_set && inf_tag[i] == rel_tag;
    end

    // Queue a release in the first free entry
    reg [QUEUE_DEPTH-1:0] rq_allocate;

    always @(*) begin
        rq_allocate = {QUEUE_DEPTH{1'b0}};
        for (i = QUEUE_DEPTH - 1; i >= 0; i = i - 1) begin
            if (!rq_valid[i]) begin
                rq_allocate = {QUEUE_DEPTH{1'b0}};
                rq_allocate[i] = release_accept;
            end
        end
    end

    wire [QUEUE_DEPTH-1:0] rq_valid_next = (rq_valid & ~release_pick) | rq_allocate;

    always @(posedge clk) begin
        if (rst)
            rq_valid <= {QUEUE_DEPTH{1'b0}};
        else
            rq_valid <= rq_valid_next;
    end

    always @(posedge clk) begin
        for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
            if (rq_allocate[i]) begin
                rq_bank[i] <= rel_bank;
                rq_set[i] <= rel_set;
                rq_tag[i] <= rel_tag;
                rq_wait[i] <= 5'd0;
                rq_ahead[i] <= new_ahead;
                rq_younger[i] <= {QUEUE_DEPTH{1'b0}};
            end else begin
                rq_ahead[i] <= rq_ahead[i] & ~landed;
                if (rq_wait[i] != STARVE_LIMIT)
                    rq_wait[i] <= rq_wait[i] + 5'd1;
                rq_younger[i] <= rq_younger[i] | rq_allocate;
            end
        end
    end

    always @(posedge clk) begin
        if (rst)
            release_turn <= 2'b00;
        else
            release_turn <= release_turn_next;
    end

    always @(posedge clk) begin
        if (rst)
            cmp_valid <= 1'b0;
        else
            cmp_valid <= release_go;
    end

    always @(posedge clk) begin
        if (release_go) begin
            cmp_bank <= release_bank;
            cmp_set <= pick_release_set;
            cmp_tag <= pick_release_tag;
        end
    end

    // Drop lkp_ready for one cycle when an insert or the release head has
    // waited the limit, never two cycles in a row
    reg starved;

    always @(*) begin
        starved = 1'b0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (inf_valid[i] && inf_wait[i] == STARVE_LIMIT)
                starved = 1'b1;
        end
        for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
            if (rq_valid[i] && rq_wait[i] == STARVE_LIMIT)
                starved = 1'b1;
        end
    end

    wire [2:0] inf_count_next = {2'd0, inf_valid[0]} + {2'd0, inf_valid[1]} + {2'd0, inf_valid[2]} + {2'd0, inf_valid[3]}
                              - {2'd0, landed[0]} - {2'd0, landed[1]} - {2'd0, landed[2]} - {2'd0, landed[3]}
                              + {2'd0, insert_accept};

    // Count the banks whose oldest insert is sure to land at the next edge:
    // an insert waits there, no lookup takes the bank, the release queue
    // cannot be full and no release of the bank is near the wait limit.
    // The release tests leave out this edge's read to keep them off the
    // release pick. ins_free counts those entries as free already, because
    // ingest promises room for inserts two edges ahead and each one lands
    // by then.
    reg  [1:0] land_sure;
    reg  [1:0] release_due;

    always @(*) begin
        for (j = 0; j < 2; j = j + 1) begin
            release_due[j] = 1'b0;
            for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
                if (rq_valid[i] && rq_bank[i] == j[0] && rq_wait[i] >= STARVE_LIMIT - 5'd1)
                    release_due[j] = 1'b1;
            end
            land_sure[j] = ((|(inf_keep & ~(inf_bank ^ {DEPTH{j[0]}}))) || (insert_accept && ins_bank == j[0]))
                        && !(lkp_accept && key_bank == j[0])
                        && !(&(rq_valid | rq_allocate)) && !release_due[j];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            lkp_ready <= 1'b0;
            ins_ready <= 1'b0;
            ins_free <= 3'd0;
            rel_ready <= 1'b0;
        end else begin
            lkp_ready <= !(lkp_ready && starved);
            ins_ready <= inf_count_next != 3'd4;
            ins_free <= 3'd4 - inf_count_next + {2'd0, land_sure[0]} + {2'd0, land_sure[1]};
            rel_ready <= rq_valid_next != {QUEUE_DEPTH{1'b1}};
        end
    end

    // Lookup stages. The compare result is the port register, so an
    // answer set at edge n + 2 is seen at edge n + 3.
    always @(posedge clk) begin
        if (rst) begin
            look1_valid <= 1'b0;
            look2_valid <= 1'b0;
            lkp_rsp_valid <= 1'b0;
        end else begin
            look1_valid <= lkp_accept;
            look2_valid <= look1_valid;
            lkp_rsp_valid <= look2_valid;
        end
    end

    always @(posedge clk) begin
        look1_bank <= key_bank;
        look1_set <= key_set;
        look1_tag <= key_tag;
        look2_bank <= look1_bank;
        look2_set <= look1_set;
        look2_tag <= look1_tag;
        lkp_rsp_blocked <= lookup_blocked;
    end

    // Recovery state, set by an error at the edge of the command
    always @(posedge clk) begin
        if (rst)
            recovery <= 1'b1;
        else if (recovery_set)
            recovery <= 1'b1;
        else if (recovery_done)
            recovery <= 1'b0;
    end

endmodule
