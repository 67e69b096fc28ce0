// Logic added by each ECO on the netlist

// Clamp detection rebuilt from the cancel stage's registers
module eco2_detect (
    input  logic               clk,
    input  logic [31:0]        residual,
    input  logic signed [18:0] rounded_i,
    input  logic signed [18:0] rounded_q,
    output logic               write_saturated
);

    function automatic logic clamps(input logic signed [15:0] value, input logic signed [18:0] term);
        logic signed [19:0] difference;
        difference = 20'(value) - 20'(term);
        return difference > 20'sd32767 || difference < -20'sd32768;
    endfunction

    always_ff @(posedge clk) begin
        write_saturated <= clamps(residual[15:0], rounded_i) | clamps(residual[31:16], rounded_q);
    end

endmodule

// Saturation flag, its clear and its read term in the register file
module eco2_regs (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [1:0] state,
    input  logic       write,
    input  logic [9:0] address,
    input  logic       wdata_8,
    input  logic       can_write_valid,
    input  logic       write_saturated,
    input  logic       rdata_8_base,
    output logic       rdata_8,
    output logic       saturated
);

    logic status_access;

    assign status_access = state == 2'd1 && address == 10'd3;
    assign rdata_8 = rdata_8_base | (status_access & ~write & saturated);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturated <= 1'b0;
        end else begin
            saturated <= (saturated & ~(status_access & write & wdata_8)) | (can_write_valid & write_saturated);
        end
    end

endmodule
