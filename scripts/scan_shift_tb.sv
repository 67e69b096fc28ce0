// Scan shift through every chain, with the SRAM enables watched

`timescale 1ns/1ps

// Memory enables seen by the shell monitors
package scan_shift_memories;

    typedef struct {
        string macro;
        string port;
        int    edges;
        int    enabled;
        time   first;
        string value;
    } port_record;

    port_record ports[$];
    bit         shifting = 1'b0;

    // Register a monitor under its macro's netlist name
    // The %m path is cut after the testbench and netlist instance names and before the monitor name,
    // because only the escaped macro name can hold dots.
    function automatic int add(string path, string port);
        port_record record;
        int first_dot = -1;
        int second_dot = -1;
        int last_dot = -1;
        for (int position = 0; position < path.len(); position++) begin
            if (path[position] != ".") continue;
            if (first_dot < 0) first_dot = position;
            else if (second_dot < 0) second_dot = position;
            last_dot = position;
        end
        record.macro = path.substr(second_dot + 1, last_dot - 1);
        record.port = port;
        record.edges = 0;
        record.enabled = 0;
        record.first = 0;
        record.value = "";
        ports.push_back(record);
        return ports.size() - 1;
    endfunction

    // Count one port clock edge and any enable that is not 0
    function automatic void sample(int index, logic enable, logic bist_enable);
        if (!shifting) return;
        ports[index].edges++;
        if (enable === 1'b0 && bist_enable === 1'b0) return;
        if (ports[index].enabled == 0) begin
            ports[index].first = $time;
            ports[index].value = $sformatf("MEN %b, BIST_MEN %b", enable, bist_enable);
        end
        ports[index].enabled++;
    endfunction

endpackage

// Memory enable monitor inside each SRAM shell
module scan_shift_memory_port #(
    parameter string PORT = "A"
) (
    input logic clock,
    input logic bist_clock,
    input logic enable,
    input logic bist_enable
);

    int index;

    initial index = scan_shift_memories::add($sformatf("%m"), PORT);

    always @(posedge clock or posedge bist_clock)
        scan_shift_memories::sample(index, enable, bist_enable);

endmodule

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
    int                netlist_macros;
    int                netlist_ports;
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
        if ($fscanf(file, "%d %d %d %d", netlist_chains, netlist_flops, netlist_macros, netlist_ports) != 4)
            $fatal(1, "scan-shift: cannot read the header of %s", path);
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

    // Judge every memory port by its enables at each of its clock edges
    task automatic judge_memories(output int macros_checked, output int ports_checked, output int ports_enabled);
        int unchecked[string];
        scan_shift_memories::port_record record;
        macros_checked = 0;
        ports_checked = 0;
        ports_enabled = 0;
        if (scan_shift_memories::ports.size() != netlist_ports)
            $display("scan-shift: %0d memory ports in the simulation, netlist trace gives %0d",
                     scan_shift_memories::ports.size(), netlist_ports);
        foreach (scan_shift_memories::ports[index]) begin
            record = scan_shift_memories::ports[index];
            if (!unchecked.exists(record.macro)) unchecked[record.macro] = 0;
            if (record.edges == 0) begin
                unchecked[record.macro]++;
                $display("scan-shift: memory %s port %s UNCHECKED, its clock never rose while shifting", record.macro, record.port);
                continue;
            end
            ports_checked++;
            if (record.enabled == 0) begin
                $display("scan-shift: memory %s port %s held disabled for %0d clock edges", record.macro, record.port, record.edges);
                continue;
            end
            ports_enabled++;
            $display("scan-shift: memory %s port %s ENABLED at %0d of %0d clock edges, first at %0d ns with %s",
                     record.macro, record.port, record.enabled, record.edges, record.first, record.value);
        end
        foreach (unchecked[macro])
            if (unchecked[macro] == 0) macros_checked++;
    endtask

    initial begin
        string path;
        int broken = 0;
        int shifted = 0;
        int length;
        int macros_checked;
        int ports_checked;
        int ports_enabled;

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
        $display("scan-shift: shifting %0d cycles into %0d chains, %0d scan flip-flops, watching %0d memory ports",
                 cycles, CHAINS, netlist_flops, scan_shift_memories::ports.size());
        scan_shift_memories::shifting = 1'b1;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge shift_clock);
            observed[cycle] = scan_out;
            scan_in = driven[cycle];
            if (cycle % 2000 == 1999) $display("scan-shift: %0d cycles shifted", cycle + 1);
        end
        scan_shift_memories::shifting = 1'b0;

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

        judge_memories(macros_checked, ports_checked, ports_enabled);

        $display("scan-shift: %0d chains, %0d of %0d flops, %0d broken, %0d of %0d memories, %0d of %0d ports, %0d enabled",
                 CHAINS, shifted, netlist_flops, broken, macros_checked, netlist_macros, ports_checked, netlist_ports, ports_enabled);
        if (broken != 0 || shifted != netlist_flops || netlist_ports == 0 || macros_checked != netlist_macros
            || ports_checked != netlist_ports || ports_enabled != 0)
            $fatal(1, "scan-shift: FAIL");
        $finish;
    end

endmodule
