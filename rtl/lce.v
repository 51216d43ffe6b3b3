// Log commit engine

module lce #(
    parameter NUM_PARTITIONS = 4,
    parameter SCAN_CHAINS = 110
) (
    // Clocks, resets and scan
    input  wire                   core_clk,
    input  wire                   cfg_clk,
    input  wire                   dma_clk,
    input  wire                   core_rst_n,
    input  wire                   cfg_rst_n,
    input  wire                   dma_rst_n,
    input  wire                   scan_en,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out,

    // Ingest
    input  wire                   ing_tvalid,
    output wire                   ing_tready,
    input  wire [511:0]           ing_tdata,
    input  wire                   ing_tlast,

    // Completion
    output wire                   cpl_valid,
    input  wire                   cpl_ready,
    output wire [15:0]            cpl_tag,
    output wire [1:0]             cpl_status,

    // Lookup
    input  wire                   lkp_valid,
    output wire                   lkp_ready,
    input  wire [63:0]            lkp_key,
    output wire                   lkp_rsp_valid,
    output wire                   lkp_rsp_blocked,

    // Log master
    output wire                   log_awvalid,
    input  wire                   log_awready,
    output wire [6:0]             log_awid,
    output wire [47:0]            log_awaddr,
    output wire [7:0]             log_awlen,
    output wire                   log_wvalid,
    input  wire                   log_wready,
    output wire [511:0]           log_wdata,
    output wire                   log_wlast,
    input  wire                   log_bvalid,
    output wire                   log_bready,
    input  wire [6:0]             log_bid,
    input  wire [1:0]             log_bresp,

    // Home master
    output wire                   home_awvalid,
    input  wire                   home_awready,
    output wire [6:0]             home_awid,
    output wire [47:0]            home_awaddr,
    output wire [7:0]             home_awlen,
    output wire                   home_wvalid,
    input  wire                   home_wready,
    output wire [511:0]           home_wdata,
    output wire                   home_wlast,
    input  wire                   home_bvalid,
    output wire                   home_bready,
    input  wire [6:0]             home_bid,
    input  wire [1:0]             home_bresp,

    // Pass-through
    input  wire [575:0]           pt_in,
    output wire [575:0]           pt_out,

    // Registers
    input  wire                   csr_awvalid,
    output wire                   csr_awready,
    input  wire [11:0]            csr_awaddr,
    input  wire                   csr_wvalid,
    output wire                   csr_wready,
    input  wire [31:0]            csr_wdata,
    input  wire [3:0]             csr_wstrb,
    output wire                   csr_bvalid,
    input  wire                   csr_bready,
    output wire [1:0]             csr_bresp,
    input  wire                   csr_arvalid,
    output wire                   csr_arready,
    input  wire [11:0]            csr_araddr,
    output wire                   csr_rvalid,
    input  wire                   csr_rready,
    output wire [31:0]            csr_rdata,
    output wire [1:0]             csr_rresp
);

    localparam P = NUM_PARTITIONS;

    // Reset synchronizers
    wire core_rst_n_sync;
    wire cfg_rst_n_sync;
    wire dma_rst_n_sync;

    lce_sync u_core_rst_sync (
        .clk(core_clk),
        .d  (core_rst_n),
        .q  (core_rst_n_sync)
    );

    lce_sync u_cfg_rst_sync (
        .clk(cfg_clk),
        .d  (cfg_rst_n),
        .q  (cfg_rst_n_sync)
    );

    lce_sync u_dma_rst_sync (
        .clk(dma_clk),
        .d  (dma_rst_n),
        .q  (dma_rst_n_sync)
    );

    // Delay the core reset by three more core_clk stages.
    // The register slave decides a handshake one cfg_clk cycle ahead, so it
    // must see the core reset two core_clk edges before the core logic takes
    // it, and one edge earlier still for a write to land before that edge.
    reg [2:0] core_rst_n_delay;

    always @(posedge core_clk) begin
        core_rst_n_delay <= {core_rst_n_delay[1:0], core_rst_n_sync};
    end

    wire core_rst = ~core_rst_n_delay[2];
    wire core_rst_ahead = ~(core_rst_n_sync & core_rst_n_delay[0]);

    // Open the core ports, one register per port so each sits near it.
    // A port closes from the edge after the synchronizer's output falls and
    // opens with the core logic, so it takes nothing that the reset loses.
    reg [3:0] core_port_open;

    always @(posedge core_clk) begin
        core_port_open <= {4{core_rst_n_sync & core_rst_n_delay[1]}};
    end

    wire cfg_rst = ~cfg_rst_n_sync;
    wire dma_rst = ~dma_rst_n_sync;

    // Ready registers of the core ports
    wire ingest_ready;
    wire lookup_ready;
    wire log_response_ready;
    wire home_response_ready;

    // Hold each ready output low while its port is closed.
    // The units see the valids through the same gate, so they take nothing
    // that the port refused.
    wire ingest_valid = ing_tvalid & core_port_open[0];
    wire lookup_valid = lkp_valid & core_port_open[1];
    wire log_response_valid = log_bvalid & core_port_open[2];
    wire home_response_valid = home_bvalid & core_port_open[3];

    assign ing_tready = ingest_ready & core_port_open[0];
    assign lkp_ready = lookup_ready & core_port_open[1];
    assign log_bready = log_response_ready & core_port_open[2];
    assign home_bready = home_response_ready & core_port_open[3];

    // Scan chains are stitched in the layout
    assign scan_out = {SCAN_CHAINS{1'b0}};

    // Ingest to partitions
    wire [P-1:0]       app_valid;
    wire [511:0]       app_data;
    wire [P-1:0]       app_ready;
    wire [P-1:0]       desc_valid;
    wire [5:0]         desc_slot;
    wire [2:0]         desc_beats;
    wire               desc_crc_ok;
    wire [P-1:0]       desc_room;

    // Ingest to barrier
    wire               slot_avail;
    wire [5:0]         slot_id;
    wire               slot_take;
    wire [15:0]        take_tag;
    wire               rec_done;
    wire [5:0]         rec_done_slot;
    wire               close_valid;
    wire [5:0]         close_slot;
    wire               close_failed;

    // Ingest to scoreboard
    wire               ins_valid;
    wire               ins_ready;
    wire [2:0]         ins_free;
    wire               ins_bank;
    wire [7:0]         ins_set;
    wire [31:0]        ins_tag;

    // Partitions to flush
    wire [P-1:0]       fl_valid;
    wire [P*6-1:0]     fl_slot;
    wire [P*3-1:0]     fl_beats;
    wire [P-1:0]       fl_start;
    wire [P*512-1:0]   fl_data;
    wire [P-1:0]       fl_data_valid;
    wire [P-1:0]       fl_pop;

    // Partitions to applier
    wire [P-1:0]       ap_desc_valid;
    wire [P*6-1:0]     ap_desc_slot;
    wire [P*3-1:0]     ap_desc_beats;
    wire [P-1:0]       ap_desc_crc_ok;
    wire [P-1:0]       ap_skip;
    wire [P-1:0]       ap_read;
    wire [P-1:0]       ap_hold;
    wire [P-1:0]       ap_spare;
    wire [P-1:0]       ap_fill_valid;
    wire [P*512-1:0]   ap_fill_data;
    wire [P-1:0]       ap_fill_first;
    wire [P-1:0]       ap_fill_last;
    wire [P*512-1:0]   ap_data;
    wire [P-1:0]       ap_data_valid;
    wire [P-1:0]       ap_pop;

    // Flush and barrier
    wire               mk_valid;
    wire               mk_ready;
    wire [5:0]         mk_slot;
    wire [15:0]        mk_tag;
    wire [3:0]         mk_records;
    wire               lb_valid;
    wire [5:0]         lb_slot;
    wire               lb_marker;
    wire               lb_error;

    // Barrier and applier
    wire [63:0]        slot_resolved;
    wire [63:0]        slot_commit;
    wire [63:0]        slot_hold;
    wire               done_valid;
    wire [5:0]         done_slot;

    // Applier to scoreboard
    wire               rel_valid;
    wire               rel_ready;
    wire               rel_bank;
    wire [7:0]         rel_set;
    wire [31:0]        rel_tag;

    // Registers and events
    wire [47:0]        log_base;
    wire [47:0]        marker_base;
    wire               recovery_done;
    wire               recovery;
    wire [11:0]        overflow_count;
    wire [6:0]         open_count;
    wire               inject_arm;
    wire               inject_used;
    wire               evt_beat;
    wire               evt_committed;
    wire               evt_aborted;
    wire               err_crc;
    wire               err_format;
    wire               err_log_write;
    wire               err_marker_write;
    wire               err_home_write;
    wire               err_apply_crc;

    wire recovery_set = err_marker_write | err_home_write | err_apply_crc;

    lce_ingest #(
        .NUM_PARTITIONS(P)
    ) u_ingest (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .ing_tvalid   (ingest_valid),
        .ing_tready   (ingest_ready),
        .ing_tdata    (ing_tdata),
        .ing_tlast    (ing_tlast),
        .app_valid    (app_valid),
        .app_data     (app_data),
        .app_ready    (app_ready),
        .desc_valid   (desc_valid),
        .desc_slot    (desc_slot),
        .desc_beats   (desc_beats),
        .desc_crc_ok  (desc_crc_ok),
        .desc_room    (desc_room),
        .slot_avail   (slot_avail),
        .slot_id      (slot_id),
        .slot_take    (slot_take),
        .take_tag     (take_tag),
        .rec_done     (rec_done),
        .rec_done_slot(rec_done_slot),
        .close_valid  (close_valid),
        .close_slot   (close_slot),
        .close_failed (close_failed),
        .ins_valid    (ins_valid),
        .ins_ready    (ins_ready),
        .ins_free     (ins_free),
        .ins_bank     (ins_bank),
        .ins_set      (ins_set),
        .ins_tag      (ins_tag),
        .evt_beat     (evt_beat),
        .err_crc      (err_crc),
        .err_format   (err_format)
    );

    genvar p;
    generate
        for (p = 0; p < P; p = p + 1) begin : gen_part
            lce_partition #(
                .PART_INDEX(p),
                .NUM_PARTITIONS(P)
            ) u_partition (
                .clk           (core_clk),
                .rst           (core_rst),
                .scan_en       (scan_en),
                .app_valid     (app_valid[p]),
                .app_data      (app_data),
                .app_ready     (app_ready[p]),
                .desc_valid    (desc_valid[p]),
                .desc_slot     (desc_slot),
                .desc_beats    (desc_beats),
                .desc_crc_ok   (desc_crc_ok),
                .desc_room     (desc_room[p]),
                .fl_valid      (fl_valid[p]),
                .fl_slot       (fl_slot[p*6 +: 6]),
                .fl_beats      (fl_beats[p*3 +: 3]),
                .fl_start      (fl_start[p]),
                .fl_data       (fl_data[p*512 +: 512]),
                .fl_data_valid (fl_data_valid[p]),
                .fl_pop        (fl_pop[p]),
                .ap_desc_valid (ap_desc_valid[p]),
                .ap_desc_slot  (ap_desc_slot[p*6 +: 6]),
                .ap_desc_beats (ap_desc_beats[p*3 +: 3]),
                .ap_desc_crc_ok(ap_desc_crc_ok[p]),
                .ap_skip       (ap_skip[p]),
                .ap_read       (ap_read[p]),
                .ap_hold       (ap_hold[p]),
                .ap_spare      (ap_spare[p]),
                .ap_fill_valid (ap_fill_valid[p]),
                .ap_fill_data  (ap_fill_data[p*512 +: 512]),
                .ap_fill_first (ap_fill_first[p]),
                .ap_fill_last  (ap_fill_last[p]),
                .ap_data       (ap_data[p*512 +: 512]),
                .ap_data_valid (ap_data_valid[p]),
                .ap_pop        (ap_pop[p])
            );
        end
    endgenerate

    lce_flush #(
        .NUM_PARTITIONS(P)
    ) u_flush (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .fl_valid     (fl_valid),
        .fl_slot      (fl_slot),
        .fl_beats     (fl_beats),
        .fl_start     (fl_start),
        .fl_data      (fl_data),
        .fl_data_valid(fl_data_valid),
        .fl_pop       (fl_pop),
        .mk_valid     (mk_valid),
        .mk_ready     (mk_ready),
        .mk_slot      (mk_slot),
        .mk_tag       (mk_tag),
        .mk_records   (mk_records),
        .log_base     (log_base),
        .marker_base  (marker_base),
        .log_awvalid  (log_awvalid),
        .log_awready  (log_awready),
        .log_awid     (log_awid),
        .log_awaddr   (log_awaddr),
        .log_awlen    (log_awlen),
        .log_wvalid   (log_wvalid),
        .log_wready   (log_wready),
        .log_wdata    (log_wdata),
        .log_wlast    (log_wlast),
        .log_bvalid   (log_response_valid),
        .log_bready   (log_response_ready),
        .log_bid      (log_bid),
        .log_bresp    (log_bresp),
        .lb_valid     (lb_valid),
        .lb_slot      (lb_slot),
        .lb_marker    (lb_marker),
        .lb_error     (lb_error)
    );

    lce_barrier u_barrier (
        .clk             (core_clk),
        .rst             (core_rst),
        .slot_avail      (slot_avail),
        .slot_id         (slot_id),
        .slot_take       (slot_take),
        .take_tag        (take_tag),
        .rec_done        (rec_done),
        .rec_done_slot   (rec_done_slot),
        .close_valid     (close_valid),
        .close_slot      (close_slot),
        .close_failed    (close_failed),
        .lb_valid        (lb_valid),
        .lb_slot         (lb_slot),
        .lb_marker       (lb_marker),
        .lb_error        (lb_error),
        .mk_valid        (mk_valid),
        .mk_ready        (mk_ready),
        .mk_slot         (mk_slot),
        .mk_tag          (mk_tag),
        .mk_records      (mk_records),
        .cpl_valid       (cpl_valid),
        .cpl_ready       (cpl_ready),
        .cpl_tag         (cpl_tag),
        .cpl_status      (cpl_status),
        .slot_resolved   (slot_resolved),
        .slot_commit     (slot_commit),
        .slot_hold       (slot_hold),
        .done_valid      (done_valid),
        .done_slot       (done_slot),
        .evt_committed   (evt_committed),
        .evt_aborted     (evt_aborted),
        .err_log_write   (err_log_write),
        .err_marker_write(err_marker_write),
        .open_count      (open_count)
    );

    lce_apply #(
        .NUM_PARTITIONS(P)
    ) u_apply (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .ap_desc_valid (ap_desc_valid),
        .ap_desc_slot  (ap_desc_slot),
        .ap_desc_beats (ap_desc_beats),
        .ap_desc_crc_ok(ap_desc_crc_ok),
        .ap_skip       (ap_skip),
        .ap_read       (ap_read),
        .ap_hold       (ap_hold),
        .ap_spare      (ap_spare),
        .ap_fill_valid (ap_fill_valid),
        .ap_fill_data  (ap_fill_data),
        .ap_fill_first (ap_fill_first),
        .ap_fill_last  (ap_fill_last),
        .ap_data       (ap_data),
        .ap_data_valid (ap_data_valid),
        .ap_pop        (ap_pop),
        .slot_resolved (slot_resolved),
        .slot_commit   (slot_commit),
        .slot_hold     (slot_hold),
        .done_valid    (done_valid),
        .done_slot     (done_slot),
        .rel_valid     (rel_valid),
        .rel_ready     (rel_ready),
        .rel_bank      (rel_bank),
        .rel_set       (rel_set),
        .rel_tag       (rel_tag),
        .home_awvalid  (home_awvalid),
        .home_awready  (home_awready),
        .home_awid     (home_awid),
        .home_awaddr   (home_awaddr),
        .home_awlen    (home_awlen),
        .home_wvalid   (home_wvalid),
        .home_wready   (home_wready),
        .home_wdata    (home_wdata),
        .home_wlast    (home_wlast),
        .home_bvalid   (home_response_valid),
        .home_bready   (home_response_ready),
        .home_bid      (home_bid),
        .home_bresp    (home_bresp),
        .inject_arm    (inject_arm),
        .inject_used   (inject_used),
        .err_home_write(err_home_write),
        .err_apply_crc (err_apply_crc)
    );

    lce_scoreboard u_scoreboard (
        .clk            (core_clk),
        .rst            (core_rst),
        .ins_valid      (ins_valid),
        .ins_ready      (ins_ready),
        .ins_free       (ins_free),
        .ins_bank       (ins_bank),
        .ins_set        (ins_set),
        .ins_tag        (ins_tag),
        .rel_valid      (rel_valid),
        .rel_ready      (rel_ready),
        .rel_bank       (rel_bank),
        .rel_set        (rel_set),
        .rel_tag        (rel_tag),
        .lkp_valid      (lookup_valid),
        .lkp_ready      (lookup_ready),
        .lkp_key        (lkp_key),
        .lkp_rsp_valid  (lkp_rsp_valid),
        .lkp_rsp_blocked(lkp_rsp_blocked),
        .recovery_set   (recovery_set),
        .recovery_done  (recovery_done),
        .recovery       (recovery),
        .overflow_count (overflow_count)
    );

    lce_csr u_csr (
        .cfg_clk         (cfg_clk),
        .cfg_rst         (cfg_rst),
        .clk             (core_clk),
        .rst             (core_rst),
        .rst_ahead       (core_rst_ahead),
        .csr_awvalid     (csr_awvalid),
        .csr_awready     (csr_awready),
        .csr_awaddr      (csr_awaddr),
        .csr_wvalid      (csr_wvalid),
        .csr_wready      (csr_wready),
        .csr_wdata       (csr_wdata),
        .csr_wstrb       (csr_wstrb),
        .csr_bvalid      (csr_bvalid),
        .csr_bready      (csr_bready),
        .csr_bresp       (csr_bresp),
        .csr_arvalid     (csr_arvalid),
        .csr_arready     (csr_arready),
        .csr_araddr      (csr_araddr),
        .csr_rvalid      (csr_rvalid),
        .csr_rready      (csr_rready),
        .csr_rdata       (csr_rdata),
        .csr_rresp       (csr_rresp),
        .log_base        (log_base),
        .marker_base     (marker_base),
        .recovery_done   (recovery_done),
        .inject_arm      (inject_arm),
        .inject_used     (inject_used),
        .recovery        (recovery),
        .overflow_count  (overflow_count),
        .open_count      (open_count),
        .evt_committed   (evt_committed),
        .evt_aborted     (evt_aborted),
        .evt_beat        (evt_beat),
        .err_crc         (err_crc),
        .err_format      (err_format),
        .err_log_write   (err_log_write),
        .err_marker_write(err_marker_write),
        .err_home_write  (err_home_write),
        .err_apply_crc   (err_apply_crc)
    );

    lce_passthru u_passthru (
        .dma_clk(dma_clk),
        .dma_rst(dma_rst),
        .pt_in  (pt_in),
        .pt_out (pt_out)
    );

endmodule
