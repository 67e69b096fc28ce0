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
    output logic                  frame_done_pulse,
    output logic [47:0]           m_axis_soft_tdata,
    output logic                  m_axis_soft_tvalid,
    output logic                  m_axis_soft_tlast,
    input  logic                  m_axis_soft_tready
);

    logic [1:0]  buffer_clk;
    logic [1:0]  buffer_write;
    logic [31:0] column_write;
    logic [23:0] column_data [32];

    logic        fill_index;
    logic        send_index;
    logic [1:0]  full;
    logic [1:0]  last;
    logic [3:0]  beat;
    logic        push;
    logic        release_buffer;
    logic [1:0][47:0] buffer_beat;
    logic [47:0] beat_data;
    logic        beat_last;

    logic        load_out;
    logic        skid_valid;
    logic [47:0] skid_data;
    logic        skid_last;

    // Route the lane writes to columns. A column is only ever written by the
    // lane that owns it (bit 1 of the column at two lanes), so no merge is needed.
    for (genvar c = 0; c < 32; c++) begin : g_route
        localparam int OWNER = (LANES == 1) ? 0 : (c / 2) % 2;

        assign column_write[c] = wr_valid[OWNER] & (wr_column[OWNER] == 5'(c));
        assign column_data[c] = wr_data[OWNER];
    end

    // Each row buffer has its own clock gate, opened only in the cycles in
    // which a lane writes into it.
    for (genvar j = 0; j < 2; j++) begin : g_buffer
        logic [23:0] row_data [32];

        assign buffer_write[j] = (|wr_valid) & (fill_index == 1'(j));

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

    // track filled and sent buffers
    assign buffer_free = ~full[fill_index];
    assign push = full[send_index] & ~skid_valid;
    assign release_buffer = push & (&beat);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_index <= 1'b0;
            send_index <= 1'b0;
            full <= '0;
            last <= '0;
            beat <= '0;
        end else begin
            if (row_commit) begin
                fill_index <= ~fill_index;
                last[fill_index] <= row_last;
            end
            for (int j = 0; j < 2; j++) begin
                if (row_commit && fill_index == 1'(j)) begin
                    full[j] <= 1'b1;
                end else if (release_buffer && send_index == 1'(j)) begin
                    full[j] <= 1'b0;
                end
            end
            if (push) begin
                beat <= beat + 4'd1;
            end
            if (release_buffer) begin
                send_index <= ~send_index;
            end
        end
    end

    // pick the next beat
    assign beat_data = buffer_beat[send_index];
    assign beat_last = last[send_index] & (&beat);

    // The decoder's ready arrives late in the cycle, so it only steers the
    // output and skid registers, and the buffers see the skid register's state.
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
                    m_axis_soft_tlast <= push & beat_last;
                end
            end else if (push) begin
                skid_valid <= 1'b1;
                skid_last <= beat_last;
            end
            frame_done_pulse <= m_axis_soft_tvalid & m_axis_soft_tlast & m_axis_soft_tready;
        end
    end

    always_ff @(posedge clk) begin
        if (load_out) begin
            if (skid_valid) begin
                m_axis_soft_tdata <= skid_data;
            end else begin
                m_axis_soft_tdata <= beat_data;
            end
        end else if (push) begin
            skid_data <= beat_data;
        end
    end

endmodule
