// Logic added by each ECO on the netlist

// Damped change and symbol of the refresh stage
module eco1_delta (
    input  logic              soft_mode,
    input  logic              param_sweep,
    input  logic signed [7:0] old_i,
    input  logic signed [7:0] old_q,
    input  logic signed [7:0] new_i,
    input  logic signed [7:0] new_q,
    input  logic signed [8:0] change_i,
    input  logic signed [8:0] change_q,
    output logic signed [8:0] applied_i,
    output logic signed [8:0] applied_q,
    output logic signed [7:0] written_i,
    output logic signed [7:0] written_q
);

    function automatic logic signed [8:0] halve(input logic signed [8:0] change);
        logic signed [8:0] biased;
        biased = change + {8'd0, change[8]};
        return biased >>> 1;
    endfunction

    function automatic logic signed [7:0] midpoint(input logic signed [7:0] target, input logic signed [7:0] old,
                                                   input logic falling);
        logic signed [8:0] total;
        total = 9'(target) + 9'(old) + {8'd0, falling};
        return total[8:1];
    endfunction

    logic damp;

    assign damp = soft_mode & param_sweep;

    always_comb begin
        if (damp) begin
            applied_i = halve(change_i);
            applied_q = halve(change_q);
            written_i = midpoint(new_i, old_i, change_i[8]);
            written_q = midpoint(new_q, old_q, change_q[8]);
        end else begin
            applied_i = change_i;
            applied_q = change_q;
            written_i = new_i;
            written_q = new_q;
        end
    end

endmodule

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
