// Log commit engine testbench

`timescale 1ns / 1ps

module lce_tb;

    // Table sizes and codes
    localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
    localparam int BEATS = 65536;
    localparam int RECORDS = 16384;
    localparam int TXNS = 16384;
    localparam int CSR_IDS = 4096;
    // Scan chains of the block as built (interface, parameters)
    localparam int SCAN_CHAINS = 110;

    localparam int CLEAR = 0;
    localparam int BLOCKED = 1;
    localparam int EITHER = 2;

    localparam logic [5:0] ERR_INGEST_CRC = 6'b000001;
    localparam logic [5:0] ERR_INGEST_FORMAT = 6'b000010;
    localparam logic [5:0] ERR_LOG_WRITE = 6'b000100;
    localparam logic [5:0] ERR_MARKER_WRITE = 6'b001000;
    localparam logic [5:0] ERR_HOME_WRITE = 6'b010000;
    localparam logic [5:0] ERR_APPLY_CRC = 6'b100000;

    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_CONTROL = 12'h004;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam logic [11:0] REG_ERROR = 12'h00C;
    localparam logic [11:0] REG_LOG_BASE_LO = 12'h010;
    localparam logic [11:0] REG_LOG_BASE_HI = 12'h014;
    localparam logic [11:0] REG_MARKER_BASE_LO = 12'h018;
    localparam logic [11:0] REG_MARKER_BASE_HI = 12'h01C;
    localparam logic [11:0] REG_COMMITTED = 12'h020;
    localparam logic [11:0] REG_ABORTED = 12'h024;
    localparam logic [11:0] REG_OVERFLOW_COUNT = 12'h028;
    localparam logic [11:0] REG_INGEST_BEATS = 12'h02C;

    localparam logic [1:0] RESP_OKAY = 2'd0;
    localparam logic [1:0] RESP_EXOKAY = 2'd1;
    localparam logic [1:0] RESP_SLVERR = 2'd2;
    localparam logic [1:0] RESP_DECERR = 2'd3;

    localparam int CORRUPT_NONE = 0;
    localparam int CORRUPT_PAYLOAD = 1;
    localparam int CORRUPT_HEADER = 2;
    localparam int CORRUPT_LENGTH = 3;
    localparam int CORRUPT_FIRST = 4;
    localparam int CORRUPT_LAST_EARLY = 5;
    localparam int CORRUPT_LAST_MISSING = 6;
    localparam int CORRUPT_TLAST_EARLY = 7;
    localparam int CORRUPT_TLAST_MISSING = 8;
    localparam int CORRUPT_TAG = 9;
    localparam int CORRUPT_TOO_MANY = 10;
    localparam int CORRUPT_FIRST_TAG = 11;
    localparam int CORRUPT_KINDS = 12;

    localparam int SHAPE_NONE = 0;
    localparam int SHAPE_WORKLOAD = 1;
    localparam int SHAPE_RANDOM = 2;
    localparam int SHAPE_SMALL = 3;
    localparam int SHAPE_LONG = 4;
    localparam int SHAPE_SINGLE = 5;
    localparam int SHAPE_TINY = 6;
    localparam int SHAPE_SPREAD = 7;

    localparam int BURST_NONE = 0;
    localparam int BURST_RECORD = 1;
    localparam int BURST_MARKER = 2;
    localparam int BURST_HOME = 3;
    localparam int BURST_STRAY = 4;

    // Clocks and resets
    logic core_clk = 1'b0;
    logic cfg_clk = 1'b0;
    logic dma_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic cfg_rst_n = 1'b0;
    logic dma_rst_n = 1'b0;

    real period_ns = 0.851;
    real core_high_ns = 0.426;
    real core_low_ns = 0.425;

    // Bench-driven port registers
    logic ing_tvalid_q = 1'b0;
    logic [511:0] ing_tdata_q = '0;
    logic ing_tlast_q = 1'b0;
    logic cpl_ready_q = 1'b0;
    logic lkp_valid_q = 1'b0;
    logic [63:0] lkp_key_q = '0;
    logic awready_q [2];
    logic wready_q [2];
    logic bvalid_q [2];
    logic [6:0] bid_q [2];
    logic [1:0] bresp_q [2];
    logic csr_awvalid_q = 1'b0;
    logic [11:0] csr_awaddr_q = '0;
    logic csr_wvalid_q = 1'b0;
    logic [31:0] csr_wdata_q = '0;
    logic [3:0] csr_wstrb_q = '0;
    logic csr_bready_q = 1'b0;
    logic csr_arvalid_q = 1'b0;
    logic [11:0] csr_araddr_q = '0;
    logic csr_rready_q = 1'b0;
    logic [575:0] pt_in_q = '0;
    bit held_on = 1'b0;

    // Design ports
    wire [SCAN_CHAINS-1:0] scan_out;
    wire ing_tready;
    wire cpl_valid;
    wire [15:0] cpl_tag;
    wire [1:0] cpl_status;
    wire lkp_ready;
    wire lkp_rsp_valid;
    wire lkp_rsp_blocked;
    wire log_awvalid;
    wire [6:0] log_awid;
    wire [47:0] log_awaddr;
    wire [7:0] log_awlen;
    wire log_wvalid;
    wire [511:0] log_wdata;
    wire log_wlast;
    wire log_bready;
    wire home_awvalid;
    wire [6:0] home_awid;
    wire [47:0] home_awaddr;
    wire [7:0] home_awlen;
    wire home_wvalid;
    wire [511:0] home_wdata;
    wire home_wlast;
    wire home_bready;
    wire csr_awready;
    wire csr_wready;
    wire csr_bvalid;
    wire [1:0] csr_bresp;
    wire csr_arready;
    wire csr_rvalid;
    wire [31:0] csr_rdata;
    wire [1:0] csr_rresp;
    wire [575:0] pt_out;

    // Reset the transport, the completion consumer and both AXI4 slaves with core_rst_n
    wire ing_tvalid = ing_tvalid_q & core_rst_n;
    wire cpl_ready = cpl_ready_q & core_rst_n;
    wire log_awready = awready_q[0] & core_rst_n;
    wire log_wready = wready_q[0] & core_rst_n;
    wire log_bvalid = bvalid_q[0] & core_rst_n;
    wire home_awready = awready_q[1] & core_rst_n;
    wire home_wready = wready_q[1] & core_rst_n;
    wire home_bvalid = bvalid_q[1] & core_rst_n;

    // Reset the register master with cfg_rst_n, unless it holds its accesses through the reset
    wire csr_awvalid = csr_awvalid_q & (cfg_rst_n | held_on);
    wire csr_wvalid = csr_wvalid_q & (cfg_rst_n | held_on);
    wire csr_arvalid = csr_arvalid_q & (cfg_rst_n | held_on);
    wire csr_bready = csr_bready_q & (cfg_rst_n | held_on);
    wire csr_rready = csr_rready_q & (cfg_rst_n | held_on);

    lce dut (
        .core_clk       (core_clk),
        .cfg_clk        (cfg_clk),
        .dma_clk        (dma_clk),
        .core_rst_n     (core_rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .dma_rst_n      (dma_rst_n),
        .scan_en        (1'b0),
        .scan_in        ({SCAN_CHAINS{1'b0}}),
        .scan_out       (scan_out),
        .ing_tvalid     (ing_tvalid),
        .ing_tready     (ing_tready),
        .ing_tdata      (ing_tdata_q),
        .ing_tlast      (ing_tlast_q),
        .cpl_valid      (cpl_valid),
        .cpl_ready      (cpl_ready),
        .cpl_tag        (cpl_tag),
        .cpl_status     (cpl_status),
        .lkp_valid      (lkp_valid_q),
        .lkp_ready      (lkp_ready),
        .lkp_key        (lkp_key_q),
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
        .log_bid        (bid_q[0]),
        .log_bresp      (bresp_q[0]),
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
        .home_bid       (bid_q[1]),
        .home_bresp     (bresp_q[1]),
        .csr_awvalid    (csr_awvalid),
        .csr_awready    (csr_awready),
        .csr_awaddr     (csr_awaddr_q),
        .csr_wvalid     (csr_wvalid),
        .csr_wready     (csr_wready),
        .csr_wdata      (csr_wdata_q),
        .csr_wstrb      (csr_wstrb_q),
        .csr_bvalid     (csr_bvalid),
        .csr_bready     (csr_bready),
        .csr_bresp      (csr_bresp),
        .csr_arvalid    (csr_arvalid),
        .csr_arready    (csr_arready),
        .csr_araddr     (csr_araddr_q),
        .csr_rvalid     (csr_rvalid),
        .csr_rready     (csr_rready),
        .csr_rdata      (csr_rdata),
        .csr_rresp      (csr_rresp),
        .pt_in          (pt_in_q),
        .pt_out         (pt_out)
    );

    // Run state
    string test_name = "workload";
    int seed = 1;
    int errors = 0;
    int error_limit = 25;
    bit finished = 1'b0;
    longint cycle = 0;
    longint watchdog_cycles = 200000;

    // Report a mismatch and stop once there are too many
    function automatic void fail(string message);
        errors++;
        $display("ERROR %0t edge %0d: %s", $realtime, cycle, message);
        if (errors >= error_limit && !finished) begin
            finished = 1'b1;
            latency_report();
            $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
            $error("bench stopped after %0d errors", errors);
            $finish;
        end
    endfunction

    // Wrong addresses repeat for every later write, so only the first few are printed
    int address_errors = 0;

    function automatic void address_fail(string message);
        address_errors++;
        if (address_errors <= 3)
            fail(message);
        else
            errors++;
    endfunction

    function automatic void note(string message);
        $display("[%0d] %s: %s", cycle, test_name, message);
    endfunction

    // Random numbers, one stream for each process so that a run repeats in every simulator
    longint unsigned rng_state [8];

    function automatic logic [31:0] rnd(int stream);
        longint unsigned x;
        x = rng_state[stream];
        x = x ^ (x << 13);
        x = x ^ (x >> 7);
        x = x ^ (x << 17);
        rng_state[stream] = x;
        return x[63:32] ^ x[31:0];
    endfunction

    function automatic int urange(int stream, int low, int high);
        if (high <= low)
            return low;
        return low + int'(rnd(stream) % (high - low + 1));
    endfunction

    function automatic bit chance(int stream, int percent);
        return int'(rnd(stream) % 100) < percent;
    endfunction

    function automatic logic [511:0] random_beat(int stream);
        logic [511:0] beat;
        for (int i = 0; i < 16; i++)
            beat[32*i +: 32] = rnd(stream);
        return beat;
    endfunction

    localparam int RNG_GEN = 0;
    localparam int RNG_PORT = 1;
    localparam int RNG_SLAVE = 2;
    localparam int RNG_LOOKUP = 3;
    localparam int RNG_CSR = 4;
    localparam int RNG_PT = 5;
    localparam int RNG_TEST = 6;

    // CRC-32C, reflected, polynomial 0x82F63B78
    logic [31:0] crc_table [256];

    initial begin
        for (int i = 0; i < 256; i++) begin
            logic [31:0] value;
            value = 32'(i);
            for (int k = 0; k < 8; k++)
                value = value[0] ? ((value >> 1) ^ 32'h82F6_3B78) : (value >> 1);
            crc_table[i] = value;
        end
    end

    function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
        return (crc >> 8) ^ crc_table[crc[7:0] ^ data];
    endfunction

    function automatic logic [31:0] crc_beat(logic [31:0] crc, logic [511:0] beat);
        for (int i = 0; i < 64; i++)
            crc = crc_byte(crc, beat[8*i +: 8]);
        return crc;
    endfunction

    // Key hash
    function automatic logic [31:0] key_fold(logic [63:0] key);
        return key[31:0] ^ key[63:32];
    endfunction

    function automatic logic [1:0] key_partition(logic [63:0] key);
        logic [31:0] f;
        f = key_fold(key);
        return f[1:0] ^ f[9:8] ^ f[17:16] ^ f[25:24];
    endfunction

    function automatic logic [8:0] key_index(logic [63:0] key);
        logic [31:0] f;
        f = key_fold(key);
        return f[10:2] ^ f[19:11] ^ f[28:20] ^ {6'b0, f[31:29]};
    endfunction

    function automatic logic [31:0] key_tag(logic [63:0] key);
        return {key[47:32] ^ key[15:0], key[63:48] ^ key[31:16]} ^ 32'h9E37_79B9;
    endfunction

    // Bank, set and partial tag together
    function automatic logic [40:0] key_triple(logic [63:0] key);
        return {key_index(key), key_tag(key)};
    endfunction

    // Steer a random key to a partition and, unless index is negative, to a bank and set
    function automatic logic [63:0] steer_key(logic [63:0] key, logic [1:0] partition, int index);
        logic [8:0] delta;
        if (index >= 0) begin
            delta = key_index(key) ^ 9'(index);
            key[10:2] = key[10:2] ^ delta;
        end
        key[1:0] = key[1:0] ^ key_partition(key) ^ partition;
        return key;
    endfunction

    // Another key with the same bank, set and partial tag
    function automatic logic [63:0] alias_key(logic [63:0] key, logic [31:0] other);
        return key ^ {other, other};
    endfunction

    //------------------------------------------------------------------
    // Run configuration
    //------------------------------------------------------------------

    int ing_gap_pct = 0;
    int cpl_ready_pct = 100;
    int lkp_rate = 0;
    int lkp_bank = -1;
    bit lkp_hold_in_reset = 1'b1;
    bit probe_records = 1'b0;
    int aw_ready_pct [2];
    int w_ready_pct [2];
    int b_latency_min [2];
    int b_latency_max [2];
    int b_reorder_pct [2];
    int exokay_pct [2];
    int stray_pct [2];
    int stray_error_pct = 50;
    int error_pct_record = 0;
    int error_pct_marker = 0;
    int error_pct_home = 0;
    int auto_shape = SHAPE_NONE;
    int auto_budget = -1;
    int auto_corrupt_pct = 0;
    int key_bank = -1;
    int key_set_count = 0;
    int key_set_list [64];
    int key_partition_fixed = -1;
    int home_cross_pct = 10;
    bit hold_log_records = 1'b0;
    bit w_first [2];

    //------------------------------------------------------------------
    // Transaction generator
    //------------------------------------------------------------------

    logic [511:0] gen_data [BEATS];
    bit gen_last [BEATS];
    int gen_txn_of [BEATS];
    int gen_epoch [BEATS];
    int gen_next = 0;
    int tx_q [$];
    int epoch = 0;
    int tag_counter = 0;

    int gtx_count = 0;
    int gtx_error_log [TXNS];
    int gtx_error_log_half [TXNS];
    bit gtx_error_marker [TXNS];
    int gtx_error_home [TXNS];
    int gtx_late [TXNS];
    bit gtx_apply_fail [TXNS];

    int spec_records = 1;
    int spec_beats [10];
    logic [63:0] spec_key [10];
    logic [63:0] spec_home [10];

    function automatic logic [63:0] pick_key(int partition);
        logic [63:0] key;
        int index;
        key = {rnd(RNG_GEN), rnd(RNG_GEN)};
        index = -1;
        if (key_set_count > 0)
            index = key_set_list[urange(RNG_GEN, 0, key_set_count - 1)];
        else if (key_bank >= 0)
            index = key_bank * 256 + urange(RNG_GEN, 0, 255);
        if (partition < 0)
            partition = (key_partition_fixed >= 0) ? key_partition_fixed : urange(RNG_GEN, 0, 3);
        return steer_key(key, 2'(partition), index);
    endfunction

    // Home address, with bits 5:0 and 63:48 filled with noise that the engine ignores
    function automatic logic [63:0] pick_home(int beats);
        logic [63:0] home;
        int room;
        home = {rnd(RNG_GEN), rnd(RNG_GEN)};
        if (beats > 1 && chance(RNG_GEN, home_cross_pct)) begin
            room = urange(RNG_GEN, 1, beats - 1);
            home[11:6] = 6'(64 - room);
        end
        return home;
    endfunction

    function automatic void spec_shape(int shape);
        case (shape)
            SHAPE_WORKLOAD: spec_records = 4;
            SHAPE_RANDOM: spec_records = urange(RNG_GEN, 1, 8);
            SHAPE_SMALL: spec_records = urange(RNG_GEN, 1, 3);
            SHAPE_LONG: spec_records = urange(RNG_GEN, 1, 3);
            SHAPE_TINY: spec_records = 1;
            SHAPE_SPREAD: spec_records = 8;
            default: spec_records = 1;
        endcase
        for (int r = 0; r < spec_records; r++) begin
            case (shape)
                SHAPE_WORKLOAD: spec_beats[r] = 4;
                SHAPE_RANDOM: spec_beats[r] = urange(RNG_GEN, 1, 8);
                SHAPE_SMALL: spec_beats[r] = urange(RNG_GEN, 1, 4);
                SHAPE_LONG: spec_beats[r] = 8;
                SHAPE_TINY: spec_beats[r] = 1;
                SHAPE_SPREAD: spec_beats[r] = 1;
                default: spec_beats[r] = urange(RNG_GEN, 1, 4);
            endcase
            // Spread records take banks in turn, since their inserts and releases fill 16 of every 18 bank cycles
            if (shape == SHAPE_SPREAD)
                spec_key[r] = steer_key({rnd(RNG_GEN), rnd(RNG_GEN)}, 2'(r % 4), (r / 4 % 2) * 256 + urange(RNG_GEN, 0, 255));
            else
                spec_key[r] = pick_key(shape == SHAPE_WORKLOAD ? r : -1);
            spec_home[r] = pick_home(spec_beats[r]);
        end
    endfunction

    function automatic logic [15:0] next_tag();
        tag_counter = (tag_counter + 1) & 32'h7FFF;
        return 16'(tag_counter);
    endfunction

    function automatic void push_beat(logic [511:0] data, bit last, int g);
        int slot;
        slot = gen_next % BEATS;
        gen_data[slot] = data;
        gen_last[slot] = last;
        gen_txn_of[slot] = g;
        gen_epoch[slot] = epoch;
        tx_q.push_back(gen_next);
        gen_next++;
    endfunction

    function automatic logic [31:0] record_crc(logic [511:0] beats [8], int count);
        logic [31:0] crc;
        logic [511:0] beat;
        crc = 32'hFFFF_FFFF;
        for (int b = 0; b < count; b++) begin
            beat = beats[b];
            if (b == 0)
                beat[63:32] = 32'h0;
            crc = crc_beat(crc, beat);
        end
        return ~crc;
    endfunction

    // Build the transaction in spec_* and queue its beats, with at most one fault
    function automatic void emit_txn(int g, int corrupt, int corrupt_record);
        logic [15:0] tag;
        logic [511:0] beats [8];
        logic [511:0] header;
        int total;
        int cut_at;
        int index;
        int bit_index;
        int count;

        tag = next_tag();

        if (corrupt == CORRUPT_TOO_MANY) begin
            while (spec_records < 9) begin
                spec_beats[spec_records] = urange(RNG_GEN, 1, 2);
                spec_key[spec_records] = pick_key(-1);
                spec_home[spec_records] = pick_home(spec_beats[spec_records]);
                spec_records++;
            end
        end
        if (corrupt == CORRUPT_LAST_EARLY && spec_records < 2)
            corrupt = CORRUPT_LAST_MISSING;
        if ((corrupt == CORRUPT_TAG || corrupt == CORRUPT_FIRST) && spec_records < 2 && corrupt_record > 0)
            corrupt_record = 0;
        if (corrupt_record >= spec_records)
            corrupt_record = spec_records - 1;
        if (corrupt == CORRUPT_TAG && corrupt_record == 0)
            corrupt_record = spec_records - 1;
        if (corrupt == CORRUPT_TAG && spec_records < 2)
            corrupt = CORRUPT_FIRST_TAG;
        if (corrupt == CORRUPT_LAST_EARLY && corrupt_record >= spec_records - 1)
            corrupt_record = spec_records - 2;
        if (corrupt == CORRUPT_FIRST_TAG)
            corrupt_record = 0;

        total = 0;
        for (int r = 0; r < spec_records; r++)
            total += spec_beats[r];
        cut_at = -1;
        if (corrupt == CORRUPT_TLAST_EARLY)
            cut_at = (total > 1) ? urange(RNG_GEN, 0, total - 2) : -1;
        if (corrupt == CORRUPT_TLAST_EARLY && cut_at < 0)
            corrupt = CORRUPT_PAYLOAD;

        count = 0;
        for (int r = 0; r < spec_records; r++) begin
            for (int b = 0; b < spec_beats[r]; b++)
                beats[b] = random_beat(RNG_GEN);
            header = beats[0];
            header[15:0] = tag;
            header[16] = (r == 0);
            header[17] = (r == spec_records - 1);
            header[20:18] = 3'(spec_beats[r] - 1);
            header[31:21] = 11'h0;
            header[127:64] = spec_key[r];
            header[191:128] = spec_home[r];

            // Apply faults that the CRC covers
            if (r == corrupt_record) begin
                case (corrupt)
                    CORRUPT_FIRST: header[16] = ~header[16];
                    CORRUPT_LAST_EARLY: header[17] = 1'b1;
                    CORRUPT_TAG: header[15:0] = header[15:0] ^ 16'h4000;
                    default: ;
                endcase
            end
            if (corrupt == CORRUPT_LAST_MISSING && r == spec_records - 1)
                header[17] = 1'b0;
            beats[0] = header;
            beats[0][63:32] = record_crc(beats, spec_beats[r]);

            // Apply faults that break the CRC
            if (r == corrupt_record) begin
                case (corrupt)
                    CORRUPT_PAYLOAD: begin
                        index = urange(RNG_GEN, 0, spec_beats[r] - 1);
                        bit_index = (index == 0) ? urange(RNG_GEN, 192, 511) : urange(RNG_GEN, 0, 511);
                        beats[index][bit_index] = ~beats[index][bit_index];
                    end
                    CORRUPT_HEADER: begin
                        bit_index = urange(RNG_GEN, 21, 191);
                        beats[0][bit_index] = ~beats[0][bit_index];
                    end
                    CORRUPT_LENGTH: begin
                        bit_index = urange(RNG_GEN, 18, 20);
                        beats[0][bit_index] = ~beats[0][bit_index];
                    end
                    CORRUPT_FIRST_TAG: if (r == 0) beats[0][15] = ~beats[0][15];
                    default: ;
                endcase
            end

            for (int b = 0; b < spec_beats[r]; b++) begin
                bit last;
                last = (r == spec_records - 1) && (b == spec_beats[r] - 1);
                if (corrupt == CORRUPT_TLAST_MISSING)
                    last = 1'b0;
                if (count == cut_at)
                    last = 1'b1;
                if (cut_at < 0 || count <= cut_at)
                    push_beat(beats[b], last, g);
                count++;
            end
        end
    endfunction

    function automatic int new_gen(int corrupt);
        int g;
        g = gtx_count++;
        gtx_error_log[g % TXNS] = -1;
        gtx_error_log_half[g % TXNS] = 0;
        gtx_error_marker[g % TXNS] = 1'b0;
        gtx_error_home[g % TXNS] = -1;
        gtx_late[g % TXNS] = 0;
        gtx_apply_fail[g % TXNS] = 1'b0;
        return g;
    endfunction

    // Transactions asked for by the test sequence, built by the core process at its next edge
    typedef struct packed {
        int g;
        int shape;
        int corrupt;
        int corrupt_record;
        int records;
        int beats_min;
        int beats_max;
        int index;
        bit key_given;
        logic [63:0] key;
    } txn_request_t;

    txn_request_t txn_requests [$];

    function automatic int queue_txn(int shape, int corrupt, int corrupt_record, int records, int beats_min, int beats_max,
            int index, bit key_given, logic [63:0] key);
        txn_request_t request;
        request.g = new_gen(corrupt);
        request.shape = shape;
        request.corrupt = corrupt;
        request.corrupt_record = corrupt_record;
        request.records = records;
        request.beats_min = beats_min;
        request.beats_max = beats_max;
        request.index = index;
        request.key_given = key_given;
        request.key = key;
        txn_requests.push_back(request);
        return request.g;
    endfunction

    function automatic int send_shape(int shape, int corrupt, int corrupt_record);
        return queue_txn(shape, corrupt, corrupt_record, 0, 0, 0, -1, 1'b0, 64'h0);
    endfunction

    function automatic void build_request(txn_request_t request);
        spec_shape(request.shape);
        if (request.records > 0) begin
            while (spec_records < request.records) begin
                spec_beats[spec_records] = urange(RNG_GEN, 1, 8);
                spec_key[spec_records] = pick_key(-1);
                spec_records++;
            end
            spec_records = request.records;
        end
        for (int r = 0; r < spec_records; r++) begin
            if (request.beats_max > 0)
                spec_beats[r] = urange(RNG_GEN, request.beats_min, request.beats_max);
            if (request.index >= 0)
                spec_key[r] = steer_key({rnd(RNG_GEN), rnd(RNG_GEN)}, 2'(r), request.index);
            spec_home[r] = pick_home(spec_beats[r]);
        end
        if (request.key_given)
            spec_key[0] = request.key;
        emit_txn(request.g, request.corrupt, request.corrupt_record);
    endfunction

    //------------------------------------------------------------------
    // Reference model: transactions and records as the engine must see them
    //------------------------------------------------------------------

    typedef struct packed {
        int gen;
        logic [15:0] tag;
        longint first_edge;
        bit closed;
        longint close_edge;
        bit failed;
        longint fail_edge;
        int rec_base;
        int rec_n;
        int appended;
        int slot;
        int log_matched;
        int log_out;
        bit log_error;
        bit log_error_owed;
        longint log_last_edge;
        int marker;
        longint marker_edge;
        bit cpl_done;
        longint cpl_edge;
        bit dead;
        int home_left;
    } txn_t;

    typedef struct packed {
        int txn;
        int first;
        int count;
        int header_beats;
        bit ended;
        bit crc_ok;
        logic [1:0] part;
        logic [63:0] key;
        logic [47:0] home;
        logic [40:0] triple;
        int inserted;
        longint hold_start;
        longint hold_block;
        longint hold_release;
        longint hold_clear;
        bit logged;
        int log_resp;
        int log_parts;
        int log_answered;
        bit log_failed;
        int home_parts;
        int home_next;
        int home_resp;
        bit home_error;
        bit installed;
        bit apply_fail;
        bit dead;
    } rec_t;

    txn_t txns [TXNS];
    rec_t recs [RECORDS];
    int txn_count = 0;
    int rec_count = 0;
    int txn_floor = 0;
    int tag_map [int];
    int open_txns = 0;
    int open_peak = 0;
    int home_owed = 0;

    // Accepted beats
    logic [511:0] acc_data [BEATS];
    int acc_count = 0;

    // Ingest parse state
    bit im_in_txn = 1'b0;
    bit im_discard = 1'b0;
    bit im_header = 1'b0;
    int im_txn = 0;
    int im_rec = 0;
    int im_left = 0;
    int im_records = 0;
    logic [31:0] im_crc = '0;

    // Log and apply order per partition
    int log_expect [4][$];
    int apply_q [4][$];
    int log_seq [4];
    int half_record [4];
    logic [47:0] half_address [4];
    int marker_seq = 0;
    int slot_owner [64];
    int part_records [4];
    int part_beats [4];

    // Counters since the last core reset
    int unsigned count_committed = 0;
    int unsigned count_aborted = 0;
    int unsigned count_beats = 0;
    int unsigned committed_history [16];
    int unsigned aborted_history [16];
    int unsigned beats_history [16];
    int completions = 0;

    // Recent keys for lookups
    logic [63:0] recent_keys [64];
    int recent_count = 0;

    // Hold list for the lookup model
    int live_holds [$];
    int set_count [512];
    int set_taint [512];
    longint taint_from [$];
    longint taint_to [$];
    int taint_set [$];
    // Edges in which the test knows that an insert waits in the overflow count
    longint overflow_known_from = NEVER;
    longint overflow_known_to = NEVER;

    // Recovery state history: mode from an edge on
    longint recovery_edge [$];
    int recovery_mode [$];
    bit recovery_done_pending = 1'b0;
    longint last_error_event = -1000;

    // ERROR register events
    longint event_edge [$];
    logic [5:0] event_must [$];
    logic [5:0] event_any [$];
    logic [5:0] event_allowed [$];

    // Base register candidates: 0 LOG_BASE_LO, 1 LOG_BASE_HI, 2 MARKER_BASE_LO, 3 MARKER_BASE_HI
    logic [31:0] cand_value [4][$];
    longint cand_from [4][$];
    longint cand_to [4][$];
    bit base_write_open [4];

    int inject_state = 0;
    longint last_core_fall = -1000000;

    function automatic int txn_index(int t);
        return t % TXNS;
    endfunction

    function automatic int rec_index(int r);
        return r % RECORDS;
    endfunction

    function automatic void err_event(longint at, logic [5:0] must, logic [5:0] any);
        event_edge.push_back(at);
        event_must.push_back(must);
        event_any.push_back(any);
        event_allowed.push_back(must | any);
        last_error_event = at;
    endfunction

    // Recovery history
    function automatic void recovery_change(longint from, int mode);
        int i;
        i = recovery_edge.size();
        while (i > 0 && recovery_edge[i - 1] > from)
            i--;
        recovery_edge.insert(i, from);
        recovery_mode.insert(i, mode);
    endfunction

    function automatic int recovery_at(longint n);
        for (int i = recovery_edge.size() - 1; i >= 0; i--)
            if (recovery_edge[i] <= n)
                return recovery_mode[i];
        return BLOCKED;
    endfunction

    function automatic int recovery_over(longint a, longint b);
        int mode;
        mode = recovery_at(a);
        foreach (recovery_edge[i])
            if (recovery_edge[i] > a && recovery_edge[i] <= b && recovery_mode[i] != mode)
                return EITHER;
        return mode;
    endfunction

    function automatic void recovery_event(longint at);
        if (recovery_at(at) != BLOCKED)
            recovery_change(at, EITHER);
    endfunction

    // Hold of a record's key in the scoreboard, as seen by lookups accepted at edge n
    function automatic int hold_state(int r, longint n);
        int i;
        i = rec_index(r);
        if (n < recs[i].hold_start || n >= recs[i].hold_clear)
            return CLEAR;
        if (n >= recs[i].hold_release)
            return EITHER;
        if (n >= recs[i].hold_block)
            return BLOCKED;
        return EITHER;
    endfunction

    function automatic void hold_create(int r, longint at, bit sure);
        int i;
        i = rec_index(r);
        recs[i].inserted = sure ? 1 : 2;
        recs[i].hold_start = at;
        recs[i].hold_block = sure ? at + 4 : NEVER;
        recs[i].hold_release = NEVER;
        recs[i].hold_clear = NEVER;
        // A record that arrives after another of its transaction failed its log write is skipped too
        if (txns[txn_index(recs[i].txn)].log_error)
            recs[i].hold_release = at;
        live_holds.push_back(r);
        set_count[recs[i].triple[40:32]]++;
        if (set_count[recs[i].triple[40:32]] >= 5 && set_taint[recs[i].triple[40:32]] < 0) begin
            set_taint[recs[i].triple[40:32]] = taint_from.size();
            taint_from.push_back(at);
            taint_to.push_back(NEVER);
            taint_set.push_back(int'(recs[i].triple[40:32]));
        end
    endfunction

    // Edge from which a released key answers clear: 64 cycles after the release's cause
    // while at most eight releases of its bank were caused in the last 352 cycles, else
    // 352. A skip's release has no cause edge here until the engine settles, so every
    // such release still untimed counts as recent.
    localparam int CLEAR_CYCLES = 64;
    localparam int BACKLOG_CLEAR_CYCLES = 352;
    localparam int BACKLOG_RELEASES = 8;
    longint release_causes [2][$];

    function automatic void release_caused(int i, longint at);
        release_causes[recs[i].triple[40]].push_back(at);
    endfunction

    function automatic longint clear_edge(int i, longint at, bit untimed_recent);
        int bank;
        int recent;
        int j;
        bank = recs[i].triple[40];
        while (release_causes[bank].size() > 0 && release_causes[bank][0] <= at - BACKLOG_CLEAR_CYCLES)
            void'(release_causes[bank].pop_front());
        recent = 0;
        foreach (release_causes[bank][k])
            if (release_causes[bank][k] <= at)
                recent++;
        foreach (live_holds[k]) begin
            j = rec_index(live_holds[k]);
            if (untimed_recent && j != i && recs[j].triple[40] == bank && recs[j].hold_release != NEVER && recs[j].hold_clear == NEVER)
                recent++;
        end
        return at + (recent <= BACKLOG_RELEASES ? CLEAR_CYCLES : BACKLOG_CLEAR_CYCLES);
    endfunction

    function automatic void hold_release_at(int r, longint at);
        int i;
        i = rec_index(r);
        if (recs[i].inserted != 0 && recs[i].hold_release > at)
            recs[i].hold_release = at;
    endfunction

    // Drop holds that no lookup can see any more
    function automatic void prune_holds(longint now);
        int i;
        int set;
        int k;
        k = 0;
        while (k < live_holds.size()) begin
            i = rec_index(live_holds[k]);
            if (recs[i].hold_clear + 8 <= now) begin
                set = int'(recs[i].triple[40:32]);
                set_count[set]--;
                if (set_count[set] == 0 && set_taint[set] >= 0) begin
                    taint_to[set_taint[set]] = recs[i].hold_clear;
                    set_taint[set] = -1;
                end
                live_holds.delete(k);
            end else
                k++;
        end
    endfunction

    function automatic int overflow_at(longint n);
        int result;
        int sure;
        int i;
        if (overflow_known_from <= n && n < overflow_known_to)
            return BLOCKED;
        result = CLEAR;
        foreach (taint_from[t]) begin
            if (taint_from[t] <= n && n < taint_to[t]) begin
                result = EITHER;
                sure = 0;
                foreach (live_holds[k]) begin
                    i = rec_index(live_holds[k]);
                    if (int'(recs[i].triple[40:32]) == taint_set[t] && recs[i].hold_block + 64 <= n && n < recs[i].hold_release)
                        sure++;
                end
                if (sure >= 5)
                    return BLOCKED;
            end
        end
        return result;
    endfunction

    function automatic int overflow_over(longint a, longint b);
        int first;
        int second;
        first = overflow_at(a);
        second = overflow_at(b);
        if (first == BLOCKED && second == BLOCKED)
            return BLOCKED;
        foreach (taint_from[t])
            if (taint_from[t] <= b && taint_to[t] > a)
                return EITHER;
        return CLEAR;
    endfunction

    function automatic int lookup_expect(longint n, logic [63:0] key);
        logic [40:0] triple;
        int result;
        int state;
        triple = key_triple(key);
        result = CLEAR;
        foreach (live_holds[k]) begin
            if (recs[rec_index(live_holds[k])].triple == triple) begin
                state = hold_state(live_holds[k], n);
                if (state == BLOCKED)
                    return BLOCKED;
                if (state == EITHER)
                    result = EITHER;
            end
        end
        state = recovery_at(n);
        if (state == BLOCKED)
            return BLOCKED;
        if (state == EITHER)
            result = EITHER;
        state = overflow_at(n);
        if (state == BLOCKED)
            return BLOCKED;
        if (state == EITHER)
            result = EITHER;
        return result;
    endfunction

    // Reasons behind an expected lookup answer, for mismatch reports
    function automatic string lookup_reasons(longint n, logic [63:0] key);
        string text;
        int i;
        text = $sformatf("recovery %0d overflow %0d", recovery_at(n), overflow_at(n));
        foreach (live_holds[k]) begin
            i = rec_index(live_holds[k]);
            if (recs[i].triple == key_triple(key))
                text = {text, $sformatf("; record of tag %h held from %0d, blocked from %0d, released from %0d, clear from %0d",
                    txns[txn_index(recs[i].txn)].tag, recs[i].hold_start, recs[i].hold_block, recs[i].hold_release, recs[i].hold_clear)};
        end
        return text;
    endfunction

    function automatic int new_txn(logic [15:0] tag, int gen, longint now);
        int t;
        int i;
        t = txn_count++;
        i = txn_index(t);
        if (t >= TXNS && !txns[i].cpl_done && !txns[i].dead)
            fail("bench transaction table overflow");
        txns[i] = '0;
        txns[i].gen = gen;
        txns[i].tag = tag;
        txns[i].first_edge = now;
        txns[i].rec_base = rec_count;
        txns[i].slot = -1;
        txns[i].log_last_edge = -1;
        txns[i].marker_edge = NEVER;
        txns[i].cpl_edge = NEVER;
        txns[i].fail_edge = NEVER;
        txns[i].close_edge = NEVER;
        tag_map[int'(tag)] = t;
        open_txns++;
        if (open_txns > open_peak)
            open_peak = open_txns;
        if (open_txns > 64)
            fail($sformatf("ingest accepted the first beat of a transaction while %0d transactions held slots", open_txns - 1));
        return t;
    endfunction

    function automatic int new_rec(int t, int first, logic [511:0] header);
        int r;
        int i;
        r = rec_count++;
        i = rec_index(r);
        if (r >= RECORDS && recs[i].inserted != 0 && recs[i].hold_clear == NEVER)
            fail("bench record table overflow");
        recs[i] = '0;
        recs[i].txn = t;
        recs[i].first = first;
        recs[i].header_beats = int'(header[20:18]) + 1;
        recs[i].key = header[127:64];
        recs[i].home = {header[175:134], 6'b0};
        recs[i].part = key_partition(header[127:64]);
        recs[i].triple = key_triple(header[127:64]);
        recs[i].hold_start = NEVER;
        recs[i].hold_block = NEVER;
        recs[i].hold_release = NEVER;
        recs[i].hold_clear = NEVER;
        txns[txn_index(t)].rec_n++;
        txns[txn_index(t)].appended++;
        log_expect[recs[i].part].push_back(r);
        return r;
    endfunction

    function automatic void txn_fail(int t, longint now, logic [5:0] must, logic [5:0] any);
        int i;
        i = txn_index(t);
        if (txns[i].failed)
            return;
        txns[i].failed = 1'b1;
        txns[i].fail_edge = now;
        err_event(now, must, any);
        for (int r = txns[i].rec_base; r < txns[i].rec_base + txns[i].rec_n; r++)
            hold_release_at(r, now);
    endfunction

    function automatic void txn_close(int t, longint now);
        txns[txn_index(t)].closed = 1'b1;
        txns[txn_index(t)].close_edge = now;
        im_in_txn = 1'b0;
    endfunction

    // Probes: lookups of one key in every cycle of a window
    logic [63:0] probe_key [$];
    longint probe_from [$];
    longint probe_to [$];
    int probe_rec [$];
    int probe_kind [$];

    function automatic void probe_add(logic [63:0] key, longint from, longint to, int r, int kind);
        probe_key.push_back(key);
        probe_from.push_back(from);
        probe_to.push_back(to);
        probe_rec.push_back(r);
        probe_kind.push_back(kind);
    endfunction

    // Update the model with one accepted ingest beat
    function automatic void ingest_beat(logic [511:0] data, bit last, int gen_beat, longint now);
        int a;
        int t;
        int r;
        int i;
        logic [511:0] beat;
        bit bad;
        bit crc_good;
        bit flag_bad;
        bit cut;

        a = acc_count;
        acc_data[a % BEATS] = data;
        acc_count++;
        count_beats++;

        if (!im_in_txn) begin
            t = new_txn(data[15:0], gen_txn_of[gen_beat % BEATS], now);
            im_in_txn = 1'b1;
            im_discard = 1'b0;
            im_header = 1'b1;
            im_records = 0;
            im_txn = t;
        end
        t = im_txn;

        if (im_discard) begin
            if (last)
                txn_close(t, now);
            return;
        end

        if (im_header) begin
            bad = (im_records == 0) ? !data[16] : data[16];
            if (im_records > 0 && data[15:0] != txns[txn_index(t)].tag)
                bad = 1'b1;
            if (im_records >= 8)
                bad = 1'b1;
            if (bad) begin
                txn_fail(t, now, ERR_INGEST_FORMAT, 6'b0);
                im_discard = 1'b1;
                if (last)
                    txn_close(t, now);
                return;
            end
            r = new_rec(t, a, data);
            im_rec = r;
            im_left = int'(data[20:18]) + 1;
            im_crc = 32'hFFFF_FFFF;
            im_records++;
            im_header = 1'b0;
            recent_keys[recent_count % 64] = data[127:64];
            recent_count++;
            if (probe_records) begin
                probe_add(data[127:64], now + 1, NEVER, r, 1);
                probe_add(alias_key(data[127:64], rnd(RNG_LOOKUP) | 32'h1), now + 1, NEVER, r, 2);
            end
        end

        r = im_rec;
        i = rec_index(r);
        beat = data;
        if (recs[i].count == 0)
            beat[63:32] = 32'h0;
        im_crc = crc_beat(im_crc, beat);
        recs[i].count++;
        im_left--;

        if (im_left == 0 || last) begin
            recs[i].ended = 1'b1;
            cut = (im_left > 0);
            crc_good = !cut && (~im_crc == acc_data[recs[i].first % BEATS][63:32]);
            flag_bad = !cut && (last != acc_data[recs[i].first % BEATS][17]);
            recs[i].crc_ok = crc_good;
            part_records[recs[i].part]++;
            part_beats[recs[i].part] += recs[i].count;
            if (cut)
                txn_fail(t, now, 6'b0, ERR_INGEST_CRC | ERR_INGEST_FORMAT);
            else if (!crc_good && flag_bad)
                txn_fail(t, now, 6'b0, ERR_INGEST_CRC | ERR_INGEST_FORMAT);
            else if (!crc_good)
                txn_fail(t, now, ERR_INGEST_CRC, 6'b0);
            else if (flag_bad) begin
                hold_create(r, now, 1'b0);
                txn_fail(t, now, ERR_INGEST_FORMAT, 6'b0);
            end else
                hold_create(r, now, 1'b1);

            // Stop the probes of this record ten edges after its last beat
            foreach (probe_rec[k])
                if (probe_rec[k] == r && probe_to[k] == NEVER)
                    probe_to[k] = now + 10;

            if (txns[txn_index(t)].failed) begin
                if (last)
                    txn_close(t, now);
                else
                    im_discard = 1'b1;
            end else if (last)
                txn_close(t, now);
            else
                im_header = 1'b1;
        end
    endfunction

    //------------------------------------------------------------------
    // Base registers as the log checker sees them
    //------------------------------------------------------------------

    function automatic logic [31:0] base_mask(int reg_index);
        return (reg_index % 2 == 0) ? 32'hFFFF_F000 : 32'h0000_FFFF;
    endfunction

    function automatic int base_reg_index(logic [11:0] addr);
        case (addr)
            REG_LOG_BASE_LO: return 0;
            REG_LOG_BASE_HI: return 1;
            REG_MARKER_BASE_LO: return 2;
            REG_MARKER_BASE_HI: return 3;
            default: return -1;
        endcase
    endfunction

    function automatic logic [31:0] merge_strobes(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
        logic [31:0] value;
        value = old;
        for (int b = 0; b < 4; b++)
            if (strb[b])
                value[8*b +: 8] = data[8*b +: 8];
        return value;
    endfunction

    function automatic bit cand_open_has(int reg_index, logic [31:0] value);
        for (int k = 0; k < cand_value[reg_index].size(); k++)
            if (cand_to[reg_index][k] == NEVER && cand_value[reg_index][k] == value)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic void base_write_begin(int reg_index, logic [31:0] data, logic [3:0] strb, longint at);
        logic [31:0] fresh [$];
        logic [31:0] value;
        for (int k = 0; k < cand_value[reg_index].size(); k++)
            if (cand_to[reg_index][k] == NEVER) begin
                value = merge_strobes(cand_value[reg_index][k], data, strb) & base_mask(reg_index);
                fresh.push_back(value);
            end
        foreach (fresh[k])
            if (!cand_open_has(reg_index, fresh[k])) begin
                cand_value[reg_index].push_back(fresh[k]);
                cand_from[reg_index].push_back(at - 2);
                cand_to[reg_index].push_back(NEVER);
            end
        base_write_open[reg_index] = 1'b1;
    endfunction

    function automatic void base_write_end(int reg_index, logic [31:0] data, logic [3:0] strb, longint at);
        logic [31:0] fresh [$];
        bit keep;
        base_write_open[reg_index] = 1'b0;
        // Values that the write produced from any earlier candidate stay open
        for (int k = 0; k < cand_value[reg_index].size(); k++)
            if (cand_to[reg_index][k] == NEVER)
                fresh.push_back(merge_strobes(cand_value[reg_index][k], data, strb) & base_mask(reg_index));
        for (int k = 0; k < cand_value[reg_index].size(); k++)
            if (cand_to[reg_index][k] == NEVER) begin
                keep = 1'b0;
                foreach (fresh[j])
                    if (fresh[j] == cand_value[reg_index][k])
                        keep = 1'b1;
                if (!keep)
                    cand_to[reg_index][k] = at + 2;
            end
    endfunction

    function automatic void base_collapse(int reg_index, logic [31:0] value, longint at);
        for (int k = 0; k < cand_value[reg_index].size(); k++)
            if (cand_to[reg_index][k] == NEVER && cand_value[reg_index][k] != value)
                cand_to[reg_index][k] = at;
    endfunction

    // Take a value that a read found, so that later checks go on from it
    function automatic void base_adopt(int reg_index, logic [31:0] value, longint from);
        cand_value[reg_index].push_back(value);
        cand_from[reg_index].push_back(from);
        cand_to[reg_index].push_back(NEVER);
    endfunction

    function automatic bit base_value_possible(int reg_index, logic [31:0] value, longint a, longint b);
        for (int k = 0; k < cand_value[reg_index].size(); k++)
            if (cand_value[reg_index][k] == value && cand_from[reg_index][k] <= b && cand_to[reg_index][k] >= a)
                return 1'b1;
        return 1'b0;
    endfunction

    // Bases possible in a window, as {hi, lo} pairs
    function automatic void bases_in(int lo_index, longint a, longint b, ref logic [47:0] bases [$]);
        bases.delete();
        for (int i = 0; i < cand_value[lo_index].size(); i++)
            if (cand_from[lo_index][i] <= b && cand_to[lo_index][i] >= a)
                for (int j = 0; j < cand_value[lo_index + 1].size(); j++)
                    if (cand_from[lo_index + 1][j] <= b && cand_to[lo_index + 1][j] >= a)
                        bases.push_back({cand_value[lo_index + 1][j][15:0], cand_value[lo_index][i][31:12], 12'h000});
    endfunction

    //------------------------------------------------------------------
    // AXI4 write slaves: 0 log, 1 home
    //------------------------------------------------------------------

    typedef struct packed {
        logic [6:0] id;
        logic [47:0] addr;
        logic [7:0] len;
        longint edge_at;
    } aw_t;

    typedef struct packed {
        logic [6:0] id;
        logic [1:0] resp;
        longint ready_at;
        int kind;
        int ref_id;
        int part;
        longint done_at;
    } b_t;

    aw_t aw_q [2][$];
    logic [511:0] w_q_data [2][$];
    bit w_q_last [2][$];
    b_t b_q [2][$];
    b_t b_cur [2];
    bit aw_wait_prev [2];
    logic [62:0] aw_prev [2];
    bit w_wait_prev [2];
    logic [512:0] w_prev [2];
    bit stray_now [2];
    logic [511:0] burst_beats [8];
    int bursts_done [2];
    int beats_taken [2];
    int home_split = 0;
    int responses_reordered = 0;
    int strays_sent = 0;
    int error_responses = 0;
    int split_records = 0;
    int log_errors_single = 0;
    int log_errors_first = 0;
    int log_errors_second = 0;

    function automatic bit burst_in_progress(int m);
        if (aw_q[m].size() > 0)
            return w_q_data[m].size() > 0 && w_q_data[m].size() < int'(aw_q[m][0].len) + 1;
        return w_q_data[m].size() > 0;
    endfunction

    function automatic bit slaves_idle();
        for (int m = 0; m < 2; m++)
            if (aw_q[m].size() > 0 || w_q_data[m].size() > 0 || b_q[m].size() > 0 || bvalid_q[m])
                return 1'b0;
        return 1'b1;
    endfunction

    // A marker may be offered only when every record of its slot's transaction has its response
    function automatic void marker_aw_check(logic [6:0] id, longint now);
        int t;
        int i;
        t = slot_owner[id[5:0]];
        if (t < 0) begin
            fail($sformatf("marker AW for slot %0d, which holds no transaction with records in the log", id[5:0]));
            return;
        end
        i = txn_index(t);
        if (txns[i].failed || txns[i].log_error)
            fail($sformatf("marker AW for aborted transaction tag %h", txns[i].tag));
        else if (!txns[i].closed)
            fail($sformatf("marker AW for transaction tag %h before its last record arrived", txns[i].tag));
        else if (txns[i].log_matched != txns[i].appended || txns[i].log_out != 0) begin
            string owed;
            owed = "";
            for (int r = txns[i].rec_base; r < txns[i].rec_base + txns[i].rec_n; r++)
                if (recs[rec_index(r)].log_resp == 0)
                    owed = {owed, $sformatf(" record %0d (%0d beats) has %0d of %0d bursts answered;", r - txns[i].rec_base,
                        recs[rec_index(r)].count, recs[rec_index(r)].log_answered, recs[rec_index(r)].count > 4 ? 2 : 1)};
            fail($sformatf("marker AW for tag %h with %0d of %0d record writes issued and %0d burst responses outstanding:%s",
                txns[i].tag, txns[i].log_matched, txns[i].appended, txns[i].log_out, owed));
        end else if (txns[i].marker != 0)
            fail($sformatf("second marker AW for tag %h", txns[i].tag));
    endfunction

    function automatic int home_head(int p);
        int r;
        int t;
        while (apply_q[p].size() > 0) begin
            r = apply_q[p][0];
            t = txn_index(recs[rec_index(r)].txn);
            if (recs[rec_index(r)].apply_fail || txns[t].failed || txns[t].log_error || txns[t].marker == 3)
                void'(apply_q[p].pop_front());
            else
                return r;
        end
        return -1;
    endfunction

    function automatic void home_aw_check(logic [6:0] id, longint now);
        int r;
        int t;
        if (id > 7'd3) begin
            fail($sformatf("home AWID %0d is not a partition number", id));
            return;
        end
        r = home_head(int'(id));
        if (r < 0) begin
            fail($sformatf("home AW for partition %0d with no committed record waiting", id));
            return;
        end
        t = txn_index(recs[rec_index(r)].txn);
        if (txns[t].marker != 2 || txns[t].marker_edge >= now)
            fail($sformatf("home AW for partition %0d before the record of tag %h committed", id, txns[t].tag));
        else if (recs[rec_index(r)].log_resp != 1)
            fail($sformatf("home AW for partition %0d before every log burst of the record of tag %h has an OKAY response",
                id, txns[t].tag));
    endfunction

    // A record of five to eight beats is written as two bursts, four beats at its entry
    // and the rest 256 bytes above, and other partitions' bursts can come between them
    function automatic int log_record_burst(logic [6:0] id, logic [47:0] addr, int len, longint aw_edge, output int half);
        logic [47:0] bases [$];
        logic [47:0] offset;
        int p;
        int r;
        int i;
        int t;
        int want;
        bit match;

        half = 0;
        p = -1;

        // Match an owed second half first, 256 bytes above its own first half
        for (int q = 0; q < 4 && p < 0; q++)
            if (half_record[q] >= 0 && addr == half_address[q] + 48'd256) begin
                p = q;
                half = 1;
            end

        // Decode the partition and entry with any base in use since the last core reset
        if (p < 0) begin
            bases_in(0, last_core_fall, aw_edge, bases);
            foreach (bases[k]) begin
                offset = addr - bases[k];
                if (p < 0 && offset < 48'h80_0000 && offset[8:0] == 9'h0 && int'(offset[20:9]) == log_seq[int'(offset[22:21])] % 4096)
                    p = int'(offset[22:21]);
            end
        end
        if (p < 0) begin
            string list;
            string carries;
            list = "";
            for (int k = 0; k < 2; k++)
                for (int j = 0; j < cand_value[k].size(); j++)
                    if (cand_to[k][j] >= last_core_fall)
                        list = {list, $sformatf(" %0d:%h[%0d,%0d]", k, cand_value[k][j], cand_from[k][j], cand_to[k][j])};

            // Keep in step by finding the record whose beat the burst carries first
            carries = "";
            for (int q = 0; q < 4 && p < 0; q++) begin
                if (half_record[q] >= 0 && burst_beats[0] == acc_data[(recs[rec_index(half_record[q])].first + 4) % BEATS]) begin
                    p = q;
                    half = 1;
                    carries = $sformatf("; it carries the second half of partition %0d's record of tag %h, whose first half is at %h, so %h is expected",
                        q, txns[txn_index(recs[rec_index(half_record[q])].txn)].tag, half_address[q], half_address[q] + 48'd256);
                end else if (log_expect[q].size() > 0 && burst_beats[0] == acc_data[recs[rec_index(log_expect[q][0])].first % BEATS]) begin
                    p = q;
                    carries = $sformatf("; it carries the first beats of partition %0d's record of tag %h", q,
                        txns[txn_index(recs[rec_index(log_expect[q][0])].txn)].tag);
                end else if (log_expect[q].size() > 0 && recs[rec_index(log_expect[q][0])].count > 4
                        && burst_beats[0] == acc_data[(recs[rec_index(log_expect[q][0])].first + 4) % BEATS]) begin
                    fail($sformatf("log burst at %h starts with beat 4 of partition %0d's record of tag %h, whose first half was not written yet",
                        addr, q, txns[txn_index(recs[rec_index(log_expect[q][0])].txn)].tag));
                    return -1;
                end
            end
            address_fail($sformatf("log record write at %h (AWID %h) is not the next entry of any partition (next %0d %0d %0d %0d) nor 256 bytes above an owed first half; bases%s%s",
                addr, id, log_seq[0], log_seq[1], log_seq[2], log_seq[3], list, carries));
            if (p < 0)
                return -1;
        end

        // Check a second half, the record's beats from the fifth on under the first half's AWID
        if (half == 1) begin
            r = half_record[p];
            i = rec_index(r);
            t = txn_index(recs[i].txn);
            half_record[p] = -1;
            if (len + 1 != recs[i].count - 4) begin
                fail($sformatf("second log burst of partition %0d has %0d beats, record of tag %h has %0d, so %0d are expected",
                    p, len + 1, txns[t].tag, recs[i].count, recs[i].count - 4));
                return -1;
            end
            for (int b = 0; b <= len; b++)
                if (burst_beats[b] != acc_data[(recs[i].first + 4 + b) % BEATS]) begin
                    fail($sformatf("second log burst of partition %0d entry %0d differs from the record in beat %0d",
                        p, log_seq[p] - 1, 4 + b));
                    return -1;
                end
            if (txns[t].cpl_done)
                fail($sformatf("log record write for tag %h after its completion was taken", txns[t].tag));
            if (txns[t].slot != int'(id[5:0]))
                fail($sformatf("halves of a record of tag %h use slots %0d and %0d", txns[t].tag, txns[t].slot, id[5:0]));
            txns[t].log_out++;
            txns[t].log_matched++;
            recs[i].logged = 1'b1;
            apply_q[p].push_back(r);
            return r;
        end

        // Check a first or only burst, which must follow any second half that the partition owes
        if (half_record[p] >= 0) begin
            fail($sformatf("log record write of partition %0d entry %0d before the second half of the record of tag %h at entry %0d",
                p, log_seq[p], txns[txn_index(recs[rec_index(half_record[p])].txn)].tag, log_seq[p] - 1));
            half_record[p] = -1;
        end
        log_seq[p]++;

        // Compare with the partition's next record
        if (log_expect[p].size() > 0) begin
            r = log_expect[p].pop_front();
            i = rec_index(r);
            want = (recs[i].count > 4) ? 4 : recs[i].count;
            if (!recs[i].ended || len + 1 != want) begin
                fail($sformatf("log record write of partition %0d has %0d beats, record of tag %h has %0d, so %0d are expected in this burst",
                    p, len + 1, txns[txn_index(recs[i].txn)].tag, recs[i].count, want));
                return -1;
            end
            for (int b = 0; b <= len; b++)
                if (burst_beats[b] != acc_data[(recs[i].first + b) % BEATS]) begin
                    fail($sformatf("log record write of partition %0d entry %0d differs from the record in beat %0d",
                        p, log_seq[p] - 1, b));
                    return -1;
                end

            // Check that the base was current while the record was in the engine
            t = txn_index(recs[i].txn);
            if (txns[t].cpl_done)
                fail($sformatf("log record write for tag %h after its completion was taken", txns[t].tag));
            bases_in(0, txns[t].first_edge - 8, aw_edge, bases);
            match = 1'b0;
            foreach (bases[k])
                if (addr == bases[k] + 48'(p) * 48'h20_0000 + 48'((log_seq[p] - 1) % 4096) * 48'd512)
                    match = 1'b1;
            if (!match) begin
                string list;
                list = "";
                for (int k = 0; k < 2; k++)
                    for (int j = 0; j < cand_value[k].size(); j++)
                        list = {list, $sformatf(" %0d:%h[%0d,%0d]", k, cand_value[k][j], cand_from[k][j], cand_to[k][j])};
                address_fail($sformatf("log record write at %h uses a LOG_BASE that was not current from edge %0d to %0d;%s",
                    addr, txns[t].first_edge, aw_edge, list));
            end

            if (txns[t].slot < 0) begin
                if (slot_owner[id[5:0]] >= 0 && slot_owner[id[5:0]] != recs[i].txn) begin
                    int o;
                    o = txn_index(slot_owner[id[5:0]]);
                    if (!txns[o].dead && (!txns[o].cpl_done || txns[o].log_out != 0 || txns[o].home_left != 0))
                        fail($sformatf("slot %0d reused by tag %h while tag %h still holds it (completion %0d, log responses owed %0d, installs owed %0d)",
                            id[5:0], txns[t].tag, txns[o].tag, txns[o].cpl_done, txns[o].log_out, txns[o].home_left));
                end
                txns[t].slot = int'(id[5:0]);
                slot_owner[id[5:0]] = recs[i].txn;
            end else if (txns[t].slot != int'(id[5:0]))
                fail($sformatf("records of tag %h use slots %0d and %0d", txns[t].tag, txns[t].slot, id[5:0]));

            txns[t].log_out++;
            recs[i].log_parts = (recs[i].count > 4) ? 2 : 1;
            if (recs[i].log_parts == 2) begin
                half_record[p] = r;
                half_address[p] = addr;
                split_records++;
            end else begin
                recs[i].logged = 1'b1;
                txns[t].log_matched++;
                apply_q[p].push_back(r);
            end
            return r;
        end
        fail($sformatf("log record write at %h for partition %0d with no record waiting", addr, p));
        return -1;
    endfunction

    function automatic int log_marker_burst(logic [6:0] id, logic [47:0] addr, int len, longint aw_edge);
        logic [47:0] bases [$];
        logic [511:0] data;
        int t;
        int i;
        bit match;

        data = burst_beats[0];
        t = slot_owner[id[5:0]];
        if (len != 0)
            fail($sformatf("marker burst with AWLEN %0d", len));
        if (t < 0) begin
            marker_seq++;
            return -1;
        end
        i = txn_index(t);
        if (data[15:0] != txns[i].tag || int'(data[19:16]) != txns[i].appended || data[31:20] != 12'h0
                || data[63:32] != 32'(marker_seq) || data[511:64] != '0)
            fail($sformatf("marker %0d reads tag %h records %0d sequence %0d, expected tag %h records %0d sequence %0d",
                marker_seq, data[15:0], data[19:16], data[63:32], txns[i].tag, txns[i].appended, marker_seq));
        bases_in(2, txns[i].first_edge - 8, aw_edge, bases);
        match = 1'b0;
        foreach (bases[k])
            if (addr == bases[k] + 48'(marker_seq % 4096) * 48'd64)
                match = 1'b1;
        if (!match)
            fail($sformatf("marker %0d written at %h, not at MARKER_BASE + %0d * 64", marker_seq, addr, marker_seq % 4096));
        marker_seq++;
        txns[i].marker = 1;
        return t;
    endfunction

    function automatic int home_burst(logic [6:0] id, logic [47:0] addr, int len, ref int part);
        int r;
        int i;
        int first_beats;
        int offset;
        int beats;
        logic [47:0] want_addr;
        int want_len;
        part = 0;
        if (id > 7'd3)
            return -1;
        r = home_head(int'(id));
        if (r < 0) begin
            fail($sformatf("home write at %h for partition %0d with no committed record waiting", addr, id));
            return -1;
        end
        i = rec_index(r);
        beats = recs[i].count;
        first_beats = (4096 - int'(recs[i].home[11:0])) / 64;
        if (first_beats > beats)
            first_beats = beats;
        recs[i].home_parts = (first_beats < beats) ? 2 : 1;
        part = recs[i].home_next;
        offset = (part == 0) ? 0 : first_beats;
        want_addr = recs[i].home + 48'(offset * 64);
        want_len = (part == 0) ? first_beats - 1 : beats - first_beats - 1;
        if (addr != want_addr || len != want_len)
            fail($sformatf("home write of partition %0d at %h length %0d, expected %h length %0d (record of %0d beats at %h)",
                id, addr, len + 1, want_addr, want_len + 1, beats, recs[i].home));
        else
            for (int b = 0; b <= len; b++)
                if (burst_beats[b] != acc_data[(recs[i].first + offset + b) % BEATS]) begin
                    fail($sformatf("home write of partition %0d at %h differs from the record in beat %0d", id, addr, b));
                    break;
                end
        recs[i].home_next++;
        if (recs[i].home_next >= recs[i].home_parts)
            void'(apply_q[int'(id)].pop_front());
        if (part == 1)
            home_split++;
        return r;
    endfunction

    // Response of a completed burst: targeted faults first, then random ones
    function automatic logic [1:0] pick_response(int m, int kind, int ref_id, int part);
        bit bad;
        int g;
        int t;
        bad = 1'b0;
        if (kind == BURST_RECORD) begin
            t = txn_index(recs[rec_index(ref_id)].txn);
            g = txns[t].gen % TXNS;
            if (gtx_error_log[g] >= 0 && ref_id - txns[t].rec_base == gtx_error_log[g] && part == gtx_error_log_half[g])
                bad = 1'b1;
            else if (chance(RNG_SLAVE, error_pct_record))
                bad = 1'b1;

            // Count the failed bursts by kind
            if (bad && part == 1)
                log_errors_second++;
            else if (bad && recs[rec_index(ref_id)].log_parts == 2)
                log_errors_first++;
            else if (bad)
                log_errors_single++;
        end else if (kind == BURST_MARKER) begin
            g = txns[txn_index(ref_id)].gen % TXNS;
            if (gtx_error_marker[g] || chance(RNG_SLAVE, error_pct_marker))
                bad = 1'b1;
        end else if (kind == BURST_HOME) begin
            t = txn_index(recs[rec_index(ref_id)].txn);
            g = txns[t].gen % TXNS;
            if (gtx_error_home[g] >= 0 && ref_id - txns[t].rec_base == gtx_error_home[g] && part == 0)
                bad = 1'b1;
            else if (chance(RNG_SLAVE, error_pct_home))
                bad = 1'b1;
        end
        if (bad) begin
            error_responses++;
            return chance(RNG_SLAVE, 50) ? RESP_SLVERR : RESP_DECERR;
        end
        return chance(RNG_SLAVE, exokay_pct[m]) ? RESP_EXOKAY : RESP_OKAY;
    endfunction

    function automatic void complete_burst(int m, aw_t aw, longint now);
        b_t b;
        int kind;
        int ref_id;
        int part;
        int latency;
        kind = BURST_NONE;
        ref_id = -1;
        part = 0;
        if (m == 0 && !aw.id[6]) begin
            ref_id = log_record_burst(aw.id, aw.addr, int'(aw.len), aw.edge_at, part);
            kind = (ref_id >= 0) ? BURST_RECORD : BURST_NONE;
        end else if (m == 0) begin
            ref_id = log_marker_burst(aw.id, aw.addr, int'(aw.len), aw.edge_at);
            kind = (ref_id >= 0) ? BURST_MARKER : BURST_NONE;
        end else begin
            ref_id = home_burst(aw.id, aw.addr, int'(aw.len), part);
            kind = (ref_id >= 0) ? BURST_HOME : BURST_NONE;
        end
        latency = urange(RNG_SLAVE, b_latency_min[m], b_latency_max[m]);
        if (kind == BURST_RECORD)
            latency += gtx_late[txns[txn_index(recs[rec_index(ref_id)].txn)].gen % TXNS];
        b.id = aw.id;
        b.resp = pick_response(m, kind, ref_id, part);
        b.ready_at = now + latency;
        // Held record responses wait for the test to set their time
        if (m == 0 && kind == BURST_RECORD && hold_log_records)
            b.ready_at = NEVER;
        b.kind = kind;
        b.ref_id = ref_id;
        b.part = part;
        b.done_at = now;
        b_q[m].push_back(b);
        bursts_done[m]++;
    endfunction

    // A record of the transaction whose header asks for more than four beats
    function automatic bit txn_has_split(int t);
        for (int r = txns[t].rec_base; r < txns[t].rec_base + txns[t].rec_n; r++)
            if (recs[rec_index(r)].header_beats > 4)
                return 1'b1;
        return 1'b0;
    endfunction

    // A write response reaches the engine
    function automatic void deliver(int m, b_t b, longint now);
        int i;
        int t;
        bit ok;
        ok = (b.resp == RESP_OKAY || b.resp == RESP_EXOKAY);
        case (b.kind)
            BURST_RECORD: begin
                i = rec_index(b.ref_id);
                t = txn_index(recs[i].txn);
                if (recs[i].dead)
                    return;
                recs[i].log_answered++;
                if (!ok)
                    recs[i].log_failed = 1'b1;
                if (recs[i].log_answered == recs[i].log_parts)
                    recs[i].log_resp = recs[i].log_failed ? 2 : 1;
                txns[t].log_out--;
                txns[t].log_last_edge = now;
                if (!ok) begin
                    if (!txns[t].log_error)
                        for (int r = txns[t].rec_base; r < txns[t].rec_base + txns[t].rec_n; r++)
                            hold_release_at(r, now);
                    txns[t].log_error = 1'b1;

                    // The log master passes the barrier one response per record and carries a dropped
                    // response's error into the slot's next one, so with a split record in the slot the
                    // bit must show only once the slot's bursts are all answered
                    if (txn_has_split(t)) begin
                        err_event(now, 6'b0, 6'b0);
                        event_allowed[event_allowed.size() - 1] = ERR_LOG_WRITE;
                        txns[t].log_error_owed = 1'b1;
                    end else
                        err_event(now, ERR_LOG_WRITE, 6'b0);
                end
                if (txns[t].log_error_owed && txns[t].log_out == 0) begin
                    err_event(now, ERR_LOG_WRITE, 6'b0);
                    txns[t].log_error_owed = 1'b0;
                end
            end
            BURST_MARKER: begin
                t = txn_index(b.ref_id);
                if (txns[t].dead)
                    return;
                txns[t].marker = ok ? 2 : 3;
                txns[t].marker_edge = now;
                if (inject_state == 1)
                    inject_state = 2;
                if (!ok) begin
                    err_event(now, ERR_MARKER_WRITE, 6'b0);
                    recovery_event(now);
                end else begin
                    for (int r = txns[t].rec_base; r < txns[t].rec_base + txns[t].rec_n; r++) begin
                        i = rec_index(r);
                        if (gtx_apply_fail[txns[t].gen % TXNS] && r == txns[t].rec_base) begin
                            recs[i].apply_fail = 1'b1;
                            err_event(now, 6'b0, 6'b0);
                            event_allowed[event_allowed.size() - 1] = ERR_APPLY_CRC;
                            recovery_event(now);
                        end else begin
                            txns[t].home_left++;
                            home_owed++;
                            if (probe_records)
                                probe_add(recs[i].key, now + 1, NEVER, r, 3);
                        end
                    end
                end
            end
            BURST_HOME: begin
                i = rec_index(b.ref_id);
                t = txn_index(recs[i].txn);
                if (recs[i].dead)
                    return;
                recs[i].home_resp++;
                // The engine may act on an error before the record's other burst answers
                if (!ok && !recs[i].home_error) begin
                    err_event(now, 6'b0, 6'b0);
                    event_allowed[event_allowed.size() - 1] = ERR_HOME_WRITE;
                    recovery_event(now);
                end
                if (!ok)
                    recs[i].home_error = 1'b1;
                if (recs[i].home_resp == recs[i].home_parts && recs[i].home_next >= recs[i].home_parts) begin
                    recs[i].installed = 1'b1;
                    txns[t].home_left--;
                    home_owed--;
                    if (recs[i].home_error) begin
                        err_event(now, ERR_HOME_WRITE, 6'b0);
                        recovery_event(now);
                        foreach (probe_rec[k])
                            if (probe_rec[k] == b.ref_id && probe_kind[k] == 3)
                                probe_to[k] = now + 56;
                    end else begin
                        recs[i].hold_release = now;
                        release_caused(i, now);
                        recs[i].hold_clear = clear_edge(i, now, 1'b1);
                        foreach (probe_rec[k])
                            if (probe_rec[k] == b.ref_id && probe_kind[k] == 3)
                                probe_to[k] = now + 56;
                    end
                end
            end
            default: ;
        endcase
    endfunction

    // Give the home write of record r its response at edge at instead
    function automatic void home_answer_at(int r, longint at);
        foreach (b_q[1][k])
            if (b_q[1][k].kind == BURST_HOME && b_q[1][k].ref_id == r)
                b_q[1][k].ready_at = at;
    endfunction

    //------------------------------------------------------------------
    // Core reset of the bench's models
    //------------------------------------------------------------------

    function automatic void core_reset_models(longint e1);
        int i;
        longint cut;
        last_core_fall = e1;

        // Lookups accepted at f + 1 to f + 3 are still answered from the state before the reset
        cut = e1 + 3;
        foreach (live_holds[k]) begin
            i = rec_index(live_holds[k]);
            if (recs[i].hold_release > cut)
                recs[i].hold_release = cut;
            if (recs[i].hold_clear > cut)
                recs[i].hold_clear = cut;
        end
        if (overflow_known_to > cut)
            overflow_known_to = cut;
        release_causes[0].delete();
        release_causes[1].delete();
        // A recovery-done write still in flight may land after the reset
        recovery_change(cut, recovery_done_pending ? EITHER : BLOCKED);
        recovery_done_pending = 1'b0;
        for (int t = txn_floor; t < txn_count; t++) begin
            i = txn_index(t);
            if (!txns[i].cpl_done)
                txns[i].dead = 1'b1;
        end
        for (int r = (rec_count > RECORDS ? rec_count - RECORDS : 0); r < rec_count; r++)
            recs[rec_index(r)].dead = 1'b1;
        txn_floor = txn_count;
        for (int p = 0; p < 4; p++) begin
            log_expect[p].delete();
            apply_q[p].delete();
            log_seq[p] = 0;
            half_record[p] = -1;
        end
        marker_seq = 0;
        foreach (slot_owner[s])
            slot_owner[s] = -1;
        for (int m = 0; m < 2; m++) begin
            aw_q[m].delete();
            w_q_data[m].delete();
            w_q_last[m].delete();
            b_q[m].delete();
            aw_wait_prev[m] = 1'b0;
            w_wait_prev[m] = 1'b0;
            stray_now[m] = 1'b0;
        end
        im_in_txn = 1'b0;
        tag_map.delete();
        open_txns = 0;
        home_owed = 0;
        count_committed = 0;
        count_aborted = 0;
        count_beats = 0;
        event_edge.delete();
        event_must.delete();
        event_any.delete();
        event_allowed.delete();
        inject_state = 0;
        for (int k = 0; k < 4; k++) begin
            for (int j = 0; j < cand_value[k].size(); j++)
                if (cand_to[k][j] == NEVER && !(base_write_open[k] && cand_from[k][j] >= e1 - 64))
                    cand_to[k][j] = e1 + 5;
            cand_value[k].push_back(32'h0);
            cand_from[k].push_back(e1);
            cand_to[k].push_back(NEVER);
        end
        foreach (probe_to[k])
            if (probe_to[k] == NEVER)
                probe_to[k] = e1;
    endfunction

    //------------------------------------------------------------------
    // Lookup latency, measured at the ports
    //------------------------------------------------------------------

    longint latency_edge = 0;
    longint latency_requests [$];
    int latency_accepted = 0;
    longint latency_longest = 0;
    bit latency_reported = 1'b0;
    bit lookups_stopped = 1'b0;

    // A core reset keeps every lookup accepted up to f + 3 and accepts none after it, so none is dropped
    always @(posedge core_clk) begin : lookup_latency
        // Match answers to requests in order
        if (lkp_rsp_valid === 1'b1 && latency_requests.size() > 0) begin
            if (latency_edge - latency_requests[0] > latency_longest)
                latency_longest = latency_edge - latency_requests[0];
            void'(latency_requests.pop_front());
        end
        if (lkp_valid_q === 1'b1 && lkp_ready === 1'b1) begin
            latency_requests.push_back(latency_edge);
            latency_accepted++;
        end
        latency_edge++;
    end

    // Fail every lookup that is still unanswered at the end of the run
    function automatic void latency_final_check();
        foreach (latency_requests[k])
            fail($sformatf("lookup accepted at edge %0d never answered (%0d edges before the end of the run)",
                latency_requests[k], latency_edge - latency_requests[k]));
    endfunction

    // Print the longest latency once, ahead of the verdict, counting the wait of any lookup still unanswered
    function automatic void latency_report();
        if (latency_reported || latency_accepted == 0)
            return;
        latency_reported = 1'b1;
        foreach (latency_requests[k])
            if (latency_edge - latency_requests[k] > latency_longest)
                latency_longest = latency_edge - latency_requests[k];
        note($sformatf("%0d lookups accepted, %0d waiting, longest %0d cycles from request to answer",
            latency_accepted, latency_requests.size(), latency_longest));
        $display("FIGURE lookup_latency_cycles %0d", latency_longest);
    endfunction

    //------------------------------------------------------------------
    // Core clock domain: transport, completions, lookups, AXI4 slaves
    //------------------------------------------------------------------

    bit checks_on = 1'b0;
    bit core_prev_high = 1'b1;
    int core_since_fall = 0;
    int core_since_rise = 1000;
    bit core_had_reset = 1'b0;
    int core_falls = 0;
    longint last_core_rise = -1000000;
    bit core_ready_reported = 1'b0;
    bit core_valid_reported = 1'b0;
    logic core_window_q = 1'b0;
    logic csr_core_window_q = 1'b0;

    bit cpl_pending = 1'b0;
    logic [17:0] cpl_prev = '0;
    int cpl_txn = -1;

    longint lk_edge [$];
    logic [63:0] lk_key [$];
    bit lkp_low_prev = 1'b0;
    int lkp_drops = 0;
    logic [63:0] trace_key = '0;
    int lookups_accepted = 0;
    int lookups_blocked = 0;
    int lookups_clear = 0;
    int lookups_late = 0;
    int lookups_last_open = 0;
    bit lkp_first_pending = 1'b0;

    // Edge within the last core reset, as counted from the pin's edges
    function automatic string core_position();
        if (!core_rst_n)
            return $sformatf("f + %0d", core_since_fall);
        if (core_had_reset && core_since_rise <= 64)
            return $sformatf("r + %0d", core_since_rise);
        return $sformatf("%0d", cycle);
    endfunction

    // Edge at, counted from the last fall or rise of the core pin
    function automatic string core_edge_name(longint at);
        if (last_core_rise > last_core_fall)
            return $sformatf("r + %0d", at - last_core_rise + 1);
        return $sformatf("f + %0d", at - last_core_fall + 1);
    endfunction

    // Completion offered for the first time
    function automatic void cpl_first_check(logic [15:0] tag, logic [1:0] status, longint now);
        int t;
        int i;
        bit allowed [4];
        cpl_txn = -1;
        if (!tag_map.exists(int'(tag))) begin
            fail($sformatf("completion with tag %h, which no open transaction carries", tag));
            return;
        end
        t = tag_map[int'(tag)];
        i = txn_index(t);
        cpl_txn = t;
        allowed = '{default: 1'b0};
        if (!txns[i].closed)
            fail($sformatf("completion of tag %h before ingest closed the transaction", tag));
        if (txns[i].failed || txns[i].log_error) begin
            if (txns[i].failed)
                allowed[1] = 1'b1;
            else
                allowed[2] = 1'b1;
            if (txns[i].log_matched != txns[i].appended || txns[i].log_out != 0)
                fail($sformatf("aborted completion of tag %h with %0d of %0d record writes done and %0d burst responses owed",
                    tag, txns[i].log_matched, txns[i].appended, txns[i].log_out));
        end else if (txns[i].marker == 2 && txns[i].marker_edge < now)
            allowed[0] = 1'b1;
        else if (txns[i].marker == 3 && txns[i].marker_edge < now)
            allowed[3] = 1'b1;
        else begin
            fail($sformatf("completion of tag %h status %0d before its marker response (records %0d of %0d written, %0d burst responses owed, marker state %0d)",
                tag, status, txns[i].log_matched, txns[i].appended, txns[i].log_out, txns[i].marker));
            return;
        end
        if (!allowed[status])
            fail($sformatf("completion of tag %h has status %0d, expected %s%s%s%s", tag, status,
                allowed[0] ? "0 " : "", allowed[1] ? "1 " : "", allowed[2] ? "2 " : "", allowed[3] ? "3 " : ""));
    endfunction

    function automatic void cpl_accept(logic [1:0] status, longint now);
        int i;
        if (cpl_txn < 0)
            return;
        i = txn_index(cpl_txn);
        txns[i].cpl_done = 1'b1;
        txns[i].cpl_edge = now;
        tag_map.delete(int'(txns[i].tag));
        open_txns--;
        completions++;
        if (status == 2'd0)
            count_committed++;
        else
            count_aborted++;
        while (txn_floor < txn_count && (txns[txn_index(txn_floor)].cpl_done || txns[txn_index(txn_floor)].dead))
            txn_floor++;
    endfunction

    function automatic logic [63:0] lookup_key_pick();
        int choice;
        logic [63:0] key;
        int index;
        choice = urange(RNG_LOOKUP, 0, 99);
        if (choice < 35 && recent_count > 0)
            return recent_keys[urange(RNG_LOOKUP, 0, (recent_count < 64 ? recent_count : 64) - 1)];
        if (choice < 45 && recent_count > 0)
            return alias_key(recent_keys[urange(RNG_LOOKUP, 0, (recent_count < 64 ? recent_count : 64) - 1)], rnd(RNG_LOOKUP) | 32'h1);
        key = {rnd(RNG_LOOKUP), rnd(RNG_LOOKUP)};
        index = -1;
        if (key_set_count > 0 && choice < 75)
            index = key_set_list[urange(RNG_LOOKUP, 0, key_set_count - 1)];
        else if (lkp_bank >= 0)
            index = lkp_bank * 256 + urange(RNG_LOOKUP, 0, 255);
        return steer_key(key, key_partition(key), index);
    endfunction

    // Index of the probe to offer at edge at, or -1
    function automatic int probe_pick(longint at);
        int active [$];
        int k;
        k = 0;
        while (k < probe_to.size()) begin
            if (probe_to[k] < at) begin
                probe_key.delete(k);
                probe_from.delete(k);
                probe_to.delete(k);
                probe_rec.delete(k);
                probe_kind.delete(k);
            end else begin
                if (probe_from[k] <= at)
                    active.push_back(k);
                k++;
            end
        end
        if (active.size() == 0)
            return -1;
        k = int'(at % longint'(active.size()));
        return active[k];
    endfunction

    logic s_awvalid [2];
    logic [6:0] s_awid [2];
    logic [47:0] s_awaddr [2];
    logic [7:0] s_awlen [2];
    logic s_wvalid [2];
    logic [511:0] s_wdata [2];
    logic s_wlast [2];
    logic s_bready [2];

    always @(posedge core_clk) begin : core_tick
        longint now;
        bit lenient;
        bit out_of_reset;
        bit handshake;
        bit accepted;
        aw_t aw;
        logic ing_tvalid_n;
        logic [511:0] ing_tdata_n;
        logic ing_tlast_n;
        logic lkp_valid_n;
        logic [63:0] lkp_key_n;
        logic awready_n [2];
        logic wready_n [2];
        logic bvalid_n [2];
        logic [6:0] bid_n [2];
        logic [1:0] bresp_n [2];
        logic [127:0] seen;
        int pick;
        int eligible [$];
        int expect_answer;
        int g;

        now = cycle;

        // Track the reset pin in edges
        if (!core_rst_n) begin
            if (core_prev_high) begin
                core_since_fall = 1;
                core_had_reset = 1'b1;
                core_falls++;
                core_ready_reported = 1'b0;
                core_valid_reported = 1'b0;
                lkp_first_pending = 1'b1;
                core_reset_models(now);
            end else
                core_since_fall++;
            core_since_rise = 0;
            core_prev_high = 1'b0;
        end else begin
            if (!core_prev_high) begin
                core_since_rise = 1;
                last_core_rise = now;
            end else if (core_since_rise < 1000000)
                core_since_rise++;
            core_prev_high = 1'b1;
        end
        lenient = !core_rst_n || (core_had_reset && core_since_rise <= 3);
        out_of_reset = core_rst_n && core_since_rise >= 6;

        // Sample the masters
        s_awvalid[0] = log_awvalid;
        s_awid[0] = log_awid;
        s_awaddr[0] = log_awaddr;
        s_awlen[0] = log_awlen;
        s_wvalid[0] = log_wvalid;
        s_wdata[0] = log_wdata;
        s_wlast[0] = log_wlast;
        s_bready[0] = log_bready;
        s_awvalid[1] = home_awvalid;
        s_awid[1] = home_awid;
        s_awaddr[1] = home_awaddr;
        s_awlen[1] = home_awlen;
        s_wvalid[1] = home_wvalid;
        s_wdata[1] = home_wdata;
        s_wlast[1] = home_wlast;
        s_bready[1] = home_bready;

        // Registered valids low from f + 7 to r + 6
        if (core_window_q && !core_valid_reported
                && (cpl_valid !== 1'b0 || lkp_rsp_valid !== 1'b0 || log_awvalid !== 1'b0 || log_wvalid !== 1'b0
                    || home_awvalid !== 1'b0 || home_wvalid !== 1'b0)) begin
            core_valid_reported = 1'b1;
            fail($sformatf("valid output high or unknown at edge %s of a core reset: cpl_valid %b lkp_rsp_valid %b log aw/w %b%b home aw/w %b%b",
                core_position(), cpl_valid, lkp_rsp_valid, log_awvalid, log_wvalid, home_awvalid, home_wvalid));
        end

        // Ready outputs low from f + 4 to r + 5, power-up included
        if (!core_ready_reported
                && ((!core_rst_n && core_since_fall >= 4) || (core_rst_n && core_had_reset && core_since_rise <= 5))
                && (ing_tready !== 1'b0 || lkp_ready !== 1'b0 || log_bready !== 1'b0 || home_bready !== 1'b0)) begin
            string what;
            core_ready_reported = 1'b1;
            what = "ready output high";
            if (lkp_valid_q && lkp_ready === 1'b1)
                what = "lookup accepted";
            fail($sformatf("%s at edge %s of a core reset, where the ports must be closed: ing_tready %b lkp_ready %b log_bready %b home_bready %b",
                what, core_position(), ing_tready, lkp_ready, log_bready, home_bready));
        end
        if (out_of_reset && checks_on) begin
            if ($isunknown({ing_tready, cpl_valid, lkp_ready, lkp_rsp_valid, log_awvalid, log_wvalid, log_bready,
                    home_awvalid, home_wvalid, home_bready}))
                fail($sformatf("control output unknown after reset: ing_tready %b cpl_valid %b lkp_ready %b lkp_rsp_valid %b log aw/w/b %b%b%b home aw/w/b %b%b%b",
                    ing_tready, cpl_valid, lkp_ready, lkp_rsp_valid, log_awvalid, log_wvalid, log_bready, home_awvalid, home_wvalid, home_bready));
        end

        // Write response readies high from r + 7
        if (out_of_reset && core_since_rise >= 7 && checks_on && (log_bready !== 1'b1 || home_bready !== 1'b1))
            fail($sformatf("bready low at edge %s, after the core reset (log %b home %b)", core_position(), log_bready, home_bready));

        //--------------------------------------------------------------
        // Transport: ingest
        //--------------------------------------------------------------
        accepted = 1'b0;
        if (core_rst_n && ing_tvalid_q && ing_tready === 1'b1) begin
            ingest_beat(ing_tdata_q, ing_tlast_q, tx_q[0], now);
            void'(tx_q.pop_front());
            accepted = 1'b1;
        end
        ing_tvalid_n = ing_tvalid_q;
        ing_tdata_n = ing_tdata_q;
        ing_tlast_n = ing_tlast_q;
        if (!core_rst_n) begin
            while (tx_q.size() > 0 && gen_epoch[tx_q[0] % BEATS] != epoch)
                void'(tx_q.pop_front());
            ing_tvalid_n = 1'b0;
        end else if (!ing_tvalid_q || accepted) begin
            if (tx_q.size() > 0 && !chance(RNG_PORT, ing_gap_pct)) begin
                ing_tvalid_n = 1'b1;
                ing_tdata_n = gen_data[tx_q[0] % BEATS];
                ing_tlast_n = gen_last[tx_q[0] % BEATS];
            end else
                ing_tvalid_n = 1'b0;
        end

        //--------------------------------------------------------------
        // AXI4 slaves
        //--------------------------------------------------------------
        for (int m = 0; m < 2; m++) begin
            awready_n[m] = awready_q[m];
            wready_n[m] = wready_q[m];
            bvalid_n[m] = bvalid_q[m];
            bid_n[m] = bid_q[m];
            bresp_n[m] = bresp_q[m];
            if (!core_rst_n) begin
                bvalid_n[m] = 1'b0;
                awready_n[m] = 1'b0;
                wready_n[m] = 1'b0;
                continue;
            end

            // Check the order of record responses before this edge's responses count
            if (s_awvalid[m] === 1'b1 && !aw_wait_prev[m] && !lenient) begin
                if (m == 0 && s_awid[m][6])
                    marker_aw_check(s_awid[m], now);
                else if (m == 1)
                    home_aw_check(s_awid[m], now);
            end

            // AW and W hold their payload until taken
            if (aw_wait_prev[m] && !lenient && (s_awvalid[m] !== 1'b1 || {s_awid[m], s_awaddr[m], s_awlen[m]} != aw_prev[m]))
                fail($sformatf("%s AW changed or dropped before it was taken", m == 0 ? "log" : "home"));
            if (w_wait_prev[m] && !lenient && (s_wvalid[m] !== 1'b1 || {s_wlast[m], s_wdata[m]} != w_prev[m]))
                fail($sformatf("%s W changed or dropped before it was taken", m == 0 ? "log" : "home"));

            handshake = (s_awvalid[m] === 1'b1) && awready_q[m];
            if (handshake) begin
                if (s_awaddr[m][5:0] != 6'h0)
                    fail($sformatf("%s AWADDR %h is not 64-byte aligned", m == 0 ? "log" : "home", s_awaddr[m]));
                if (s_awlen[m] > 8'd7)
                    fail($sformatf("%s AWLEN %0d is over 7", m == 0 ? "log" : "home", s_awlen[m]));
                else if (m == 0 && s_awlen[m] > 8'd3)
                    fail($sformatf("log AWLEN %0d is over 3", s_awlen[m]));
                if (int'(s_awaddr[m][11:0]) + (int'(s_awlen[m]) + 1) * 64 > 4096)
                    fail($sformatf("%s burst at %h of %0d beats crosses a 4 KB boundary", m == 0 ? "log" : "home",
                        s_awaddr[m], int'(s_awlen[m]) + 1));
                aw.id = s_awid[m];
                aw.addr = s_awaddr[m];
                aw.len = s_awlen[m];
                aw.edge_at = now;
                aw_q[m].push_back(aw);
            end
            aw_wait_prev[m] = (s_awvalid[m] === 1'b1) && !handshake;
            aw_prev[m] = {s_awid[m], s_awaddr[m], s_awlen[m]};

            handshake = (s_wvalid[m] === 1'b1) && wready_q[m];
            if (handshake) begin
                w_q_data[m].push_back(s_wdata[m]);
                w_q_last[m].push_back(s_wlast[m] === 1'b1);
                beats_taken[m]++;
            end
            w_wait_prev[m] = (s_wvalid[m] === 1'b1) && !handshake;
            w_prev[m] = {s_wlast[m], s_wdata[m]};

            // Assemble bursts in AW order
            while (aw_q[m].size() > 0 && w_q_data[m].size() >= int'(aw_q[m][0].len) + 1) begin
                aw = aw_q[m].pop_front();
                for (int b = 0; b <= int'(aw.len); b++) begin
                    burst_beats[b] = w_q_data[m].pop_front();
                    if (w_q_last[m].pop_front() != (b == int'(aw.len)))
                        fail($sformatf("%s WLAST wrong on beat %0d of a %0d-beat burst", m == 0 ? "log" : "home", b, int'(aw.len) + 1));
                end
                complete_burst(m, aw, now);
            end
            if (aw_q[m].size() == 0 && w_q_data[m].size() > 8)
                fail($sformatf("%s W leads its AW by %0d beats", m == 0 ? "log" : "home", w_q_data[m].size()));

            // B channel
            if (bvalid_q[m] && s_bready[m] === 1'b1) begin
                deliver(m, b_cur[m], now);
                bvalid_n[m] = 1'b0;
            end
            stray_now[m] = 1'b0;
            if (!bvalid_n[m]) begin
                seen = '0;
                eligible.delete();
                for (int k = 0; k < b_q[m].size(); k++) begin
                    if (!seen[b_q[m][k].id] && b_q[m][k].ready_at <= now)
                        eligible.push_back(k);
                    seen[b_q[m][k].id] = 1'b1;
                end
                pick = -1;
                if (eligible.size() > 0) begin
                    pick = eligible[0];
                    if (eligible.size() > 1 && chance(RNG_SLAVE, b_reorder_pct[m])) begin
                        pick = eligible[urange(RNG_SLAVE, 0, eligible.size() - 1)];
                        if (pick != eligible[0])
                            responses_reordered++;
                    end
                end
                if (pick >= 0) begin
                    b_cur[m] = b_q[m][pick];
                    b_q[m].delete(pick);
                    bvalid_n[m] = 1'b1;
                    bid_n[m] = b_cur[m].id;
                    bresp_n[m] = b_cur[m].resp;
                end else if (chance(RNG_SLAVE, stray_pct[m]) && aw_q[m].size() == 0 && w_q_data[m].size() == 0
                        && s_awvalid[m] !== 1'b1 && s_wvalid[m] !== 1'b1 && out_of_reset) begin
                    // Respond to an ID with no write outstanding, with AW and W held off meanwhile
                    logic [6:0] id;
                    id = 7'(rnd(RNG_SLAVE));
                    if (m == 1) begin
                        // Prefer a partition whose next install is due, just before its AW
                        id = {5'b0, id[1:0]};
                        for (int q = 0; q < 4; q++) begin
                            int r;
                            r = home_head((int'(id[1:0]) + q) % 4);
                            if (r >= 0 && txns[txn_index(recs[rec_index(r)].txn)].marker == 2 && recs[rec_index(r)].home_next == 0) begin
                                id = 7'((int'(id[1:0]) + q) % 4);
                                break;
                            end
                        end
                    end
                    if (!seen[id]) begin
                        b_cur[m] = '0;
                        b_cur[m].id = id;
                        b_cur[m].kind = BURST_STRAY;
                        bvalid_n[m] = 1'b1;
                        bid_n[m] = id;
                        bresp_n[m] = chance(RNG_SLAVE, stray_error_pct) ? RESP_SLVERR : RESP_OKAY;
                        stray_now[m] = 1'b1;
                        strays_sent++;
                    end
                end
            end
            awready_n[m] = chance(RNG_SLAVE, aw_ready_pct[m]) && !stray_now[m];
            wready_n[m] = chance(RNG_SLAVE, w_ready_pct[m]) && !stray_now[m];

            // AWREADY only after a W beat has waited an edge, WREADY only behind a taken AW
            if (w_first[m]) begin
                awready_n[m] = s_wvalid[m] === 1'b1 && !handshake && aw_q[m].size() == 0 && !stray_now[m];
                wready_n[m] = aw_q[m].size() > 0 && !stray_now[m];
            end
        end

        //--------------------------------------------------------------
        // Completion consumer
        //--------------------------------------------------------------
        if (core_rst_n && cpl_valid === 1'b1) begin
            if (!cpl_pending)
                cpl_first_check(cpl_tag, cpl_status, now);
            else if (!lenient && {cpl_tag, cpl_status} != cpl_prev)
                fail("completion changed before it was taken");
            if (cpl_ready_q) begin
                cpl_accept(cpl_status, now);
                cpl_pending = 1'b0;
            end else begin
                cpl_pending = 1'b1;
                cpl_prev = {cpl_tag, cpl_status};
            end
        end else begin
            if (cpl_pending && !lenient)
                fail("cpl_valid dropped before the completion was taken");
            cpl_pending = 1'b0;
        end

        //--------------------------------------------------------------
        // Lookup client
        //--------------------------------------------------------------
        accepted = 1'b0;
        if (lkp_valid_q && lkp_ready === 1'b1) begin
            lk_edge.push_back(now);
            lk_key.push_back(lkp_key_q);
            accepted = 1'b1;
            lookups_accepted++;
            if (!core_rst_n)
                lookups_late++;
            if (!core_rst_n && core_since_fall == 3)
                lookups_last_open++;
            if (lkp_first_pending && core_rst_n) begin
                lkp_first_pending = 1'b0;
                if (core_since_rise > 8)
                    fail($sformatf("first lookup after core reset taken %0d edges after the pin rose", core_since_rise));
            end
        end
        if (out_of_reset && core_since_rise >= 8 && checks_on) begin
            if (lkp_ready !== 1'b1) begin
                if (lkp_low_prev)
                    fail("lkp_ready low for two cycles in a row");
                lkp_low_prev = 1'b1;
                lkp_drops++;
            end else
                lkp_low_prev = 1'b0;
        end else
            lkp_low_prev = (lkp_ready !== 1'b1);
        if (lkp_first_pending && core_rst_n && core_since_rise > 8 && !lkp_valid_q)
            lkp_first_pending = 1'b0;

        while (lk_edge.size() > 0 && lk_edge[0] < now - 3) begin
            fail($sformatf("lookup accepted at edge %0d was never answered", lk_edge[0]));
            void'(lk_edge.pop_front());
            void'(lk_key.pop_front());
        end
        if (lkp_rsp_valid === 1'b1) begin
            if (lk_edge.size() > 0 && lk_edge[0] == now - 3) begin
                expect_answer = lookup_expect(lk_edge[0], lk_key[0]);
                if (trace_key != 0 && lk_key[0] == trace_key)
                    $display("lookup of %h accepted at edge %0d answered %b, expected %0d", trace_key, lk_edge[0], lkp_rsp_blocked, expect_answer);
                if (lkp_rsp_blocked === 1'b1)
                    lookups_blocked++;
                else
                    lookups_clear++;
                if ((expect_answer == BLOCKED && lkp_rsp_blocked !== 1'b1) || (expect_answer == CLEAR && lkp_rsp_blocked !== 1'b0)
                        || $isunknown(lkp_rsp_blocked))
                    fail($sformatf("lookup of key %h accepted at edge %0d answered %s, expected %s (%s)", lk_key[0], lk_edge[0],
                        lkp_rsp_blocked === 1'b1 ? "blocked" : "clear", expect_answer == BLOCKED ? "blocked" : "clear",
                        lookup_reasons(lk_edge[0], lk_key[0])));
                void'(lk_edge.pop_front());
                void'(lk_key.pop_front());
            end else if (core_falls > 1 || core_rst_n || core_since_fall > 6) begin
                // Exempt only f + 1 to f + 6 of power-up, before the registers hold a value
                fail($sformatf("lookup answer at edge %s with no lookup accepted three edges before", core_position()));
            end
        end else if (lk_edge.size() > 0 && lk_edge[0] == now - 3) begin
            fail($sformatf("lookup accepted at edge %0d not answered at edge %0d (%s)", lk_edge[0], now, core_position()));
            void'(lk_edge.pop_front());
            void'(lk_key.pop_front());
        end

        lkp_valid_n = lkp_valid_q;
        lkp_key_n = lkp_key_q;
        if (!lkp_valid_q || accepted) begin
            pick = probe_pick(now + 1);
            if (lookups_stopped)
                lkp_valid_n = 1'b0;
            else if (pick >= 0) begin
                lkp_valid_n = 1'b1;
                lkp_key_n = probe_key[pick];
            end else if (lkp_rate > 0 && (chance(RNG_LOOKUP, lkp_rate) || (!core_rst_n && lkp_hold_in_reset))) begin
                lkp_valid_n = 1'b1;
                lkp_key_n = lookup_key_pick();
            end else
                lkp_valid_n = 1'b0;
        end

        // Keep the hold list short
        if (now % 8 == 0)
            prune_holds(now);

        // Build the transactions that the test asked for, then keep the queue filled
        while (txn_requests.size() > 0)
            build_request(txn_requests.pop_front());
        if (core_rst_n && auto_shape != SHAPE_NONE && auto_budget != 0 && tx_q.size() < 40) begin
            int corrupt;
            corrupt = CORRUPT_NONE;
            if (chance(RNG_GEN, auto_corrupt_pct))
                corrupt = urange(RNG_GEN, 1, CORRUPT_KINDS - 1);
            if (corrupt == CORRUPT_TLAST_MISSING && auto_budget == 1)
                corrupt = CORRUPT_PAYLOAD;
            g = new_gen(corrupt);
            spec_shape(auto_shape);
            emit_txn(g, corrupt, urange(RNG_GEN, 0, 7));
            if (auto_budget > 0)
                auto_budget--;
        end

        // Windows for the next edge: valids f + 7 to r + 6, register handshakes f + 5 to r + 5
        core_window_q <= (!core_rst_n && core_since_fall >= 6) || (core_rst_n && core_had_reset && core_since_rise <= 5);
        csr_core_window_q <= (!core_rst_n && core_since_fall >= 4) || (core_rst_n && core_had_reset && core_since_rise <= 4);

        ing_tvalid_q <= ing_tvalid_n;
        ing_tdata_q <= ing_tdata_n;
        ing_tlast_q <= ing_tlast_n;
        cpl_ready_q <= chance(RNG_PORT, cpl_ready_pct);
        lkp_valid_q <= lkp_valid_n;
        lkp_key_q <= lkp_key_n;
        for (int m = 0; m < 2; m++) begin
            awready_q[m] <= awready_n[m];
            wready_q[m] <= wready_n[m];
            bvalid_q[m] <= bvalid_n[m];
            bid_q[m] <= bid_n[m];
            bresp_q[m] <= bresp_n[m];
        end
        // Counters as they stood after this edge, for reads that sample at the next one
        committed_history[now % 16] <= count_committed;
        aborted_history[now % 16] <= count_aborted;
        beats_history[now % 16] <= count_beats;
        cycle <= cycle + 1;
    end

    always @(negedge core_rst_n)
        epoch++;

    //------------------------------------------------------------------
    // Register port master on cfg_clk
    //------------------------------------------------------------------

    int csr_q_kind [$];
    logic [11:0] csr_q_addr [$];
    logic [31:0] csr_q_data [$];
    logic [3:0] csr_q_strb [$];
    int csr_q_id [$];
    bit csr_q_check [$];
    logic [31:0] csr_q_want [$];
    logic [31:0] csr_q_mask [$];
    int csr_next_id = 0;
    bit csr_done [CSR_IDS];
    bit csr_dropped [CSR_IDS];
    bit csr_taken [CSR_IDS];
    longint csr_taken_at [CSR_IDS];
    logic [31:0] csr_rdata_of [CSR_IDS];

    int csr_cur = -1;
    int csr_kind = 0;
    logic [11:0] csr_addr = '0;
    logic [31:0] csr_data = '0;
    logic [3:0] csr_strb = '0;
    bit csr_check = 1'b0;
    logic [31:0] csr_want = '0;
    logic [31:0] csr_mask = '0;
    bit csr_aw_done = 1'b0;
    bit csr_ar_done = 1'b0;
    bit csr_b_done = 1'b0;
    bit csr_r_done = 1'b0;
    longint csr_aw_edge = 0;
    longint csr_ar_edge = 0;
    int csr_age = 0;
    int csr_w_delay = 0;
    int csr_w_wait = 0;
    int csr_bready_pct = 100;
    int csr_rready_pct = 100;
    bit csr_b_wait_prev = 1'b0;
    logic [1:0] csr_b_prev = '0;
    bit csr_r_wait_prev = 1'b0;
    logic [33:0] csr_r_prev = '0;
    bit cfg_prev_high = 1'b1;
    int cfg_since_fall = 0;
    int cfg_since_rise = 1000;
    bit cfg_reset_reported = 1'b0;
    int unsigned snap_committed = 0;
    int unsigned snap_aborted = 0;
    int unsigned snap_beats = 0;
    longint snap_fall = 0;

    function automatic int csr_push(int kind, logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
        int id;
        id = csr_next_id++;
        csr_done[id % CSR_IDS] = 1'b0;
        csr_dropped[id % CSR_IDS] = 1'b0;
        csr_taken[id % CSR_IDS] = 1'b0;
        csr_q_kind.push_back(kind);
        csr_q_addr.push_back(addr);
        csr_q_data.push_back(data);
        csr_q_strb.push_back(strb);
        csr_q_id.push_back(id);
        csr_q_check.push_back(1'b0);
        csr_q_want.push_back(32'h0);
        csr_q_mask.push_back(32'h0);
        return id;
    endfunction

    // Queue a write, in order with every other access
    function automatic void csr_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
        void'(csr_push(1, addr, data, strb));
    endfunction

    // Queue a read whose value under mask must equal want
    function automatic void csr_expect(logic [11:0] addr, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
        void'(csr_push(2, addr, 32'h0, 4'h0));
        csr_q_check[csr_q_check.size() - 1] = 1'b1;
        csr_q_want[csr_q_want.size() - 1] = want;
        csr_q_mask[csr_q_mask.size() - 1] = mask;
    endfunction

    function automatic void recovery_done();
        csr_write(REG_CONTROL, 32'h1);
    endfunction

    function automatic bit mapped(logic [11:0] addr);
        return addr[1:0] == 2'b00 && addr <= REG_INGEST_BEATS;
    endfunction

    // Bench effects of a write taken at edge a
    function automatic void csr_write_taken(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, longint a);
        int k;
        k = base_reg_index(addr);
        if (k >= 0)
            base_write_begin(k, data, strb, a);
        // A recovery-done write taken while the core pin is low lands before the reset, which undoes it
        if (addr == REG_CONTROL && strb[0] && data[0] && recovery_at(a) != CLEAR) begin
            recovery_change(a - 3, EITHER);
            recovery_done_pending = core_rst_n;
        end
        if (addr == REG_CONTROL && strb[1] && data[8])
            inject_state = 2;
    endfunction

    function automatic void csr_write_answered(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, longint a, longint b);
        int k;
        k = base_reg_index(addr);
        // A core reset near the write may have cleared it, so both values stay possible
        if (k >= 0 && last_core_fall < a - 64)
            base_write_end(k, data, strb, b);
        else if (k >= 0)
            base_write_open[k] = 1'b0;
        if (addr == REG_CONTROL && strb[0] && data[0] && recovery_done_pending) begin
            recovery_done_pending = 1'b0;
            if (last_error_event >= a - 64)
                recovery_change(b + 1, EITHER);
            else
                recovery_change(b + 1, CLEAR);
        end
        if (addr == REG_CONTROL && strb[1] && data[8] && inject_state == 2)
            inject_state = 1;
        // Events up to the response may have been cleared, and those well before the write were
        if (addr == REG_ERROR && strb[0])
            foreach (event_edge[i]) begin
                if (event_edge[i] <= b + 2) begin
                    event_must[i] = event_must[i] & ~data[5:0];
                    if ((event_any[i] & data[5:0]) != 6'b0)
                        event_any[i] = 6'b0;
                end
                if (event_edge[i] < a - 4)
                    event_allowed[i] = event_allowed[i] & ~data[5:0];
            end
    endfunction

    // Check a read against the model
    function automatic void csr_read_check(logic [11:0] addr, logic [31:0] value, logic [1:0] resp, longint a, longint b);
        int k;
        int state;
        logic [5:0] allowed;
        int lower;
        if (!mapped(addr)) begin
            if (resp != RESP_DECERR || value != 32'h0)
                fail($sformatf("read of unmapped offset %h gave %h with response %0d, expected 0 with DECERR", addr, value, resp));
            return;
        end
        if (resp != RESP_OKAY)
            fail($sformatf("read of %h answered response %0d", addr, resp));
        if (last_core_fall >= a - 64 || !core_prev_high)
            return;
        case (addr)
            REG_ID:
                if (value != 32'h4C43_4501)
                    fail($sformatf("ID reads %h", value));
            REG_CONTROL: begin
                if (value[0] || value[31:9] != 0 || value[7:1] != 0)
                    fail($sformatf("CONTROL reads %h: bit 0 and reserved bits must read 0", value));
                if ((inject_state == 0 && value[8]) || (inject_state == 1 && !value[8]))
                    fail($sformatf("CONTROL.INJECT_APPLY_CRC reads %b", value[8]));
            end
            REG_STATUS: begin
                if (value[31:15] != 0 || value[7:2] != 0)
                    fail($sformatf("STATUS reserved bits read %h", value));
                state = recovery_over(a - 4, b);
                if ((state == BLOCKED && !value[0]) || (state == CLEAR && value[0]))
                    fail($sformatf("STATUS.RECOVERY reads %b", value[0]));
                if (value[0] && state == EITHER && !recovery_done_pending && recovery_at(b) == EITHER)
                    recovery_change(b, BLOCKED);
                state = overflow_over(a - 4, b);
                if ((state == BLOCKED && !value[1]) || (state == CLEAR && value[1]))
                    fail($sformatf("STATUS.OVERFLOW reads %b", value[1]));
                lower = 0;
                for (int t = txn_floor; t < txn_count; t++)
                    if (!txns[txn_index(t)].dead && txns[txn_index(t)].first_edge <= a - 4
                            && !(txns[txn_index(t)].cpl_done && txns[txn_index(t)].cpl_edge <= b))
                        lower++;
                if (int'(value[14:8]) > 64 || int'(value[14:8]) < lower)
                    fail($sformatf("STATUS.OPEN reads %0d with at least %0d transactions holding slots", value[14:8], lower));
            end
            REG_ERROR: begin
                if (value[31:6] != 0)
                    fail($sformatf("ERROR reserved bits read %h", value));
                allowed = 6'b0;
                foreach (event_edge[i]) begin
                    allowed = allowed | event_allowed[i] | event_must[i] | event_any[i];
                    if (event_edge[i] < a - 64) begin
                        if ((value[5:0] & event_must[i]) != event_must[i])
                            fail($sformatf("ERROR reads %b, bits %b must be set", value[5:0], event_must[i]));
                        if (event_any[i] != 6'b0 && (value[5:0] & event_any[i]) == 6'b0)
                            fail($sformatf("ERROR reads %b, one of %b must be set", value[5:0], event_any[i]));
                    end
                end
                if ((value[5:0] & ~allowed) != 6'b0)
                    fail($sformatf("ERROR reads %b, bits %b have no cause", value[5:0], value[5:0] & ~allowed));
            end
            REG_LOG_BASE_LO, REG_LOG_BASE_HI, REG_MARKER_BASE_LO, REG_MARKER_BASE_HI: begin
                k = base_reg_index(addr);
                if (!base_value_possible(k, value, a - 2, b)) begin
                    fail($sformatf("register %h reads %h, not a value it held", addr, value));
                    base_adopt(k, value, a - 200);
                end
                else if (!base_write_open[k])
                    base_collapse(k, value, b);
            end
            REG_COMMITTED:
                if (value < snap_committed || value > count_committed)
                    fail($sformatf("COMMITTED reads %0d, expected %0d to %0d", value, snap_committed, count_committed));
            REG_ABORTED:
                if (value < snap_aborted || value > count_aborted)
                    fail($sformatf("ABORTED reads %0d, expected %0d to %0d", value, snap_aborted, count_aborted));
            REG_INGEST_BEATS:
                if (value < snap_beats || value > count_beats)
                    fail($sformatf("INGEST_BEATS reads %0d, expected %0d to %0d", value, snap_beats, count_beats));
            REG_OVERFLOW_COUNT:
                if (overflow_over(a - 4, b) == CLEAR && value != 0)
                    fail($sformatf("OVERFLOW_COUNT reads %0d with no set over four ways", value));
            default: ;
        endcase
    endfunction

    // Held register accesses, kept offered through cfg resets
    bit held_stop = 1'b0;
    bit held_idle = 1'b1;
    bit held_write_waiting = 1'b0;
    bit held_write_open = 1'b0;
    bit held_write_allowed = 1'b1;
    bit held_read_waiting = 1'b0;
    bit held_read_open = 1'b0;
    logic [11:0] held_read_addr = REG_MARKER_BASE_HI;
    logic [31:0] held_read_want = '0;
    logic [31:0] held_next = '0;
    logic [31:0] held_value = '0;
    longint held_write_edge = 0;
    int held_writes = 0;
    int held_reads = 0;
    int held_write_answers = 0;
    int held_read_answers = 0;
    int held_early = 0;
    int held_dropped = 0;

    // Check and drive the held accesses at one cfg_clk edge
    function automatic void held_tick(longint now);
        bit write_taken;
        bit data_taken;
        bit read_taken;
        bit refused;
        string at;
        string what;

        write_taken = csr_awvalid === 1'b1 && csr_awready === 1'b1;
        data_taken = csr_wvalid === 1'b1 && csr_wready === 1'b1;
        read_taken = csr_arvalid === 1'b1 && csr_arready === 1'b1;
        at = cfg_rst_n ? $sformatf("R + %0d", cfg_since_rise) : $sformatf("F + %0d", cfg_since_fall);

        // Refuse handshakes from F + 3 to R + 2.
        // The cfg logic takes the pin through a two-stage synchronizer, so it is in reset at those edges.
        refused = (!cfg_rst_n && cfg_since_fall >= 3) || (cfg_rst_n && cfg_since_rise <= 2);
        what = "write data";
        if (write_taken)
            what = "a write address";
        if (read_taken)
            what = "a read address";
        if (refused && (write_taken || data_taken || read_taken))
            fail($sformatf("register port took %s at cfg_clk edge %s of a cfg reset alone, while the cfg logic was in reset", what, at));
        if (write_taken != data_taken)
            fail($sformatf("register write address and data taken apart at cfg_clk edge %s", at));
        if (write_taken && read_taken)
            fail("register port took a read and a write at one edge");
        if (!cfg_rst_n && cfg_since_fall <= 2 && (write_taken || read_taken))
            held_early++;

        // Take the handshakes
        if (write_taken) begin
            held_write_waiting = 1'b0;
            held_write_open = 1'b1;
            held_write_allowed = 1'b0;
            held_value = held_next;
            held_write_edge = now;
            held_writes++;
            csr_write_taken(REG_MARKER_BASE_HI, held_next, 4'hF, now);
        end
        if (read_taken) begin
            held_read_waiting = 1'b0;
            held_read_open = 1'b1;
            held_read_want = (held_read_addr == REG_ID) ? 32'h4C43_4501 : held_value;
            if (held_read_addr == REG_MARKER_BASE_HI)
                held_write_allowed = 1'b1;
            held_reads++;
        end

        // Drop accesses cut by the reset
        if (cfg_rst_n && cfg_since_rise == 1) begin
            if (held_write_open || held_read_open)
                held_dropped++;
            held_write_open = 1'b0;
            held_read_open = 1'b0;
        end

        // Responses
        if (csr_bvalid === 1'b1 && csr_bready === 1'b1) begin
            if (!held_write_open)
                fail($sformatf("register write response at cfg_clk edge %s with no write in progress", at));
            else begin
                if (csr_bresp !== RESP_OKAY)
                    fail($sformatf("write of MARKER_BASE_HI answered response %0d", csr_bresp));
                csr_write_answered(REG_MARKER_BASE_HI, held_value, 4'hF, held_write_edge, now);
                held_write_answers++;
            end
            held_write_open = 1'b0;
        end
        if (csr_rvalid === 1'b1 && csr_rready === 1'b1) begin
            if (!held_read_open)
                fail($sformatf("register read data at cfg_clk edge %s with no read in progress", at));
            else begin
                if (csr_rresp !== RESP_OKAY || csr_rdata !== held_read_want)
                    fail($sformatf("register %h reads %h with response %0d, expected %h", held_read_addr, csr_rdata, csr_rresp, held_read_want));
                held_read_answers++;
            end
            held_read_open = 1'b0;
        end

        // Offer the next accesses.
        // A write waits for a read of MARKER_BASE_HI, so every write taken is read back.
        if (!held_stop && !held_write_waiting && !held_write_open && held_write_allowed) begin
            held_next = {16'h0, rnd(RNG_CSR)[15:0]};
            if (held_next == held_value)
                held_next[0] = !held_next[0];
            held_write_waiting = 1'b1;
        end
        if (!held_stop && !held_read_waiting && !held_read_open) begin
            held_read_addr = (held_read_addr == REG_ID) ? REG_MARKER_BASE_HI : REG_ID;
            held_read_waiting = 1'b1;
        end
        held_idle = !held_write_waiting && !held_write_open && !held_read_waiting && !held_read_open;
    endfunction

    always @(posedge cfg_clk) begin : cfg_tick
        longint now;
        bit in_reset;
        bit core_window;
        bit aw_taken;
        bit ar_taken;
        bit w_taken;
        logic awvalid_n;
        logic wvalid_n;
        logic arvalid_n;

        now = cycle;
        if (!cfg_rst_n) begin
            if (cfg_prev_high) begin
                cfg_since_fall = 1;
                cfg_reset_reported = 1'b0;
            end else
                cfg_since_fall++;
            cfg_since_rise = 0;
            cfg_prev_high = 1'b0;
        end else begin
            if (!cfg_prev_high)
                cfg_since_rise = 1;
            else if (cfg_since_rise < 1000000)
                cfg_since_rise++;
            cfg_prev_high = 1'b1;
        end
        in_reset = !cfg_rst_n || cfg_since_rise <= 3;
        core_window = csr_core_window_q;

        // Slave readies low from F + 3 to R + 3 and responses from F + 4 to R + 3, in cfg_clk edges
        if (!cfg_reset_reported && ((!cfg_rst_n && cfg_since_fall >= 3) || (cfg_rst_n && cfg_since_rise <= 3))
                && (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0
                    || (((!cfg_rst_n && cfg_since_fall >= 4) || cfg_rst_n) && (csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0)))) begin
            cfg_reset_reported = 1'b1;
            fail($sformatf("register port active at cfg_clk edge %s %0d of a cfg reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                cfg_rst_n ? "R +" : "F +", cfg_rst_n ? cfg_since_rise : cfg_since_fall,
                csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid));
        end

        awvalid_n = csr_awvalid_q;
        wvalid_n = csr_wvalid_q;
        arvalid_n = csr_arvalid_q;

        if (held_on) begin
            held_tick(now);
            awvalid_n = held_write_waiting;
            wvalid_n = held_write_waiting;
            arvalid_n = held_read_waiting;
            csr_awaddr_q <= REG_MARKER_BASE_HI;
            csr_wdata_q <= held_next;
            csr_wstrb_q <= 4'hF;
            csr_araddr_q <= held_read_addr;
            csr_b_wait_prev = 1'b0;
            csr_r_wait_prev = 1'b0;
        end else if (!cfg_rst_n) begin
            // Drop the access in progress
            if (csr_cur >= 0) begin
                csr_dropped[csr_cur % CSR_IDS] = 1'b1;
                csr_done[csr_cur % CSR_IDS] = 1'b1;
                if (recovery_done_pending)
                    recovery_done_pending = 1'b0;
            end
            csr_cur = -1;
            awvalid_n = 1'b0;
            wvalid_n = 1'b0;
            arvalid_n = 1'b0;
            csr_b_wait_prev = 1'b0;
            csr_r_wait_prev = 1'b0;
        end else begin
            if (checks_on && csr_awready !== csr_wready)
                fail("csr_awready and csr_wready differ");
            aw_taken = csr_awvalid_q && csr_awready === 1'b1;
            ar_taken = csr_arvalid_q && csr_arready === 1'b1;
            w_taken = csr_wvalid_q && csr_wready === 1'b1;
            if ((aw_taken || ar_taken || w_taken) && (in_reset || core_window)) begin
                string what;
                string domain;
                what = "write data";
                if (aw_taken)
                    what = "a write address";
                if (ar_taken)
                    what = "a read address";
                domain = in_reset ? "cfg_clk logic" : "the core logic";
                fail($sformatf("register port took %s at edge %0d (%s) while %s was in reset", what, now, core_edge_name(now), domain));
            end
            if (aw_taken && !csr_wvalid_q)
                fail("register write address taken without its data");
            if (csr_wvalid_q && csr_wready === 1'b1 && !csr_awvalid_q)
                fail("register write data taken without its address");
            if (aw_taken && ar_taken)
                fail("register port took a read and a write at one edge");
            if (ar_taken && csr_awvalid_q && !csr_aw_done)
                fail("register read taken ahead of a waiting write");
            if (ar_taken && csr_aw_done && !csr_b_done)
                fail("register read taken while a write was in progress");

            if (aw_taken && csr_cur >= 0) begin
                csr_taken[csr_cur % CSR_IDS] = 1'b1;
                csr_taken_at[csr_cur % CSR_IDS] = now;
                csr_aw_done = 1'b1;
                csr_aw_edge = now;
                awvalid_n = 1'b0;
                wvalid_n = 1'b0;
                csr_write_taken(csr_addr, csr_data, csr_strb, now);
            end
            if (ar_taken && csr_cur >= 0) begin
                csr_ar_done = 1'b1;
                csr_ar_edge = now;
                arvalid_n = 1'b0;
                // Counters may trail the ports by a few cycles, so the lower bound is their value 8 edges earlier
                snap_committed = (now >= last_core_fall + 10) ? committed_history[(now - 8) % 16] : 0;
                snap_aborted = (now >= last_core_fall + 10) ? aborted_history[(now - 8) % 16] : 0;
                snap_beats = (now >= last_core_fall + 10) ? beats_history[(now - 8) % 16] : 0;
                snap_fall = last_core_fall;
            end

            // Write response
            if (csr_b_wait_prev && (csr_bvalid !== 1'b1 || csr_bresp !== csr_b_prev))
                fail("register write response changed before it was taken");
            if (csr_bvalid === 1'b1) begin
                if (csr_cur < 0 || !csr_aw_done || csr_b_done)
                    fail("register write response with no write in progress");
                else if (csr_bready_q) begin
                    csr_b_done = 1'b1;
                    if (csr_bresp !== (mapped(csr_addr) ? RESP_OKAY : RESP_DECERR))
                        fail($sformatf("write of %h answered response %0d", csr_addr, csr_bresp));
                    csr_write_answered(csr_addr, csr_data, csr_strb, csr_aw_edge, now);
                end
            end
            csr_b_wait_prev = (csr_bvalid === 1'b1) && !csr_bready_q;
            csr_b_prev = csr_bresp;

            // Read data
            if (csr_r_wait_prev && (csr_rvalid !== 1'b1 || {csr_rresp, csr_rdata} !== csr_r_prev))
                fail("register read data changed before it was taken");
            if (csr_rvalid === 1'b1) begin
                if (csr_cur < 0 || !csr_ar_done || csr_r_done)
                    fail("register read data with no read in progress");
                else if (csr_rready_q) begin
                    csr_r_done = 1'b1;
                    csr_rdata_of[csr_cur % CSR_IDS] = csr_rdata;
                    if (snap_fall == last_core_fall)
                        csr_read_check(csr_addr, csr_rdata, csr_rresp, csr_ar_edge, now);
                    if (csr_check && (csr_rdata & csr_mask) !== (csr_want & csr_mask))
                        fail($sformatf("register %h reads %h, expected %h under mask %h", csr_addr, csr_rdata, csr_want, csr_mask));
                    if (csr_kind == 3 && mapped(csr_addr) && base_reg_index(csr_addr) >= 0
                            && csr_rdata !== (merge_strobes(csr_rdata, csr_data, csr_strb) & base_mask(base_reg_index(csr_addr))))
                        fail($sformatf("read after a write of %h returned %h, not the written value", csr_addr, csr_rdata));
                end
            end
            csr_r_wait_prev = (csr_rvalid === 1'b1) && !csr_rready_q;
            csr_r_prev = {csr_rresp, csr_rdata};

            // Finish the access
            if (csr_cur >= 0) begin
                csr_age++;
                if ((csr_kind == 2 || csr_b_done) && (csr_kind == 1 || csr_r_done)) begin
                    csr_done[csr_cur % CSR_IDS] = 1'b1;
                    csr_cur = -1;
                end else if (csr_age > 400) begin
                    fail($sformatf("register access to %h not answered in 400 cfg_clk cycles", csr_addr));
                    csr_dropped[csr_cur % CSR_IDS] = 1'b1;
                    csr_done[csr_cur % CSR_IDS] = 1'b1;
                    csr_cur = -1;
                    awvalid_n = 1'b0;
                    wvalid_n = 1'b0;
                    arvalid_n = 1'b0;
                end
            end

            // Start the next access
            if (csr_cur < 0 && csr_q_id.size() > 0) begin
                csr_cur = csr_q_id.pop_front();
                csr_kind = csr_q_kind.pop_front();
                csr_addr = csr_q_addr.pop_front();
                csr_data = csr_q_data.pop_front();
                csr_strb = csr_q_strb.pop_front();
                csr_check = csr_q_check.pop_front();
                csr_want = csr_q_want.pop_front();
                csr_mask = csr_q_mask.pop_front();
                csr_aw_done = (csr_kind == 2);
                csr_b_done = (csr_kind == 2);
                csr_ar_done = (csr_kind == 1);
                csr_r_done = (csr_kind == 1);
                csr_age = 0;
                csr_w_wait = csr_w_delay;
                awvalid_n = (csr_kind != 2);
                wvalid_n = (csr_kind != 2) && (csr_w_delay == 0);
                arvalid_n = (csr_kind != 1);
                csr_awaddr_q <= csr_addr;
                csr_araddr_q <= csr_addr;
                csr_wdata_q <= csr_data;
                csr_wstrb_q <= csr_strb;
            end else if (csr_cur >= 0 && !csr_aw_done && !wvalid_n) begin
                if (csr_w_wait > 0)
                    csr_w_wait--;
                if (csr_w_wait == 0)
                    wvalid_n = 1'b1;
            end
        end

        csr_awvalid_q <= awvalid_n;
        csr_wvalid_q <= wvalid_n;
        csr_arvalid_q <= arvalid_n;
        csr_bready_q <= chance(RNG_CSR, csr_bready_pct);
        csr_rready_q <= chance(RNG_CSR, csr_rready_pct);
    end

    //------------------------------------------------------------------
    // Pass-through on dma_clk
    //------------------------------------------------------------------

    logic [575:0] pt_history [8];
    longint dma_edge = 0;
    longint dma_fall = -100;
    longint dma_rise = -100;
    bit dma_prev_high = 1'b1;
    bit pt_checks = 1'b0;
    int pt_checked = 0;

    always @(posedge dma_clk) begin : dma_tick
        longint j;
        longint s;
        bit zero_ok;
        bit data_ok;

        j = dma_edge;
        if (!dma_rst_n) begin
            if (dma_prev_high) begin
                dma_fall = j;
                dma_rise = NEVER;
                pt_checks = 1'b1;
            end
            dma_prev_high = 1'b0;
        end else begin
            if (!dma_prev_high)
                dma_rise = j;
            dma_prev_high = 1'b1;
        end
        pt_history[j % 8] = pt_in_q;
        s = j - 2;

        // The value at edge s appears after edge s + 1, and the reset clears both stages
        if (pt_checks && !(dma_fall == 0 && j < 3)) begin
            zero_ok = 1'b0;
            data_ok = 1'b0;
            if (j < dma_fall)
                data_ok = 1'b1;
            else if (j <= dma_fall + 2) begin
                zero_ok = 1'b1;
                data_ok = 1'b1;
            end else if (s < dma_rise)
                zero_ok = 1'b1;
            else if (s <= dma_rise + 2) begin
                zero_ok = 1'b1;
                data_ok = 1'b1;
            end else
                data_ok = 1'b1;
            if (dma_fall >= 0 && j >= dma_fall + 3 && s < dma_rise)
                data_ok = 1'b0;
            if (!((zero_ok && pt_out === 576'h0) || (data_ok && pt_out === pt_history[s % 8])))
                fail($sformatf("pt_out at dma_clk edge %0d is not %s", j, data_ok ? "the input of two edges before" : "zero"));
            pt_checked++;
        end

        pt_in_q <= {rnd(RNG_PT), rnd(RNG_PT), rnd(RNG_PT), rnd(RNG_PT), rnd(RNG_PT), rnd(RNG_PT), rnd(RNG_PT), rnd(RNG_PT), rnd(RNG_PT),
            rnd(RNG_PT), rnd(RNG_PT), rnd(RNG_PT), rnd(RNG_PT), rnd(RNG_PT), rnd(RNG_PT), rnd(RNG_PT), rnd(RNG_PT), rnd(RNG_PT)};
        dma_edge <= dma_edge + 1;
    end

    //------------------------------------------------------------------
    // Clocks
    //------------------------------------------------------------------

    initial begin
        longint period_ps;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.851;
        period_ps = longint'(period_ns * 1000.0 + 0.5);
        core_high_ns = real'((period_ps + 1) / 2) / 1000.0;
        core_low_ns = real'(period_ps - (period_ps + 1) / 2) / 1000.0;
        forever begin
            #(core_low_ns);
            core_clk = 1'b1;
            cfg_clk = ~cfg_clk;
            #(core_high_ns);
            core_clk = 1'b0;
        end
    end

    initial begin
        #0.3;
        forever begin
            dma_clk = 1'b1;
            #0.5;
            dma_clk = 1'b0;
            #0.5;
        end
    end

    //------------------------------------------------------------------
    // Test helpers
    //------------------------------------------------------------------

    task automatic cycles(int n);
        repeat (n) @(negedge core_clk);
    endtask

    task automatic csr_wait(int id);
        int guard;
        guard = 0;
        while (!csr_done[id % CSR_IDS]) begin
            @(posedge cfg_clk);
            guard++;
            if (guard > 2000) begin
                fail("register access never finished");
                break;
            end
        end
        @(negedge core_clk);
    endtask

    task automatic csr_read(logic [11:0] addr, output logic [31:0] data);
        int id;
        id = csr_push(2, addr, 32'h0, 4'h0);
        csr_wait(id);
        data = csr_rdata_of[id % CSR_IDS];
    endtask

    // Wait until every queued register access has finished
    task automatic csr_sync();
        int guard;
        guard = 0;
        while ((csr_q_id.size() > 0 || csr_cur >= 0) && guard < 20000) begin
            @(negedge core_clk);
            guard++;
        end
        if (guard >= 20000)
            fail("register accesses never finished");
    endtask

    // Program random log and marker bases
    function automatic void program_bases();
        logic [47:0] log_base;
        logic [47:0] marker_base;
        log_base = {rnd(RNG_TEST), rnd(RNG_TEST)};
        marker_base = {rnd(RNG_TEST), rnd(RNG_TEST)};
        log_base[11:0] = 12'h0;
        marker_base[11:0] = 12'h0;
        csr_write(REG_LOG_BASE_LO, log_base[31:0]);
        csr_write(REG_LOG_BASE_HI, {16'h0, log_base[47:32]});
        csr_write(REG_MARKER_BASE_LO, marker_base[31:0]);
        csr_write(REG_MARKER_BASE_HI, {16'h0, marker_base[47:32]});
    endfunction

    function automatic bit engine_idle();
        return txn_requests.size() == 0 && tx_q.size() == 0 && !ing_tvalid_q && !im_in_txn && open_txns == 0 && home_owed == 0 && slaves_idle();
    endfunction

    // Settling runs in a process of its own, so that its code is built once
    string settle_what = "";
    int settle_limit = 30000;
    bit settle_request = 1'b0;

    initial begin : settle_server
        forever begin
            wait (settle_request);
            settle_body(settle_what, settle_limit);
            settle_request = 1'b0;
        end
    end

    task automatic settle(string what, int limit = 30000);
        settle_what = what;
        settle_limit = limit;
        settle_request = 1'b1;
        while (settle_request)
            @(negedge core_clk);
    endtask

    // Wait until the engine is drained and its slots are free, then release the keys of skipped records
    task automatic settle_body(string what, int limit);
        int waited;
        logic [31:0] value;
        int polls;
        longint q;
        int i;
        waited = 0;
        while (!engine_idle() && waited < limit) begin
            cycles(1);
            waited++;
        end
        if (!engine_idle()) begin
            fail($sformatf("%s: engine not drained after %0d cycles (queued beats %0d, open transactions %0d, installs owed %0d, slaves idle %0d)",
                what, limit, tx_q.size(), open_txns, home_owed, slaves_idle()));
            return;
        end
        polls = 0;
        do begin
            csr_read(REG_STATUS, value);
            polls++;
        end while (value[14:8] != 0 && polls < 40);
        if (value[14:8] != 0)
            fail($sformatf("%s: STATUS.OPEN stays at %0d with every transaction completed", what, value[14:8]));
        // Time the skips' releases, each caused by now
        q = cycle;
        foreach (live_holds[k]) begin
            i = rec_index(live_holds[k]);
            if (recs[i].hold_release != NEVER && recs[i].hold_clear == NEVER)
                release_caused(i, q);
        end
        foreach (live_holds[k]) begin
            i = rec_index(live_holds[k]);
            if (recs[i].hold_release != NEVER && recs[i].hold_clear == NEVER)
                recs[i].hold_clear = clear_edge(i, q, 1'b0);
        end
        for (int p = 0; p < 4; p++) begin
            if (log_expect[p].size() > 0)
                fail($sformatf("%s: %0d records of partition %0d were never written to the log", what, log_expect[p].size(), p));
            if (half_record[p] >= 0)
                fail($sformatf("%s: second half of partition %0d's record of tag %h was never written to the log", what, p,
                    txns[txn_index(recs[rec_index(half_record[p])].txn)].tag));
            void'(home_head(p));
            if (apply_q[p].size() > 0)
                fail($sformatf("%s: %0d committed records of partition %0d were never installed", what, apply_q[p].size(), p));
        end
        cycles(56);
        csr_read(REG_COMMITTED, value);
        if (value != count_committed)
            fail($sformatf("%s: COMMITTED reads %0d, %0d committed completions taken", what, value, count_committed));
        csr_read(REG_ABORTED, value);
        if (value != count_aborted)
            fail($sformatf("%s: ABORTED reads %0d, %0d aborted completions taken", what, value, count_aborted));
        csr_read(REG_INGEST_BEATS, value);
        if (value != count_beats)
            fail($sformatf("%s: INGEST_BEATS reads %0d, %0d beats taken", what, value, count_beats));
        csr_read(REG_ERROR, value);
        note($sformatf("%s: settled after %0d cycles, %0d completions, ERROR %b", what, waited, completions, value[5:0]));
    endtask

    function automatic void clear_errors();
        csr_write(REG_ERROR, 32'h3F);
    endfunction

    task automatic wait_cpl(int t, int limit = 20000);
        int waited;
        waited = 0;
        while (!txns[txn_index(t)].cpl_done && !txns[txn_index(t)].dead && waited < limit) begin
            cycles(1);
            waited++;
        end
        if (!txns[txn_index(t)].cpl_done)
            fail($sformatf("no completion for tag %h", txns[txn_index(t)].tag));
    endtask

    // The model transaction that ingest opened for generator transaction g, or -1
    function automatic int model_txn(int g);
        for (int t = txn_count - 1; t >= 0 && t >= txn_count - 512; t--)
            if (txns[txn_index(t)].gen == g)
                return t;
        return -1;
    endfunction

    task automatic wait_model(int g, output int t);
        int waited;
        waited = 0;
        t = model_txn(g);
        while (t < 0 && waited < 5000) begin
            cycles(1);
            waited++;
            t = model_txn(g);
        end
        if (t < 0)
            fail("transaction never entered ingest");
    endtask

    // A delay from a core_clk falling edge that keeps the reset pin away from every clock edge
    function automatic real safe_offset();
        real offset;
        real at;
        real phase;
        for (int tries = 0; tries < 50; tries++) begin
            offset = 0.05 + real'(urange(RNG_TEST, 0, 300)) / 1000.0;
            if (offset > core_low_ns - 0.04 && offset < core_low_ns + 0.04)
                continue;
            at = $realtime + offset;
            phase = (at - 0.3) - $floor((at - 0.3) * 2.0) / 2.0;
            if (phase > 0.04 && phase < 0.46)
                return offset;
        end
        return 0.1;
    endfunction

    int core_reset_cycles = 8;

    task automatic core_reset_pulse(real offset);
        #(offset);
        core_rst_n = 1'b0;
        #(real'(core_reset_cycles) * period_ns);
        core_rst_n = 1'b1;
    endtask

    task automatic cfg_reset_pulse(real offset);
        #(offset);
        cfg_rst_n = 1'b0;
        #(8.0 * period_ns);
        cfg_rst_n = 1'b1;
    endtask

    // Reset pulses run beside the test sequence: 1 core, 2 cfg, 3 dma, 4 all three
    int reset_request = 0;
    real reset_offset = 0.1;

    initial begin : reset_driver
        int kind;
        forever begin
            wait (reset_request != 0);
            kind = reset_request;
            case (kind)
                1: core_reset_pulse(reset_offset);
                2: cfg_reset_pulse(reset_offset);
                3: dma_reset_pulse(reset_offset);
                default: all_reset_pulse(reset_offset);
            endcase
            reset_request = 0;
        end
    end

    // Start a reset pulse and return while it runs
    task automatic start_reset(int kind, real offset);
        reset_offset = offset;
        reset_request = kind;
        #0.001;
    endtask

    task automatic dma_reset_pulse(real offset);
        #(offset);
        dma_rst_n = 1'b0;
        #4.0;
        dma_rst_n = 1'b1;
    endtask

    task automatic all_reset_pulse(real offset);
        #(offset);
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        dma_rst_n = 1'b0;
        #4.0;
        dma_rst_n = 1'b1;
        #(8.0 * period_ns - 4.0);
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
    endtask

    task automatic set_slaves(int ready, int latency_min, int latency_max, int reorder);
        for (int m = 0; m < 2; m++) begin
            aw_ready_pct[m] = ready;
            w_ready_pct[m] = ready;
            b_latency_min[m] = latency_min;
            b_latency_max[m] = latency_max;
            b_reorder_pct[m] = reorder;
        end
    endtask

    task automatic lookup_probe(logic [63:0] key, int length);
        probe_add(key, cycle + 1, cycle + length, -1, 0);
        cycles(length + 4);
    endtask

    `include "lce_tb_tests.svh"

    //------------------------------------------------------------------
    // Main sequence
    //------------------------------------------------------------------

    initial begin
        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("trace_key=%h", trace_key))
            trace_key = '0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("error_limit=%d", error_limit))
            error_limit = 25;
        for (int k = 0; k < 8; k++)
            rng_state[k] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 8) ^ 64'(k * 977 + 1);
        for (int k = 0; k < 8; k++)
            for (int n = 0; n < 4; n++)
                void'(rnd(k));
        for (int m = 0; m < 2; m++) begin
            awready_q[m] = 1'b0;
            wready_q[m] = 1'b0;
            bvalid_q[m] = 1'b0;
            bid_q[m] = '0;
            bresp_q[m] = '0;
            aw_wait_prev[m] = 1'b0;
            w_wait_prev[m] = 1'b0;
            stray_now[m] = 1'b0;
            w_first[m] = 1'b0;
            bursts_done[m] = 0;
            beats_taken[m] = 0;
            aw_ready_pct[m] = 100;
            w_ready_pct[m] = 100;
            b_latency_min[m] = 1;
            b_latency_max[m] = 20;
            b_reorder_pct[m] = 0;
            exokay_pct[m] = 0;
            stray_pct[m] = 0;
        end
        for (int p = 0; p < 4; p++) begin
            log_seq[p] = 0;
            half_record[p] = -1;
            part_records[p] = 0;
            part_beats[p] = 0;
        end
        foreach (slot_owner[s])
            slot_owner[s] = -1;
        foreach (set_count[s]) begin
            set_count[s] = 0;
            set_taint[s] = -1;
        end
        for (int k = 0; k < 4; k++) begin
            cand_value[k].push_back(32'h0);
            cand_from[k].push_back(0);
            cand_to[k].push_back(NEVER);
            base_write_open[k] = 1'b0;
        end
        recovery_change(0, BLOCKED);
        if (!crc_self_test())
            fail("bench CRC-32C does not give E3069283 for 123456789");
        note($sformatf("seed %0d, core_clk period %0.3f ns", seed, period_ns));

        run_test();
        finish_run();
    end

    initial begin : watchdog
        @(negedge core_clk);
        while (cycle < watchdog_cycles)
            @(negedge core_clk);
        if (!finished) begin
            finished = 1'b1;
            latency_report();
            $display("BENCH FAIL: watchdog after %0d core_clk cycles in run %s", cycle, test_name);
            $error("watchdog");
            $finish;
        end
    end

    function automatic bit crc_self_test();
        logic [31:0] crc;
        string text;
        text = "123456789";
        crc = 32'hFFFF_FFFF;
        for (int i = 0; i < text.len(); i++)
            crc = crc_byte(crc, text[i]);
        return ~crc == 32'hE306_9283;
    endfunction

    task automatic finish_run();
        // Stop new lookups so that every one accepted has time for its answer
        lookups_stopped = 1'b1;
        cycles(20);
        if (finished)
            return;
        finished = 1'b1;
        latency_final_check();
        note($sformatf("%0d cycles, %0d beats taken, %0d completions, %0d lookups (%0d blocked), %0d lkp_ready drops, %0d log bursts (%0d records in two halves) and %0d home bursts, %0d pass-through checks",
            cycle, acc_count, completions, lookups_accepted, lookups_blocked, lkp_drops, bursts_done[0], split_records, bursts_done[1], pt_checked));
        if (address_errors > 3)
            note($sformatf("%0d wrong log addresses in all", address_errors));
        latency_report();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
            $error("bench failed");
        end
        $finish;
    endtask

endmodule
