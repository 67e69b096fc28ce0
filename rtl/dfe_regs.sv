// Control and status registers

module dfe_regs #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bridge_req,
    input  logic [9:0]  bridge_address,
    input  logic        bridge_write,
    input  logic [31:0] bridge_wdata,
    output logic        bridge_ack,
    output logic [31:0] bridge_rdata,
    input  logic        frame_start,
    input  logic        frame_done_pulse,
    input  logic        list_dropped_pulse,
    input  logic        overrun_pulse,
    input  logic        frame_error_pulse,
    input  logic        list_too_long_pulse,
    output logic        enable,
    output logic        soft_mode,
    output logic        qam16,
    output logic [5:0]  guard,
    output logic [3:0]  two_sweep_max,
    output logic        pt_req,
    output logic        pt_write,
    output logic [8:0]  pt_index,
    output logic [31:0] pt_wdata,
    input  logic        pt_ack,
    input  logic [31:0] pt_rdata
);

    localparam logic [3:0] SWEEP_RESET = (LANES == 1) ? 4'd4 : 4'd8;
    localparam logic [15:0] INFO_ID = 16'hDFE0;

    typedef enum logic [1:0] {
        IDLE,
        ACCESS,
        TABLE,
        ACKED
    } bridge_state_t;

    bridge_state_t state;
    logic          req_sync;
    logic          req_dropped;
    logic [9:0]    address;
    logic          write;
    logic [31:0]   wdata;
    logic          table_access;
    logic          register_write;
    logic          complete;
    logic [31:0]   read_value;
    logic [31:0]   complete_value;

    logic [3:0]    status_flags;
    logic [3:0]    status_set;
    logic [3:0]    status_clear;
    logic [1:0]    frames_open;
    logic [1:0]    frames_open_next;
    logic          busy;
    logic [15:0]   frame_count;
    logic [15:0]   frame_cycles;
    logic [15:0]   frame_timer [3];
    logic [1:0]    timer_start_index;
    logic [1:0]    timer_done_index;

    // synchronize the request
    dfe_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (bridge_req),
        .sync_out (req_sync)
    );

    // run the bridge handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            bridge_ack <= 1'b0;
            req_dropped <= 1'b0;
            pt_req <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    req_dropped <= 1'b0;
                    if (req_sync) begin
                        state <= ACCESS;
                    end
                end
                ACCESS: begin
                    if (!req_sync) begin
                        req_dropped <= 1'b1;
                    end
                    if (table_access) begin
                        pt_req <= 1'b1;
                        state <= TABLE;
                    end else if (req_sync) begin
                        bridge_ack <= 1'b1;
                        state <= ACKED;
                    end else begin
                        state <= IDLE;
                    end
                end
                TABLE: begin
                    if (!req_sync) begin
                        req_dropped <= 1'b1;
                    end
                    if (pt_ack) begin
                        pt_req <= 1'b0;
                        if (req_sync && !req_dropped) begin
                            bridge_ack <= 1'b1;
                            state <= ACKED;
                        end else begin
                            state <= IDLE;
                        end
                    end
                end
                ACKED: begin
                    if (!req_sync) begin
                        bridge_ack <= 1'b0;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // The request fields are stable while the request is up, so they are
    // taken in the cycle in which the synchronized request is first seen.
    always_ff @(posedge clk) begin
        if (state == IDLE && req_sync) begin
            address <= bridge_address;
            write <= bridge_write;
            wdata <= bridge_wdata;
        end
    end

    assign table_access = address[9];
    assign register_write = (state == ACCESS) & write & ~table_access;

    // drive the phase table port
    assign pt_write = write;
    assign pt_index = address[8:0];
    assign pt_wdata = wdata;

    // control registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            soft_mode <= 1'b0;
            qam16 <= 1'b0;
            guard <= '0;
            two_sweep_max <= SWEEP_RESET;
        end else if (register_write) begin
            case (address)
                10'd0: begin
                    enable <= wdata[0];
                    soft_mode <= wdata[1];
                    qam16 <= wdata[2];
                end
                10'd1: begin
                    guard <= wdata[5:0];
                end
                10'd2: begin
                    two_sweep_max <= wdata[3:0];
                end
                default: begin
                end
            endcase
        end
    end

    // collect status flags, a set beats a clear
    assign status_set = {list_too_long_pulse, frame_error_pulse, overrun_pulse, list_dropped_pulse};
    assign status_clear = (register_write && address == 10'd3) ? wdata[4:1] : 4'b0000;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_flags <= '0;
        end else begin
            status_flags <= (status_flags & ~status_clear) | status_set;
        end
    end

    // The next frame can start while the previous one still streams out, and
    // with a large guard up to three frames are open at once.
    always_comb begin
        frames_open_next = frames_open;
        if (frame_start && !frame_done_pulse) begin
            frames_open_next = frames_open + 2'd1;
        end else if (!frame_start && frame_done_pulse) begin
            frames_open_next = frames_open - 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_open <= '0;
            busy <= 1'b0;
        end else begin
            frames_open <= frames_open_next;
            busy <= (frames_open_next != 2'd0);
        end
    end

    // time each open frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timer_start_index <= '0;
            timer_done_index <= '0;
        end else begin
            if (frame_start) begin
                timer_start_index <= (timer_start_index == 2'd2) ? 2'd0 : timer_start_index + 2'd1;
            end
            if (frame_done_pulse) begin
                timer_done_index <= (timer_done_index == 2'd2) ? 2'd0 : timer_done_index + 2'd1;
            end
        end
    end

    for (genvar t = 0; t < 3; t++) begin : g_timer
        always_ff @(posedge clk) begin
            if (frame_start && timer_start_index == t) begin
                frame_timer[t] <= 16'd0;
            end else if (frame_timer[t] != 16'hFFFF) begin
                frame_timer[t] <= frame_timer[t] + 16'd1;
            end
        end
    end

    // count finished frames
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= '0;
            frame_cycles <= '0;
        end else if (frame_done_pulse) begin
            frame_count <= frame_count + 16'd1;
            frame_cycles <= frame_timer[timer_done_index];
        end
    end

    // select read data
    always_comb begin
        case (address)
            10'd0: read_value = {29'd0, qam16, soft_mode, enable};
            10'd1: read_value = {26'd0, guard};
            10'd2: read_value = {28'd0, two_sweep_max};
            10'd3: read_value = {27'd0, status_flags, busy};
            10'd4: read_value = {16'd0, frame_count};
            10'd5: read_value = {16'd0, frame_cycles};
            10'd6: read_value = {INFO_ID, 12'd0, 4'(LANES)};
            default: read_value = '0;
        endcase
    end

    assign complete_value = (state == TABLE) ? pt_rdata : read_value;
    assign complete = ((state == ACCESS) & ~table_access) | ((state == TABLE) & pt_ack);

    // hold read data for the acknowledge
    always_ff @(posedge clk) begin
        if (complete) begin
            bridge_rdata <= write ? 32'd0 : complete_value;
        end
    end

endmodule
