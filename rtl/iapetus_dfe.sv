// Iapetus-DFE detector

module iapetus_dfe #(
    parameter int LANES = 1
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [23:0] s_axis_sample_tdata,
    input  logic        s_axis_sample_tvalid,
    input  logic        s_axis_sample_tlast,
    output logic        s_axis_sample_tready,

    input  logic [47:0] s_axis_tap_tdata,
    input  logic        s_axis_tap_tvalid,
    input  logic        s_axis_tap_tlast,
    output logic        s_axis_tap_tready,

    output logic [47:0] m_axis_soft_tdata,
    output logic        m_axis_soft_tvalid,
    output logic        m_axis_soft_tlast,
    input  logic        m_axis_soft_tready,

    input  logic        pclk,
    input  logic        presetn,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] scan_out
);

    // Cancel writes trail their reads by this many cycles at the residual
    // banks. It must match the lane's cancel pipeline.
    localparam int WRITE_DELAY = 9;

    // the chains are stitched during implementation
    assign scan_out = '0;

    // resets and test hold

    /* verilator lint_off SYNCASYNCNET */
    logic core_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    logic apb_rst_n;
    logic test_hold;

    dfe_reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .rst_n       (core_rst_n)
    );

    dfe_reset_sync u_apb_reset (
        .clk         (pclk),
        .async_rst_n (presetn),
        .test_mode   (test_mode),
        .rst_n       (apb_rst_n)
    );

    assign test_hold = scan_en | test_mode;

    // aPB and registers
    logic        bridge_req;
    logic [9:0]  bridge_address;
    logic        bridge_write;
    logic [31:0] bridge_wdata;
    logic        bridge_ack;
    logic [31:0] bridge_rdata;

    dfe_apb_slave u_apb_slave (
        .pclk           (pclk),
        .rst_n          (apb_rst_n),
        .paddr          (paddr[11:2]),
        .psel           (psel),
        .penable        (penable),
        .pwrite         (pwrite),
        .pwdata         (pwdata),
        .prdata         (prdata),
        .pready         (pready),
        .pslverr        (pslverr),
        .bridge_req     (bridge_req),
        .bridge_address (bridge_address),
        .bridge_write   (bridge_write),
        .bridge_wdata   (bridge_wdata),
        .bridge_ack     (bridge_ack),
        .bridge_rdata   (bridge_rdata),
        .core_rst_n     (core_rst_n)
    );

    logic        enable;
    logic        soft_mode;
    logic        qam16;
    logic [5:0]  guard;
    logic [3:0]  two_sweep_max;
    logic        pt_req;
    logic        pt_write;
    logic [8:0]  pt_index;
    logic [31:0] pt_wdata;
    logic        pt_ack;
    logic [31:0] pt_rdata;
    logic        frame_start;
    logic        frame_done_pulse;
    logic        list_dropped_pulse;
    logic        list_too_long_pulse;
    logic        frame_error_pulse;
    logic        overrun_pulse;

    dfe_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .bridge_req          (bridge_req),
        .bridge_address      (bridge_address),
        .bridge_write        (bridge_write),
        .bridge_wdata        (bridge_wdata),
        .bridge_ack          (bridge_ack),
        .bridge_rdata        (bridge_rdata),
        .frame_start         (frame_start),
        .frame_done_pulse    (frame_done_pulse),
        .list_dropped_pulse  (list_dropped_pulse),
        .overrun_pulse       (overrun_pulse),
        .frame_error_pulse   (frame_error_pulse),
        .list_too_long_pulse (list_too_long_pulse),
        .enable              (enable),
        .soft_mode           (soft_mode),
        .qam16               (qam16),
        .guard               (guard),
        .two_sweep_max       (two_sweep_max),
        .pt_req              (pt_req),
        .pt_write            (pt_write),
        .pt_index            (pt_index),
        .pt_wdata            (pt_wdata),
        .pt_ack              (pt_ack),
        .pt_rdata            (pt_rdata)
    );

    // frame loader and tap table
    logic             detect_busy;
    logic             copy_start;
    logic             frame_ready;
    logic             frame_complete;
    logic             copy_valid;
    logic [8:0]       copy_address;
    logic [3:0][31:0] copy_data;
    logic             copy_done;

    dfe_frame_loader u_frame_loader (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .test_hold            (test_hold),
        .s_axis_sample_tdata  (s_axis_sample_tdata),
        .s_axis_sample_tvalid (s_axis_sample_tvalid),
        .s_axis_sample_tlast  (s_axis_sample_tlast),
        .s_axis_sample_tready (s_axis_sample_tready),
        .detect_busy          (detect_busy),
        .copy_start           (copy_start),
        .frame_ready          (frame_ready),
        .frame_complete       (frame_complete),
        .copy_valid           (copy_valid),
        .copy_address         (copy_address),
        .copy_data            (copy_data),
        .copy_done            (copy_done),
        .frame_error_pulse    (frame_error_pulse),
        .overrun_pulse        (overrun_pulse)
    );

    logic              list_ready;
    logic [3:0]        tap_count;
    logic [11:0][5:0]  tap_delay;
    logic [11:0][4:0]  tap_doppler;
    logic [11:0][15:0] tap_gain_i;
    logic [11:0][15:0] tap_gain_q;

    dfe_tap_table u_tap_table (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .s_axis_tap_tdata    (s_axis_tap_tdata),
        .s_axis_tap_tvalid   (s_axis_tap_tvalid),
        .s_axis_tap_tlast    (s_axis_tap_tlast),
        .s_axis_tap_tready   (s_axis_tap_tready),
        .frame_complete      (frame_complete),
        .frame_dropped       (frame_error_pulse),
        .frame_start         (frame_start),
        .list_ready          (list_ready),
        .tap_count           (tap_count),
        .tap_delay           (tap_delay),
        .tap_doppler         (tap_doppler),
        .tap_gain_i          (tap_gain_i),
        .tap_gain_q          (tap_gain_q),
        .list_dropped_pulse  (list_dropped_pulse),
        .list_too_long_pulse (list_too_long_pulse)
    );

    // coefficient generator
    logic              setup_done;
    logic              row_request;
    logic [5:0]        row_index;
    logic              row_taken;
    logic              row_valid;
    logic [3:0]        row_inside_count;
    logic              row_energy_zero;
    logic [15:0]       row_inv;
    logic [5:0]        row_shift;
    logic [11:0][15:0] row_coef_i;
    logic [11:0][15:0] row_coef_q;

    dfe_coef_gen u_coef_gen (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_hold        (test_hold),
        .frame_start      (frame_start),
        .tap_count        (tap_count),
        .tap_delay        (tap_delay),
        .tap_doppler      (tap_doppler),
        .tap_gain_i       (tap_gain_i),
        .tap_gain_q       (tap_gain_q),
        .setup_done       (setup_done),
        .row_request      (row_request),
        .row_index        (row_index),
        .row_taken        (row_taken),
        .row_valid        (row_valid),
        .row_inside_count (row_inside_count),
        .row_energy_zero  (row_energy_zero),
        .row_inv          (row_inv),
        .row_shift        (row_shift),
        .row_coef_i       (row_coef_i),
        .row_coef_q       (row_coef_q),
        .pt_req           (pt_req),
        .pt_write         (pt_write),
        .pt_index         (pt_index),
        .pt_wdata         (pt_wdata),
        .pt_ack           (pt_ack),
        .pt_rdata         (pt_rdata)
    );

    // sequencer
    logic                  buffer_free;
    logic                  next_buffer_free;
    logic                  row_commit;
    logic                  row_last;
    logic                  frame_soft;
    logic                  frame_qam16;
    logic                  comb_valid;
    logic                  comb_read;
    logic                  comb_first;
    logic                  comb_last;
    logic                  comb_slot_start;
    logic [15:0]           comb_coef_i;
    logic [15:0]           comb_coef_q;
    logic [LANES-1:0][4:0] comb_column;
    logic [LANES-1:0][1:0] comb_bank;
    logic [LANES-1:0][8:0] comb_address;
    logic [5:0]            lane_row;
    logic                  lane_zero;
    logic [15:0]           lane_inv;
    logic [5:0]            lane_shift;
    logic                  lane_sweep;
    logic                  lane_last_sweep;
    logic                  can_valid;
    logic                  can_slot_start;
    logic [15:0]           can_coef_i;
    logic [15:0]           can_coef_q;
    logic [LANES-1:0][4:0] can_column;
    logic [LANES-1:0][1:0] can_bank;
    logic [LANES-1:0][8:0] can_address;

    dfe_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .enable           (enable),
        .soft_mode        (soft_mode),
        .qam16            (qam16),
        .guard            (guard),
        .two_sweep_max    (two_sweep_max),
        .frame_ready      (frame_ready),
        .copy_start       (copy_start),
        .copy_done        (copy_done),
        .list_ready       (list_ready),
        .frame_start      (frame_start),
        .tap_count        (tap_count),
        .tap_delay        (tap_delay),
        .tap_doppler      (tap_doppler),
        .setup_done       (setup_done),
        .row_request      (row_request),
        .row_index        (row_index),
        .row_valid        (row_valid),
        .row_inside_count (row_inside_count),
        .row_energy_zero  (row_energy_zero),
        .row_inv          (row_inv),
        .row_shift        (row_shift),
        .row_coef_i       (row_coef_i),
        .row_coef_q       (row_coef_q),
        .row_taken        (row_taken),
        .buffer_free      (buffer_free),
        .next_buffer_free (next_buffer_free),
        .row_commit       (row_commit),
        .row_last         (row_last),
        .detect_busy      (detect_busy),
        .frame_soft       (frame_soft),
        .frame_qam16      (frame_qam16),
        .comb_valid       (comb_valid),
        .comb_read        (comb_read),
        .comb_first       (comb_first),
        .comb_last        (comb_last),
        .comb_slot_start  (comb_slot_start),
        .comb_coef_i      (comb_coef_i),
        .comb_coef_q      (comb_coef_q),
        .comb_column      (comb_column),
        .comb_bank        (comb_bank),
        .comb_address     (comb_address),
        .lane_row         (lane_row),
        .lane_zero        (lane_zero),
        .lane_inv         (lane_inv),
        .lane_shift       (lane_shift),
        .lane_sweep       (lane_sweep),
        .lane_last_sweep  (lane_last_sweep),
        .can_valid        (can_valid),
        .can_slot_start   (can_slot_start),
        .can_coef_i       (can_coef_i),
        .can_coef_q       (can_coef_q),
        .can_column       (can_column),
        .can_bank         (can_bank),
        .can_address      (can_address)
    );

    // residual banks and crossbars
    logic [3:0]             read_a_enable;
    logic [3:0][8:0]        read_a_address;
    logic [3:0]             read_b_enable;
    logic [3:0][8:0]        read_b_address;
    logic [3:0][31:0]       bank_a_data;
    logic [3:0][31:0]       bank_b_data;
    logic [LANES-1:0][31:0] comb_data;
    logic [LANES-1:0][31:0] can_data;
    logic [LANES-1:0]       lane_write_valid;
    logic [LANES-1:0][31:0] lane_write_data;
    logic [3:0]             bank_a_enable;
    logic [3:0]             bank_a_write;
    logic [3:0][8:0]        bank_a_address;
    logic [3:0][31:0]       bank_a_write_data;
    logic [3:0]             bank_b_enable;
    logic [3:0]             bank_b_write;
    logic [3:0][8:0]        bank_b_address;
    logic [3:0][31:0]       bank_b_write_data;

    dfe_xbar_read #(
        .LANES (LANES)
    ) u_xbar_read (
        .clk            (clk),
        .comb_read      (comb_read),
        .comb_bank      (comb_bank),
        .comb_address   (comb_address),
        .can_valid      (can_valid),
        .can_bank       (can_bank),
        .can_address    (can_address),
        .read_a_enable  (read_a_enable),
        .read_a_address (read_a_address),
        .read_b_enable  (read_b_enable),
        .read_b_address (read_b_address),
        .bank_a_data    (bank_a_data),
        .bank_b_data    (bank_b_data),
        .comb_data      (comb_data),
        .can_data       (can_data)
    );

    dfe_xbar_write #(
        .LANES       (LANES),
        .WRITE_DELAY (WRITE_DELAY)
    ) u_xbar_write (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .can_valid         (can_valid),
        .can_bank          (can_bank),
        .can_address       (can_address),
        .lane_write_valid  (lane_write_valid),
        .lane_write_data   (lane_write_data),
        .copy_valid        (copy_valid),
        .copy_address      (copy_address),
        .copy_data         (copy_data),
        .comb_read         (comb_read),
        .comb_bank         (comb_bank),
        .comb_address      (comb_address),
        .read_a_enable     (read_a_enable),
        .read_a_address    (read_a_address),
        .read_b_enable     (read_b_enable),
        .read_b_address    (read_b_address),
        .bank_a_enable     (bank_a_enable),
        .bank_a_write      (bank_a_write),
        .bank_a_address    (bank_a_address),
        .bank_a_write_data (bank_a_write_data),
        .bank_b_enable     (bank_b_enable),
        .bank_b_write      (bank_b_write),
        .bank_b_address    (bank_b_address),
        .bank_b_write_data (bank_b_write_data)
    );

    for (genvar bank = 0; bank < 4; bank++) begin : g_residual
        dfe_sram_2p_512x32 u_bank (
            .clk          (clk),
            .test_hold    (test_hold),
            .a_enable     (bank_a_enable[bank]),
            .a_write      (bank_a_write[bank]),
            .a_address    (bank_a_address[bank]),
            .a_write_data (bank_a_write_data[bank]),
            .a_read_data  (bank_a_data[bank]),
            .b_enable     (bank_b_enable[bank]),
            .b_write      (bank_b_write[bank]),
            .b_address    (bank_b_address[bank]),
            .b_write_data (bank_b_write_data[bank]),
            .b_read_data  (bank_b_data[bank])
        );
    end

    // lanes
    logic [LANES-1:0]       soft_valid;
    logic [LANES-1:0][4:0]  soft_column;
    logic [LANES-1:0][23:0] soft_data;
    logic [LANES-1:0]       lane_saturated;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        dfe_lane #(
            .LANES (LANES)
        ) u_lane (
            .clk             (clk),
            .rst_n           (core_rst_n),
            .scan_en         (scan_en),
            .test_hold       (test_hold),
            .qam16           (frame_qam16),
            .soft_mode       (frame_soft),
            .comb_valid      (comb_valid),
            .comb_column     (comb_column[lane]),
            .comb_first      (comb_first),
            .comb_last       (comb_last),
            .comb_slot_start (comb_slot_start),
            .comb_coef_i     (comb_coef_i),
            .comb_coef_q     (comb_coef_q),
            .comb_data       (comb_data[lane]),
            .row_index       (lane_row),
            .row_zero        (lane_zero),
            .row_inv         (lane_inv),
            .row_shift       (lane_shift),
            .row_sweep       (lane_sweep),
            .row_last_sweep  (lane_last_sweep),
            .can_valid       (can_valid),
            .can_column      (can_column[lane]),
            .can_slot_start  (can_slot_start),
            .can_coef_i      (can_coef_i),
            .can_coef_q      (can_coef_q),
            .can_data        (can_data[lane]),
            .can_write_valid (lane_write_valid[lane]),
            .can_write_data  (lane_write_data[lane]),
            .can_saturated   (lane_saturated[lane]),
            .soft_valid      (soft_valid[lane]),
            .soft_column     (soft_column[lane]),
            .soft_data       (soft_data[lane])
        );
    end

    // Saturation of any cancel write, reserved for the STATUS saturation bit.
    /* verilator lint_off UNUSEDSIGNAL */
    logic cancel_saturated;
    /* verilator lint_on UNUSEDSIGNAL */

    assign cancel_saturated = |lane_saturated;

    // soft output
    dfe_soft_out #(
        .LANES (LANES)
    ) u_soft_out (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .wr_valid           (soft_valid),
        .wr_column          (soft_column),
        .wr_data            (soft_data),
        .row_commit         (row_commit),
        .row_last           (row_last),
        .buffer_free        (buffer_free),
        .next_buffer_free   (next_buffer_free),
        .frame_done_pulse   (frame_done_pulse),
        .m_axis_soft_tdata  (m_axis_soft_tdata),
        .m_axis_soft_tvalid (m_axis_soft_tvalid),
        .m_axis_soft_tlast  (m_axis_soft_tlast),
        .m_axis_soft_tready (m_axis_soft_tready)
    );

endmodule
