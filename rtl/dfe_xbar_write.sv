// Residual write crossbar

module dfe_xbar_write #(
    parameter int LANES = 2,
    parameter int WRITE_DELAY = 5
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   can_valid,
    input  logic [LANES-1:0][1:0]  can_bank,
    input  logic [LANES-1:0][8:0]  can_address,
    input  logic [LANES-1:0]       lane_write_valid,
    input  logic [LANES-1:0][31:0] lane_write_data,

    input  logic                   copy_valid,
    input  logic [8:0]             copy_address,
    input  logic [3:0][31:0]       copy_data,

    input  logic                   comb_read,
    input  logic [LANES-1:0][1:0]  comb_bank,
    input  logic [LANES-1:0][8:0]  comb_address,
    input  logic [3:0]             read_a_enable,
    input  logic [3:0][8:0]        read_a_address,
    input  logic [3:0]             read_b_enable,
    input  logic [3:0][8:0]        read_b_address,

    output logic [3:0]             bank_a_enable,
    output logic [3:0]             bank_a_write,
    output logic [3:0][8:0]        bank_a_address,
    output logic [3:0][31:0]       bank_a_write_data,
    output logic [3:0]             bank_b_enable,
    output logic [3:0]             bank_b_write,
    output logic [3:0][8:0]        bank_b_address,
    output logic [3:0][31:0]       bank_b_write_data
);

    // follow each cancel read to its write
    logic                  write_valid_q [WRITE_DELAY];
    logic [LANES-1:0][1:0] write_bank_q [WRITE_DELAY];
    logic [LANES-1:0][8:0] write_address_q [WRITE_DELAY];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < WRITE_DELAY; stage++) begin
                write_valid_q[stage] <= 1'b0;
            end
        end else begin
            write_valid_q[0] <= can_valid;
            for (int stage = 1; stage < WRITE_DELAY; stage++) begin
                write_valid_q[stage] <= write_valid_q[stage-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        write_bank_q[0] <= can_bank;
        write_address_q[0] <= can_address;
        for (int stage = 1; stage < WRITE_DELAY; stage++) begin
            write_bank_q[stage] <= write_bank_q[stage-1];
            write_address_q[stage] <= write_address_q[stage-1];
        end
    end

    logic                  write_valid;
    logic [LANES-1:0][1:0] write_bank;
    logic [LANES-1:0][8:0] write_address;

    assign write_valid = write_valid_q[WRITE_DELAY-1];
    assign write_bank = write_bank_q[WRITE_DELAY-1];
    assign write_address = write_address_q[WRITE_DELAY-1];

    // Sort the lanes' write words by bank one stage ahead of the write, so
    // that the long route from the lanes ends in a flip-flop.
    logic [3:0][31:0] bank_write_data;

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_write_data[bank] <= lane_write_data[0];
            for (int lane = 1; lane < LANES; lane++) begin
                if (write_bank_q[WRITE_DELAY-2][lane] == 2'(bank)) begin
                    bank_write_data[bank] <= lane_write_data[lane];
                end
            end
        end
    end

    // combine reads, cancel writes and the frame copy use port A, cancel reads port B
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_a_enable[bank] = read_a_enable[bank];
            bank_a_write[bank] = 1'b0;
            bank_a_address[bank] = read_a_address[bank];
            bank_a_write_data[bank] = copy_data[bank];
            if (copy_valid) begin
                bank_a_enable[bank] = 1'b1;
                bank_a_write[bank] = 1'b1;
                bank_a_address[bank] = copy_address;
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (write_valid && write_bank[lane] == 2'(bank)) begin
                    bank_a_enable[bank] = 1'b1;
                    bank_a_write[bank] = 1'b1;
                    bank_a_address[bank] = write_address[lane];
                    bank_a_write_data[bank] = bank_write_data[bank];
                end
            end
            bank_b_enable[bank] = read_b_enable[bank];
            bank_b_write[bank] = 1'b0;
            bank_b_address[bank] = read_b_address[bank];
            bank_b_write_data[bank] = '0;
        end
    end

    // checks
    logic [3:0][2:0] port_a_users;
    logic [3:0][2:0] bank_users;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            port_a_users[bank] = 3'(read_a_enable[bank]) + 3'(copy_valid);
            for (int lane = 0; lane < LANES; lane++) begin
                port_a_users[bank] += 3'(write_valid && write_bank[lane] == 2'(bank));
            end
            bank_users[bank] = port_a_users[bank] + 3'(read_b_enable[bank]);
        end
    end

    // The write must land on the bank pair that the reads of its cycle leave
    // free, and before the next slot on the same row reads the entry.
    assert property (@(posedge clk) disable iff (!rst_n) WRITE_DELAY % 2 == 1 && WRITE_DELAY <= 12);

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank_check
        assert property (@(posedge clk) disable iff (!rst_n) port_a_users[bank] <= 1);
        assert property (@(posedge clk) disable iff (!rst_n) bank_users[bank] <= 2);
    end

    // every lane word arrives one cycle before its write
    assert property (@(posedge clk) disable iff (!rst_n) lane_write_valid == {LANES{write_valid_q[WRITE_DELAY-2]}});

    // no read of an entry whose cancel write is still in flight
    logic read_in_flight;

    always_comb begin
        read_in_flight = 1'b0;
        for (int stage = 0; stage < WRITE_DELAY; stage++) begin
            for (int pending = 0; pending < LANES; pending++) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    if (write_valid_q[stage] && can_valid
                        && can_bank[lane] == write_bank_q[stage][pending]
                        && can_address[lane] == write_address_q[stage][pending]) begin
                        read_in_flight = 1'b1;
                    end
                    if (write_valid_q[stage] && comb_read
                        && comb_bank[lane] == write_bank_q[stage][pending]
                        && comb_address[lane] == write_address_q[stage][pending]) begin
                        read_in_flight = 1'b1;
                    end
                end
            end
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !read_in_flight);

endmodule
