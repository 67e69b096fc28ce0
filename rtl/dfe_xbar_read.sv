// Residual read crossbar

module dfe_xbar_read #(
    parameter int LANES = 2
) (
    input  logic                   clk,

    input  logic                   comb_read,
    input  logic [LANES-1:0][1:0]  comb_bank,
    input  logic [LANES-1:0][8:0]  comb_address,
    input  logic                   can_valid,
    input  logic [LANES-1:0][1:0]  can_bank,
    input  logic [LANES-1:0][8:0]  can_address,

    output logic [3:0]             read_a_enable,
    output logic [3:0][8:0]        read_a_address,
    output logic [3:0]             read_b_enable,
    output logic [3:0][8:0]        read_b_address,

    input  logic [3:0][31:0]       bank_a_data,
    input  logic [3:0][31:0]       bank_b_data,
    output logic [LANES-1:0][31:0] comb_data,
    output logic [LANES-1:0][31:0] can_data
);

    // combine reads use port A, cancel reads port B
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            read_a_enable[bank] = 1'b0;
            read_a_address[bank] = comb_address[0];
            read_b_enable[bank] = 1'b0;
            read_b_address[bank] = can_address[0];
            for (int lane = 0; lane < LANES; lane++) begin
                if (comb_read && comb_bank[lane] == 2'(bank)) begin
                    read_a_enable[bank] = 1'b1;
                    read_a_address[bank] = comb_address[lane];
                end
                if (can_valid && can_bank[lane] == 2'(bank)) begin
                    read_b_enable[bank] = 1'b1;
                    read_b_address[bank] = can_address[lane];
                end
            end
        end
    end

    // follow each read to its data, three cycles later
    logic [LANES-1:0][1:0] comb_bank_q [3];
    logic [LANES-1:0][1:0] can_bank_q [3];

    always_ff @(posedge clk) begin
        comb_bank_q[0] <= comb_bank;
        comb_bank_q[1] <= comb_bank_q[0];
        comb_bank_q[2] <= comb_bank_q[1];
        can_bank_q[0] <= can_bank;
        can_bank_q[1] <= can_bank_q[0];
        can_bank_q[2] <= can_bank_q[1];
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            comb_data[lane] = bank_a_data[comb_bank_q[2][lane]];
            can_data[lane] = bank_b_data[can_bank_q[2][lane]];
        end
    end

endmodule
