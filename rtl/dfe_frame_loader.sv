// Frame loader and receive buffer

module dfe_frame_loader (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_hold,
    input  logic [23:0]      s_axis_sample_tdata,
    input  logic             s_axis_sample_tvalid,
    input  logic             s_axis_sample_tlast,
    output logic             s_axis_sample_tready,
    input  logic             detect_busy,
    input  logic             copy_start,
    output logic             frame_ready,
    output logic             frame_complete,
    output logic             copy_valid,
    output logic [8:0]       copy_address,
    output logic [3:0][31:0] copy_data,
    output logic             copy_done,
    output logic             frame_error_pulse,
    output logic             overrun_pulse
);

    logic             accept;
    logic             last_sample;
    logic             last_sample_next;
    logic             near_last;
    logic [10:0]      sample_index;
    logic [10:0]      sample_index_next;
    logic             dropping;
    logic             dropping_next;
    logic             frame_ready_next;
    logic             copying;
    logic             copying_next;
    logic [8:0]       read_address;
    logic             read_last;

    logic             write_valid;
    logic [1:0]       write_bank;
    logic [8:0]       write_address;
    logic [31:0]      write_word;

    logic [2:0]       copy_valid_pipe;
    logic [2:0]       copy_last_pipe;
    logic [8:0]       copy_address_pipe [3];

    assign accept = s_axis_sample_tvalid & s_axis_sample_tready;
    assign near_last = (sample_index == 11'h7fe);
    assign read_last = &read_address;

    // follow the frame position
    always_comb begin
        sample_index_next = sample_index;
        dropping_next = dropping;
        frame_ready_next = frame_ready;
        last_sample_next = last_sample;
        copying_next = copying;

        if (accept) begin
            if (dropping) begin
                dropping_next = ~s_axis_sample_tlast;
            end else if (last_sample) begin
                sample_index_next = '0;
                last_sample_next = 1'b0;
                frame_ready_next = s_axis_sample_tlast;
                dropping_next = ~s_axis_sample_tlast;
            end else if (s_axis_sample_tlast) begin
                sample_index_next = '0;
            end else begin
                sample_index_next = sample_index + 11'd1;
                last_sample_next = near_last;
            end
        end

        if (copy_start && frame_ready) begin
            frame_ready_next = 1'b0;
            copying_next = 1'b1;
        end else if (copying && read_last) begin
            copying_next = 1'b0;
        end
    end

    // After reset the stream position is unknown, so the loader starts by
    // dropping samples through the next tlast. The last position is kept as a
    // flag to keep the logic behind the late sample inputs shallow.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_index <= '0;
            last_sample <= 1'b0;
            dropping <= 1'b1;
            frame_ready <= 1'b0;
            copying <= 1'b0;
            s_axis_sample_tready <= 1'b0;
            frame_complete <= 1'b0;
            frame_error_pulse <= 1'b0;
            overrun_pulse <= 1'b0;
        end else begin
            sample_index <= sample_index_next;
            last_sample <= last_sample_next;
            dropping <= dropping_next;
            frame_ready <= frame_ready_next;
            copying <= copying_next;
            s_axis_sample_tready <= ~frame_ready_next & ~copying_next;
            frame_complete <= frame_ready_next & ~frame_ready;
            frame_error_pulse <= s_axis_sample_tvalid & s_axis_sample_tready & ~dropping & (s_axis_sample_tlast ^ last_sample);
            overrun_pulse <= s_axis_sample_tvalid & frame_ready & detect_busy & ~copy_start;
        end
    end

    // Stage each accepted sample for its bank. The bank word already holds
    // the residual form r = 4 * y, so the copy passes read data straight on.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= accept & ~dropping;
        end
    end

    always_ff @(posedge clk) begin
        write_bank <= sample_index[1:0];
        write_address <= sample_index[10:2];
        write_word <= {{2{s_axis_sample_tdata[23]}}, s_axis_sample_tdata[23:12], 2'b00, {2{s_axis_sample_tdata[11]}}, s_axis_sample_tdata[11:0], 2'b00};
    end

    // step the copy address
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address <= '0;
        end else if (copying) begin
            read_address <= read_address + 9'd1;
        end else begin
            read_address <= '0;
        end
    end

    // receive banks
    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic       bank_enable;
        logic [8:0] bank_address;

        assign bank_enable = copying | (write_valid & (write_bank == b));
        assign bank_address = copying ? read_address : write_address;

        dfe_sram_1p_512x32 u_bank (
            .clk        (clk),
            .test_hold  (test_hold),
            .enable     (bank_enable),
            .write      (~copying),
            .address    (bank_address),
            .write_data (write_word),
            .read_data  (copy_data[b])
        );
    end

    // match the read latency of the banks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_valid_pipe <= '0;
            copy_last_pipe <= '0;
            copy_done <= 1'b0;
        end else begin
            copy_valid_pipe <= {copy_valid_pipe[1:0], copying};
            copy_last_pipe <= {copy_last_pipe[1:0], copying & read_last};
            copy_done <= copy_last_pipe[2];
        end
    end

    always_ff @(posedge clk) begin
        copy_address_pipe[0] <= read_address;
        copy_address_pipe[1] <= copy_address_pipe[0];
        copy_address_pipe[2] <= copy_address_pipe[1];
    end

    assign copy_valid = copy_valid_pipe[2];
    assign copy_address = copy_address_pipe[2];

endmodule
