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
        reset_at_register_access();
        settle("resets at register accesses");
        cfg_reset_held_accesses();
    endtask

    // Core resets of the idle engine, each falling a cycle later in a read of ID followed
    // by a write of ERROR, with a lookup requested in every cycle
    task automatic reset_at_register_access();
        int read_id;
        int write_id;
        int waited;
        int late;
        int last_open;

        note("core resets of ten cycles at a read of ID and a write of ERROR, lookups in every cycle");
        lkp_rate = 100;
        core_reset_cycles = 10;
        late = lookups_late;
        last_open = lookups_last_open;
        for (int delay = 0; delay < 8; delay++) begin
            csr_expect(REG_ID, 32'h4C43_4501);
            read_id = csr_next_id - 1;
            write_id = csr_push(1, REG_ERROR, 32'h0, 4'hF);
            while (csr_cur != read_id)
                cycles(1);
            cycles(delay);
            start_reset(1, safe_offset());
            while (core_rst_n)
                cycles(1);
            while (!core_rst_n)
                cycles(1);

            // Ports ready again once the core logic has left its reset
            waited = 0;
            while (ing_tready !== 1'b1 && waited < 16) begin
                cycles(1);
                waited++;
            end
            if (ing_tready !== 1'b1)
                fail("ing_tready still low 16 cycles after a core reset of the idle engine");
            csr_wait(read_id);
            csr_wait(write_id);
            if (csr_dropped[read_id % CSR_IDS] || csr_dropped[write_id % CSR_IDS])
                fail($sformatf("core reset %0d cycles into a read of ID dropped a register access", delay));
            cycles(20);
        end

        // Lookups taken at f + 1 to f + 3 must have been answered
        note($sformatf("%0d lookups accepted after the pin fell, %0d of them at f + 3, each answered",
            lookups_late - late, lookups_last_open - last_open));
        if (lookups_last_open == last_open)
            fail("no lookup accepted at f + 3 of a core reset");
        core_reset_cycles = 8;
        lkp_rate = 0;
        recovery_done();
        csr_sync();
    endtask

    // Wait until the held accesses have done a write and two reads since the last cfg reset
    task automatic held_progress(string what);
        int writes;
        int reads;
        int waited;
        writes = held_write_answers;
        reads = held_read_answers;
        waited = 0;
        while ((held_write_answers < writes + 1 || held_read_answers < reads + 2) && waited < 100) begin
            cycles(1);
            waited++;
        end
        if (held_write_answers < writes + 1 || held_read_answers < reads + 2)
            fail($sformatf("register slave answered %0d writes and %0d reads in 100 cycles %s",
                held_write_answers - writes, held_read_answers - reads, what));
    endtask

    // Pulses of cfg_rst_n alone, each falling one cfg_clk edge later in the slave's round of a
    // write and two reads, with the master keeping its valids through every pulse
    task automatic cfg_reset_held_accesses();
        real cfg_period;
        real fall;
        real rise;
        real low;
        int writes;
        int waited;
        logic [31:0] value;

        note("cfg resets alone, held 4 to 8 cfg_clk cycles, with a write and a read offered through each");
        cfg_period = 2.0 * period_ns;
        csr_read(REG_MARKER_BASE_HI, value);
        held_value = value;
        held_on = 1'b1;
        held_progress("before the first cfg reset");
        for (int pulse = 0; pulse < 16; pulse++) begin
            if (!core_rst_n || !dma_rst_n)
                fail("core or dma reset low during the cfg resets");

            // Fall pulse + 1 edges after a write handshake, at one of four points of the cfg_clk cycle
            writes = held_writes;
            waited = 0;
            while (held_writes == writes && waited < 100) begin
                cycles(1);
                waited++;
            end
            repeat (pulse + 1)
                @(posedge cfg_clk);
            fall = 0.12 + 0.25 * real'(pulse % 4);
            rise = 0.12 + 0.25 * real'((pulse + 1 + pulse / 4) % 4);
            low = (real'(4 + pulse % 4) + rise - fall + (rise < fall ? 1.0 : 0.0)) * cfg_period;
            #(fall * cfg_period);
            cfg_rst_n = 1'b0;
            #(low);
            cfg_rst_n = 1'b1;

            held_progress("after a cfg reset");
            if (pulse % 4 == 3)
                note($sformatf("%0d cfg resets, %0d writes and %0d reads taken, %0d at F + 1 or F + 2, %0d unanswered",
                    pulse + 1, held_writes, held_reads, held_early, held_dropped));
        end

        // Stop offering, then check ID and a write through the ordinary master
        held_stop = 1'b1;
        waited = 0;
        while (!held_idle && waited < 100) begin
            cycles(1);
            waited++;
        end
        if (!held_idle)
            fail("held register accesses still open 100 cycles after the last offer");
        held_on = 1'b0;
        held_stop = 1'b0;
        csr_expect(REG_MARKER_BASE_HI, held_value);
        csr_expect(REG_ID, 32'h4C43_4501);
        value = {16'h0, rnd(RNG_TEST)[15:0]};
        csr_write(REG_MARKER_BASE_HI, value);
        csr_expect(REG_MARKER_BASE_HI, value);
        csr_sync();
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
        logic [31:0] expected;
        bit landed;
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
                // A transferred write takes effect, and a core reset clears one taken before it
                landed = !read_access && csr_taken[id % CSR_IDS]
                    && (kind == 1 || csr_taken_at[id % CSR_IDS] >= last_core_rise + 5);
                expected = landed ? new_value : (kind == 1 ? old_value : 32'h0);
                csr_read(addr, value);
                if (value !== expected) begin
                    fail($sformatf("after a %s reset %0d cycles into an access, register %h reads %h, expected %h (was %h, written %h, write %s)",
                        kinds[kind], offset_cycles, addr, value, expected, old_value, new_value,
                        !csr_taken[id % CSR_IDS] ? "never transferred"
                        : $sformatf("transferred at edge %0d, %s", csr_taken_at[id % CSR_IDS], core_edge_name(csr_taken_at[id % CSR_IDS]))));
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

        // Second insert of a key behind zero to three others
        for (int ahead = 0; ahead < 4; ahead++)
            release_behind_insert(ahead);

        // A release of bank 0 before a release of bank 1 in every cycle
        release_before_other_bank();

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

    // Four keys fill a set of bank 1, the key last, and seven records of other sets of
    // bank 1 follow it in partition 3, all with their installs held back. A second
    // record of the key then waits in flight behind lookups of bank 1 and behind ahead
    // inserts of other keys, while the eight releases fill the release queue. Cycles
    // without a lookup then offer the bank to the full queue, whose oldest release is
    // the key's. That release must still wait for the insert, which finds the set full
    // and counts overflow.
    task automatic release_behind_insert(int ahead);
        int index;
        int g;
        int t;
        int gens [11];
        int held [11];
        int i;
        int waited;
        bit written;
        longint last_beat;
        longint gap;
        longint install;
        logic [63:0] key;
        logic [63:0] other;
        logic [63:0] probe;

        note($sformatf("full release queue offered bank 1 ahead of a second insert of its oldest release's key, %0d other inserts ahead of it",
            ahead));
        index = 256 + urange(RNG_TEST, 0, 255);
        key = steer_key({rnd(RNG_TEST), rnd(RNG_TEST)}, 2'd3, index);
        b_latency_min[1] = 1500;
        b_latency_max[1] = 1500;

        // Fill the set, the key last, then queue seven records of other sets behind it
        for (int k = 0; k < 11; k++) begin
            if (k < 3)
                other = steer_key({rnd(RNG_TEST), rnd(RNG_TEST)}, 2'(k), index);
            else if (k == 3)
                other = key;
            else
                other = steer_key({rnd(RNG_TEST), rnd(RNG_TEST)}, 2'd3, 256 + (index + k - 2) % 256);
            gens[k] = queue_txn(SHAPE_SINGLE, CORRUPT_NONE, 0, 1, 1, 1, -1, 1'b1, other);
        end
        foreach (gens[k]) begin
            wait_model(gens[k], t);
            held[k] = txns[txn_index(t)].rec_base;
        end

        // Wait for the eleven home writes
        waited = 0;
        do begin
            cycles(1);
            waited++;
            written = 1'b1;
            foreach (held[k]) begin
                i = rec_index(held[k]);
                if (recs[i].home_parts == 0 || recs[i].home_next < recs[i].home_parts)
                    written = 1'b0;
            end
        end while (!written && waited < 2000);
        if (!written)
            fail("home writes of the eleven held records never arrived");

        // Look up another key of bank 1 in every cycle
        probe = steer_key({rnd(RNG_TEST), rnd(RNG_TEST)}, 2'd0, 256 + (index + 1) % 256);
        probe_add(probe, cycle + 1, NEVER, -1, 0);
        cycles(4);

        // Send the other inserts, then the key's second record
        for (int k = 0; k < ahead; k++)
            g = queue_txn(SHAPE_SINGLE, CORRUPT_NONE, 0, 1, 1, 1, -1, 1'b1,
                steer_key({rnd(RNG_TEST), rnd(RNG_TEST)}, 2'(k), 256 + (index + 9 + k) % 256));
        g = queue_txn(SHAPE_SINGLE, CORRUPT_NONE, 0, 1, 1, 1, -1, 1'b1, key);
        wait_model(g, t);
        last_beat = recs[rec_index(txns[txn_index(t)].rec_base)].hold_start;
        if (cycle >= last_beat + 3)
            fail($sformatf("bench saw the last beat at edge %0d too late to time the installs", last_beat));

        // Answer the key's install at m + 4 and the other seven at m + 5 to m + 11. The
        // key's release reaches the queue at m + 7 at the earliest, when lookups from m + 4
        // already answer blocked, so the insert is in flight by then.
        for (int k = 3; k < 11; k++)
            home_answer_at(held[k], last_beat + k);

        // Leave out one lookup for each waiting insert, the last at m + 16. The queue is
        // full from m + 14 at the earliest, and a free cycle before that lands the oldest
        // insert, so the key's insert still waits when the full queue first gets the bank.
        gap = last_beat + 16 - ahead;
        foreach (probe_key[k])
            if (probe_key[k] == probe && probe_rec[k] < 0 && probe_to[k] == NEVER)
                probe_to[k] = gap - 1;
        probe_add(probe, last_beat + 17, last_beat + 136, -1, 0);

        // Wait for the eight installs
        waited = 0;
        while (!recs[rec_index(held[10])].installed && waited < 200) begin
            cycles(1);
            waited++;
        end
        for (int k = 3; k < 11; k++)
            if (!recs[rec_index(held[k])].installed || recs[rec_index(held[k])].hold_release != last_beat + k + 1) begin
                fail($sformatf("install %0d of the eight answered at edge %0d, not at %0d", k - 3,
                    recs[rec_index(held[k])].installed ? recs[rec_index(held[k])].hold_release : -1, last_beat + k + 1));
                return;
            end
        install = recs[rec_index(held[3])].hold_release;
        note($sformatf("second record's last beat at edge %0d, installs answered at edges %0d to %0d, no lookup at edges %0d to %0d",
            last_beat, install, install + 7, gap, last_beat + 16));

        // Known blocked from install + 64 until the held installs answer
        overflow_known_from = install + 64;
        overflow_known_to = install + 200;
        while (cycle < install + 64)
            cycles(1);
        csr_expect(REG_OVERFLOW_COUNT, 32'h1);
        csr_expect(REG_STATUS, 32'h2, 32'h2);
        lookup_probe({rnd(RNG_TEST), rnd(RNG_TEST)}, 8);
        csr_sync();
        if (cycle >= overflow_known_to)
            fail("checks of the overflow outlasted their window");

        // Answer the held installs
        overflow_known_to = cycle;
        for (int k = 0; k < b_q[1].size(); k++)
            if (b_q[1][k].ready_at > cycle)
                b_q[1][k].ready_at = cycle;
        b_latency_min[1] = 2;
        b_latency_max[1] = 20;
        settle("release behind an insert");
        csr_expect(REG_OVERFLOW_COUNT, 32'h0);
        csr_expect(REG_STATUS, 32'h0, 32'h2);
        lookup_probe({rnd(RNG_TEST), rnd(RNG_TEST)}, 4);
    endtask

    // A key of bank 0 and 56 keys of distinct sets of bank 1, spread over the four
    // partitions, have their installs held back. With a lookup of the bank-0 key in
    // every cycle, its install is answered first and the 56 others in the 56 cycles
    // after it. Its release is the only one in the register and the queue when it is
    // queued, three cycles after its cause, and the lookups hold it there until it has
    // waited the limit of 16 cycles. From then on every other cycle has no lookup and
    // offers bank 0 to it, while a release of bank 1 queued after it can read in the
    // same cycle. By the specification ("Scoreboard"), when the oldest releases of
    // both banks can read in one cycle the one queued first reads, so the key's release
    // reads in the first cycle without a lookup. Its lookups answer clear from 22
    // cycles after the cause on seeds 1 to 8. A scoreboard that let the later releases
    // of bank 1 go first would hold the key blocked until the 56 had read, 62 cycles
    // after the cause on the same seeds. The case demands clear answers from 40 cycles
    // after the cause.
    localparam int OTHER_BANK_RELEASES = 56;
    localparam int OTHER_BANK_CLEAR_CYCLES = 40;

    task automatic release_before_other_bank();
        int index;
        int t;
        int i;
        int gens [OTHER_BANK_RELEASES + 1];
        int held [OTHER_BANK_RELEASES + 1];
        int waited;
        bit written;
        longint answer;
        longint install;
        longint clear_from;
        logic [63:0] key;
        logic [63:0] other;

        note($sformatf("a release of bank 0 held by lookups of its key, then a release of bank 1 in each of the %0d cycles after it",
            OTHER_BANK_RELEASES));
        index = urange(RNG_TEST, 0, 255);
        key = steer_key({rnd(RNG_TEST), rnd(RNG_TEST)}, 2'd0, index);
        b_latency_min[1] = 3000;
        b_latency_max[1] = 3000;

        gens[0] = queue_txn(SHAPE_SINGLE, CORRUPT_NONE, 0, 1, 1, 1, -1, 1'b1, key);
        for (int k = 1; k <= OTHER_BANK_RELEASES; k++) begin
            other = steer_key({rnd(RNG_TEST), rnd(RNG_TEST)}, 2'(k % 4), 256 + (index + k) % 256);
            gens[k] = queue_txn(SHAPE_SINGLE, CORRUPT_NONE, 0, 1, 1, 1, -1, 1'b1, other);
        end
        foreach (gens[k]) begin
            wait_model(gens[k], t);
            held[k] = txns[txn_index(t)].rec_base;
        end

        // Wait for every home write
        waited = 0;
        do begin
            cycles(1);
            waited++;
            written = 1'b1;
            foreach (held[k]) begin
                i = rec_index(held[k]);
                if (recs[i].home_parts == 0 || recs[i].home_next < recs[i].home_parts)
                    written = 1'b0;
            end
        end while (!written && waited < 2000);
        if (!written) begin
            fail("home writes of the held records never arrived");
            return;
        end

        // Look up the key in every cycle, then answer its install and the others one a cycle
        probe_add(key, cycle + 1, NEVER, -1, 0);
        cycles(8);
        answer = cycle + 4;
        foreach (held[k])
            home_answer_at(held[k], answer + k);

        // Clear from the cause + 40, sooner than the bench's general rule of 64 cycles, set
        // in the edge at which the model takes the key's install
        i = rec_index(held[0]);
        waited = 0;
        while (!recs[i].installed && waited < 100) begin
            cycles(1);
            waited++;
        end
        if (!recs[i].installed || recs[i].hold_release != answer + 1) begin
            fail($sformatf("the bank-0 key's install answered at edge %0d, not at %0d",
                recs[i].installed ? recs[i].hold_release : -1, answer + 1));
            return;
        end
        install = recs[i].hold_release;
        clear_from = install + OTHER_BANK_CLEAR_CYCLES;
        if (recs[i].hold_clear > clear_from)
            recs[i].hold_clear = clear_from;
        note($sformatf("bank-0 key %h installed at edge %0d, must answer clear from edge %0d", key, install, clear_from));

        waited = 0;
        while (!recs[rec_index(held[OTHER_BANK_RELEASES])].installed && waited < 200) begin
            cycles(1);
            waited++;
        end
        foreach (held[k])
            if (!recs[rec_index(held[k])].installed || recs[rec_index(held[k])].hold_release != answer + k + 1) begin
                fail($sformatf("install %0d of the %0d answered at edge %0d, not at %0d", k, OTHER_BANK_RELEASES + 1,
                    recs[rec_index(held[k])].installed ? recs[rec_index(held[k])].hold_release : -1, answer + k + 1));
                return;
            end
        note($sformatf("installs of bank 1 answered at edges %0d to %0d", install + 1, install + OTHER_BANK_RELEASES));
        foreach (probe_key[k])
            if (probe_key[k] == key && probe_rec[k] < 0 && probe_to[k] == NEVER)
                probe_to[k] = install + OTHER_BANK_RELEASES + 16;
        while (cycle < install + OTHER_BANK_RELEASES + 20)
            cycles(1);

        b_latency_min[1] = 2;
        b_latency_max[1] = 20;
        settle("release before the other bank's");
        lookup_probe({rnd(RNG_TEST), rnd(RNG_TEST)}, 4);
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
        split_records_in_every_slot();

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

    // Hold the completions back until all 64 slots are taken by transactions of one
    // record of five to eight beats, so that every slot has a record written in two
    // bursts and must pass the barrier one response for it before it can resolve
    task automatic split_records_in_every_slot();
        int gens [66];
        int t;
        int r;
        int waited;
        int logged;
        int slots;
        bit split_slot [64];

        note("66 transactions of one record of five to eight beats, completions held back");
        cpl_ready_pct = 0;
        foreach (gens[k])
            gens[k] = queue_txn(SHAPE_SINGLE, CORRUPT_NONE, 0, 1, 5, 8, -1, 1'b0, 64'h0);

        // Wait until the first 64 records have both log responses
        waited = 0;
        do begin
            cycles(1);
            waited++;
            logged = 0;
            for (int k = 0; k < 64; k++) begin
                t = model_txn(gens[k]);
                if (t >= 0 && txns[txn_index(t)].rec_n > 0 && recs[rec_index(txns[txn_index(t)].rec_base)].log_resp != 0)
                    logged++;
            end
        end while (logged < 64 && waited < 3000);

        // Count the slots that hold a record written in two bursts
        split_slot = '{default: 1'b0};
        slots = 0;
        foreach (gens[k]) begin
            t = model_txn(gens[k]);
            if (t < 0 || txns[txn_index(t)].slot < 0 || txns[txn_index(t)].rec_n == 0)
                continue;
            r = rec_index(txns[txn_index(t)].rec_base);
            if (recs[r].log_parts == 2 && !split_slot[txns[txn_index(t)].slot]) begin
                split_slot[txns[txn_index(t)].slot] = 1'b1;
                slots++;
            end
        end
        note($sformatf("%0d records logged in %0d cycles, %0d slots hold a record written in two bursts, %0d transactions open",
            logged, waited, slots, open_txns));
        if (slots != 64)
            fail($sformatf("records of five to eight beats reached %0d of the 64 slots", slots));
        csr_expect(REG_STATUS, 32'h4000, 32'h7F00);
        csr_sync();

        // Release the completions
        cpl_ready_pct = 100;
        settle("records of five to eight beats in every slot", 3000);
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
        bit drained;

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

        write_data_first(drained);
        if (drained)
            settle("W before AW");
    endtask

    // Edges at which home_awvalid and home_wvalid are first seen high, until W or 32 cycles after AW
    task automatic home_w_watch(int limit, output longint aw_at, output longint w_at);
        int waited;
        aw_at = -1;
        w_at = -1;
        waited = 0;
        while (w_at < 0 && waited < limit && !(aw_at >= 0 && cycle > aw_at + 32)) begin
            cycles(1);
            waited++;
            if (home_awvalid === 1'b1 && aw_at < 0)
                aw_at = cycle - 1;
            if (home_wvalid === 1'b1 && w_at < 0)
                w_at = cycle - 1;
        end
    endtask

    // A home slave that raises AWREADY only in the cycle after it has seen WVALID, and
    // WREADY once that AW is taken. AXI4 lets a slave wait for WVALID before AWREADY, so
    // the master must not wait for AWREADY before it raises WVALID.
    task automatic write_data_first(output bit ok);
        int g;
        int t;
        int r;
        int waited;
        longint aw_at;
        longint w_at;

        ok = 1'b0;
        note("home slave that takes AW only after it has seen W, one record of one beat");
        set_slaves(100, 0, 10, 0);
        for (int m = 0; m < 2; m++)
            exokay_pct[m] = 0;
        cpl_ready_pct = 100;
        ing_gap_pct = 0;
        lkp_rate = 0;
        home_cross_pct = 0;
        w_first[1] = 1'b1;
        g = queue_txn(SHAPE_SINGLE, CORRUPT_NONE, 0, 1, 1, 1, -1, 1'b0, 64'h0);
        wait_model(g, t);

        // W must rise without waiting for AWREADY
        home_w_watch(2000, aw_at, w_at);
        if (w_at < 0) begin
            if (aw_at < 0)
                fail("no home write offered within 2000 cycles of the record's first beat");
            else
                fail($sformatf("home_wvalid still low 32 cycles after home_awvalid rose at edge %0d, with the slave holding AWREADY low until it sees WVALID",
                    aw_at));
            return;
        end
        note($sformatf("home_wvalid rose at edge %0d, home_awvalid at edge %0d", w_at, aw_at));

        // Record installed, completion taken
        wait_cpl(t, 2000);
        r = rec_index(txns[txn_index(t)].rec_base);
        waited = 0;
        while (!recs[r].installed && waited < 500) begin
            cycles(1);
            waited++;
        end
        if (!recs[r].installed) begin
            fail("record never installed at its home behind a slave that takes W before AW");
            return;
        end

        // Both masters against such slaves, with records split at 4 KB
        note("log and home slaves that take AW only after W, 12 transactions");
        w_first[0] = 1'b1;
        home_cross_pct = 50;
        auto_shape = SHAPE_RANDOM;
        auto_budget = 12;
        wait_budget(20000);
        ok = 1'b1;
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

        // Fail a single burst, a first half alone and a second half alone
        note("error response to one burst of a record's log write: single, first half, second half");
        g = queue_txn(SHAPE_RANDOM, CORRUPT_NONE, 0, 3, 1, 4, -1, 1'b0, 64'h0);
        gtx_error_log[g % TXNS] = 1;
        for (int half = 0; half < 2; half++) begin
            g = queue_txn(SHAPE_RANDOM, CORRUPT_NONE, 0, 3, 5, 8, -1, 1'b0, 64'h0);
            gtx_error_log[g % TXNS] = 1;
            gtx_error_log_half[g % TXNS] = half;
        end
        settle("log burst errors");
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
        note($sformatf("log error responses injected: %0d on single bursts, %0d on first halves, %0d on second halves",
            log_errors_single, log_errors_first, log_errors_second));
        if (log_errors_single == 0 || log_errors_first == 0 || log_errors_second == 0)
            fail("the run did not fail a single burst, a first half and a second half of a record's log write");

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

    //------------------------------------------------------------------
    // Ring 0 full behind held log responses
    //------------------------------------------------------------------

    task automatic test_full_ring();
        int gens [34];
        int t;
        int done;
        int beats;
        int idle;
        int last_count;
        int bound;
        longint release_edge;

        watchdog_cycles = 12000;
        power_up(1'b1);
        set_slaves(100, 0, 0, 0);
        cpl_ready_pct = 100;
        ing_gap_pct = 0;
        lkp_rate = 0;
        key_partition_fixed = 0;
        hold_log_records = 1'b1;

        // 31 records of eight beats and one of one beat fill ring 0 to 249 beats
        note("34 one-record transactions into partition 0, log responses of records held");
        for (int i = 0; i < 31; i++)
            gens[i] = queue_txn(SHAPE_SINGLE, CORRUPT_NONE, 0, 1, 8, 8, -1, 1'b0, 64'h0);
        gens[31] = queue_txn(SHAPE_SINGLE, CORRUPT_NONE, 0, 1, 1, 1, -1, 1'b0, 64'h0);
        gens[32] = queue_txn(SHAPE_SINGLE, CORRUPT_NONE, 0, 1, 8, 8, -1, 1'b0, 64'h0);
        gens[33] = queue_txn(SHAPE_SINGLE, CORRUPT_NONE, 0, 1, 2, 2, -1, 1'b0, 64'h0);
        beats = 31 * 8 + 1 + 8 + 2;

        // Wait until ingest has taken every beat or has stopped taking them
        idle = 0;
        last_count = acc_count;
        while ((txn_requests.size() > 0 || tx_q.size() > 0) && idle < 200) begin
            cycles(1);
            idle = (acc_count == last_count) ? idle + 1 : 0;
            last_count = acc_count;
        end
        note($sformatf("ingest took %0d of %0d beats, %0d log record bursts complete (%0d records in two halves), %0d log W beats",
            acc_count, beats, bursts_done[0], split_records, beats_taken[0]));

        // Release the held responses 400 cycles later, then answer at once
        cycles(400);
        hold_log_records = 1'b0;
        for (int k = 0; k < b_q[0].size(); k++)
            if (b_q[0][k].ready_at == NEVER)
                b_q[0][k].ready_at = cycle;
        release_edge = cycle;

        // Ring 0 gives apply one read in three cycles, so the 259 beats need 777 cycles of
        // reads; one more turn for each of the 34 records makes 879, and the bound is twice that.
        bound = 2 * (3 * beats + 3 * 34);
        done = 0;
        while (done < 34 && cycle < release_edge + bound) begin
            cycles(1);
            done = 0;
            foreach (gens[k]) begin
                t = model_txn(gens[k]);
                if (t >= 0 && txns[txn_index(t)].cpl_done)
                    done++;
            end
        end
        if (done < 34) begin
            fail($sformatf("%0d of 34 transactions completed within %0d cycles of the release of held responses (%0d of %0d beats taken, %0d log W beats, %0d log bursts complete)",
                done, bound, acc_count, beats, beats_taken[0], bursts_done[0]));
            return;
        end
        note($sformatf("every transaction completed %0d cycles after the release", cycle - release_edge));
        key_partition_fixed = -1;
        settle("full ring");
    endtask

    //------------------------------------------------------------------
    // Ingest rate of one-beat records over four partitions
    //------------------------------------------------------------------

    task automatic test_ingest_rate();
        int first;
        int last;
        int home_start;
        longint start_edge;
        real figure;
        real installed;
        int warmup;
        int window;

        if (!$value$plusargs("warmup=%d", warmup))
            warmup = 1000;
        if (!$value$plusargs("window=%d", window))
            window = 4000;
        watchdog_cycles = warmup + window + 10000;
        power_up(1'b1);
        set_slaves(100, 0, 0, 0);
        cpl_ready_pct = 100;
        ing_gap_pct = 0;
        lkp_rate = 0;
        auto_shape = SHAPE_SPREAD;
        note("transactions of eight one-beat records, record i in partition i mod 4, responses at once");
        cycles(warmup);

        // Measure from the first beat of one transaction to the first beat of a later one
        first = txn_count;
        while (txn_count <= first)
            cycles(1);
        start_edge = cycle;
        home_start = beats_taken[1];
        while (cycle < start_edge + window)
            cycles(1);
        installed = real'(beats_taken[1] - home_start) * 1000.0 / real'(cycle - start_edge);
        last = txn_count;
        while (txn_count <= last)
            cycles(1);
        auto_shape = SHAPE_NONE;
        first = txn_index(first);
        last = txn_index(last);
        figure = real'(recs[rec_index(txns[last].rec_base)].first - recs[rec_index(txns[first].rec_base)].first) * 1000.0
            / real'(txns[last].first_edge - txns[first].first_edge);
        note($sformatf("%0d ingest beats in %0d cycles: %0.1f beats per 1000 cycles, %0.1f expected with one marker beat for every eight records",
            recs[rec_index(txns[last].rec_base)].first - recs[rec_index(txns[first].rec_base)].first,
            txns[last].first_edge - txns[first].first_edge, figure, 8000.0 / 9.0));
        if (figure < 880.0)
            fail($sformatf("one-beat records enter at %0.1f beats per 1000 cycles, below 880 (99%% of 888.9)", figure));

        // Ingest can run ahead while the rings fill, so the home port must keep up over the same window
        note($sformatf("%0.1f home beats per 1000 cycles", installed));
        if (installed < 880.0)
            fail($sformatf("one-beat records are installed at %0.1f beats per 1000 cycles, below 880 (99%% of 888.9)", installed));
        settle("ingest rate");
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
            "full_ring": test_full_ring();
            "ingest_rate": test_ingest_rate();
            default: fail($sformatf("no run named %s", test_name));
        endcase
    endtask
