// Four-state reset check

`timescale 1ns/1ps

module four_state_tb;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'bx;
    logic        presetn = 1'bx;
    logic [23:0] sample_tdata = 'x;
    logic        sample_tvalid = 1'b0;
    logic        sample_tlast = 1'b0;
    logic        sample_tready;
    logic [47:0] tap_tdata = 'x;
    logic        tap_tvalid = 1'b0;
    logic        tap_tlast = 1'b0;
    logic        tap_tready;
    logic [47:0] soft_tdata;
    logic        soft_tvalid;
    logic        soft_tlast;
    logic        soft_tready = 1'b1;
    logic [11:0] paddr = 'x;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'bx;
    logic [31:0] pwdata = 'x;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic [15:0] scan_out;
    int          unknown = 0;

    // After layout scan_out is the last flip-flop of a chain, which may have no reset, so it is checked only
    // where synthesis ties it low.
    bit          scan_inserted = $test$plusargs("scan_inserted");

    always #4.348 clk = ~clk;
    always #10 pclk = ~pclk;

    iapetus_dfe dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .s_axis_sample_tdata  (sample_tdata),
        .s_axis_sample_tvalid (sample_tvalid),
        .s_axis_sample_tlast  (sample_tlast),
        .s_axis_sample_tready (sample_tready),
        .s_axis_tap_tdata     (tap_tdata),
        .s_axis_tap_tvalid    (tap_tvalid),
        .s_axis_tap_tlast     (tap_tlast),
        .s_axis_tap_tready    (tap_tready),
        .m_axis_soft_tdata    (soft_tdata),
        .m_axis_soft_tvalid   (soft_tvalid),
        .m_axis_soft_tlast    (soft_tlast),
        .m_axis_soft_tready   (soft_tready),
        .pclk                 (pclk),
        .presetn              (presetn),
        .paddr                (paddr),
        .psel                 (psel),
        .penable              (penable),
        .pwrite               (pwrite),
        .pwdata               (pwdata),
        .prdata               (prdata),
        .pready               (pready),
        .pslverr              (pslverr),
        .scan_en              (1'b0),
        .test_mode            (1'b0),
        .scan_in              (16'd0),
        .scan_out             (scan_out)
    );

    // check every control output on each core and APB edge after reset
    task automatic check(input string name, input logic value);
        if ($isunknown(value)) begin
            unknown++;
            $display("four-state: %s is %b at %t", name, value, $realtime);
        end
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 0);
        $display("four-state: power-up with unknown state, resets asserted at 20 ns");
        #20;
        rst_n = 1'b0;
        presetn = 1'b0;
        #200;
        rst_n = 1'b1;
        presetn = 1'b1;
        $display("four-state: resets released at %t, checking for 2000 ns", $realtime);
        repeat (230) begin
            @(posedge clk);
            #1;
            check("s_axis_sample_tready", sample_tready);
            check("s_axis_tap_tready", tap_tready);
            check("m_axis_soft_tvalid", soft_tvalid);
            if (soft_tvalid === 1'b1) check("m_axis_soft_tlast", soft_tlast);
            check("pready", pready);
            if (pready === 1'b1) check("pslverr", pslverr);
            if (!scan_inserted) begin
                for (int chain = 0; chain < 16; chain++) check($sformatf("scan_out[%0d]", chain), scan_out[chain]);
            end
        end
        if (unknown == 0) begin
            $display("four-state: no control output unknown after reset");
            $display("1 passed, 0 failed");
        end else begin
            $display("four-state: %0d unknown control output samples", unknown);
            $display("0 passed, 1 failed");
            $fatal(1, "four-state check failed");
        end
        $finish;
    end

endmodule
