// Proof harness for ECO 1's written symbol (make eco-midpoint-proof)
// The reference is the specification's form: in a damped soft refresh the symbol written is
// x_old + (new - x_old) / 2 rounded toward zero, with new the slicer's output of the base. The design's form is
// dfe_midpoint of the revision's RTL, which takes its rounding from x_old and the sign of delta. add_old and
// slice are copies of the functions of rtl/dfe_lane.sv (frozen RTL), so that the harness needs the revision's
// dfe_midpoint alone. Yosys's SAT solver must prove written_reference equal to written_design for every input.
module midpoint_proof (
    input  logic signed [11:0] delta,
    input  logic signed [7:0]  old,
    input  logic               qam16,
    input  logic               soft_mode,
    input  logic               param_sweep,
    input  logic               param_zero,
    output logic signed [7:0]  written_reference,
    output logic signed [7:0]  written_design
);

    function automatic logic signed [11:0] add_old(input logic signed [11:0] delta, input logic signed [7:0] old);
        logic signed [12:0] total;
        total = 13'(delta) + 13'(old);
        if (total > 13'sd2047) begin
            return 12'sd2047;
        end else if (total < -13'sd2048) begin
            return -12'sd2048;
        end else begin
            return total[11:0];
        end
    endfunction

    function automatic logic signed [7:0] slice(input logic signed [11:0] z, input logic dense, input logic estimate);
        logic signed [11:0] limit;
        limit = dense ? 12'sd96 : 12'sd32;
        if (estimate) begin
            if (z > limit) begin
                return limit[7:0];
            end else if (z < -limit) begin
                return 8'(-limit);
            end else begin
                return z[7:0];
            end
        end else if (!dense) begin
            return (z < 0) ? -8'sd32 : 8'sd32;
        end else if (z < -12'sd64) begin
            return -8'sd96;
        end else if (z < 0) begin
            return -8'sd32;
        end else if (z < 12'sd64) begin
            return 8'sd32;
        end else begin
            return 8'sd96;
        end
    endfunction

    logic signed [7:0] new_symbol;
    logic signed [8:0] change;
    logic signed [8:0] half;
    logic signed [7:0] midpoint;
    logic              damp;

    always_comb begin
        if (param_zero) begin
            new_symbol = old;
        end else begin
            new_symbol = slice(add_old(delta, old), qam16, soft_mode);
        end
    end

    assign damp = soft_mode & param_sweep;
    assign change = 9'(new_symbol) - 9'(old);
    assign half = (change < 0) ? -((-change) >>> 1) : change >>> 1;
    assign written_reference = damp ? 8'(9'(old) + half) : new_symbol;

    dfe_midpoint u_midpoint (
        .symbol   (new_symbol),
        .old      (old),
        .falling  (delta[11]),
        .dense    (qam16),
        .midpoint (midpoint)
    );

    assign written_design = damp ? midpoint : new_symbol;

endmodule
