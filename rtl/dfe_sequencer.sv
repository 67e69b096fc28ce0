// Sweep sequencer

module dfe_sequencer #(
    parameter int LANES = 2
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic                   enable,
    input  logic                   soft_mode,
    input  logic                   qam16,
    input  logic [5:0]             guard,
    input  logic [3:0]             two_sweep_max,

    input  logic                   frame_ready,
    output logic                   copy_start,
    input  logic                   copy_done,

    input  logic                   list_ready,
    output logic                   frame_start,
    input  logic [3:0]             tap_count,
    input  logic [11:0][5:0]       tap_delay,
    input  logic [11:0][4:0]       tap_doppler,

    input  logic                   setup_done,
    output logic                   row_request,
    output logic [5:0]             row_index,
    input  logic                   row_valid,
    input  logic [3:0]             row_inside_count,
    input  logic                   row_energy_zero,
    input  logic [15:0]            row_inv,
    input  logic [5:0]             row_shift,
    input  logic [11:0][15:0]      row_coef_i,
    input  logic [11:0][15:0]      row_coef_q,
    output logic                   row_taken,

    input  logic                   buffer_free,
    input  logic                   next_buffer_free,
    output logic                   row_commit,
    output logic                   row_last,

    output logic                   detect_busy,
    output logic                   frame_soft,
    output logic                   frame_qam16,

    output logic                   comb_valid,
    output logic                   comb_read,
    output logic                   comb_first,
    output logic                   comb_last,
    output logic                   comb_slot_start,
    output logic [15:0]            comb_coef_i,
    output logic [15:0]            comb_coef_q,
    output logic [LANES-1:0][4:0]  comb_column,
    output logic [LANES-1:0][1:0]  comb_bank,
    output logic [LANES-1:0][8:0]  comb_address,

    output logic [5:0]             lane_row,
    output logic                   lane_zero,
    output logic [15:0]            lane_inv,
    output logic [5:0]             lane_shift,
    output logic                   lane_sweep,
    output logic                   lane_last_sweep,

    output logic                   can_valid,
    output logic                   can_slot_start,
    output logic [15:0]            can_coef_i,
    output logic [15:0]            can_coef_q,
    output logic [LANES-1:0][4:0]  can_column,
    output logic [LANES-1:0][1:0]  can_bank,
    output logic [LANES-1:0][8:0]  can_address
);

    localparam int SLOT = 32 / LANES;
    localparam int STEP_BITS = (LANES == 2) ? 4 : 5;

    // Counted from the row switch, this wait puts the first cancel request
    // ten cycles after the row's last combine request. The lane stores a
    // symbol change 13 cycles after its combine request and reads it three
    // cycles after its cancel request.
    localparam int CANCEL_LEAD = 6;

    // The commit goes out with the row's last soft value, 14 cycles after
    // the row's last combine decision.
    localparam int COMMIT_DELAY = 13;

    // The frame ends once the last cancel writes are in the banks.
    localparam int DRAIN = 12;

    // frame control
    typedef enum logic [1:0] {
        FRAME_IDLE,
        FRAME_COPY,
        FRAME_RUN,
        FRAME_DRAIN
    } frame_state_t;

    frame_state_t frame_state;
    logic [3:0]   tap_total;
    logic [5:0]   last_row;
    logic [3:0]   sweep_limit;
    logic         two_sweeps;
    logic         copy_finished;
    logic [3:0]   drain_count;
    logic         rows_finished;
    logic         begin_rows;
    logic         cancel_idle;

    assign begin_rows = frame_state == FRAME_COPY && (copy_finished || copy_done) && setup_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_state <= FRAME_IDLE;
            frame_start <= 1'b0;
            copy_start <= 1'b0;
            detect_busy <= 1'b0;
            copy_finished <= 1'b0;
            drain_count <= '0;
            frame_soft <= 1'b0;
            frame_qam16 <= 1'b0;
            last_row <= '0;
            sweep_limit <= '0;
            two_sweeps <= 1'b0;
            tap_total <= '0;
        end else begin
            frame_start <= 1'b0;
            copy_start <= 1'b0;
            case (frame_state)
                FRAME_IDLE: begin
                    if (enable && frame_ready && list_ready) begin
                        frame_state <= FRAME_COPY;
                        frame_start <= 1'b1;
                        copy_start <= 1'b1;
                        detect_busy <= 1'b1;
                        copy_finished <= 1'b0;
                        frame_soft <= soft_mode;
                        frame_qam16 <= qam16;
                        last_row <= 6'd63 - guard;
                        sweep_limit <= two_sweep_max;
                    end
                end
                FRAME_COPY: begin
                    if (copy_done) begin
                        copy_finished <= 1'b1;
                    end
                    if (begin_rows) begin
                        frame_state <= FRAME_RUN;
                        tap_total <= tap_count;
                        two_sweeps <= (tap_count <= sweep_limit);
                    end
                end
                FRAME_RUN: begin
                    if (rows_finished && cancel_idle) begin
                        frame_state <= FRAME_DRAIN;
                        drain_count <= 4'(DRAIN);
                    end
                end
                default: begin
                    if (drain_count == 0) begin
                        frame_state <= FRAME_IDLE;
                        detect_busy <= 1'b0;
                    end else begin
                        drain_count <= drain_count - 4'd1;
                    end
                end
            endcase
        end
    end

    // row requests to the coefficient generator
    logic [5:0] take_row;
    logic       take_sweep;
    logic       take_now;
    logic       take_final;

    assign take_final = take_row == last_row && take_sweep == two_sweeps;
    assign row_index = take_row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_request <= 1'b0;
            take_row <= '0;
            take_sweep <= 1'b0;
        end else begin
            row_request <= 1'b0;
            if (begin_rows) begin
                row_request <= 1'b1;
                take_row <= '0;
                take_sweep <= 1'b0;
            end else if (take_now && !take_final) begin
                row_request <= 1'b1;
                if (take_row == last_row) begin
                    take_row <= '0;
                    take_sweep <= 1'b1;
                end else begin
                    take_row <= take_row + 6'd1;
                end
            end
        end
    end

    // combine row set
    typedef enum logic [2:0] {
        COMBINE_IDLE,
        COMBINE_TAKE,
        COMBINE_LOAD,
        COMBINE_WAIT,
        COMBINE_SLOT,
        COMBINE_SWITCH
    } combine_state_t;

    combine_state_t combine_state;

    logic [5:0]       combine_row;
    logic             combine_sweep;
    logic             combine_final;
    logic [3:0]       combine_count;
    logic             combine_zero;
    logic [15:0]      combine_inv;
    logic [5:0]       combine_shift;
    logic [11:0][15:0] combine_set_i;
    logic [11:0][15:0] combine_set_q;
    logic             combine_set_clk;

    assign take_now = combine_state == COMBINE_TAKE && row_valid;
    assign row_taken = take_now;

    // gate the row set, loaded once a row
    dfe_clock_gate u_combine_gate (
        .clk         (clk),
        .enable      (take_now),
        .test_enable (scan_en),
        .gated_clk   (combine_set_clk)
    );

    always_ff @(posedge combine_set_clk) begin
        combine_row <= take_row;
        combine_sweep <= take_sweep;
        combine_final <= take_final;
        combine_count <= row_inside_count;
        combine_zero <= row_energy_zero;
        combine_inv <= row_inv;
        combine_shift <= row_shift;
        combine_set_i <= row_coef_i;
        combine_set_q <= row_coef_q;
    end

    assign lane_row = combine_row;
    assign lane_zero = combine_zero;
    assign lane_inv = combine_inv;
    assign lane_shift = combine_shift;
    assign lane_sweep = combine_sweep;
    assign lane_last_sweep = combine_sweep == two_sweeps;

    // cancel row set
    typedef enum logic [1:0] {
        CANCEL_IDLE,
        CANCEL_WAIT,
        CANCEL_LOAD,
        CANCEL_SLOT
    } cancel_state_t;

    cancel_state_t cancel_state;

    logic [5:0]        cancel_row;
    logic [3:0]        cancel_count;
    logic [11:0][15:0] cancel_set_i;
    logic [11:0][15:0] cancel_set_q;
    logic [11:0][6:0]  cancel_rows;
    logic              cancel_set_clk;
    logic              switch_now;

    assign switch_now = combine_state == COMBINE_SWITCH;

    dfe_clock_gate u_cancel_gate (
        .clk         (clk),
        .enable      (switch_now),
        .test_enable (scan_en),
        .gated_clk   (cancel_set_clk)
    );

    always_ff @(posedge cancel_set_clk) begin
        cancel_row <= combine_row;
        cancel_count <= combine_zero ? 4'd0 : combine_count;
        cancel_set_i <= combine_set_i;
        cancel_set_q <= combine_set_q;
        for (int tap = 0; tap < 12; tap++) begin
            cancel_rows[tap] <= 7'(combine_row) + 7'(tap_delay[tap]);
        end
    end

    // A combine slot may start only when no cancel slot of the previous row
    // that targets the same residual row is waiting or under way. A cancel
    // slot that ended in the last cycle started at least 17 cycles before.
    logic [3:0]  combine_index;
    logic [3:0]  cancel_index;
    logic [6:0]  candidate_row;
    logic [3:0]  first_index;
    logic [11:0] cancel_pending;
    logic        hazard;

    assign first_index = row_energy_zero ? tap_total - 4'd1 : tap_total - row_inside_count;

    always_comb begin
        for (int tap = 0; tap < 12; tap++) begin
            cancel_pending[tap] = cancel_state != CANCEL_IDLE
                && 4'(tap) >= cancel_index
                && 4'(tap) < tap_total
                && cancel_rows[tap] == candidate_row;
        end
    end

    assign hazard = |cancel_pending;

    // combine engine
    logic [STEP_BITS-1:0] combine_step;
    logic                 combine_first_slot;
    logic                 combine_last_slot;
    logic [5:0]           combine_target_row;
    logic [4:0]           combine_doppler;
    logic [15:0]          combine_coef_i;
    logic [15:0]          combine_coef_q;
    logic                 cancel_all_started;
    logic                 commit_busy;
    logic                 combine_start;
    logic                 combine_end;
    logic [3:0]           commit_count;
    logic                 commit_final;

    assign combine_last_slot = combine_index == tap_total - 4'd1;
    assign cancel_all_started = cancel_state == CANCEL_IDLE
        || (cancel_state == CANCEL_SLOT && cancel_index == tap_total - 4'd1);
    assign commit_busy = commit_count != 0 || row_commit;

    logic output_hold;

    assign output_hold = combine_first_slot && lane_last_sweep && (commit_busy ? !next_buffer_free : !buffer_free);

    // decide whether the next slot may start in the coming cycle
    always_comb begin
        combine_start = 1'b1;
        if (!combine_zero && hazard) begin
            combine_start = 1'b0;
        end
        if (combine_last_slot && !cancel_all_started) begin
            combine_start = 1'b0;
        end
        // While the previous row still commits, the next row fills the other buffer
        if (output_hold) begin
            combine_start = 1'b0;
        end
    end

    assign combine_end = combine_state == COMBINE_SLOT && combine_step == STEP_BITS'(SLOT - 1);

    // form the residual row of the next slot
    always_ff @(posedge clk) begin
        if (take_now) begin
            candidate_row <= 7'(take_row) + 7'(tap_delay[first_index]);
        end else if (combine_end && !combine_last_slot) begin
            candidate_row <= 7'(combine_row) + 7'(tap_delay[combine_index + 4'd1]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            combine_state <= COMBINE_IDLE;
            combine_step <= '0;
            combine_index <= '0;
            combine_first_slot <= 1'b0;
            rows_finished <= 1'b0;
        end else begin
            case (combine_state)
                COMBINE_IDLE: begin
                    if (begin_rows) begin
                        combine_state <= COMBINE_TAKE;
                        rows_finished <= 1'b0;
                    end
                end
                COMBINE_TAKE: begin
                    if (row_valid) begin
                        combine_state <= COMBINE_LOAD;
                        combine_first_slot <= 1'b1;
                        combine_index <= first_index;
                    end
                end
                COMBINE_LOAD, COMBINE_WAIT: begin
                    combine_state <= combine_start ? COMBINE_SLOT : COMBINE_WAIT;
                    combine_step <= '0;
                end
                COMBINE_SLOT: begin
                    combine_step <= combine_step + 1'b1;
                    if (combine_end) begin
                        combine_first_slot <= 1'b0;
                        if (combine_last_slot) begin
                            combine_state <= COMBINE_SWITCH;
                        end else begin
                            combine_state <= COMBINE_LOAD;
                            combine_index <= combine_index + 4'd1;
                        end
                    end
                end
                default: begin
                    if (combine_final) begin
                        combine_state <= COMBINE_IDLE;
                        rows_finished <= 1'b1;
                    end else begin
                        combine_state <= COMBINE_TAKE;
                    end
                end
            endcase
        end
    end

    // fetch the slot's coefficient, Doppler and residual row
    always_ff @(posedge clk) begin
        if (combine_state == COMBINE_LOAD) begin
            combine_coef_i <= combine_set_i[combine_index];
            combine_coef_q <= combine_set_q[combine_index];
            combine_doppler <= tap_doppler[combine_index];
            combine_target_row <= candidate_row[5:0];
        end
    end

    assign comb_coef_i = combine_coef_i;
    assign comb_coef_q = combine_coef_q;

    // commit the row to the soft output with its last value
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_count <= '0;
            commit_final <= 1'b0;
            row_commit <= 1'b0;
            row_last <= 1'b0;
        end else begin
            row_commit <= 1'b0;
            row_last <= 1'b0;
            if (combine_end && combine_last_slot && lane_last_sweep) begin
                commit_count <= 4'(COMMIT_DELAY);
                commit_final <= combine_final;
            end else if (commit_count != 0) begin
                commit_count <= commit_count - 4'd1;
                if (commit_count == 4'd1) begin
                    row_commit <= 1'b1;
                    row_last <= commit_final;
                end
            end
        end
    end

    // cancel engine
    logic [STEP_BITS-1:0] cancel_step;
    logic [2:0]           cancel_wait_count;
    logic [5:0]           cancel_target_row;
    logic [4:0]           cancel_doppler;
    logic [15:0]          cancel_coef_i;
    logic [15:0]          cancel_coef_q;
    logic                 cancel_end;

    assign cancel_end = cancel_state == CANCEL_SLOT && cancel_step == STEP_BITS'(SLOT - 1);
    assign cancel_idle = cancel_state == CANCEL_IDLE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cancel_state <= CANCEL_IDLE;
            cancel_step <= '0;
            cancel_index <= '0;
            cancel_wait_count <= '0;
        end else begin
            case (cancel_state)
                CANCEL_IDLE: begin
                    if (switch_now) begin
                        cancel_state <= CANCEL_WAIT;
                        cancel_wait_count <= 3'(CANCEL_LEAD);
                        if (combine_zero) begin
                            cancel_index <= tap_total;
                        end else begin
                            cancel_index <= tap_total - combine_count;
                        end
                    end
                end
                CANCEL_WAIT: begin
                    if (cancel_wait_count != 0) begin
                        cancel_wait_count <= cancel_wait_count - 3'd1;
                    end else if (cancel_count == 0) begin
                        cancel_state <= CANCEL_IDLE;
                    end else begin
                        cancel_state <= CANCEL_LOAD;
                    end
                end
                CANCEL_LOAD: begin
                    cancel_state <= CANCEL_SLOT;
                    cancel_step <= '0;
                end
                default: begin
                    cancel_step <= cancel_step + 1'b1;
                    if (cancel_end) begin
                        if (cancel_index == tap_total - 4'd1) begin
                            cancel_state <= CANCEL_IDLE;
                        end else begin
                            cancel_state <= CANCEL_LOAD;
                        end
                        cancel_index <= cancel_index + 4'd1;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (cancel_state == CANCEL_LOAD) begin
            cancel_coef_i <= cancel_set_i[cancel_index];
            cancel_coef_q <= cancel_set_q[cancel_index];
            cancel_doppler <= tap_doppler[cancel_index];
            cancel_target_row <= cancel_row + tap_delay[cancel_index];
        end
    end

    assign can_coef_i = cancel_coef_i;
    assign can_coef_q = cancel_coef_q;

    // column order

    // Both engines take the bank pair whose parity matches the cycle, so the
    // cancel writes, nine cycles later, always land on the other pair.
    logic phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [LANES-1:0][4:0] slot_targets(input logic [STEP_BITS-1:0] step, input logic [4:0] doppler, input logic parity);
        logic [LANES-1:0][4:0] targets;
        logic [4:0]            first;
        logic [4:0]            second;
        logic [4:0]            step_wide;
        step_wide = 5'(step >> 1);
        if (LANES == 1) begin
            targets[0] = {step_wide[3:0], parity};
        end else begin
            first = {step_wide[2:0], 1'b0, parity};
            second = {step_wide[2:0], 1'b1, parity};
            // lane 0 owns symbol columns 0 and 1 of every group of four
            if (((first - doppler) & 5'd2) == 0) begin
                targets[0] = first;
                targets[LANES-1] = second;
            end else begin
                targets[0] = second;
                targets[LANES-1] = first;
            end
        end
        return targets;
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    logic [LANES-1:0][4:0] combine_targets;
    logic [LANES-1:0][4:0] cancel_targets;

    assign combine_targets = slot_targets(combine_step, combine_doppler, phase);
    assign cancel_targets = slot_targets(cancel_step, cancel_doppler, phase);

    // register the requests for the crossbars and lanes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comb_valid <= 1'b0;
            comb_read <= 1'b0;
            can_valid <= 1'b0;
        end else begin
            comb_valid <= combine_state == COMBINE_SLOT;
            comb_read <= combine_state == COMBINE_SLOT && !combine_zero;
            can_valid <= cancel_state == CANCEL_SLOT;
        end
    end

    always_ff @(posedge clk) begin
        comb_first <= combine_first_slot;
        comb_last <= combine_last_slot;
        comb_slot_start <= combine_step == 0;
        can_slot_start <= cancel_step == 0;
        for (int lane = 0; lane < LANES; lane++) begin
            comb_column[lane] <= combine_targets[lane] - combine_doppler;
            comb_bank[lane] <= combine_targets[lane][1:0];
            comb_address[lane] <= {combine_target_row, combine_targets[lane][4:2]};
            can_column[lane] <= cancel_targets[lane] - cancel_doppler;
            can_bank[lane] <= cancel_targets[lane][1:0];
            can_address[lane] <= {cancel_target_row, cancel_targets[lane][4:2]};
        end
    end

    // checks

    // cancels never overlap: the previous row's cancel has started all slots
    assert property (@(posedge clk) disable iff (!rst_n) !switch_now || cancel_state == CANCEL_IDLE);

    // Row time with the output ready, from one row's last combine request to
    // the next one's. The first row of a sweep is left out, because the
    // hazard check may hold it for the cancel of the sweep's last row.
    logic [9:0] row_cycles;
    logic       row_held;
    logic       row_end;
    logic       combine_waiting;

    assign row_end = combine_end && combine_last_slot;
    assign combine_waiting = combine_state == COMBINE_LOAD || combine_state == COMBINE_WAIT;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_cycles <= '0;
            row_held <= 1'b1;
        end else begin
            if (row_end) begin
                row_cycles <= 10'd1;
                row_held <= 1'b0;
            end else if (row_cycles != 10'h3ff) begin
                row_cycles <= row_cycles + 10'd1;
            end
            if (frame_state != FRAME_RUN || (combine_waiting && output_hold) || (take_now && take_row == 0)) begin
                row_held <= 1'b1;
            end
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
        !(row_end && !row_held) || row_cycles <= 10'((SLOT + 1) * tap_total + 12));

endmodule
