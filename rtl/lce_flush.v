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
    output reg  [47:0]                   log_awaddr,
    output reg  [7:0]                    log_awlen,
    output reg                           log_wvalid,
    input  wire                          log_wready,
    output reg  [511:0]                  log_wdata,
    output reg                           log_wlast,
    input  wire                          log_bvalid,
    output reg                           log_bready,
    input  wire [6:0]                    log_bid,
    input  wire [1:0]                    log_bresp,

    output reg                           lb_valid,
    output reg  [5:0]                    lb_slot,
    output reg                           lb_marker,
    output reg                           lb_error
);

    localparam P = NUM_PARTITIONS;
    localparam [2:0] PART_COUNT = NUM_PARTITIONS;

    genvar part;
    integer offset;

    // Queue bursts until their W beats are sent
    reg  [25:0] burst_entry [0:3];
    reg  [1:0]  burst_head;
    reg  [1:0]  burst_tail;
    reg  [2:0]  burst_count;

    // Stage the address between the choice and AW
    reg         addr_valid;
    reg         addr_marker;
    reg  [1:0]  addr_part;
    reg  [5:0]  addr_slot;
    reg  [2:0]  addr_len;
    reg  [11:0] addr_seq;
    wire        addr_move = addr_valid & (!log_awvalid | log_awready);

    // Grant round robin over partitions
    reg  [1:0]   last_part;
    reg  [P-1:0] grant;
    reg  [1:0]   grant_part;
    reg          grant_any;
    reg  [2:0]   candidate;

    always @(*) begin
        grant = {P{1'b0}};
        grant_part = 2'd0;
        grant_any = 1'b0;
        for (offset = 1; offset <= P; offset = offset + 1) begin
            candidate = {1'b0, last_part} + offset[2:0];
            if (candidate >= PART_COUNT)
                candidate = candidate - PART_COUNT;
            if (!grant_any & fl_valid[candidate[1:0]]) begin
                grant[candidate[1:0]] = 1'b1;
                grant_part = candidate[1:0];
                grant_any = 1'b1;
            end
        end
    end

    wire choose = (burst_count != 3'd4) & (!addr_valid | addr_move);
    wire take_marker = choose & mk_valid;
    wire take_record = choose & !mk_valid & grant_any;

    assign mk_ready = choose;
    assign fl_start = take_record ? grant : {P{1'b0}};

    // Count records and markers
    reg  [11:0] record_seq [0:P-1];
    reg  [11:0] marker_seq;
    wire [5:0]  grant_slot = fl_slot[grant_part*6 +: 6];
    wire [2:0]  grant_beats = fl_beats[grant_part*3 +: 3];

    generate
        for (part = 0; part < P; part = part + 1) begin : gen_seq
            always @(posedge clk) begin
                if (rst)
                    record_seq[part] <= 12'd0;
                else if (take_record & grant[part])
                    record_seq[part] <= record_seq[part] + 12'd1;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            marker_seq <= 12'd0;
            last_part <= 2'd0;
            addr_valid <= 1'b0;
        end else begin
            if (take_marker)
                marker_seq <= marker_seq + 12'd1;
            if (take_record)
                last_part <= grant_part;
            addr_valid <= take_marker | take_record | (addr_valid & !addr_move);
        end
    end

    always @(posedge clk) begin
        if (take_marker) begin
            addr_marker <= 1'b1;
            addr_slot <= mk_slot;
            addr_len <= 3'd0;
            addr_seq <= marker_seq;
        end else if (take_record) begin
            addr_marker <= 1'b0;
            addr_part <= grant_part;
            addr_slot <= grant_slot;
            addr_len <= grant_beats;
            addr_seq <= record_seq[grant_part];
        end
    end

    // Form log and marker addresses
    wire [35:0] addr_base = addr_marker ? marker_base[47:12] : log_base[47:12];
    wire [10:0] addr_offset = addr_marker ? {5'd0, addr_seq[11:6]} : {addr_part, addr_seq[11:3]};
    wire [11:0] addr_low = addr_marker ? {addr_seq[5:0], 6'd0} : {addr_seq[2:0], 9'd0};

    always @(posedge clk) begin
        if (addr_move) begin
            log_awid <= {addr_marker, addr_slot};
            log_awaddr <= {addr_base + {25'd0, addr_offset}, addr_low};
            log_awlen <= {5'd0, addr_len};
        end
    end

    always @(posedge clk) begin
        if (rst)
            log_awvalid <= 1'b0;
        else if (addr_move)
            log_awvalid <= 1'b1;
        else if (log_awready)
            log_awvalid <= 1'b0;
    end

    // Push the chosen burst
    wire        burst_push = take_marker | take_record;
    wire [25:0] burst_new = take_marker ? {1'b1, 2'd0, 3'd0, mk_tag, mk_records} : {1'b0, grant_part, grant_beats, 20'd0};
    wire [25:0] burst = burst_entry[burst_head];
    wire        burst_marker = burst[25];
    wire [1:0]  burst_part = burst[24:23];
    wire [2:0]  burst_len = burst[22:20];

    always @(posedge clk) begin
        if (burst_push)
            burst_entry[burst_tail] <= burst_new;
    end

    // Send W beats back to back. A burst may start on W before its AW is
    // accepted, which AXI4 allows, because AW never waits for W.
    reg  [2:0]  beat_count;
    reg  [31:0] marker_number;
    wire        w_load = !log_wvalid | log_wready;
    wire        beat_ready = (burst_count != 3'd0) & (burst_marker | fl_data_valid[burst_part]);
    wire        beat_send = w_load & beat_ready;
    wire        beat_last = burst_len == beat_count;
    wire        burst_done = beat_send & beat_last;
    wire [511:0] record_beat = fl_data[burst_part*512 +: 512];
    wire [511:0] marker_beat = {448'd0, marker_number, 12'd0, burst[3:0], burst[19:4]};

    generate
        for (part = 0; part < P; part = part + 1) begin : gen_pop
            assign fl_pop[part] = beat_send & !burst_marker & (burst_part == part);
        end
    endgenerate

    wire w_gated_clk;

    lce_clock_gate u_wdata_gate (
        .clk        (clk),
        .enable     (beat_send),
        .test_enable(scan_en),
        .gated_clk  (w_gated_clk)
    );

    always @(posedge w_gated_clk)
        log_wdata <= burst_marker ? marker_beat : record_beat;

    always @(posedge clk) begin
        if (beat_send)
            log_wlast <= beat_last;
    end

    always @(posedge clk) begin
        if (rst) begin
            log_wvalid <= 1'b0;
            beat_count <= 3'd0;
            marker_number <= 32'd0;
            burst_head <= 2'd0;
            burst_tail <= 2'd0;
            burst_count <= 3'd0;
        end else begin
            if (w_load)
                log_wvalid <= beat_ready;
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

    // Pass every response to the barrier, which ignores slots with nothing
    // outstanding
    always @(posedge clk) begin
        lb_slot <= log_bid[5:0];
        lb_marker <= log_bid[6];
        lb_error <= log_bresp[1];
    end

    always @(posedge clk) begin
        if (rst) begin
            log_bready <= 1'b0;
            lb_valid <= 1'b0;
        end else begin
            log_bready <= 1'b1;
            lb_valid <= log_bvalid & log_bready;
        end
    end

endmodule
