// Tap list table

module dfe_tap_table (
    input  logic              clk,
    input  logic              rst_n,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [47:0]       s_axis_tap_tdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic              s_axis_tap_tvalid,
    input  logic              s_axis_tap_tlast,
    output logic              s_axis_tap_tready,

    input  logic              frame_complete,
    input  logic              frame_dropped,
    input  logic              frame_start,
    output logic              list_ready,

    output logic [3:0]        tap_count,
    output logic [11:0][5:0]  tap_delay,
    output logic [11:0][4:0]  tap_doppler,
    output logic [11:0][15:0] tap_gain_i,
    output logic [11:0][15:0] tap_gain_q,

    output logic              list_dropped_pulse,
    output logic              list_too_long_pulse
);

    localparam int TAPS = 12;

    logic              reset_done;
    logic              drop_lists;
    logic              drop_word;
    logic              drop_later;
    logic              in_list;
    logic              frame_pending;
    logic              accept;
    logic              accept_last;

    logic              word_valid;
    logic              word_last;
    logic [5:0]        word_delay;
    logic [4:0]        word_doppler;
    logic [15:0]       word_gain_i;
    logic [15:0]       word_gain_q;

    logic [3:0]        wait_count;
    logic [11:0][5:0]  wait_delay;
    logic [11:0][4:0]  wait_doppler;
    logic [11:0][15:0] wait_gain_i;
    logic [11:0][15:0] wait_gain_q;
    logic              wait_full;
    logic [3:0]        sort_count;
    logic [TAPS-2:0]   swap;

    // open the port for a pending frame or for lists to drop after reset
    assign s_axis_tap_tready = reset_done & (drop_lists | frame_pending);
    assign accept = s_axis_tap_tvalid & s_axis_tap_tready;
    assign accept_last = accept & s_axis_tap_tlast;

    // A list that starts once the first kept frame is complete belongs to
    // that frame. One already under way is the dropped frame's own list.
    assign drop_word = drop_lists & ~((frame_pending | frame_complete) & ~in_list);

    // track reset release, dropping and pairing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_done <= 1'b0;
            drop_lists <= 1'b1;
            drop_later <= 1'b0;
            in_list <= 1'b0;
            frame_pending <= 1'b0;
            list_dropped_pulse <= 1'b0;
        end else begin
            reset_done <= 1'b1;
            list_dropped_pulse <= accept_last & drop_word;

            if (accept) begin
                in_list <= ~s_axis_tap_tlast;
            end

            // A one-word list taken with the completion pairs at once
            if (accept_last & ~drop_word) begin
                frame_pending <= 1'b0;
            end else if (frame_complete) begin
                frame_pending <= 1'b1;
            end

            // Drop the list of a frame that the loader dropped. While a kept
            // frame still waits for its list, start dropping after that list.
            if (frame_dropped & frame_pending) begin
                drop_later <= 1'b1;
            end else if (drop_later & accept_last & ~drop_word) begin
                drop_later <= 1'b0;
            end

            if (frame_dropped & ~frame_pending) begin
                drop_lists <= 1'b1;
            end else if (drop_later & accept_last & ~drop_word) begin
                drop_lists <= 1'b1;
            end else if (drop_lists & (frame_pending | frame_complete) & (~in_list | accept_last)) begin
                drop_lists <= 1'b0;
            end
        end
    end

    // register the accepted word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= accept & ~drop_word;
        end
    end

    always_ff @(posedge clk) begin
        word_last <= s_axis_tap_tlast;
        word_delay <= s_axis_tap_tdata[5:0];
        word_doppler <= s_axis_tap_tdata[10:6];
        word_gain_i <= s_axis_tap_tdata[31:16];
        word_gain_q <= s_axis_tap_tdata[47:32];
    end

    assign wait_full = (wait_count == 4'(TAPS));

    // Sort the complete list by descending delay with odd-even transposition
    // rounds, one a cycle. Only a strictly smaller delay moves back, so taps of
    // equal delay keep their arrival order.
    always_comb begin
        for (int i = 0; i < TAPS - 1; i++) begin
            swap[i] = (sort_count != 4'd0)
                & (1'(i) == sort_count[0])
                & (4'(i + 1) < wait_count)
                & (wait_delay[i] < wait_delay[i+1]);
        end
    end

    // append each word, then swap pairs while the sort runs
    always_ff @(posedge clk) begin
        if (word_valid & ~wait_full) begin
            wait_delay[wait_count] <= word_delay;
            wait_doppler[wait_count] <= word_doppler;
            wait_gain_i[wait_count] <= word_gain_i;
            wait_gain_q[wait_count] <= word_gain_q;
        end else begin
            for (int i = 0; i < TAPS - 1; i++) begin
                if (swap[i]) begin
                    wait_delay[i] <= wait_delay[i+1];
                    wait_doppler[i] <= wait_doppler[i+1];
                    wait_gain_i[i] <= wait_gain_i[i+1];
                    wait_gain_q[i] <= wait_gain_q[i+1];
                    wait_delay[i+1] <= wait_delay[i];
                    wait_doppler[i+1] <= wait_doppler[i];
                    wait_gain_i[i+1] <= wait_gain_i[i];
                    wait_gain_q[i+1] <= wait_gain_q[i];
                end
            end
        end
    end

    // count the waiting list, sort it after its last word, then mark it complete
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_count <= '0;
            sort_count <= '0;
            list_ready <= 1'b0;
            list_too_long_pulse <= 1'b0;
        end else begin
            list_too_long_pulse <= word_valid & wait_full;

            if (frame_start) begin
                wait_count <= '0;
                sort_count <= '0;
                list_ready <= 1'b0;
            end else if (word_valid) begin
                if (!wait_full) begin
                    wait_count <= wait_count + 4'd1;
                end
                if (word_last) begin
                    sort_count <= 4'(TAPS);
                end
            end else if (sort_count != 4'd0) begin
                sort_count <= sort_count - 4'd1;
                if (sort_count == 4'd1) begin
                    list_ready <= 1'b1;
                end
            end
        end
    end

    // hand the waiting list over at frame start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_count <= '0;
        end else if (frame_start) begin
            tap_count <= wait_count;
        end
    end

    always_ff @(posedge clk) begin
        if (frame_start) begin
            tap_delay <= wait_delay;
            tap_doppler <= wait_doppler;
            tap_gain_i <= wait_gain_i;
            tap_gain_q <= wait_gain_q;
        end
    end

endmodule
