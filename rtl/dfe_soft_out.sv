// Soft symbol output

module dfe_soft_out #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic [LANES-1:0]      wr_valid,
    input  logic [LANES-1:0][4:0] wr_column,
    input  logic [LANES-1:0][23:0] wr_data,
    input  logic                  row_commit,
    input  logic                  row_last,
    output logic                  buffer_free,
    output logic                  next_buffer_free,
    output logic                  frame_done_pulse,
    output logic [47:0]           m_axis_soft_tdata,
    output logic                  m_axis_soft_tvalid,
    output logic                  m_axis_soft_tlast,
    input  logic                  m_axis_soft_tready
);

    logic [LANES-1:0]       write_valid;
    logic [LANES-1:0][4:0]  write_column;
    logic [LANES-1:0][23:0] write_data;
    logic                   commit;
    logic                   commit_last;

    logic [1:0]  buffer_clk;
    logic [1:0]  buffer_write;
    logic [31:0] column_write;
    logic [23:0] column_data [32];

    logic        fill_index;
    logic        send_index;
    logic [1:0]  full;
    logic [1:0]  last;
    logic [3:0]  beat;
    logic        load_stage;
    logic        push;
    logic        release_buffer;
    logic [1:0][47:0] buffer_beat;
    logic [47:0] beat_data;
    logic        beat_last;

    logic        stage_valid;
    logic [47:0] stage_data;
    logic        stage_last;

    logic        load_out;
    logic        skid_valid;
    logic [47:0] skid_data;
    logic        skid_last;

    // Register the lane writes and the row commit together, so the commit
    // still follows the row's last write.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= '0;
            commit <= 1'b0;
        end else begin
            write_valid <= wr_valid;
            commit <= row_commit;
        end
    end

    always_ff @(posedge clk) begin
        write_column <= wr_column;
        write_data <= wr_data;
        commit_last <= row_last;
    end

    // Route the lane writes to columns. A column is only ever written by the
    // lane that owns it (bit 1 of the column at two lanes), so no merge is needed.
    for (genvar c = 0; c < 32; c++) begin : g_route
        localparam int OWNER = (LANES == 1) ? 0 : (c / 2) % 2;

        assign column_write[c] = write_valid[OWNER] & (write_column[OWNER] == 5'(c));
        assign column_data[c] = write_data[OWNER];
    end

    // Each row buffer has its own clock gate, opened only in the cycles in
    // which a lane writes into it.
    for (genvar j = 0; j < 2; j++) begin : g_buffer
        logic [23:0] row_data [32];

        assign buffer_write[j] = (|write_valid) & (fill_index == 1'(j));

        dfe_clock_gate u_gate (
            .clk         (clk),
            .enable      (buffer_write[j]),
            .test_enable (scan_en),
            .gated_clk   (buffer_clk[j])
        );

        for (genvar c = 0; c < 32; c++) begin : g_column
            always_ff @(posedge buffer_clk[j]) begin
                if (column_write[c]) begin
                    row_data[c] <= column_data[c];
                end
            end
        end

        // present the beat at the send position
        assign buffer_beat[j] = {row_data[{beat, 1'b1}], row_data[{beat, 1'b0}]};
    end

    // Track filled and sent buffers. In the cycle of a registered commit the
    // fill index has not yet turned, so report the buffer that comes next.
    assign buffer_free = commit ? ~full[~fill_index] : ~full[fill_index];
    assign next_buffer_free = ~full[~fill_index];
    assign push = stage_valid & ~skid_valid;
    assign load_stage = full[send_index] & (~stage_valid | push);
    assign release_buffer = load_stage & (&beat);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_index <= 1'b0;
            send_index <= 1'b0;
            full <= '0;
            last <= '0;
            beat <= '0;
        end else begin
            if (commit) begin
                fill_index <= ~fill_index;
                last[fill_index] <= commit_last;
            end
            for (int j = 0; j < 2; j++) begin
                if (commit && fill_index == 1'(j)) begin
                    full[j] <= 1'b1;
                end else if (release_buffer && send_index == 1'(j)) begin
                    full[j] <= 1'b0;
                end
            end
            if (load_stage) begin
                beat <= beat + 4'd1;
            end
            if (release_buffer) begin
                send_index <= ~send_index;
            end
        end
    end

    // pick the next beat a cycle ahead of the output stage
    assign beat_data = buffer_beat[send_index];
    assign beat_last = last[send_index] & (&beat);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else if (load_stage) begin
            stage_valid <= 1'b1;
        end else if (push) begin
            stage_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (load_stage) begin
            stage_data <= beat_data;
            stage_last <= beat_last;
        end
    end

    // The decoder's ready arrives late in the cycle, so it only steers the
    // output register and the skid flag. The skid register copies the stage
    // whenever it is empty, and the buffers see only the skid flag.
    assign load_out = ~m_axis_soft_tvalid | m_axis_soft_tready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_soft_tvalid <= 1'b0;
            m_axis_soft_tlast <= 1'b0;
            skid_valid <= 1'b0;
            skid_last <= 1'b0;
            frame_done_pulse <= 1'b0;
        end else begin
            if (load_out) begin
                if (skid_valid) begin
                    m_axis_soft_tvalid <= 1'b1;
                    m_axis_soft_tlast <= skid_last;
                    skid_valid <= 1'b0;
                end else begin
                    m_axis_soft_tvalid <= push;
                    m_axis_soft_tlast <= push & stage_last;
                end
            end else if (push) begin
                skid_valid <= 1'b1;
            end
            if (!skid_valid) begin
                skid_last <= stage_last;
            end
            frame_done_pulse <= m_axis_soft_tvalid & m_axis_soft_tlast & m_axis_soft_tready;
        end
    end

    always_ff @(posedge clk) begin
        if (load_out) begin
            if (skid_valid) begin
                m_axis_soft_tdata <= skid_data;
            end else begin
                m_axis_soft_tdata <= stage_data;
            end
        end
        if (!skid_valid) begin
            skid_data <= stage_data;
        end
    end

endmodule
