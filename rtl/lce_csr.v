// Register file and AXI4-Lite slave

module lce_csr (
    input  wire        cfg_clk,
    input  wire        cfg_rst,
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_ahead,

    input  wire        csr_awvalid,
    output wire        csr_awready,
    input  wire [11:0] csr_awaddr,
    input  wire        csr_wvalid,
    output wire        csr_wready,
    input  wire [31:0] csr_wdata,
    input  wire [3:0]  csr_wstrb,
    output reg         csr_bvalid,
    input  wire        csr_bready,
    output wire [1:0]  csr_bresp,
    input  wire        csr_arvalid,
    output wire        csr_arready,
    input  wire [11:0] csr_araddr,
    output reg         csr_rvalid,
    input  wire        csr_rready,
    output reg  [31:0] csr_rdata,
    output wire [1:0]  csr_rresp,

    output wire [47:0] log_base,
    output wire [47:0] marker_base,
    output reg         recovery_done,
    output reg         inject_arm,
    input  wire        inject_used,
    input  wire        recovery,
    input  wire [11:0] overflow_count,
    input  wire [6:0]  open_count,
    input  wire        evt_committed,
    input  wire        evt_aborted,
    input  wire        evt_beat,
    input  wire        err_crc,
    input  wire        err_format,
    input  wire        err_log_write,
    input  wire        err_marker_write,
    input  wire        err_home_write,
    input  wire        err_apply_crc
);

    localparam [11:0] ADDR_ID             = 12'h000;
    localparam [11:0] ADDR_CONTROL        = 12'h004;
    localparam [11:0] ADDR_STATUS         = 12'h008;
    localparam [11:0] ADDR_ERROR          = 12'h00C;
    localparam [11:0] ADDR_LOG_BASE_LO    = 12'h010;
    localparam [11:0] ADDR_LOG_BASE_HI    = 12'h014;
    localparam [11:0] ADDR_MARKER_BASE_LO = 12'h018;
    localparam [11:0] ADDR_MARKER_BASE_HI = 12'h01C;
    localparam [11:0] ADDR_COMMITTED      = 12'h020;
    localparam [11:0] ADDR_ABORTED        = 12'h024;
    localparam [11:0] ADDR_OVERFLOW_COUNT = 12'h028;
    localparam [11:0] ADDR_INGEST_BEATS   = 12'h02C;

    localparam [31:0] ID_VALUE = 32'h4C43_4501;

    localparam [2:0] S_IDLE     = 3'd0;
    localparam [2:0] S_W_ACCEPT = 3'd1;
    localparam [2:0] S_W_APPLY  = 3'd2;
    localparam [2:0] S_W_RESP   = 3'd3;
    localparam [2:0] S_R_ACCEPT = 3'd4;
    localparam [2:0] S_R_RESP   = 3'd5;

    reg [2:0]  state;
    reg        write_ready;
    reg        read_ready;
    reg        write_request;
    reg [11:0] access_addr;
    reg        access_decerr;
    reg [31:0] access_wdata;
    reg [3:0]  access_wstrb;

    reg        write_request_seen;
    reg [31:0] read_data;

    reg [5:0]  error_bits;
    reg [31:12] log_base_lo;
    reg [15:0]  log_base_hi;
    reg [31:12] marker_base_lo;
    reg [15:0]  marker_base_hi;
    reg [31:0] committed_count;
    reg [31:0] aborted_count;
    reg [31:0] beat_count;

    // Decode the 12 mapped offsets
    function automatic mapped;
        input [11:0] addr;
        begin
            mapped = (addr[11:6] == 6'd0) && (addr[1:0] == 2'd0) && (addr[5:2] <= 4'd11);
        end
    endfunction

    // Handshake on cfg_clk
    always @(posedge cfg_clk) begin
        if (cfg_rst) begin
            state <= S_IDLE;
            write_ready <= 1'b0;
            read_ready <= 1'b0;
            csr_bvalid <= 1'b0;
            csr_rvalid <= 1'b0;
            write_request <= 1'b0;
        end else begin
            case (state)
                // Check the core reset a cfg_clk cycle ahead of the handshake.
                // As seen here, rst_ahead covers every handshake edge at which
                // the core logic is in reset and the edge before the first, so
                // no handshake meets the reset and an accepted write lands.
                S_IDLE: begin
                    if (!rst_ahead && csr_awvalid && csr_wvalid) begin
                        write_ready <= 1'b1;
                        state <= S_W_ACCEPT;
                    end else if (!rst_ahead && csr_arvalid) begin
                        read_ready <= 1'b1;
                        state <= S_R_ACCEPT;
                    end
                end
                // A master in reset can withdraw its valid before the
                // handshake, so act only on a transfer that happened.
                S_W_ACCEPT: begin
                    write_ready <= 1'b0;
                    if (csr_awvalid && csr_wvalid) begin
                        write_request <= 1'b1;
                        state <= S_W_APPLY;
                    end else begin
                        state <= S_IDLE;
                    end
                end
                S_W_APPLY: begin
                    write_request <= 1'b0;
                    csr_bvalid <= 1'b1;
                    state <= S_W_RESP;
                end
                S_W_RESP: begin
                    if (csr_bready) begin
                        csr_bvalid <= 1'b0;
                        state <= S_IDLE;
                    end
                end
                S_R_ACCEPT: begin
                    read_ready <= 1'b0;
                    if (csr_arvalid) begin
                        csr_rvalid <= 1'b1;
                        state <= S_R_RESP;
                    end else begin
                        state <= S_IDLE;
                    end
                end
                S_R_RESP: begin
                    if (csr_rready) begin
                        csr_rvalid <= 1'b0;
                        state <= S_IDLE;
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // Latch the access while the slave is idle
    always @(posedge cfg_clk) begin
        if (state == S_IDLE) begin
            if (csr_awvalid && csr_wvalid) begin
                access_addr <= csr_awaddr;
                access_decerr <= !mapped(csr_awaddr);
                access_wdata <= csr_wdata;
                access_wstrb <= csr_wstrb;
            end else begin
                access_addr <= csr_araddr;
                access_decerr <= !mapped(csr_araddr);
            end
        end
        if (state == S_R_ACCEPT)
            csr_rdata <= read_data;
    end

    // Refuse every handshake while the cfg logic takes reset.
    // The ready registers clear only at the first such edge, where they
    // would still show high.
    assign csr_awready = write_ready & !cfg_rst;
    assign csr_wready = write_ready & !cfg_rst;
    assign csr_arready = read_ready & !cfg_rst;

    assign csr_bresp = {2{access_decerr}};
    assign csr_rresp = {2{access_decerr}};

    // Turn the write request level into one core_clk pulse.
    // The level rises at a cfg_clk edge and falls at the next, so the
    // core side sees it for exactly two cycles and the rising edge once.
    // A cfg reset can only lower the level, which writes nothing.
    always @(posedge clk) begin
        write_request_seen <= write_request;
    end

    wire write_pulse = write_request && !write_request_seen && !rst;

    wire write_control        = write_pulse && (access_addr == ADDR_CONTROL);
    wire write_error          = write_pulse && (access_addr == ADDR_ERROR);
    wire write_log_base_lo    = write_pulse && (access_addr == ADDR_LOG_BASE_LO);
    wire write_log_base_hi    = write_pulse && (access_addr == ADDR_LOG_BASE_HI);
    wire write_marker_base_lo = write_pulse && (access_addr == ADDR_MARKER_BASE_LO);
    wire write_marker_base_hi = write_pulse && (access_addr == ADDR_MARKER_BASE_HI);

    wire [5:0] error_events = {err_apply_crc, err_home_write, err_marker_write, err_log_write, err_format, err_crc};
    wire [5:0] error_clear = (write_error && access_wstrb[0]) ? access_wdata[5:0] : 6'd0;

    // Control and error bits
    always @(posedge clk) begin
        if (rst) begin
            recovery_done <= 1'b0;
            inject_arm <= 1'b0;
            error_bits <= 6'd0;
        end else begin
            recovery_done <= write_control && access_wstrb[0] && access_wdata[0];
            if (write_control && access_wstrb[1] && access_wdata[8])
                inject_arm <= 1'b1;
            else if (inject_used)
                inject_arm <= 1'b0;
            error_bits <= (error_bits & ~error_clear) | error_events;
        end
    end

    // Base addresses, byte by byte
    always @(posedge clk) begin
        if (rst) begin
            log_base_lo <= 20'd0;
            log_base_hi <= 16'd0;
            marker_base_lo <= 20'd0;
            marker_base_hi <= 16'd0;
        end else begin
            if (write_log_base_lo && access_wstrb[1])
                log_base_lo[15:12] <= access_wdata[15:12];
            if (write_log_base_lo && access_wstrb[2])
                log_base_lo[23:16] <= access_wdata[23:16];
            if (write_log_base_lo && access_wstrb[3])
                log_base_lo[31:24] <= access_wdata[31:24];
            if (write_log_base_hi && access_wstrb[0])
                log_base_hi[7:0] <= access_wdata[7:0];
            if (write_log_base_hi && access_wstrb[1])
                log_base_hi[15:8] <= access_wdata[15:8];
            if (write_marker_base_lo && access_wstrb[1])
                marker_base_lo[15:12] <= access_wdata[15:12];
            if (write_marker_base_lo && access_wstrb[2])
                marker_base_lo[23:16] <= access_wdata[23:16];
            if (write_marker_base_lo && access_wstrb[3])
                marker_base_lo[31:24] <= access_wdata[31:24];
            if (write_marker_base_hi && access_wstrb[0])
                marker_base_hi[7:0] <= access_wdata[7:0];
            if (write_marker_base_hi && access_wstrb[1])
                marker_base_hi[15:8] <= access_wdata[15:8];
        end
    end

    assign log_base = {log_base_hi, log_base_lo, 12'd0};
    assign marker_base = {marker_base_hi, marker_base_lo, 12'd0};

    // Event counters
    always @(posedge clk) begin
        if (rst) begin
            committed_count <= 32'd0;
            aborted_count <= 32'd0;
            beat_count <= 32'd0;
        end else begin
            if (evt_committed)
                committed_count <= committed_count + 32'd1;
            if (evt_aborted)
                aborted_count <= aborted_count + 32'd1;
            if (evt_beat)
                beat_count <= beat_count + 32'd1;
        end
    end

    // Register the read word for the next cfg_clk edge
    always @(posedge clk) begin
        case (access_addr)
            ADDR_ID:             read_data <= ID_VALUE;
            ADDR_CONTROL:        read_data <= {23'd0, inject_arm, 8'd0};
            ADDR_STATUS:         read_data <= {17'd0, open_count, 6'd0, overflow_count != 12'd0, recovery};
            ADDR_ERROR:          read_data <= {26'd0, error_bits};
            ADDR_LOG_BASE_LO:    read_data <= {log_base_lo, 12'd0};
            ADDR_LOG_BASE_HI:    read_data <= {16'd0, log_base_hi};
            ADDR_MARKER_BASE_LO: read_data <= {marker_base_lo, 12'd0};
            ADDR_MARKER_BASE_HI: read_data <= {16'd0, marker_base_hi};
            ADDR_COMMITTED:      read_data <= committed_count;
            ADDR_ABORTED:        read_data <= aborted_count;
            ADDR_OVERFLOW_COUNT: read_data <= {20'd0, overflow_count};
            ADDR_INGEST_BEATS:   read_data <= beat_count;
            default:             read_data <= 32'd0;
        endcase
    end

endmodule
