// Coefficient generator

module dfe_coef_gen (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_hold,

    input  logic              frame_start,
    input  logic [3:0]        tap_count,
    input  logic [11:0][5:0]  tap_delay,
    input  logic [11:0][4:0]  tap_doppler,
    input  logic [11:0][15:0] tap_gain_i,
    input  logic [11:0][15:0] tap_gain_q,
    output logic              setup_done,

    input  logic              row_request,
    input  logic [5:0]        row_index,
    input  logic              row_taken,
    output logic              row_valid,
    output logic [3:0]        row_inside_count,
    output logic              row_energy_zero,
    output logic [15:0]       row_inv,
    output logic [5:0]        row_shift,
    output logic [11:0][15:0] row_coef_i,
    output logic [11:0][15:0] row_coef_q,

    input  logic              pt_req,
    input  logic              pt_write,
    input  logic [8:0]        pt_index,
    input  logic [31:0]       pt_wdata,
    output logic              pt_ack,
    output logic [31:0]       pt_rdata
);

    localparam int TAPS = 12;

    typedef enum logic [2:0] {
        SETUP_IDLE,
        SETUP_START,
        SETUP_WAIT,
        SETUP_LEAD,
        SETUP_ALIGN,
        SETUP_DIVIDE,
        SETUP_STORE
    } setup_state_t;

    setup_state_t      setup_state;
    logic [3:0]        setup_entry;
    logic [3:0]        setup_tap;
    logic              setup_issue;
    logic              energy_pending;
    logic [34:0]       energy;
    logic [17:0]       energy_low;
    logic [16:0]       energy_high;
    logic              energy_carry;
    logic              energy_is_zero;
    logic [5:0]        lead;
    logic [5:0]        lead_next;
    logic [15:0]       divisor;
    logic [15:0]       remainder;
    logic [16:0]       remainder_shifted;
    logic [15:0]       trial;
    logic              trial_fits;
    logic [15:0]       quotient;
    logic [3:0]        divide_step;
    logic [15:0]       energy_aligned;

    logic [15:0]       inv_table [TAPS];
    logic [5:0]        shift_table [TAPS];
    logic [TAPS-1:0]   zero_table;

    logic [5:0]        row_number;
    logic              row_issue_active;
    logic [3:0]        row_issue_tap;
    logic              row_lookup;
    logic              row_count_ready;
    logic [TAPS-1:0]   tap_inside;
    logic [3:0]        inside_count;

    logic              issue_valid;
    logic              issue_energy;
    logic              issue_last;
    logic [3:0]        issue_tap;

    logic              pick_valid;
    logic              pick_energy;
    logic              pick_last;
    logic [3:0]        pick_tap;

    logic              fetch_valid;
    logic              fetch_energy;
    logic              fetch_last;
    logic [3:0]        fetch_tap;
    logic [10:0]       fetch_phase;
    logic [15:0]       fetch_gain_i;
    logic [15:0]       fetch_gain_q;

    logic [4:1]        delay_valid;
    logic [4:1]        delay_energy;
    logic [4:1]        delay_last;
    logic [3:0]        delay_tap [4:1];
    logic [1:0]        delay_quadrant [4:1];
    logic [15:0]       delay_gain_i [4:1];
    logic [15:0]       delay_gain_q [4:1];

    logic signed [15:0] operand_i;
    logic signed [15:0] operand_q;
    logic signed [15:0] operand_cos;
    logic signed [15:0] operand_sin;
    logic signed [15:0] operand_2;
    logic signed [15:0] operand_3;

    logic              partial_valid;
    logic              partial_energy;
    logic              partial_last;
    logic [3:0]        partial_tap;
    logic [1:0]        partial_quadrant;
    logic signed [23:0] partial_0_high;
    logic signed [23:0] partial_0_low;
    logic signed [23:0] partial_1_high;
    logic signed [23:0] partial_1_low;
    logic signed [23:0] partial_2_high;
    logic signed [23:0] partial_2_low;
    logic signed [23:0] partial_3_high;
    logic signed [23:0] partial_3_low;

    logic              product_valid;
    logic              product_energy;
    logic              product_last;
    logic [3:0]        product_tap;
    logic [1:0]        product_quadrant;
    logic signed [31:0] product_0;
    logic signed [31:0] product_1;
    logic signed [31:0] product_2;
    logic signed [31:0] product_3;

    logic              sum_valid;
    logic              sum_energy;
    logic              sum_last;
    logic [3:0]        sum_tap;
    logic [1:0]        sum_quadrant;
    logic signed [32:0] sum_a;
    logic signed [32:0] sum_b;

    logic signed [32:0] select_i;
    logic signed [32:0] select_q;
    logic              negate_i;
    logic              negate_q;
    logic signed [19:0] rounded_i;
    logic signed [19:0] rounded_q;

    logic              table_read;
    logic              table_enable;
    logic              table_write;
    logic [8:0]        table_address;
    logic [31:0]       table_data;

    logic              apb_issue;
    logic [3:1]        apb_delay;
    logic              apb_done;

    // Add in two halves and form the upper half for both carries, because the
    // stock adder map ripples and a full-width carry does not fit the period.
    function automatic logic [35:0] add_split(input logic [35:0] a, input logic [35:0] b, input logic carry);
        logic [18:0] low;
        logic [17:0] high_0;
        logic [17:0] high_1;
        low = {1'b0, a[17:0]} + {1'b0, b[17:0]} + 19'(carry);
        high_0 = a[35:18] + b[35:18];
        high_1 = a[35:18] + b[35:18] + 18'd1;
        return {low[18] ? high_1 : high_0, low[17:0]};
    endfunction

    // saturate a rounded product to 16 bits
    function automatic logic [15:0] saturate_16(input logic signed [19:0] value);
        if (value > 20'sd32767) begin
            return 16'h7fff;
        end else if (value < -20'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    // Frame setup

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_state <= SETUP_IDLE;
            setup_done <= 1'b0;
            setup_entry <= '0;
            setup_tap <= '0;
            energy_pending <= 1'b0;
            divide_step <= '0;
        end else begin
            if (sum_valid & sum_energy) begin
                energy_pending <= 1'b0;
            end

            if (frame_start) begin
                setup_state <= SETUP_START;
                setup_done <= 1'b0;
            end else begin
                case (setup_state)
                    SETUP_START: begin
                        setup_entry <= '0;
                        setup_tap <= tap_count - 4'd2;
                        energy_pending <= 1'b1;
                        setup_state <= SETUP_WAIT;
                    end
                    SETUP_WAIT: begin
                        if (!energy_pending) begin
                            setup_state <= SETUP_LEAD;
                        end
                    end
                    SETUP_LEAD: begin
                        setup_state <= SETUP_ALIGN;
                    end
                    SETUP_ALIGN: begin
                        divide_step <= '0;
                        if (setup_issue) begin
                            setup_tap <= setup_tap - 4'd1;
                            energy_pending <= 1'b1;
                        end
                        setup_state <= SETUP_DIVIDE;
                    end
                    SETUP_DIVIDE: begin
                        divide_step <= divide_step + 4'd1;
                        if (divide_step == 4'd15) begin
                            setup_state <= SETUP_STORE;
                        end
                    end
                    SETUP_STORE: begin
                        setup_entry <= setup_entry + 4'd1;
                        if (setup_entry + 4'd1 == tap_count) begin
                            setup_done <= 1'b1;
                            setup_state <= SETUP_IDLE;
                        end else begin
                            setup_state <= SETUP_WAIT;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // issue the next tap's energy while the divider runs
    assign setup_issue = (setup_state == SETUP_ALIGN) & (setup_entry + 4'd1 < tap_count);

    // Accumulate energies from the smallest delay up. The carry into the upper
    // half lands a cycle later, still before the leading-one search reads it.
    always_ff @(posedge clk) begin
        if (setup_state == SETUP_START) begin
            energy_low <= '0;
            energy_high <= '0;
            energy_carry <= 1'b0;
        end else if (sum_valid & sum_energy) begin
            {energy_carry, energy_low} <= {1'b0, energy_low} + {1'b0, sum_b[17:0]};
            energy_high <= energy_high + {3'd0, sum_b[31:18]};
        end else begin
            energy_carry <= 1'b0;
            energy_high <= energy_high + 17'(energy_carry);
        end
    end

    assign energy = {energy_high, energy_low};

    // find the leading one of the energy
    always_comb begin
        lead_next = '0;
        for (int i = 0; i < 35; i++) begin
            if (energy[i]) begin
                lead_next = 6'(i);
            end
        end
    end

    assign energy_aligned = 16'((energy << (6'd34 - lead)) >> 19);

    always_ff @(posedge clk) begin
        if (setup_state == SETUP_LEAD) begin
            lead <= lead_next;
            energy_is_zero <= (energy == '0);
        end
    end

    // divide 2^31 - 1 by the mantissa, one quotient bit a cycle
    assign remainder_shifted = {remainder, 1'b1};
    assign trial = 16'(remainder_shifted - {1'b0, divisor});
    assign trial_fits = (remainder_shifted >= {1'b0, divisor});

    always_ff @(posedge clk) begin
        if (setup_state == SETUP_ALIGN) begin
            divisor <= energy_aligned;
            remainder <= 16'h7fff;
            quotient <= '0;
        end else if (setup_state == SETUP_DIVIDE) begin
            if (trial_fits) begin
                remainder <= trial;
                quotient <= {quotient[14:0], 1'b1};
            end else begin
                remainder <= remainder_shifted[15:0];
                quotient <= {quotient[14:0], 1'b0};
            end
        end
    end

    // store the reciprocal for this inside count
    always_ff @(posedge clk) begin
        if (setup_state == SETUP_STORE) begin
            inv_table[setup_entry] <= quotient;
            shift_table[setup_entry] <= lead + 6'd9;
            zero_table[setup_entry] <= energy_is_zero;
        end
    end

    // Row descriptor

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_issue_active <= 1'b0;
            row_issue_tap <= '0;
            row_lookup <= 1'b0;
            row_count_ready <= 1'b0;
        end else begin
            row_lookup <= row_request;
            row_count_ready <= row_lookup;

            if (row_request) begin
                row_issue_active <= 1'b1;
                row_issue_tap <= '0;
            end else if (row_issue_active) begin
                row_issue_tap <= row_issue_tap + 4'd1;
                if (issue_last) begin
                    row_issue_active <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (row_request) begin
            row_number <= row_index;
        end
    end

    // count the taps with l + d <= 63
    always_comb begin
        inside_count = '0;
        for (int i = 0; i < TAPS; i++) begin
            tap_inside[i] = (4'(i) < tap_count) & (tap_delay[i] <= ~row_number);
            inside_count = inside_count + 4'(tap_inside[i]);
        end
    end

    always_ff @(posedge clk) begin
        if (row_lookup) begin
            row_inside_count <= inside_count;
        end
    end

    // look up the reciprocal of the inside taps' energy
    always_ff @(posedge clk) begin
        if (row_count_ready) begin
            if (row_inside_count == 4'd0) begin
                row_energy_zero <= 1'b1;
                row_inv <= '0;
                row_shift <= '0;
            end else begin
                row_energy_zero <= zero_table[row_inside_count - 4'd1];
                row_inv <= inv_table[row_inside_count - 4'd1];
                row_shift <= shift_table[row_inside_count - 4'd1];
            end
        end
    end

    // Tap pipeline shared by setup and rows

    assign issue_valid = row_issue_active | setup_issue | (setup_state == SETUP_START);
    assign issue_energy = ~row_issue_active;
    assign issue_last = row_issue_active & (row_issue_tap + 4'd1 == tap_count);

    always_comb begin
        if (row_issue_active) begin
            issue_tap = row_issue_tap;
        end else if (setup_state == SETUP_START) begin
            issue_tap = tap_count - 4'd1;
        end else begin
            issue_tap = setup_tap;
        end
    end

    // register the tap choice before the list lookup
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        pick_energy <= issue_energy;
        pick_last <= issue_last;
        pick_tap <= issue_tap;
    end

    // form the phase index (k * l) mod 2048
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= pick_valid;
        end
    end

    always_ff @(posedge clk) begin
        fetch_energy <= pick_energy;
        fetch_last <= pick_last;
        fetch_tap <= pick_tap;
        fetch_phase <= 11'($signed(tap_doppler[pick_tap]) * $signed({1'b0, row_number}));
        fetch_gain_i <= tap_gain_i[pick_tap];
        fetch_gain_q <= tap_gain_q[pick_tap];
    end

    // read the phase table, APB only in free cycles
    assign table_read = fetch_valid & ~fetch_energy;
    assign apb_issue = pt_req & ~apb_done & ~(|apb_delay) & ~table_read;
    assign table_enable = table_read | apb_issue;
    assign table_write = ~table_read & pt_write;
    assign table_address = table_read ? fetch_phase[8:0] : pt_index;

    dfe_sram_1p_512x32 u_phase_table (
        .clk        (clk),
        .test_hold  (test_hold),
        .enable     (table_enable),
        .write      (table_write),
        .address    (table_address),
        .write_data (pt_wdata),
        .read_data  (table_data)
    );

    // wait out the table latency
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= '0;
        end else begin
            delay_valid <= {delay_valid[3:1], fetch_valid};
        end
    end

    always_ff @(posedge clk) begin
        delay_energy <= {delay_energy[3:1], fetch_energy};
        delay_last <= {delay_last[3:1], fetch_last};
        delay_tap[1] <= fetch_tap;
        delay_quadrant[1] <= fetch_phase[10:9];
        delay_gain_i[1] <= fetch_gain_i;
        delay_gain_q[1] <= fetch_gain_q;
        for (int i = 2; i <= 4; i++) begin
            delay_tap[i] <= delay_tap[i-1];
            delay_quadrant[i] <= delay_quadrant[i-1];
            delay_gain_i[i] <= delay_gain_i[i-1];
            delay_gain_q[i] <= delay_gain_q[i-1];
        end
    end

    // Register the table word before the multipliers, because the table
    // output flop sits beside the macro and the energy operands share the path.
    always_ff @(posedge clk) begin
        operand_cos <= $signed(table_data[15:0]);
        operand_sin <= $signed(table_data[31:16]);
        operand_2 <= delay_energy[3] ? $signed(delay_gain_i[3]) : $signed(table_data[31:16]);
        operand_3 <= delay_energy[3] ? $signed(delay_gain_q[3]) : $signed(table_data[15:0]);
    end

    // Multiply gain by table entry, or gain by itself for the energy. Each
    // product is split at bit 8 of its second operand to shorten the
    // multiplier, and the next stage adds the halves back.
    assign operand_i = $signed(delay_gain_i[4]);
    assign operand_q = $signed(delay_gain_q[4]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= delay_valid[4];
        end
    end

    always_ff @(posedge clk) begin
        partial_energy <= delay_energy[4];
        partial_last <= delay_last[4];
        partial_tap <= delay_tap[4];
        partial_quadrant <= delay_quadrant[4];
        partial_0_high <= operand_i * $signed(operand_cos[15:8]);
        partial_0_low <= operand_i * $signed({1'b0, operand_cos[7:0]});
        partial_1_high <= operand_q * $signed(operand_sin[15:8]);
        partial_1_low <= operand_q * $signed({1'b0, operand_sin[7:0]});
        partial_2_high <= operand_i * $signed(operand_2[15:8]);
        partial_2_low <= operand_i * $signed({1'b0, operand_2[7:0]});
        partial_3_high <= operand_q * $signed(operand_3[15:8]);
        partial_3_low <= operand_q * $signed({1'b0, operand_3[7:0]});
    end

    // join the halves of each product
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= partial_valid;
        end
    end

    always_ff @(posedge clk) begin
        product_energy <= partial_energy;
        product_last <= partial_last;
        product_tap <= partial_tap;
        product_quadrant <= partial_quadrant;
        product_0 <= (32'(partial_0_high) <<< 8) + 32'(partial_0_low);
        product_1 <= (32'(partial_1_high) <<< 8) + 32'(partial_1_low);
        product_2 <= (32'(partial_2_high) <<< 8) + 32'(partial_2_low);
        product_3 <= (32'(partial_3_high) <<< 8) + 32'(partial_3_low);
    end

    // add the products, subtracting as the inverse plus one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        sum_energy <= product_energy;
        sum_last <= product_last;
        sum_tap <= product_tap;
        sum_quadrant <= product_quadrant;
        sum_a <= 33'(add_split(36'(product_0), ~36'(product_1), 1'b1));
        sum_b <= 33'(add_split(36'(product_2), 36'(product_3), 1'b0));
    end

    // fold the quadrant, then round and saturate
    assign select_i = sum_quadrant[0] ? sum_b : sum_a;
    assign select_q = sum_quadrant[0] ? sum_a : sum_b;
    assign negate_i = sum_quadrant[1] ^ sum_quadrant[0];
    assign negate_q = sum_quadrant[1];

    // Negate as ~x + 1 folded into the rounding constant, because round_14
    // is not symmetric and must see the negated value.
    assign rounded_i = 20'((negate_i ? (~34'(select_i) + 34'sd8193) : (34'(select_i) + 34'sd8192)) >>> 14);
    assign rounded_q = 20'((negate_q ? (~34'(select_q) + 34'sd8193) : (34'(select_q) + 34'sd8192)) >>> 14);

    always_ff @(posedge clk) begin
        if (sum_valid & ~sum_energy) begin
            row_coef_i[sum_tap] <= saturate_16(rounded_i);
            row_coef_q[sum_tap] <= saturate_16(rounded_q);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
        end else if (row_taken) begin
            row_valid <= 1'b0;
        end else if (sum_valid & ~sum_energy & sum_last) begin
            row_valid <= 1'b1;
        end
    end

    // Phase table APB port

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apb_delay <= '0;
            apb_done <= 1'b0;
        end else begin
            apb_delay <= {apb_delay[2:1], apb_issue};
            if (apb_delay[3]) begin
                apb_done <= 1'b1;
            end else if (!pt_req) begin
                apb_done <= 1'b0;
            end
        end
    end

    assign pt_ack = apb_delay[3];
    assign pt_rdata = table_data;

    // check the request protocol
    always_ff @(posedge clk) begin
        if (row_request) begin
            assert (setup_done);
            assert (!row_issue_active && (!row_valid || row_taken));
        end
    end

endmodule
