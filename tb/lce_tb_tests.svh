// Log commit engine testbench runs

    // Hold all three resets from time zero for their minimum lengths, then optionally set up the bases
    task automatic power_up(bit setup);
        checks_on = 1'b1;
        #4.05;
        dma_rst_n = 1'b1;
        #(8.0 * period_ns + 0.1 - 4.05);
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        cycles(6);
        if (setup) begin
            program_bases();
            csr_expect(REG_STATUS, 32'h1, 32'h1);
            recovery_done();
            csr_expect(REG_STATUS, 32'h0, 32'h1);
            csr_sync();
        end
    endtask

    function automatic string corrupt_name(int kind);
        case (kind)
            CORRUPT_NONE: return "none";
            CORRUPT_PAYLOAD: return "payload bit";
            CORRUPT_HEADER: return "header bit";
            CORRUPT_LENGTH: return "length field bit";
            CORRUPT_FIRST: return "first flag";
            CORRUPT_LAST_EARLY: return "last flag on an earlier record";
            CORRUPT_LAST_MISSING: return "last flag missing";
            CORRUPT_TLAST_EARLY: return "early ing_tlast";
            CORRUPT_TLAST_MISSING: return "missing ing_tlast";
            CORRUPT_TAG: return "tag of a later record";
            CORRUPT_TOO_MANY: return "nine records";
            CORRUPT_FIRST_TAG: return "tag bit of the first record";
            default: return "unknown";
        endcase
    endfunction

    task automatic wait_budget(int limit);
        int waited;
        waited = 0;
        while ((auto_budget != 0 || tx_q.size() > 0 || txn_requests.size() > 0) && waited < limit) begin
            cycles(1);
            waited++;
        end
        auto_shape = SHAPE_NONE;
        auto_budget = -1;
    endtask

    //------------------------------------------------------------------
    // Sustained workload
    //------------------------------------------------------------------

    task automatic test_workload();
        longint start_cycle;
        int start_beats;
        int start_log_beats;
        int beats;
        int peak;
        logic [31:0] value;
        real figure;
        int warmup;
        int window;

        if (!$value$plusargs("warmup=%d", warmup))
            warmup = 8000;
        if (!$value$plusargs("window=%d", window))
            window = 8500;
        watchdog_cycles = warmup + window + 30000;
        power_up(1'b1);
        set_slaves(100, 200, 200, 0);
        lkp_rate = 25;
        auto_shape = SHAPE_WORKLOAD;
        note("16-beat transactions offered in every cycle, write responses after 200 cycles");
        cycles(warmup);

        start_cycle = cycle;
        start_beats = acc_count;
        start_log_beats = beats_taken[0];
        peak = 0;
        while (cycle < start_cycle + window) begin
            if ((cycle - start_cycle) % 1000 == 100) begin
                csr_read(REG_STATUS, value);
                if (int'(value[14:8]) > peak)
                    peak = int'(value[14:8]);
                note($sformatf("%0d ingest beats not yet in the log, %0d slots open", acc_count - beats_taken[0] * 16 / 17, value[14:8]));
            end else
                cycles(1);
        end
        beats = acc_count - start_beats;
        figure = real'(beats) * 1000.0 / real'(cycle - start_cycle);
        note($sformatf("%0d ingest beats and %0d log beats in %0d cycles, up to %0d slots open",
            beats, beats_taken[0] - start_log_beats, cycle - start_cycle, peak));
        $display("FIGURE ingest_beats_per_kcycle %0.1f", figure);

        auto_shape = SHAPE_NONE;
        settle("workload");
    endtask

    //------------------------------------------------------------------
    // Resets alone and together in mid-traffic
    //------------------------------------------------------------------

    task automatic core_reset_with_first_access(string what);
        int g;
        int t;
        int id;
        real offset;
        offset = safe_offset();
        note(what);
        start_reset(1, offset);
        cycles(3);
        if (core_rst_n)
            fail("core reset did not start");
        g = send_shape(SHAPE_SMALL, CORRUPT_NONE, 0);
        id = csr_push(1, REG_LOG_BASE_LO, {rnd(RNG_TEST)[31:12], 12'h0}, 4'hF);
        while (!core_rst_n)
            cycles(1);
        wait_model(g, t);
        wait_cpl(t);
        csr_wait(id);
        if (csr_dropped[id % CSR_IDS])
            fail("core reset dropped a register write");
        csr_expect(REG_STATUS, 32'h1, 32'h1);
    endtask

    task automatic test_resets();
        int waited;
        bit both;
        int id;
        int id2;
        real offset;

        watchdog_cycles = 60000;
        power_up(1'b1);
        set_slaves(85, 5, 60, 50);
        w_ready_pct[0] = 40;
        w_ready_pct[1] = 40;
        lkp_rate = 30;
        cpl_ready_pct = 80;
        ing_gap_pct = 10;
        home_cross_pct = 0;
        auto_shape = SHAPE_LONG;
        cycles(600);

        // Core reset with bursts in progress on both masters
        waited = 0;
        while (!(burst_in_progress(0) && burst_in_progress(1)) && waited < 4000) begin
            cycles(1);
            waited++;
        end
        both = burst_in_progress(0) && burst_in_progress(1);
        if (!both)
            fail("no cycle with bursts in progress on both masters");
        core_reset_with_first_access("core reset alone with log and home bursts in progress");
        cycles(300);
        recovery_done();
        cycles(300);

        // Register port reset with a write in progress
        note("cfg reset alone with a register write in progress");
        id = csr_push(1, REG_MARKER_BASE_HI, rnd(RNG_TEST), 4'hF);
        while (csr_cur != id)
            cycles(1);
        offset = safe_offset();
        start_reset(2, offset);
        cycles(2);
        id2 = csr_push(2, REG_LOG_BASE_LO, 32'h0, 4'h0);
        while (!cfg_rst_n)
            cycles(1);
        csr_wait(id);
        csr_wait(id2);
        if (csr_dropped[id2 % CSR_IDS])
            fail("register read after the cfg reset was dropped");
        csr_expect(REG_MARKER_BASE_HI, 32'h0, 32'h0);
        cycles(300);

        // Pass-through reset
        note("dma reset alone");
        @(negedge dma_clk);
        dma_reset_pulse(0.05 + real'(urange(RNG_TEST, 0, 350)) / 1000.0);
        cycles(300);

        // All three together
        note("all three resets together");
        offset = safe_offset();
        start_reset(4, offset);
        cycles(3);
        id = csr_push(1, REG_MARKER_BASE_LO, {rnd(RNG_TEST)[31:12], 12'h0}, 4'hF);
        id2 = send_shape(SHAPE_SMALL, CORRUPT_NONE, 0);
        while (!core_rst_n || !cfg_rst_n)
            cycles(1);
        csr_wait(id);
        if (csr_dropped[id % CSR_IDS])
            fail("register write queued during the resets was dropped");
        begin
            int t;
            wait_model(id2, t);
            wait_cpl(t);
        end
        csr_expect(REG_STATUS, 32'h1, 32'h1);
        cycles(200);
        recovery_done();
        cycles(300);

        // Core reset at a random point
        core_reset_with_first_access("core reset alone at a random point");
        cycles(200);
        recovery_done();

        auto_shape = SHAPE_NONE;
        settle("resets");
    endtask

    //------------------------------------------------------------------
    // Resets in each cycle of a register access
    //------------------------------------------------------------------

    task automatic test_reset_offsets();
        logic [11:0] addr;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] value;
        logic [31:0] second;
        logic [31:0] mask;
        int id;
        int first_id;
        int read_id;
        bit read_access;
        real offset;
        string kinds [3];

        kinds[0] = "core";
        kinds[1] = "cfg";
        kinds[2] = "all";
        watchdog_cycles = 60000;
        power_up(1'b1);
        set_slaves(90, 3, 30, 30);
        lkp_rate = 20;
        cpl_ready_pct = 90;
        ing_gap_pct = 30;
        auto_shape = SHAPE_SMALL;
        cycles(300);

        for (int kind = 0; kind < 3; kind++) begin
            note($sformatf("%s reset at each cycle of a register access", kinds[kind]));
            for (int offset_cycles = 0; offset_cycles < 16; offset_cycles++) begin
                addr = (offset_cycles % 2 == 0) ? REG_LOG_BASE_LO : REG_MARKER_BASE_HI;
                mask = base_mask(base_reg_index(addr));
                csr_read(addr, old_value);
                new_value = rnd(RNG_TEST) & mask;
                if (new_value == old_value)
                    new_value = new_value ^ (mask & ~(mask << 1));
                read_access = (offset_cycles % 4 == 3);
                id = read_access ? csr_push(2, addr, 32'h0, 4'h0) : csr_push(1, addr, new_value, 4'hF);
                while (csr_cur != id)
                    cycles(1);
                cycles(offset_cycles);
                offset = safe_offset();
                start_reset(kind == 0 ? 1 : (kind == 1 ? 2 : 4), offset);
                cycles(2);
                second = rnd(RNG_TEST) & 32'h0000_FFFF;
                first_id = csr_push(1, REG_LOG_BASE_HI, second, 4'hF);
                read_id = csr_push(2, REG_LOG_BASE_HI, 32'h0, 4'h0);
                while (!core_rst_n || !cfg_rst_n)
                    cycles(1);
                csr_wait(id);
                if (kind == 0 && csr_dropped[id % CSR_IDS])
                    fail($sformatf("core reset %0d cycles into a register access dropped it", offset_cycles));
                csr_wait(first_id);
                csr_wait(read_id);
                if (csr_dropped[first_id % CSR_IDS] || csr_dropped[read_id % CSR_IDS])
                    fail("register access after the reset was dropped");
                else if (csr_rdata_of[read_id % CSR_IDS] !== second)
                    fail($sformatf("first write after the reset reads back %h, wrote %h", csr_rdata_of[read_id % CSR_IDS], second));
                // The written value is possible only where the write was transferred
                csr_read(addr, value);
                if (value !== (kind == 1 ? old_value : 32'h0) && !(value === new_value && !read_access && csr_taken[id % CSR_IDS])) begin
                    fail($sformatf("after a %s reset %0d cycles into an access, register %h reads %h (was %h, written %h, write %s)",
                        kinds[kind], offset_cycles, addr, value, old_value, new_value,
                        csr_taken[id % CSR_IDS] ? "transferred" : "never transferred"));
                    base_adopt(base_reg_index(addr), value, cycle - 200);
                end
                cycles(urange(RNG_TEST, 3, 20));
            end
        end
        auto_shape = SHAPE_NONE;
        recovery_done();
        settle("reset offsets");
    endtask

    //------------------------------------------------------------------
    // Transaction checks at ingest and the applier's CRC re-check
    //------------------------------------------------------------------

    task automatic test_crc();
        int g;
        int t;
        logic [63:0] key;

        watchdog_cycles = 60000;
        power_up(1'b1);
        set_slaves(100, 2, 20, 30);
        lkp_rate = 30;
        cpl_ready_pct = 90;

        // Each fault alone, followed by a clean transaction
        for (int kind = 1; kind < CORRUPT_KINDS; kind++) begin
            g = send_shape(SHAPE_RANDOM, kind, urange(RNG_TEST, 0, 7));
            g = send_shape(SHAPE_SMALL, CORRUPT_NONE, 0);
            settle(corrupt_name(kind));
            clear_errors();
        end

        // Faults mixed with clean transactions
        note("faults mixed with clean transactions");
        for (int i = 0; i < 48; i++) begin
            while (tx_q.size() > 120)
                cycles(1);
            g = send_shape(SHAPE_RANDOM, (i % 2 == 0) ? urange(RNG_TEST, 1, CORRUPT_KINDS - 1) : CORRUPT_NONE, urange(RNG_TEST, 0, 7));
        end
        g = send_shape(SHAPE_SMALL, CORRUPT_NONE, 0);
        settle("mixed faults");
        clear_errors();

        // Length field damaged in each record of a three-record transaction
        note("header bit errors in the length field");
        for (int r = 0; r < 3; r++) begin
            g = queue_txn(SHAPE_RANDOM, CORRUPT_LENGTH, r, 3, 2, 8, -1, 1'b0, 64'h0);
            g = send_shape(SHAPE_SMALL, CORRUPT_NONE, 0);
        end
        settle("length field");
        clear_errors();

        // Applier re-check failing
        note("CONTROL.INJECT_APPLY_CRC");
        lkp_rate = 0;
        csr_write(REG_CONTROL, 32'h100);
        csr_expect(REG_CONTROL, 32'h100);
        csr_sync();
        g = queue_txn(SHAPE_SINGLE, CORRUPT_NONE, 0, 1, 2, 2, -1, 1'b0, 64'h0);
        gtx_apply_fail[g % TXNS] = 1'b1;
        wait_model(g, t);
        wait_cpl(t);
        key = recs[rec_index(txns[txn_index(t)].rec_base)].key;
        cycles(300);
        csr_expect(REG_ERROR, {26'h0, ERR_APPLY_CRC}, {26'h0, ERR_APPLY_CRC});
        inject_state = 0;
        csr_expect(REG_CONTROL, 32'h0);
        csr_expect(REG_STATUS, 32'h1, 32'h1);
        lookup_probe(key, 12);
        recovery_done();
        cycles(10);
        lookup_probe(key, 12);
        lookup_probe(alias_key(key, 32'h55AA_1234), 4);
        lkp_rate = 30;
        auto_shape = SHAPE_RANDOM;
        auto_budget = 10;
        wait_budget(20000);
        settle("after the re-check failure");
    endtask

    //------------------------------------------------------------------
    // Lookup port
    //------------------------------------------------------------------

    task automatic test_lookups();
        int start_drops;
        int start_beats;
        int g;
        int t;
        int index;
        logic [63:0] key;
        logic [63:0] base_key;

        watchdog_cycles = 60000;
        power_up(1'b1);
        set_slaves(100, 2, 20, 0);

        // A lookup in every cycle to the bank that takes the inserts
        note("lookups in every cycle to bank 0 while its inserts wait");
        key_bank = 0;
        lkp_bank = 0;
        lkp_rate = 100;
        b_latency_min[1] = 150;
        b_latency_max[1] = 250;
        auto_shape = SHAPE_SMALL;
        start_drops = lkp_drops;
        start_beats = acc_count;
        cycles(1500);
        auto_shape = SHAPE_NONE;
        note($sformatf("%0d beats taken and %0d lkp_ready drops in 1500 cycles", acc_count - start_beats, lkp_drops - start_drops));
        if (lkp_drops == start_drops)
            fail("lkp_ready never dropped, so no insert took bank 0");
        if (acc_count - start_beats < 300)
            fail($sformatf("lookups starved ingest: %0d beats in 1500 cycles", acc_count - start_beats));
        settle("lookup storm");
        key_bank = -1;
        lkp_bank = -1;
        lkp_rate = 0;
        b_latency_min[1] = 2;
        b_latency_max[1] = 20;

        // Lookups in every cycle around the last beat and around the install
        note("lookups of each key from its header to 40 cycles after its install");
        probe_records = 1'b1;
        for (int i = 0; i < 12; i++) begin
            g = send_shape(SHAPE_SINGLE, CORRUPT_NONE, 0);
            cycles(70);
        end
        settle("lookup timing");
        probe_records = 1'b0;

        // Five and six keys in one set
        for (int extra = 0; extra < 2; extra++) begin
            note($sformatf("%0d keys in one set", 5 + extra));
            b_latency_min[1] = 400;
            b_latency_max[1] = 400;
            index = urange(RNG_TEST, 0, 511);
            g = queue_txn(SHAPE_TINY, CORRUPT_NONE, 0, 5 + extra, 1, 1, index, 1'b0, 64'h0);
            wait_model(g, t);
            wait_cpl(t);
            cycles(100);
            csr_expect(REG_STATUS, 32'h2, 32'h2);
            csr_expect(REG_OVERFLOW_COUNT, 32'(1 + extra));
            csr_sync();
            lkp_rate = 60;
            cycles(60);
            lkp_rate = 0;
            b_latency_min[1] = 2;
            b_latency_max[1] = 20;
            settle("overflow");
            csr_expect(REG_OVERFLOW_COUNT, 32'h0);
            csr_expect(REG_STATUS, 32'h0, 32'h2);
            lookup_probe({rnd(RNG_TEST), rnd(RNG_TEST)}, 4);
        end

        // Two records of one key
        note("two records of one key");
        base_key = pick_key(1);
        b_latency_min[1] = 200;
        b_latency_max[1] = 200;
        probe_add(base_key, cycle + 1, cycle + 900, -1, 0);
        g = queue_txn(SHAPE_SINGLE, CORRUPT_NONE, 0, 0, 0, 0, -1, 1'b1, base_key);
        cycles(120);
        g = queue_txn(SHAPE_SINGLE, CORRUPT_NONE, 0, 0, 0, 0, -1, 1'b1, base_key);
        cycles(800);
        b_latency_min[1] = 2;
        b_latency_max[1] = 20;

        // Aliases block
        note("alias of a held key");
        probe_records = 1'b1;
        for (int i = 0; i < 4; i++) begin
            g = send_shape(SHAPE_SMALL, CORRUPT_NONE, 0);
            cycles(60);
        end
        probe_records = 1'b0;
        lkp_rate = 50;
        auto_shape = SHAPE_RANDOM;
        auto_budget = 30;
        wait_budget(20000);
        settle("lookups");
    endtask

    //------------------------------------------------------------------
    // Aborted transactions and slot reuse
    //------------------------------------------------------------------

    task automatic test_aborts();
        int g;
        int waited;

        watchdog_cycles = 60000;
        power_up(1'b1);
        set_slaves(100, 2, 20, 30);
        lkp_rate = 20;

        // All slots taken by aborted transactions whose completions wait
        note("70 aborted transactions with completions held back");
        cpl_ready_pct = 0;
        for (int i = 0; i < 70; i++)
            g = send_shape(SHAPE_TINY, CORRUPT_PAYLOAD, 0);
        cycles(1500);
        if (open_txns != 64)
            fail($sformatf("%0d transactions hold slots with completions held back, expected 64", open_txns));
        csr_expect(REG_STATUS, 32'h4000, 32'h7F00);
        csr_sync();
        cpl_ready_pct = 100;
        settle("70 aborted");
        clear_errors();

        // Aborts of every kind, failing at later records
        note("80 aborted transactions failing at later records");
        cpl_ready_pct = 70;
        for (int i = 0; i < 80; i++) begin
            while (tx_q.size() > 150)
                cycles(1);
            g = send_shape(SHAPE_RANDOM, urange(RNG_TEST, 1, CORRUPT_KINDS - 1), urange(RNG_TEST, 1, 7));
        end
        g = send_shape(SHAPE_SMALL, CORRUPT_NONE, 0);
        settle("80 aborted");
        clear_errors();
        note("aborted keys answer clear");
        for (int k = 0; k < 48; k++)
            lookup_probe(recent_keys[k], 1);

        // Normal traffic afterwards
        note("normal traffic after the aborts");
        cpl_ready_pct = 90;
        auto_shape = SHAPE_RANDOM;
        auto_budget = 40;
        wait_budget(20000);
        settle("traffic after aborts");

        // Slots held while late log responses are owed
        note("multi-record transactions with late log responses, then fast traffic");
        g = queue_txn(SHAPE_RANDOM, CORRUPT_PAYLOAD, 3, 4, 2, 2, -1, 1'b0, 64'h0);
        gtx_late[g % TXNS] = 500;
        g = queue_txn(SHAPE_RANDOM, CORRUPT_NONE, 0, 4, 0, 0, -1, 1'b0, 64'h0);
        gtx_late[g % TXNS] = 400;
        set_slaves(100, 1, 6, 50);
        auto_shape = SHAPE_TINY;
        auto_budget = 250;
        wait_budget(20000);
        settle("late responses");
    endtask

    //------------------------------------------------------------------
    // Ring wrap and scoreboard way reuse
    //------------------------------------------------------------------

    task automatic test_wrap();
        int waited;
        bit done;
        int wrap_txns;

        watchdog_cycles = 60000;
        power_up(1'b1);
        set_slaves(95, 2, 30, 50);
        cpl_ready_pct = 95;

        // Keys in 24 sets so that ways are freed and taken again
        key_set_count = 24;
        for (int k = 0; k < 24; k++)
            key_set_list[k] = urange(RNG_TEST, 0, 511);
        lkp_rate = 50;
        auto_shape = SHAPE_RANDOM;
        note("every ring wrapped twice with keys in 24 sets");
        waited = 0;
        done = 1'b0;
        while (!done && waited < 30000) begin
            cycles(10);
            waited += 10;
            done = 1'b1;
            for (int p = 0; p < 4; p++)
                if (part_records[p] < 150 || part_beats[p] < 600)
                    done = 1'b0;
        end
        if (!done)
            fail("rings did not wrap");
        auto_shape = SHAPE_NONE;
        settle("ring wrap");
        note($sformatf("records per partition %0d %0d %0d %0d, beats %0d %0d %0d %0d", part_records[0], part_records[1],
            part_records[2], part_records[3], part_beats[0], part_beats[1], part_beats[2], part_beats[3]));

        // Log entry and marker numbers past 4096
        if (!$value$plusargs("wrap_txns=%d", wrap_txns))
            wrap_txns = 4200;
        if (wrap_txns > 0) begin
            note($sformatf("%0d one-beat transactions into partition 0", wrap_txns));
            key_set_count = 0;
            key_partition_fixed = 0;
            set_slaves(100, 1, 4, 0);
            lkp_rate = 10;
            cpl_ready_pct = 100;
            auto_shape = SHAPE_TINY;
            auto_budget = wrap_txns;
            wait_budget(40000);
            settle("log wrap");
            note($sformatf("partition 0 reached log entry %0d and markers %0d", log_seq[0], marker_seq));
        end
    endtask

    //------------------------------------------------------------------
    // AXI4 ordering, back-pressure and 4 KB boundaries
    //------------------------------------------------------------------

    task automatic test_axi();
        watchdog_cycles = 60000;
        power_up(1'b1);

        note("back-pressure on every channel, responses out of order");
        set_slaves(55, 0, 80, 70);
        for (int m = 0; m < 2; m++)
            exokay_pct[m] = 30;
        cpl_ready_pct = 60;
        ing_gap_pct = 30;
        lkp_rate = 30;
        home_cross_pct = 40;
        auto_shape = SHAPE_RANDOM;
        auto_budget = 120;
        wait_budget(30000);
        settle("back-pressure");

        note("slow log channels");
        set_slaves(100, 0, 10, 50);
        aw_ready_pct[0] = 15;
        w_ready_pct[0] = 15;
        w_ready_pct[1] = 20;
        auto_shape = SHAPE_RANDOM;
        auto_budget = 50;
        wait_budget(30000);
        settle("slow log");

        note("home records across 4 KB boundaries");
        set_slaves(100, 0, 20, 50);
        home_cross_pct = 100;
        ing_gap_pct = 0;
        auto_shape = SHAPE_LONG;
        auto_budget = 30;
        wait_budget(30000);
        settle("4 KB boundaries");

        note($sformatf("%0d responses reordered, %0d split home records",
            responses_reordered, home_split));
        if (responses_reordered == 0 || home_split == 0)
            fail("the run did not reorder responses and split home records");
    endtask

    //------------------------------------------------------------------
    // Error responses
    //------------------------------------------------------------------

    task automatic test_errors();
        int g;
        int t;
        logic [63:0] held [$];

        watchdog_cycles = 60000;
        power_up(1'b1);
        set_slaves(100, 2, 20, 30);
        lkp_rate = 25;
        cpl_ready_pct = 90;

        note("error response to a record's log write");
        for (int i = 0; i < 2; i++) begin
            g = queue_txn(SHAPE_RANDOM, CORRUPT_NONE, 0, 3, 0, 0, -1, 1'b0, 64'h0);
            gtx_error_log[g % TXNS] = 1;
        end
        settle("log write error");
        clear_errors();

        note("error response to a marker");
        g = queue_txn(SHAPE_SMALL, CORRUPT_NONE, 0, 2, 1, 3, -1, 1'b0, 64'h0);
        gtx_error_marker[g % TXNS] = 1'b1;
        wait_model(g, t);
        wait_cpl(t);
        for (int r = 0; r < 2; r++)
            held.push_back(recs[rec_index(txns[txn_index(t)].rec_base + r)].key);
        cycles(100);
        csr_expect(REG_STATUS, 32'h1, 32'h1);
        csr_expect(REG_ERROR, {26'h0, ERR_MARKER_WRITE}, {26'h0, ERR_MARKER_WRITE});
        recovery_done();
        cycles(10);
        foreach (held[k])
            lookup_probe(held[k], 6);
        settle("marker error");
        clear_errors();

        note("error response to a home write");
        g = queue_txn(SHAPE_SMALL, CORRUPT_NONE, 0, 2, 1, 3, -1, 1'b0, 64'h0);
        gtx_error_home[g % TXNS] = 0;
        wait_model(g, t);
        held.push_back(recs[rec_index(txns[txn_index(t)].rec_base)].key);
        settle("home error");
        csr_expect(REG_STATUS, 32'h1, 32'h1);
        csr_expect(REG_ERROR, {26'h0, ERR_HOME_WRITE}, {26'h0, ERR_HOME_WRITE});
        recovery_done();
        cycles(10);
        foreach (held[k])
            lookup_probe(held[k], 6);
        clear_errors();

        note("random error responses on both masters");
        error_pct_record = 3;
        error_pct_marker = 3;
        error_pct_home = 3;
        auto_shape = SHAPE_RANDOM;
        auto_budget = 100;
        wait_budget(30000);
        settle("random errors");
        error_pct_record = 0;
        error_pct_marker = 0;
        error_pct_home = 0;
        clear_errors();
        recovery_done();
        cycles(50);

        note("core reset frees held tags");
        start_reset(1, safe_offset());
        cycles(3);
        while (!core_rst_n)
            cycles(1);
        cycles(10);
        recovery_done();
        csr_sync();
        cycles(10);
        foreach (held[k])
            lookup_probe(held[k], 3);
        auto_shape = SHAPE_SMALL;
        auto_budget = 20;
        wait_budget(20000);
        settle("errors");
    endtask

    //------------------------------------------------------------------
    // Registers and pass-through
    //------------------------------------------------------------------

    task automatic test_csr_passthru();
        logic [11:0] unmapped [8];
        logic [11:0] addr;
        logic [31:0] value;
        logic [31:0] data;
        int id;
        int g;

        watchdog_cycles = 40000;
        power_up(1'b0);

        note("reset values");
        csr_expect(REG_ID, 32'h4C43_4501);
        csr_expect(REG_CONTROL, 32'h0);
        csr_expect(REG_STATUS, 32'h1);
        csr_expect(REG_ERROR, 32'h0);
        for (int r = 0; r < 4; r++)
            csr_expect(REG_LOG_BASE_LO + 12'(4 * r), 32'h0);
        for (int r = 0; r < 4; r++)
            csr_expect(REG_COMMITTED + 12'(4 * r), 32'h0);

        note("read-write registers and byte strobes");
        for (int r = 0; r < 4; r++) begin
            addr = REG_LOG_BASE_LO + 12'(4 * r);
            csr_write(addr, 32'hFFFF_FFFF);
            csr_expect(addr, base_mask(r));
            csr_write(addr, 32'h0);
            csr_expect(addr, 32'h0);
            data = rnd(RNG_TEST);
            csr_write(addr, data);
            csr_expect(addr, data & base_mask(r));
            csr_write(addr, 32'hFFFF_FFFF);
            csr_write(addr, 32'h1234_5678, 4'b0101);
            csr_expect(addr, 32'hFF34_FF78 & base_mask(r));
            csr_write(addr, 32'h0, 4'b1000);
            csr_expect(addr, 32'h0034_FF78 & base_mask(r));
        end

        note("read-only registers ignore writes");
        csr_write(REG_ID, 32'h0);
        csr_write(REG_STATUS, 32'hFFFF_FFFF);
        csr_write(REG_COMMITTED, 32'h55);
        csr_write(REG_ABORTED, 32'h66);
        csr_write(REG_OVERFLOW_COUNT, 32'h77);
        csr_write(REG_INGEST_BEATS, 32'h88);
        csr_expect(REG_ID, 32'h4C43_4501);
        csr_expect(REG_STATUS, 32'h1);
        for (int r = 0; r < 4; r++)
            csr_expect(REG_COMMITTED + 12'(4 * r), 32'h0);

        note("unmapped offsets");
        unmapped[0] = 12'h030;
        unmapped[1] = 12'h034;
        unmapped[2] = 12'h0FC;
        unmapped[3] = 12'h100;
        unmapped[4] = 12'h800;
        unmapped[5] = 12'hFFC;
        unmapped[6] = 12'h040;
        unmapped[7] = 12'h3F0;
        foreach (unmapped[k]) begin
            csr_write(unmapped[k], rnd(RNG_TEST));
            csr_read(unmapped[k], value);
        end
        for (int r = 0; r < 12; r++)
            csr_read(12'(4 * r), value);

        note("write and read of one register waiting together");
        for (int k = 0; k < 4; k++) begin
            id = csr_push(3, REG_MARKER_BASE_LO, rnd(RNG_TEST), 4'hF);
            csr_wait(id);
        end

        note("response back-pressure and late write data");
        csr_bready_pct = 30;
        csr_rready_pct = 30;
        csr_w_delay = 3;
        for (int k = 0; k < 12; k++) begin
            addr = REG_LOG_BASE_LO + 12'(4 * urange(RNG_TEST, 0, 3));
            if (k % 2 == 0)
                csr_write(addr, rnd(RNG_TEST));
            else
                csr_read(addr, value);
        end
        csr_sync();
        csr_bready_pct = 100;
        csr_rready_pct = 100;
        csr_w_delay = 0;

        note("recovery-done command");
        csr_expect(REG_STATUS, 32'h1, 32'h1);
        recovery_done();
        csr_expect(REG_STATUS, 32'h0, 32'h1);
        csr_expect(REG_CONTROL, 32'h0);

        note("counters and ERROR after traffic");
        program_bases();
        csr_sync();
        set_slaves(90, 2, 30, 30);
        lkp_rate = 20;
        cpl_ready_pct = 80;
        auto_corrupt_pct = 25;
        auto_shape = SHAPE_RANDOM;
        auto_budget = 40;
        repeat (6) begin
            cycles(100);
            csr_read(REG_STATUS, value);
            csr_read(REG_INGEST_BEATS, value);
            csr_read(REG_COMMITTED, value);
        end
        wait_budget(20000);
        auto_corrupt_pct = 0;
        g = send_shape(SHAPE_SMALL, CORRUPT_NONE, 0);
        settle("counters");
        csr_read(REG_ERROR, value);
        csr_write(REG_ERROR, 32'h0);
        csr_expect(REG_ERROR, value);
        for (int b = 0; b < 6; b++) begin
            csr_write(REG_ERROR, 32'h1 << b);
            value[b] = 1'b0;
            csr_expect(REG_ERROR, value);
        end

        note("cfg reset alone keeps the register file");
        csr_read(REG_LOG_BASE_LO, data);
        start_reset(2, safe_offset());
        cycles(2);
        id = csr_push(2, REG_LOG_BASE_LO, 32'h0, 4'h0);
        csr_wait(id);
        if (csr_rdata_of[id % CSR_IDS] !== data)
            fail("cfg reset changed LOG_BASE_LO");

        note("pass-through with dma resets");
        repeat (3) begin
            cycles(urange(RNG_TEST, 20, 80));
            @(negedge dma_clk);
            dma_reset_pulse(0.05 + real'(urange(RNG_TEST, 0, 350)) / 1000.0);
        end
        cycles(100);
        note($sformatf("%0d pass-through edges checked", pt_checked));
        if (pt_checked < 1000)
            fail("too few pass-through checks");
        settle("registers");
    endtask

    task automatic run_test();
        case (test_name)
            "workload": test_workload();
            "resets": test_resets();
            "reset_offsets": test_reset_offsets();
            "crc": test_crc();
            "lookups": test_lookups();
            "aborts": test_aborts();
            "wrap": test_wrap();
            "axi": test_axi();
            "errors": test_errors();
            "csr_passthru": test_csr_passthru();
            default: fail($sformatf("no run named %s", test_name));
        endcase
    endtask
