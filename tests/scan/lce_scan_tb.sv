// Scan shift testbench

`timescale 1ns / 1ps

module lce_scan_tb;

    localparam int SCAN_CHAINS = 110;
    localparam int MAX_LENGTH = 4096;
    localparam int MAX_CYCLES = 8192;
    localparam real HALF_PERIOD = 5.0;

    // Clocks, resets and scan ports
    logic core_clk = 1'b0;
    logic cfg_clk = 1'b0;
    logic dma_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic cfg_rst_n = 1'b0;
    logic dma_rst_n = 1'b0;
    logic scan_en = 1'b1;
    logic [SCAN_CHAINS-1:0] scan_in = '0;
    wire [SCAN_CHAINS-1:0] scan_out;

    // Chain list
    int chain_domain [SCAN_CHAINS];
    int chain_length [SCAN_CHAINS];
    int chain_inversions [SCAN_CHAINS];
    int longest;

    // Stream sent and stream seen
    logic [SCAN_CHAINS-1:0] sent [MAX_CYCLES];
    logic [SCAN_CHAINS-1:0] seen [MAX_CYCLES];

    // Run settings
    string chain_file;
    int seed;
    int compare_cycles;
    int cycles;
    int failed;

    lce dut (
        .core_clk  (core_clk),
        .cfg_clk   (cfg_clk),
        .dma_clk   (dma_clk),
        .core_rst_n(core_rst_n),
        .cfg_rst_n (cfg_rst_n),
        .dma_rst_n (dma_rst_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Run every clock at the shift period from one origin
    always #(HALF_PERIOD) core_clk = ~core_clk;
    always #(HALF_PERIOD) cfg_clk = ~cfg_clk;
    always #(HALF_PERIOD) dma_clk = ~dma_clk;

    function automatic string domain_name(int index);
        case (index)
            0: return "core_clk";
            1: return "cfg_clk";
            2: return "dma_clk";
            default: return "unknown";
        endcase
    endfunction

    // Read the chain list that scan_chain_data wrote
    task automatic read_chains();
        int handle;
        int chain;
        int domain;
        int length;
        int inversions;
        int count;
        bit listed [SCAN_CHAINS];

        if (!$value$plusargs("chains=%s", chain_file)) begin
            $fatal(1, "No chain data: give +chains=FILE");
        end
        handle = $fopen(chain_file, "r");
        if (handle == 0) begin
            $fatal(1, "Cannot open %s", chain_file);
        end
        count = 0;
        longest = 0;
        while ($fscanf(handle, "%d %d %d %d", chain, domain, length, inversions) == 4) begin
            if (chain < 0 || chain >= SCAN_CHAINS || listed[chain]) begin
                $fatal(1, "%s: chain %0d is outside 0 to %0d or listed twice", chain_file, chain, SCAN_CHAINS - 1);
            end
            if (length < 1 || length > MAX_LENGTH) begin
                $fatal(1, "%s: chain %0d has length %0d, outside 1 to %0d", chain_file, chain, length, MAX_LENGTH);
            end
            listed[chain] = 1'b1;
            chain_domain[chain] = domain;
            chain_length[chain] = length;
            chain_inversions[chain] = inversions;
            if (length > longest) longest = length;
            count++;
        end
        $fclose(handle);
        if (count != SCAN_CHAINS) begin
            $fatal(1, "%s lists %0d chains, the block has %0d", chain_file, count, SCAN_CHAINS);
        end
        $display("Read %0d chains from %s, longest %0d flops", count, chain_file, longest);
    endtask

    // Compare each chain's output with its input, delayed and inverted
    // The flops start unknown, so a chain is compared only from the cycle at
    // which the first bit shifted in reaches its output.
    task automatic check_chains();
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            int length = chain_length[chain];
            logic invert = chain_inversions[chain] % 2;
            int mismatches = 0;
            int first = -1;
            logic first_seen;
            logic first_expected;

            for (int cycle = length; cycle < cycles; cycle++) begin
                logic expected = sent[cycle - length][chain] ^ invert;
                if (seen[cycle][chain] !== expected) begin
                    if (first < 0) begin
                        first = cycle;
                        first_seen = seen[cycle][chain];
                        first_expected = expected;
                    end
                    mismatches++;
                end
            end
            if (first >= 0) begin
                $display("FAIL chain %0d (%s, length %0d, inversions %0d): first mismatch at cycle %0d, scan_out %b, expected %b, %0d of %0d cycles wrong",
                         chain, domain_name(chain_domain[chain]), length, chain_inversions[chain],
                         first, first_seen, first_expected, mismatches, cycles - length);
                failed++;
            end
        end
    endtask

    initial begin
        $timeformat(-9, 0, " ns", 0);
        read_chains();
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("compare=%d", compare_cycles)) compare_cycles = 256;
        cycles = longest + compare_cycles;
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "%0d cycles asked for, at most %0d", cycles, MAX_CYCLES);
        end
        $display("Shifting %0d cycles into %0d chains, resets held low, scan_en 1, seed %0d",
                 cycles, SCAN_CHAINS, seed);

        // Draw the stream
        void'($urandom(seed));
        for (int cycle = 0; cycle < cycles; cycle++) begin
            sent[cycle] = {$urandom, $urandom, $urandom, $urandom};
        end

        // Shift, reading each output just before the rising edge
        // Inputs change half a period before each rising edge, so the value
        // read at cycle N is the one the flops took at edge N - 1.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            seen[cycle] = scan_out;
            scan_in = sent[cycle];
            if (cycle % 100 == 0) begin
                $display("Cycle %0d of %0d at %0t", cycle, cycles, $time);
            end
            @(negedge core_clk);
        end

        check_chains();
        if (failed == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL: %0d chains", failed);
        end
        $finish;
    end

endmodule
