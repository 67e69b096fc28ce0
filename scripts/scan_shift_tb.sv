// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int WINDOW = 64;
    localparam int MARGIN = 256;

    logic              shift_clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;
    logic              sample_tready;
    logic              tap_tready;
    logic [47:0]       soft_tdata;
    logic              soft_tvalid;
    logic              soft_tlast;
    logic [31:0]       prdata;
    logic              pready;
    logic              pslverr;

    int                expected_length[CHAINS];
    int                expected_inverted[CHAINS];
    int                netlist_chains;
    int                netlist_flops;
    int                cycles;
    logic [CHAINS-1:0] driven[];
    logic [CHAINS-1:0] observed[];
    logic [31:0]       pattern_state[CHAINS];

    // Shift at 25 MHz on both clocks
    always #20 shift_clock = ~shift_clock;

    iapetus_dfe dut (
        .clk                  (shift_clock),
        .rst_n                (1'b1),
        .s_axis_sample_tdata  (24'd0),
        .s_axis_sample_tvalid (1'b0),
        .s_axis_sample_tlast  (1'b0),
        .s_axis_sample_tready (sample_tready),
        .s_axis_tap_tdata     (48'd0),
        .s_axis_tap_tvalid    (1'b0),
        .s_axis_tap_tlast     (1'b0),
        .s_axis_tap_tready    (tap_tready),
        .m_axis_soft_tdata    (soft_tdata),
        .m_axis_soft_tvalid   (soft_tvalid),
        .m_axis_soft_tlast    (soft_tlast),
        .m_axis_soft_tready   (1'b0),
        .pclk                 (shift_clock),
        .presetn              (1'b1),
        .paddr                (12'd0),
        .psel                 (1'b0),
        .penable              (1'b0),
        .pwrite               (1'b0),
        .pwdata               (32'd0),
        .prdata               (prdata),
        .pready               (pready),
        .pslverr              (pslverr),
        .scan_en              (1'b1),
        .test_mode            (1'b1),
        .scan_in              (scan_in),
        .scan_out             (scan_out)
    );

    // Read the chains that the netlist trace expects
    task automatic read_expected(input string path);
        int file;
        int index;
        int length;
        int inverted;
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "scan-shift: cannot open %s", path);
        if ($fscanf(file, "%d %d", netlist_chains, netlist_flops) != 2) $fatal(1, "scan-shift: cannot read the header of %s", path);
        if (netlist_chains != CHAINS) $fatal(1, "scan-shift: netlist has %0d chains, the testbench %0d", netlist_chains, CHAINS);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($fscanf(file, "%d %d %d", index, length, inverted) != 3 || index != chain)
                $fatal(1, "scan-shift: cannot read chain %0d from %s", chain, path);
            expected_length[chain] = length;
            expected_inverted[chain] = inverted;
        end
        $fclose(file);
    endtask

    // Step one xorshift generator per chain
    function automatic logic next_bit(int chain);
        logic [31:0] state;
        state = pattern_state[chain];
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern_state[chain] = state;
        return state[0];
    endfunction

    // Find the delay at which a chain's output repeats a source pattern
    function automatic int find_delay(int chain, int source, logic inverted);
        bit match;
        for (int delay = 0; delay <= cycles - WINDOW; delay++) begin
            match = 1'b1;
            for (int cycle = delay; cycle < cycles && match; cycle++)
                match = (observed[cycle][chain] ^ inverted) == driven[cycle - delay][source];
            if (match) return delay;
        end
        return -1;
    endfunction

    initial begin
        string path;
        int broken = 0;
        int shifted = 0;
        int length;

        if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan-shift: no +chains=FILE given");
        read_expected(path);
        cycles = netlist_flops + MARGIN;
        driven = new[cycles];
        observed = new[cycles];
        for (int chain = 0; chain < CHAINS; chain++)
            pattern_state[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
        for (int cycle = 0; cycle < cycles; cycle++)
            for (int chain = 0; chain < CHAINS; chain++)
                driven[cycle][chain] = next_bit(chain);

        // Shift the patterns in and record the outputs
        $display("scan-shift: shifting %0d cycles into %0d chains, %0d scan flip-flops", cycles, CHAINS, netlist_flops);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge shift_clock);
            observed[cycle] = scan_out;
            scan_in = driven[cycle];
            if (cycle % 2000 == 1999) $display("scan-shift: %0d cycles shifted", cycle + 1);
        end

        // Judge each chain against its own pattern and its traced length
        for (int chain = 0; chain < CHAINS; chain++) begin
            length = find_delay(chain, chain, expected_inverted[chain] != 0);
            if (length >= 0 && length == expected_length[chain]) begin
                shifted += length;
                $display("scan-shift: chain %0d passes, %0d flip-flops", chain, length);
                continue;
            end
            broken++;
            if (length >= 0) begin
                if (expected_length[chain] < 0)
                    $display("scan-shift: chain %0d BROKEN, shifts through %0d flip-flops, its netlist trace does not close", chain, length);
                else
                    $display("scan-shift: chain %0d BROKEN, shifts through %0d flip-flops, netlist trace gives %0d", chain, length, expected_length[chain]);
                continue;
            end
            $display("scan-shift: chain %0d BROKEN, its pattern never reaches scan_out[%0d]", chain, chain);
            if (find_delay(chain, chain, expected_inverted[chain] == 0) >= 0)
                $display("scan-shift: scan_out[%0d] carries its pattern inverted", chain);
            for (int source = 0; source < CHAINS; source++)
                if (source != chain && find_delay(chain, source, 1'b0) >= 0)
                    $display("scan-shift: scan_out[%0d] carries the pattern of scan_in[%0d]", chain, source);
        end

        $display("scan-shift: %0d chains, %0d of %0d flops, %0d broken", CHAINS, shifted, netlist_flops, broken);
        if (broken != 0 || shifted != netlist_flops) $fatal(1, "scan-shift: FAIL");
        $finish;
    end

endmodule
