// Ring and ingest rates at one to four partitions

`timescale 1ns / 1ps

// AXI4 write slave, always ready, one response for each burst a fixed time after its last beat
module lce_rates_slave (
    input  logic       clk,
    input  logic       rst_n,
    input  int         latency,
    input  logic       awvalid,
    input  logic [6:0] awid,
    input  logic       wvalid,
    input  logic       wlast,
    output logic       awready,
    output logic       wready,
    output logic       bvalid,
    output logic [6:0] bid,
    input  logic       bready
);
    logic [6:0] aw_ids [$];
    longint aw_edges [$];
    longint wlast_edges [$];
    logic [6:0] b_ids [$];
    longint b_due [$];
    longint cycle = 0;

    assign awready = rst_n;
    assign wready = rst_n;

    initial begin
        bvalid = 1'b0;
        bid = '0;
    end

    always @(posedge clk) begin
        logic holding;
        longint due;

        if (!rst_n) begin
            aw_ids.delete();
            aw_edges.delete();
            wlast_edges.delete();
            b_ids.delete();
            b_due.delete();
            bvalid <= 1'b0;
        end else begin
            // Pair each AW with its burst's last beat, in order, since W may lead its AW
            if (awvalid === 1'b1) begin
                aw_ids.push_back(awid);
                aw_edges.push_back(cycle);
            end
            if (wvalid === 1'b1 && wlast === 1'b1)
                wlast_edges.push_back(cycle);
            while (aw_ids.size() > 0 && wlast_edges.size() > 0) begin
                due = aw_edges.pop_front();
                if (wlast_edges[0] > due)
                    due = wlast_edges[0];
                void'(wlast_edges.pop_front());
                b_ids.push_back(aw_ids.pop_front());
                b_due.push_back(due + latency);
            end

            // One response at a time
            holding = bvalid && bready !== 1'b1;
            if (!holding && b_ids.size() > 0 && b_due[0] <= cycle) begin
                bvalid <= 1'b1;
                bid <= b_ids.pop_front();
                void'(b_due.pop_front());
            end else
                bvalid <= holding;
        end
        cycle++;
    end
endmodule

// One engine with PARTITIONS rings, its transport, completion consumer and write slaves
module lce_rates_lane #(
    parameter int PARTITIONS = 1,
    // A window of 16,000 cycles, at any phase after the settling time, reads every case
    // within 0.1% of its long-run rate
    parameter int SETTLE = 2000,
    parameter int WINDOW = 16000
) (
    input  logic core_clk,
    input  logic cfg_clk,
    input  logic dma_clk,
    input  bit   pairs,
    input  int   pair_shard,
    input  int   pair_shards,
    output logic finished,
    output int   misses
);
    localparam int SCAN_CHAINS = 110;

    logic core_rst_n = 1'b0;
    logic cfg_rst_n = 1'b0;
    logic dma_rst_n = 1'b0;

    logic ing_tvalid = 1'b0;
    logic [511:0] ing_tdata = '0;
    logic ing_tlast = 1'b0;
    wire ing_tready;
    wire cpl_valid;
    wire [15:0] cpl_tag;
    wire [1:0] cpl_status;
    wire lkp_ready;
    wire lkp_rsp_valid;
    wire lkp_rsp_blocked;
    wire [SCAN_CHAINS-1:0] scan_out;
    wire [575:0] pt_out;
    wire csr_awready;
    wire csr_wready;
    wire csr_bvalid;
    wire [1:0] csr_bresp;
    wire csr_arready;
    wire csr_rvalid;
    wire [31:0] csr_rdata;
    wire [1:0] csr_rresp;

    wire log_awvalid, log_awready, log_wvalid, log_wready, log_wlast, log_bvalid, log_bready;
    wire [6:0] log_awid, log_bid;
    wire [47:0] log_awaddr;
    wire [7:0] log_awlen;
    wire [511:0] log_wdata;
    wire home_awvalid, home_awready, home_wvalid, home_wready, home_wlast, home_bvalid, home_bready;
    wire [6:0] home_awid, home_bid;
    wire [47:0] home_awaddr;
    wire [7:0] home_awlen;
    wire [511:0] home_wdata;

    int latency = 0;

    lce #(.NUM_PARTITIONS(PARTITIONS)) dut (
        .core_clk       (core_clk),
        .cfg_clk        (cfg_clk),
        .dma_clk        (dma_clk),
        .core_rst_n     (core_rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .dma_rst_n      (dma_rst_n),
        .scan_en        (1'b0),
        .scan_in        ({SCAN_CHAINS{1'b0}}),
        .scan_out       (scan_out),
        .ing_tvalid     (ing_tvalid & core_rst_n),
        .ing_tready     (ing_tready),
        .ing_tdata      (ing_tdata),
        .ing_tlast      (ing_tlast),
        .cpl_valid      (cpl_valid),
        .cpl_ready      (core_rst_n),
        .cpl_tag        (cpl_tag),
        .cpl_status     (cpl_status),
        .lkp_valid      (1'b0),
        .lkp_ready      (lkp_ready),
        .lkp_key        (64'h0),
        .lkp_rsp_valid  (lkp_rsp_valid),
        .lkp_rsp_blocked(lkp_rsp_blocked),
        .log_awvalid    (log_awvalid),
        .log_awready    (log_awready),
        .log_awid       (log_awid),
        .log_awaddr     (log_awaddr),
        .log_awlen      (log_awlen),
        .log_wvalid     (log_wvalid),
        .log_wready     (log_wready),
        .log_wdata      (log_wdata),
        .log_wlast      (log_wlast),
        .log_bvalid     (log_bvalid),
        .log_bready     (log_bready),
        .log_bid        (log_bid),
        .log_bresp      (2'b00),
        .home_awvalid   (home_awvalid),
        .home_awready   (home_awready),
        .home_awid      (home_awid),
        .home_awaddr    (home_awaddr),
        .home_awlen     (home_awlen),
        .home_wvalid    (home_wvalid),
        .home_wready    (home_wready),
        .home_wdata     (home_wdata),
        .home_wlast     (home_wlast),
        .home_bvalid    (home_bvalid),
        .home_bready    (home_bready),
        .home_bid       (home_bid),
        .home_bresp     (2'b00),
        .pt_in          (576'h0),
        .pt_out         (pt_out),
        .csr_awvalid    (1'b0),
        .csr_awready    (csr_awready),
        .csr_awaddr     (12'h0),
        .csr_wvalid     (1'b0),
        .csr_wready     (csr_wready),
        .csr_wdata      (32'h0),
        .csr_wstrb      (4'h0),
        .csr_bvalid     (csr_bvalid),
        .csr_bready     (1'b1),
        .csr_bresp      (csr_bresp),
        .csr_arvalid    (1'b0),
        .csr_arready    (csr_arready),
        .csr_araddr     (12'h0),
        .csr_rvalid     (csr_rvalid),
        .csr_rready     (1'b1),
        .csr_rdata      (csr_rdata),
        .csr_rresp      (csr_rresp)
    );

    lce_rates_slave log_slave (
        .clk(core_clk), .rst_n(core_rst_n), .latency(latency),
        .awvalid(log_awvalid), .awid(log_awid), .wvalid(log_wvalid), .wlast(log_wlast),
        .awready(log_awready), .wready(log_wready), .bvalid(log_bvalid), .bid(log_bid), .bready(log_bready)
    );

    lce_rates_slave home_slave (
        .clk(core_clk), .rst_n(core_rst_n), .latency(latency),
        .awvalid(home_awvalid), .awid(home_awid), .wvalid(home_wvalid), .wlast(home_wlast),
        .awready(home_awready), .wready(home_wready), .bvalid(home_bvalid), .bid(home_bid), .bready(home_bready)
    );

    // CRC-32C, reflected, polynomial 0x82F63B78
    logic [31:0] crc_table [256];

    initial
        for (int i = 0; i < 256; i++) begin
            logic [31:0] value;
            value = 32'(i);
            for (int k = 0; k < 8; k++)
                value = value[0] ? ((value >> 1) ^ 32'h82F6_3B78) : (value >> 1);
            crc_table[i] = value;
        end

    function automatic logic [31:0] crc_beat(logic [31:0] crc, logic [511:0] beat);
        for (int i = 0; i < 64; i++)
            crc = (crc >> 8) ^ crc_table[crc[7:0] ^ beat[8*i +: 8]];
        return crc;
    endfunction

    longint unsigned rng = 64'h2545_F491_4F6C_DD1D ^ 64'(PARTITIONS);
    longint unsigned key_rng = 0;

    // Xorshift steps on the module's own state, since Verilator returned zero from a
    // function that stepped a state passed to it as inout
    function automatic logic [31:0] rnd();
        rng = rng ^ (rng << 13);
        rng = rng ^ (rng >> 7);
        rng = rng ^ (rng << 17);
        return rng[63:32] ^ rng[31:0];
    endfunction

    // Keys come from their own stream while a case has a key seed, so the seed moves
    // only the keys, and with them each record's scoreboard bank and set
    function automatic logic [31:0] key_rnd();
        if (key_rng == 0)
            return rnd();
        key_rng = key_rng ^ (key_rng << 13);
        key_rng = key_rng ^ (key_rng >> 7);
        key_rng = key_rng ^ (key_rng << 17);
        return key_rng[63:32] ^ key_rng[31:0];
    endfunction

    // Key whose hash names ring part; hash values below PARTITIONS name their own ring
    function automatic logic [63:0] steer_key(int part);
        logic [63:0] key;
        logic [31:0] f;
        key[63:32] = key_rnd();
        key[31:0] = key_rnd();
        f = key[31:0] ^ key[63:32];
        key[1:0] = key[1:0] ^ f[1:0] ^ f[9:8] ^ f[17:16] ^ f[25:24] ^ 2'(part);
        return key;
    endfunction

    // Transport
    logic [511:0] beat_data [$];
    bit beat_last [$];
    bit generating = 1'b0;
    int shape_records = 1;
    int shape_beats = 1;
    // Records 0, 2, ... of a transaction have this many beats instead, where it is not zero
    int shape_first_beats = 0;
    // Transactions 0, 2, ... of a case have records of this many beats instead, where it is not zero
    int shape_first_transaction_beats = 0;
    int transactions_made = 0;
    int next_ring = 0;
    int tag_counter = 0;
    bit outstanding [int];
    longint beats_taken = 0;
    longint home_beats = 0;

    // Log contents: each partition's record beats in the order they were made, which is the
    // order its ring writes them to the log, in a circular list of LOG_EXPECT entries per
    // partition. +log_fault=N flips a bit of the N-th record beat expected, to show that a
    // wrong log beat fails the bench.
    localparam int LOG_EXPECT = 2048;
    logic [511:0] log_expect [PARTITIONS][LOG_EXPECT];
    int log_expect_head [PARTITIONS];
    int log_expect_count [PARTITIONS];
    int log_fault = 0;
    int log_made = 0;
    int log_errors = 0;

    // Print the first few wrong log beats; each one is a miss
    function automatic void log_fail(string what);
        log_errors++;
        misses++;
        if (log_errors <= 3)
            $display("BENCH FAIL: P=%0d %s", PARTITIONS, what);
        else if (log_errors == 4)
            $display("BENCH FAIL: P=%0d more wrong log beats, not printed", PARTITIONS);
    endfunction
    initial
        if (!$value$plusargs("log_fault=%d", log_fault))
            log_fault = 0;

    function automatic void make_transaction();
        logic [15:0] tag;
        logic [511:0] beats [8];
        logic [31:0] crc;
        logic [63:0] home;
        int part;

        tag_counter = (tag_counter + 1) % 32768;
        tag = 16'(tag_counter);
        outstanding[int'(tag)] = 1'b1;
        for (int r = 0; r < shape_records; r++) begin
            int length;
            length = (shape_first_beats > 0 && r % 2 == 0) ? shape_first_beats : shape_beats;
            if (shape_first_transaction_beats > 0 && transactions_made % 2 == 0)
                length = shape_first_transaction_beats;
            for (int b = 0; b < length; b++)
                for (int w = 0; w < 16; w++)
                    beats[b][32*w +: 32] = rnd();
            beats[0][15:0] = tag;
            beats[0][16] = (r == 0);
            beats[0][17] = (r == shape_records - 1);
            beats[0][20:18] = 3'(length - 1);
            beats[0][31:21] = '0;
            beats[0][63:32] = '0;
            beats[0][127:64] = steer_key(next_ring);
            home[63:32] = rnd();
            home[31:0] = rnd();
            home[8:0] = 9'h0;
            beats[0][191:128] = home;
            part = next_ring;
            next_ring = (next_ring + 1) % PARTITIONS;
            crc = 32'hFFFF_FFFF;
            for (int b = 0; b < length; b++)
                crc = crc_beat(crc, beats[b]);
            beats[0][63:32] = ~crc;
            for (int b = 0; b < length; b++) begin
                beat_data.push_back(beats[b]);
                beat_last.push_back(r == shape_records - 1 && b == length - 1);
                log_made++;
                if (log_expect_count[part] == LOG_EXPECT)
                    log_fail($sformatf("more than %0d record beats of partition %0d wait for the log", LOG_EXPECT, part));
                else begin
                    log_expect[part][(log_expect_head[part] + log_expect_count[part]) % LOG_EXPECT] =
                        (log_made == log_fault) ? beats[b] ^ 512'h1 << 300 : beats[b];
                    log_expect_count[part]++;
                end
            end
        end
        transactions_made++;
    endfunction

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            beat_data.delete();
            beat_last.delete();
            outstanding.delete();
            for (int q = 0; q < PARTITIONS; q++) begin
                log_expect_head[q] = 0;
                log_expect_count[q] = 0;
            end
            ing_tvalid <= 1'b0;
        end else begin
            if (ing_tvalid && ing_tready === 1'b1) begin
                beats_taken++;
                beat_data.delete(0);
                beat_last.delete(0);
            end
            if (generating && beat_data.size() < 24)
                make_transaction();
            ing_tvalid <= beat_data.size() > 0;
            if (beat_data.size() > 0) begin
                ing_tdata <= beat_data[0];
                ing_tlast <= beat_last[0];
            end
        end

        // Count installed beats
        if (core_rst_n && home_wvalid === 1'b1 && home_wready === 1'b1)
            home_beats++;

        // Completions: each one outstanding, each committed
        if (core_rst_n && cpl_valid === 1'b1) begin
            if (!outstanding.exists(int'(cpl_tag))) begin
                $display("BENCH FAIL: P=%0d completion of tag %h, which is not outstanding", PARTITIONS, cpl_tag);
                misses++;
            end else if (cpl_status !== 2'd0) begin
                $display("BENCH FAIL: P=%0d completion of tag %h with status %0d", PARTITIONS, cpl_tag, cpl_status);
                misses++;
            end
            outstanding.delete(int'(cpl_tag));
        end
    end

    // Log bursts, sampled between edges where the log master's outputs are settled. W bursts
    // come in the order of their AWs, and W may lead its AW, so each finished W burst waits for
    // its AW. A marker burst (AWID bit 6) is one beat; a record burst's first beat names its
    // partition, as the head of that partition's expected beats, and every later beat of the
    // burst is that partition's next.
    logic [511:0] log_burst [$];
    bit log_aw_marker [$];
    logic [511:0] log_w_bursts [$][$];

    always @(negedge core_clk) begin
        if (!core_rst_n) begin
            log_burst.delete();
            log_aw_marker.delete();
            log_w_bursts.delete();
        end else begin
            if (log_awvalid === 1'b1 && log_awready === 1'b1)
                log_aw_marker.push_back(log_awid[6]);
            if (log_wvalid === 1'b1 && log_wready === 1'b1) begin
                log_burst.push_back(log_wdata);
                if (log_wlast === 1'b1) begin
                    log_w_bursts.push_back(log_burst);
                    log_burst.delete();
                end
            end
            while (log_aw_marker.size() > 0 && log_w_bursts.size() > 0)
                check_log_burst(log_aw_marker.pop_front(), log_w_bursts.pop_front());
        end
    end

    function automatic void check_log_burst(bit marker, logic [511:0] burst [$]);
        int part;
        if (marker) begin
            if (burst.size() != 1)
                log_fail($sformatf("marker burst of %0d beats", burst.size()));
            return;
        end
        part = -1;
        for (int q = 0; q < PARTITIONS; q++)
            if (part < 0 && log_expect_count[q] > 0 && log_expect[q][log_expect_head[q]] == burst[0])
                part = q;
        if (part < 0) begin
            log_fail("log burst starts with a beat that is no partition's next record beat");
            return;
        end
        foreach (burst[b]) begin
            if (log_expect_count[part] == 0) begin
                log_fail($sformatf("beat %0d of a log burst is beyond partition %0d's record beats", b, part));
                return;
            end
            if (log_expect[part][log_expect_head[part]] != burst[b])
                log_fail($sformatf("beat %0d of a log burst differs from partition %0d's next record beat", b, part));
            log_expect_head[part] = (log_expect_head[part] + 1) % LOG_EXPECT;
            log_expect_count[part]--;
        end
    endfunction

    task automatic cycles(int n);
        repeat (n) @(negedge core_clk);
    endtask

    // Core reset of twelve cycles, its edges a tenth of a nanosecond after a falling clock edge
    task automatic core_reset();
        @(negedge core_clk);
        #0.1;
        core_rst_n = 1'b0;
        cycles(12);
        #0.1;
        core_rst_n = 1'b1;
        cycles(8);
    endtask

    // One shape at one latency: warm up, measure, then drain. The rate is judged at the home
    // port, past every stage, because ingest runs ahead while the rings fill.
    task automatic measure_case(string name, int records, int beats, int response_latency, int warmup,
                                int key_seed, output real measured, output real ingested, output bit valid);
        longint taken_from;
        longint installed_from;
        longint taken;
        longint installed;
        int waited;

        valid = 1'b0;
        core_reset();
        latency = response_latency;
        shape_records = records;
        shape_beats = beats;
        key_rng = key_seed == 0 ? 64'h0 : 64'h9E37_79B9_7F4A_7C15 * 64'(key_seed);
        transactions_made = 0;
        generating = 1'b1;
        cycles(warmup);

        // Wait past the warm-up before the window opens. One-beat transactions at two to four
        // partitions install up to 33 beats behind their steady rate until about 1,600 cycles
        // after ingest starts, and a window that spans the catch-up reads above the bound.
        cycles(SETTLE);

        // Count beats over a fixed window; both ends fall on a falling edge
        taken_from = beats_taken;
        installed_from = home_beats;
        cycles(WINDOW);
        taken = beats_taken - taken_from;
        installed = home_beats - installed_from;
        generating = 1'b0;
        if (taken == 0 || installed == 0) begin
            $display("BENCH FAIL: %s: no beat taken or none installed in %0d cycles", name, WINDOW);
            misses++;
            return;
        end
        ingested = real'(taken) * 1000.0 / real'(WINDOW);
        measured = real'(installed) * 1000.0 / real'(WINDOW);
        valid = 1'b1;

        // Every transaction offered completes
        waited = 0;
        while ((beat_data.size() > 0 || outstanding.size() > 0) && waited < 6000) begin
            cycles(1);
            waited++;
        end
        if (outstanding.size() > 0) begin
            $display("BENCH FAIL: %s: %0d transactions without a completion 6000 cycles after the last was offered", name, outstanding.size());
            misses++;
        end
        for (int q = 0; q < PARTITIONS; q++)
            if (log_expect_count[q] > 0) begin
                $display("BENCH FAIL: %s: %0d record beats of partition %0d never written to the log", name, log_expect_count[q], q);
                misses++;
            end
    endtask

    // Print the row that the rate check reads, and judge it. A seeded case is held to the upper
    // bar by its highest reading, so that one misread seed fails the row too.
    task automatic judge_case(string name, int transaction_beats, real measured, real ingested, real highest);
        real expected;
        real per_transaction;

        // The ring gives appends one cycle in three, and the log carries one marker beat per transaction
        per_transaction = real'(transaction_beats);
        expected = 1000.0 * real'(PARTITIONS) / 3.0;
        if (expected > 1000.0 * per_transaction / (per_transaction + 1.0))
            expected = 1000.0 * per_transaction / (per_transaction + 1.0);
        $display("%s: %6.1f beats per 1000 cycles installed (%6.1f taken), expected %6.1f, at least %6.1f",
            name, measured, ingested, expected, 0.99 * expected);
        if (measured < 0.99 * expected) begin
            $display("BENCH FAIL: %s: %0.1f beats per 1000 cycles, below 99%% of %0.1f", name, measured, expected);
            misses++;
        end

        // Fail a reading above the bound, which no engine can reach
        if (highest > 1.005 * expected) begin
            $display("BENCH FAIL: %s: %0.1f beats per 1000 cycles, more than 0.5%% above the bound of %0.1f; the bench's measurement is at fault, not the design",
                name, highest, expected);
            misses++;
        end
    endtask

    function automatic string case_name(int records, int beats, int response_latency);
        return $sformatf("P=%0d %0d x %0d-beat records, responses after %0d", PARTITIONS, records, beats, response_latency);
    endfunction

    task automatic run_case(int records, int beats, int response_latency, int warmup);
        string name;
        real measured;
        real ingested;
        bit valid;

        name = case_name(records, beats, response_latency);
        measure_case(name, records, beats, response_latency, warmup, 0, measured, ingested, valid);
        if (valid)
            judge_case(name, records * beats, measured, ingested, measured);
    endtask

    // Records of two lengths in turn, first then beats, over an even number of records a
    // transaction. At three partitions each ring then takes both lengths equally.
    task automatic run_mixed_case(int records, int first, int beats, int response_latency, int warmup);
        string name;
        real measured;
        real ingested;
        bit valid;

        name = $sformatf("P=%0d %0d x %0d/%0d-beat records, responses after %0d", PARTITIONS, records, first, beats,
            response_latency);
        shape_first_beats = first;
        measure_case(name, records, beats, response_latency, warmup, 0, measured, ingested, valid);
        shape_first_beats = 0;
        if (valid)
            judge_case(name, records / 2 * (first + beats), measured, ingested, measured);
    endtask

    // Transactions of records of two lengths in turn, first then beats
    task automatic run_alternating_case(int records, int first, int beats, int response_latency, int warmup);
        string name;
        real measured;
        real ingested;
        bit valid;

        name = $sformatf("P=%0d %0d x %0d|%0d-beat records, responses after %0d", PARTITIONS, records, first, beats,
            response_latency);
        shape_first_transaction_beats = first;
        measure_case(name, records, beats, response_latency, warmup, 0, measured, ingested, valid);
        shape_first_transaction_beats = 0;
        if (valid)
            judge_case(name, records * (first + beats) / 2, measured, ingested, measured);
    endtask

    // Four-record transactions with two lengths spread evenly over the rings, from ring 0.
    // Even partition counts alternate whole transactions, because alternating records there
    // would put every second-length record on the odd rings.
    task automatic run_pair_case(int first, int beats);
        next_ring = 0;
        if (PARTITIONS % 2 == 0)
            run_alternating_case(4, first, beats, 0, 400);
        else
            run_mixed_case(4, first, beats, 0, 400);
    endtask

    // One shape with keys from seeds 1 to seeds. The rate check keys its rows by shape and
    // latency alone, so each seed's figure is printed on a line of its own and the row
    // carries the lowest of them.
    task automatic run_seeded_case(int records, int beats, int response_latency, int warmup, int seeds);
        string name;
        real measured;
        real ingested;
        real lowest;
        real lowest_ingested;
        real highest;
        bit valid;
        bit any;

        name = case_name(records, beats, response_latency);
        any = 1'b0;
        for (int seed = 1; seed <= seeds; seed++) begin
            measure_case($sformatf("%s, key seed %0d", name, seed), records, beats, response_latency, warmup,
                seed, measured, ingested, valid);
            if (!valid)
                continue;
            $display("Key seed %0d of %s: %6.1f beats per 1000 cycles installed (%6.1f taken)",
                seed, name, measured, ingested);
            if (!any || measured < lowest) begin
                lowest = measured;
                lowest_ingested = ingested;
            end
            if (!any || measured > highest)
                highest = measured;
            any = 1'b1;
        end
        if (any)
            judge_case(name, records * beats, lowest, lowest_ingested, highest);
    endtask

    initial begin
        finished = 1'b0;
        misses = 0;
        #4.05;
        dma_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        cycles(4);

        // With a planted log fault, one case is enough to fail
        if (log_fault > 0)
            run_case(1, 2, 0, 400);
        else if (pairs) begin
            // Sweep this shard's pairs of lengths
            int pair;
            pair = 0;
            for (int first = 1; first < 8; first++)
                for (int beats = first + 1; beats <= 8; beats++) begin
                    if (pair % pair_shards == pair_shard)
                        run_pair_case(first, beats);
                    pair++;
                end
        end else begin
            // Responses at once, every shape
            run_case(1, 1, 0, 400);
            run_case(1, 2, 0, 400);
            run_case(1, 4, 0, 400);
            run_case(1, 8, 0, 400);
            run_case(4, 4, 0, 400);
            run_case(4, 8, 0, 400);

            // Responses after 200 cycles, where 64 slots and 64 ring records cover about 650 cycles of traffic
            if (PARTITIONS == 1)
                run_case(1, 8, 200, 1500);
            run_case(4, 4, 200, 1500);

            // Restart the turn here: the k-th record from here on goes to partition k mod P.
            // The cases above keep the turn they inherit, because a ring's place in the
            // three-cycle rotation moves their figures.
            next_ring = 0;

            // Four partitions: eight one-beat records, the banks left to the keys
            if (PARTITIONS == 4)
                run_seeded_case(8, 1, 0, 400, 4);

            // Four records of five to seven beats
            run_case(4, 5, 0, 400);
            run_case(4, 6, 0, 400);
            run_case(4, 7, 0, 400);

            // Three partitions: eight-beat records between records of one and seven beats
            if (PARTITIONS == 3) begin
                run_mixed_case(4, 1, 8, 0, 400);
                run_mixed_case(4, 7, 8, 0, 400);
            end

            // Four- and eight-beat records on every ring, and seven- and eight-beat at four partitions
            if (PARTITIONS >= 3)
                run_pair_case(4, 8);
            if (PARTITIONS == 4)
                run_pair_case(7, 8);
        end
        finished = 1'b1;
    end
endmodule

module lce_rates_tb;
    logic core_clk = 1'b0;
    logic cfg_clk = 1'b0;
    logic dma_clk = 1'b0;
    logic [3:0] finished;
    int misses [4];
    bit pairs;
    int pair_shard = 0;
    int pair_shards = 1;
    int shard_pairs = 0;
    int watchdog = 400000;

    lce_rates_lane #(.PARTITIONS(1)) one (.core_clk(core_clk), .cfg_clk(cfg_clk), .dma_clk(dma_clk),
        .pairs(pairs), .pair_shard(pair_shard), .pair_shards(pair_shards), .finished(finished[0]), .misses(misses[0]));
    lce_rates_lane #(.PARTITIONS(2)) two (.core_clk(core_clk), .cfg_clk(cfg_clk), .dma_clk(dma_clk),
        .pairs(pairs), .pair_shard(pair_shard), .pair_shards(pair_shards), .finished(finished[1]), .misses(misses[1]));
    lce_rates_lane #(.PARTITIONS(3)) three (.core_clk(core_clk), .cfg_clk(cfg_clk), .dma_clk(dma_clk),
        .pairs(pairs), .pair_shard(pair_shard), .pair_shards(pair_shards), .finished(finished[2]), .misses(misses[2]));
    lce_rates_lane #(.PARTITIONS(4)) four (.core_clk(core_clk), .cfg_clk(cfg_clk), .dma_clk(dma_clk),
        .pairs(pairs), .pair_shard(pair_shard), .pair_shards(pair_shards), .finished(finished[3]), .misses(misses[3]));

    // core_clk 851 ps, cfg_clk divided by two with rising edges aligned, dma_clk 1 ns
    initial
        forever begin
            #0.425;
            core_clk = 1'b1;
            cfg_clk = ~cfg_clk;
            #0.426;
            core_clk = 1'b0;
        end

    initial
        forever begin
            #0.5;
            dma_clk = ~dma_clk;
        end

    // +pairs sweeps every pair of record lengths from 1 to 8 in place of the cases, and
    // +pairs_shard=I +pairs_shards=N keeps the pairs whose index modulo N is I
    initial begin
        pairs = $test$plusargs("pairs");
        if (pairs) begin
            void'($value$plusargs("pairs_shard=%d", pair_shard));
            void'($value$plusargs("pairs_shards=%d", pair_shards));
            if (pair_shards < 1 || pair_shard < 0 || pair_shard >= pair_shards) begin
                $display("BENCH FAIL: shard %0d of %0d does not exist", pair_shard, pair_shards);
                $finish;
            end else begin
                for (int pair = 0; pair < 28; pair++)
                    if (pair % pair_shards == pair_shard)
                        shard_pairs++;

                // Allow 25,000 cycles a pair, above the 24,500 of a case that drains for the full 6,000
                watchdog = 25000 * (shard_pairs + 1);
                $display("Shard %0d of %0d: %0d pairs of record lengths at one to four partitions", pair_shard,
                    pair_shards, shard_pairs);
            end
        end

        // Wait for every lane, up to the watchdog. The cases take the four-partition engine
        // about 301,000 cycles.
        fork
            wait (finished === 4'b1111);
            #(0.851 * watchdog);
        join_any
        if (finished !== 4'b1111)
            $display("BENCH FAIL: watchdog after %0d core_clk cycles", watchdog);
        else if (misses[0] + misses[1] + misses[2] + misses[3] > 0)
            $display("BENCH FAIL: %0d rates or completions missed", misses[0] + misses[1] + misses[2] + misses[3]);
        else
            $display("BENCH PASS");
        $finish;
    end
endmodule
