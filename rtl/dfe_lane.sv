// Symbol lane

module dfe_lane #(
    parameter int LANES = 2
) (
    input  logic        clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        scan_en,
    input  logic        test_hold,

    input  logic        qam16,
    input  logic        soft_mode,

    input  logic        comb_valid,
    input  logic [4:0]  comb_column,
    input  logic        comb_first,
    input  logic        comb_last,
    input  logic        comb_slot_start,
    input  logic [15:0] comb_coef_i,
    input  logic [15:0] comb_coef_q,
    input  logic [31:0] comb_data,

    input  logic [5:0]  row_index,
    input  logic        row_zero,
    input  logic [15:0] row_inv,
    input  logic [5:0]  row_shift,
    input  logic        row_sweep,
    input  logic        row_last_sweep,

    input  logic        can_valid,
    input  logic [4:0]  can_column,
    input  logic        can_slot_start,
    input  logic [15:0] can_coef_i,
    input  logic [15:0] can_coef_q,
    input  logic [31:0] can_data,
    output logic        can_write_valid,
    output logic [31:0] can_write_data,
    output logic        can_saturated,

    output logic        soft_valid,
    output logic [4:0]  soft_column,
    output logic [23:0] soft_data
);

    localparam int COLUMNS = 32 / LANES;
    localparam int INDEX_BITS = (LANES == 2) ? 4 : 5;
    localparam int BANKS = 4 / LANES;
    localparam int BANK_BITS = (LANES == 2) ? 1 : 2;

    // Lane 0 owns symbol columns 0 and 1 of every group of four, lane 1
    // columns 2 and 3, so bit 1 of the column never reaches a lane's index.
    function automatic logic [INDEX_BITS-1:0] column_index(input logic [4:0] column);
        if (LANES == 2) begin
            return INDEX_BITS'({column[4:2], column[0]});
        end else begin
            return INDEX_BITS'(column);
        end
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [BANK_BITS-1:0] column_bank(input logic [1:0] column);
        if (LANES == 2) begin
            return BANK_BITS'(column[0]);
        end else begin
            return BANK_BITS'(column);
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // combine pipeline control
    logic [5:0] comb_valid_q;
    logic [4:0] comb_first_q;
    logic [5:0] comb_last_q;
    logic [5:0] comb_start_q;
    logic [4:0] comb_column_q [6];

    // delay request flags to the accumulate stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comb_valid_q <= '0;
        end else begin
            comb_valid_q <= {comb_valid_q[4:0], comb_valid};
        end
    end

    always_ff @(posedge clk) begin
        comb_first_q <= {comb_first_q[3:0], comb_first};
        comb_last_q <= {comb_last_q[4:0], comb_last};
        comb_start_q <= {comb_start_q[4:0], comb_slot_start};
        comb_column_q[0] <= comb_column;
        for (int stage = 1; stage < 6; stage++) begin
            comb_column_q[stage] <= comb_column_q[stage-1];
        end
    end

    // Stage 3 sees the residual word of the request made three cycles
    // earlier. Stage 6 holds the accumulate of the same request.
    logic stage3_start;
    logic stage6_row_start;

    assign stage3_start = comb_valid_q[2] & comb_start_q[2];
    assign stage6_row_start = comb_valid_q[5] & comb_start_q[5] & comb_last_q[5];

    // slot coefficient and row parameters
    logic signed [15:0] comb_c_i;
    logic signed [15:0] comb_c_q;
    logic signed [16:0] comb_c_difference;

    always_ff @(posedge clk) begin
        if (stage3_start) begin
            comb_c_i <= comb_coef_i;
            comb_c_q <= comb_coef_q;
            comb_c_difference <= 17'(signed'(comb_coef_i)) - 17'(signed'(comb_coef_q));
        end
    end

    // Latch the row parameters as the last slot reaches the accumulate stage.
    // The sequencer starts the next row's last slot no earlier than nine
    // cycles after this row's last request, so they hold until the last symbol
    // of the row is written seven cycles after its accumulate.
    logic [5:0]  param_row;
    logic        param_zero;
    logic [15:0] param_inv;
    logic [5:0]  param_shift;
    logic        param_sweep;
    logic        param_last_sweep;

    always_ff @(posedge clk) begin
        if (stage6_row_start) begin
            param_row <= row_index;
            param_zero <= row_zero;
            param_inv <= row_inv;
            param_shift <= row_shift;
            param_sweep <= row_sweep;
            param_last_sweep <= row_last_sweep;
        end
    end

    // combining multiply

    // The complex products take three multiplies instead of four:
    // conj(c) * r = (k1 + k3) + j (k1 + k2) with k1 = r.I (c.I - c.Q),
    // k2 = c.I (r.Q - r.I) and k3 = c.Q (r.I + r.Q). The sums are exact.
    logic signed [15:0] comb_r_i;
    logic signed [16:0] comb_r_sum;
    logic signed [16:0] comb_r_difference;
    logic signed [32:0] product_i;
    logic signed [32:0] product_q;
    logic signed [33:0] comb_k1;
    logic signed [33:0] comb_k2;
    logic signed [33:0] comb_k3;

    // capture the residual word from the crossbar
    always_ff @(posedge clk) begin
        comb_r_i <= comb_data[15:0];
        comb_r_sum <= 17'(signed'(comb_data[15:0])) + 17'(signed'(comb_data[31:16]));
        comb_r_difference <= 17'(signed'(comb_data[31:16])) - 17'(signed'(comb_data[15:0]));
    end

    // multiply by the conjugate coefficient
    always_ff @(posedge clk) begin
        comb_k1 <= 34'(comb_r_i * comb_c_difference);
        comb_k2 <= 34'(comb_c_i * comb_r_difference);
        comb_k3 <= 34'(comb_c_q * comb_r_sum);
    end

    always_ff @(posedge clk) begin
        product_i <= 33'(comb_k1 + comb_k3);
        product_q <= 33'(comb_k1 + comb_k2);
    end

    // accumulators
    logic [COLUMNS-1:0]    select_column;
    logic [INDEX_BITS-1:0] accumulate_index;
    logic signed [35:0]    accumulator_i [COLUMNS];
    logic signed [35:0]    accumulator_q [COLUMNS];
    logic signed [35:0]    selected_i;
    logic signed [35:0]    selected_q;
    logic signed [35:0]    previous_i;
    logic signed [35:0]    previous_q;
    logic signed [35:0]    sum_i;
    logic signed [35:0]    sum_q;

    assign accumulate_index = column_index(comb_column_q[5]);

    // decode the column a stage ahead of the read
    always_ff @(posedge clk) begin
        select_column <= COLUMNS'(1) << column_index(comb_column_q[3]);
    end

    always_comb begin
        selected_i = '0;
        selected_q = '0;
        for (int column = 0; column < COLUMNS; column++) begin
            selected_i = selected_i | (accumulator_i[column] & {36{select_column[column]}});
            selected_q = selected_q | (accumulator_q[column] & {36{select_column[column]}});
        end
    end

    // Read the column's running sum one cycle ahead of its product. A lane
    // revisits a column no sooner than two cycles later (the slot's load
    // cycle sits between), so the sum read here is never stale.
    always_ff @(posedge clk) begin
        if (comb_first_q[4]) begin
            previous_i <= '0;
            previous_q <= '0;
        end else begin
            previous_i <= selected_i;
            previous_q <= selected_q;
        end
    end

    assign sum_i = previous_i + 36'(product_i);
    assign sum_q = previous_q + 36'(product_q);

    // a column is never read in the cycle before its own write
    logic [INDEX_BITS-1:0] read_index;

    assign read_index = column_index(comb_column_q[4]);

    assert property (@(posedge clk) disable iff (!rst_n)
        !(comb_valid_q[4] && !comb_first_q[4] && comb_valid_q[5] && read_index == accumulate_index));

    // gate each accumulator pair, written once a slot
    for (genvar column = 0; column < COLUMNS; column++) begin : g_accumulator
        logic accumulate_clk;

        dfe_clock_gate u_gate (
            .clk         (clk),
            .enable      (comb_valid_q[5] && accumulate_index == column),
            .test_enable (scan_en),
            .gated_clk   (accumulate_clk)
        );

        logic signed [35:0] stored_i;
        logic signed [35:0] stored_q;

        always_ff @(posedge accumulate_clk) begin
            stored_i <= sum_i;
            stored_q <= sum_q;
        end

        assign accumulator_i[column] = stored_i;
        assign accumulator_q[column] = stored_q;
    end

    // scaler
    logic [5:0]         scale_valid_q;
    logic [4:0]         scale_column_q [6];
    logic signed [35:0] scale_acc_i;
    logic signed [35:0] scale_acc_q;

    // take the final sums of the last slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_valid_q <= '0;
        end else begin
            scale_valid_q <= {scale_valid_q[4:0], comb_valid_q[5] & comb_last_q[5]};
        end
    end

    always_ff @(posedge clk) begin
        scale_column_q[0] <= comb_column_q[5];
        for (int stage = 1; stage < 6; stage++) begin
            scale_column_q[stage] <= scale_column_q[stage-1];
        end
        scale_acc_i <= sum_i;
        scale_acc_q <= sum_q;
    end

    // The 36x16 product is built from four 36x4 partial products, summed in
    // pairs and then in full, one stage each.
    function automatic logic signed [39:0] times_nibble(input logic signed [35:0] value, input logic [3:0] nibble);
        logic signed [39:0] term_0;
        logic signed [39:0] term_1;
        logic signed [39:0] term_2;
        logic signed [39:0] term_3;
        term_0 = nibble[0] ? 40'(value) : 40'sd0;
        term_1 = nibble[1] ? 40'(value) <<< 1 : 40'sd0;
        term_2 = nibble[2] ? 40'(value) <<< 2 : 40'sd0;
        term_3 = nibble[3] ? 40'(value) <<< 3 : 40'sd0;
        return term_0 + term_1 + term_2 + term_3;
    endfunction

    logic signed [39:0] partial_i [4];
    logic signed [39:0] partial_q [4];
    logic signed [43:0] partial_low_i;
    logic signed [43:0] partial_high_i;
    logic signed [43:0] partial_low_q;
    logic signed [43:0] partial_high_q;
    logic signed [52:0] scaled_i;
    logic signed [52:0] scaled_q;

    // form the partial products
    always_ff @(posedge clk) begin
        for (int nibble = 0; nibble < 4; nibble++) begin
            partial_i[nibble] <= times_nibble(scale_acc_i, param_inv[4*nibble +: 4]);
            partial_q[nibble] <= times_nibble(scale_acc_q, param_inv[4*nibble +: 4]);
        end
    end

    // add them in pairs
    always_ff @(posedge clk) begin
        partial_low_i <= 44'(partial_i[0]) + (44'(partial_i[1]) <<< 4);
        partial_high_i <= 44'(partial_i[2]) + (44'(partial_i[3]) <<< 4);
        partial_low_q <= 44'(partial_q[0]) + (44'(partial_q[1]) <<< 4);
        partial_high_q <= 44'(partial_q[2]) + (44'(partial_q[3]) <<< 4);
    end

    // add the pairs
    always_ff @(posedge clk) begin
        scaled_i <= 53'(partial_low_i) + (53'(partial_high_i) <<< 8);
        scaled_q <= 53'(partial_low_q) + (53'(partial_high_q) <<< 8);
    end

    // Shift by s - 1 here and finish the rounding in the next stage, since
    // round_s(v) equals ((v >>> (s - 1)) + 1) >>> 1.
    logic [5:0]         floor_shift;
    logic signed [43:0] shifted_i;
    logic signed [43:0] shifted_q;

    assign floor_shift = param_shift - 6'd1;

    always_ff @(posedge clk) begin
        shifted_i <= 44'(scaled_i >>> floor_shift);
        shifted_q <= 44'(scaled_q >>> floor_shift);
    end

    // old symbols
    logic                 symbol_read;
    logic [BANK_BITS-1:0] symbol_read_bank;
    logic [8:0]           symbol_read_address;
    logic                 symbol_write;
    logic [BANK_BITS-1:0] symbol_write_bank;
    logic [8:0]           symbol_write_address;
    logic [15:0]          symbol_write_data;
    logic [15:0]          symbol_read_data [BANKS];
    logic [BANK_BITS-1:0] old_bank_q [3];
    logic signed [7:0]    old_i;
    logic signed [7:0]    old_q;

    // read the old symbol as the column enters the pair sums
    assign symbol_read = scale_valid_q[1];
    assign symbol_read_bank = column_bank(scale_column_q[1][1:0]);
    assign symbol_read_address = {param_row, scale_column_q[1][4:2]};

    always_ff @(posedge clk) begin
        old_bank_q[0] <= symbol_read_bank;
        old_bank_q[1] <= old_bank_q[0];
        old_bank_q[2] <= old_bank_q[1];
    end

    // zero in the first sweep, since the banks still hold the last frame
    always_ff @(posedge clk) begin
        if (param_sweep) begin
            old_i <= symbol_read_data[old_bank_q[2]][7:0];
            old_q <= symbol_read_data[old_bank_q[2]][15:8];
        end else begin
            old_i <= '0;
            old_q <= '0;
        end
    end

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_symbol_bank
        logic       read_here;
        logic       write_here;
        logic [8:0] address;

        assign read_here = symbol_read && symbol_read_bank == bank;
        assign write_here = symbol_write && symbol_write_bank == bank;
        assign address = write_here ? symbol_write_address : symbol_read_address;

        dfe_sram_1p_512x16 u_bank (
            .clk        (clk),
            .test_hold  (test_hold),
            .enable     (read_here | write_here),
            .write      (write_here),
            .address    (address),
            .write_data (symbol_write_data),
            .read_data  (symbol_read_data[bank])
        );

        // a symbol read and write never meet on one bank
        assert property (@(posedge clk) disable iff (!rst_n) !(read_here && write_here));
    end

    // refresh

    // The rounded value (v + 1) >>> 1 exceeds 2047 exactly when v > 4094 and
    // falls below -2048 exactly when v < -4097, so only the low 13 bits of v
    // need the increment.
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic signed [11:0] saturate_rounded(input logic signed [43:0] value);
        logic [12:0] incremented;
        incremented = value[12:0] + 13'd1;
        if (value > 44'sd4094) begin
            return 12'sd2047;
        end else if (value < -44'sd4097) begin
            return -12'sd2048;
        end else begin
            return incremented[12:1];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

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

    logic signed [11:0] delta_i;
    logic signed [11:0] delta_q;
    logic signed [11:0] soft_i;
    logic signed [11:0] soft_q;
    logic signed [7:0]  new_i;
    logic signed [7:0]  new_q;
    logic signed [8:0]  change_i;
    logic signed [8:0]  change_q;

    // round and saturate the scaled change
    always_ff @(posedge clk) begin
        delta_i <= saturate_rounded(shifted_i);
        delta_q <= saturate_rounded(shifted_q);
    end

    // a row without taps inside the frame keeps its symbols
    always_comb begin
        if (param_zero) begin
            soft_i = 12'(old_i);
            soft_q = 12'(old_q);
            new_i = old_i;
            new_q = old_q;
        end else begin
            soft_i = add_old(delta_i, old_i);
            soft_q = add_old(delta_q, old_q);
            new_i = slice(soft_i, qam16, soft_mode);
            new_q = slice(soft_q, qam16, soft_mode);
        end
        change_i = 9'(new_i) - 9'(old_i);
        change_q = 9'(new_q) - 9'(old_q);
    end

    logic [INDEX_BITS-1:0] refresh_index;
    logic [4:0]            refresh_column;
    logic                  refresh_valid;

    assign refresh_valid = scale_valid_q[5];
    assign refresh_column = scale_column_q[5];
    assign refresh_index = column_index(refresh_column);

    // register the refreshed symbol and the soft value
    logic [23:0] soft_value;
    logic [4:0]  write_column;
    logic [15:0] new_symbol;
    logic        write_valid;
    logic        soft_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            soft_write <= 1'b0;
        end else begin
            write_valid <= refresh_valid;
            soft_write <= refresh_valid & param_last_sweep;
        end
    end

    always_ff @(posedge clk) begin
        soft_value <= {soft_q, soft_i};
        new_symbol <= {new_q, new_i};
        write_column <= refresh_column;
    end

    assign symbol_write = write_valid;
    assign symbol_write_bank = column_bank(write_column[1:0]);
    assign symbol_write_address = {param_row, write_column[4:2]};
    assign symbol_write_data = new_symbol;

    assign soft_valid = soft_write;
    assign soft_column = write_column;
    assign soft_data = soft_value;

    // symbol changes

    // One buffer serves both rows. The previous row's last cancel slot and
    // this row's last combine slot both use the smallest-delay tap, so they
    // visit the columns in the same order, and the cancel slot starts first.
    // Each entry is read at least nine cycles before it is overwritten.
    logic [17:0] change [COLUMNS];

    for (genvar column = 0; column < COLUMNS; column++) begin : g_change
        logic        change_clk;
        logic [17:0] stored;

        dfe_clock_gate u_gate (
            .clk         (clk),
            .enable      (refresh_valid && refresh_index == column),
            .test_enable (scan_en),
            .gated_clk   (change_clk)
        );

        always_ff @(posedge change_clk) begin
            stored <= {change_q, change_i};
        end

        assign change[column] = stored;
    end

    // cancellation
    logic [6:0] can_valid_q;
    logic [3:0] can_start_q;
    logic [4:0] can_column_q [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            can_valid_q <= '0;
        end else begin
            can_valid_q <= {can_valid_q[5:0], can_valid};
        end
    end

    always_ff @(posedge clk) begin
        can_start_q <= {can_start_q[2:0], can_slot_start};
        can_column_q[0] <= can_column;
        can_column_q[1] <= can_column_q[0];
        can_column_q[2] <= can_column_q[1];
    end

    // fetch the symbol change
    logic [INDEX_BITS-1:0] can_index;
    logic [17:0]           dx_word;

    assign can_index = column_index(can_column_q[2]);

    always_ff @(posedge clk) begin
        dx_word <= change[can_index];
    end

    // form the operand sums and take the slot's coefficient
    logic signed [15:0] can_c_i;
    logic signed [15:0] can_c_q;
    logic signed [16:0] can_c_sum;
    logic signed [8:0]  dx_i;
    logic signed [9:0]  dx_sum;
    logic signed [9:0]  dx_difference;

    always_ff @(posedge clk) begin
        if (can_valid_q[3] && can_start_q[3]) begin
            can_c_i <= can_coef_i;
            can_c_q <= can_coef_q;
            can_c_sum <= 17'(signed'(can_coef_i)) + 17'(signed'(can_coef_q));
        end
        dx_i <= dx_word[8:0];
        dx_sum <= 10'(signed'(dx_word[8:0])) + 10'(signed'(dx_word[17:9]));
        dx_difference <= 10'(signed'(dx_word[17:9])) - 10'(signed'(dx_word[8:0]));
    end

    // Three multiplies again: c * dx = (k1 - k3) + j (k1 + k2) with
    // k1 = dx.I (c.I + c.Q), k2 = c.I (dx.Q - dx.I) and k3 = c.Q (dx.I + dx.Q).
    logic signed [26:0] can_k1;
    logic signed [26:0] can_k2;
    logic signed [26:0] can_k3;

    always_ff @(posedge clk) begin
        can_k1 <= 27'(dx_i * can_c_sum);
        can_k2 <= 27'(can_c_i * dx_difference);
        can_k3 <= 27'(can_c_q * dx_sum);
    end

    // round the cancellation term
    logic signed [18:0] rounded_i;
    logic signed [18:0] rounded_q;

    always_ff @(posedge clk) begin
        rounded_i <= 19'((can_k1 - can_k3 + 27'sd64) >>> 7);
        rounded_q <= 19'((can_k1 + can_k2 + 27'sd64) >>> 7);
    end

    // hold the residual word until the term is ready
    logic [31:0] can_r_q [4];

    always_ff @(posedge clk) begin
        can_r_q[0] <= can_data;
        can_r_q[1] <= can_r_q[0];
        can_r_q[2] <= can_r_q[1];
        can_r_q[3] <= can_r_q[2];
    end

    // subtract with saturation
    function automatic logic signed [16:0] subtract_term(input logic signed [15:0] residual, input logic signed [18:0] rounded);
        logic signed [19:0] difference;
        difference = 20'(residual) - 20'(rounded);
        if (difference > 20'sd32767) begin
            return {1'b1, 16'sh7fff};
        end else if (difference < -20'sd32768) begin
            return {1'b1, 16'sh8000};
        end else begin
            return {1'b0, difference[15:0]};
        end
    endfunction

    logic [16:0] updated_i;
    logic [16:0] updated_q;

    assign updated_i = subtract_term(can_r_q[3][15:0], rounded_i);
    assign updated_q = subtract_term(can_r_q[3][31:16], rounded_q);

    logic write_saturated;

    always_ff @(posedge clk) begin
        can_write_data <= {updated_q[15:0], updated_i[15:0]};
        write_saturated <= updated_i[16] | updated_q[16];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            can_write_valid <= 1'b0;
        end else begin
            can_write_valid <= can_valid_q[6];
        end
    end

    assign can_saturated = can_write_valid & write_saturated;

endmodule
