// Two-port 512x32 SRAM wrapper

module dfe_sram_2p_512x32 (
    input  logic        clk,
    input  logic        test_hold,
    input  logic        a_enable,
    input  logic        a_write,
    input  logic [8:0]  a_address,
    input  logic [31:0] a_write_data,
    output logic [31:0] a_read_data,
    input  logic        b_enable,
    input  logic        b_write,
    input  logic [8:0]  b_address,
    input  logic [31:0] b_write_data,
    output logic [31:0] b_read_data
);

    logic        a_enable_q;
    logic        a_write_q;
    logic [8:0]  a_address_q;
    logic [31:0] a_write_data_q;
    logic        b_enable_q;
    logic        b_write_q;
    logic [8:0]  b_address_q;
    logic [31:0] b_write_data_q;
    logic [31:0] a_macro_dout;
    logic [31:0] b_macro_dout;
    logic        a_macro_men;
    logic        b_macro_men;

    // register every macro input beside the macro
    always_ff @(posedge clk) begin
        a_enable_q <= a_enable;
        a_write_q <= a_write;
        a_address_q <= a_address;
        a_write_data_q <= a_write_data;
        b_enable_q <= b_enable;
        b_write_q <= b_write;
        b_address_q <= b_address;
        b_write_data_q <= b_write_data;
    end

    // hold the macro idle while scan shifts or test mode is on
    assign a_macro_men = a_enable_q & ~test_hold;
    assign b_macro_men = b_enable_q & ~test_hold;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_macro_men),
        .A_WEN       (a_write_q),
        .A_REN       (~a_write_q),
        .A_ADDR      (a_address_q),
        .A_DIN       (a_write_data_q),
        .A_DLY       (1'b1),
        .A_DOUT      (a_macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_macro_men),
        .B_WEN       (b_write_q),
        .B_REN       (~b_write_q),
        .B_ADDR      (b_address_q),
        .B_DIN       (b_write_data_q),
        .B_DLY       (1'b1),
        .B_DOUT      (b_macro_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // capture read data beside the macro
    always_ff @(posedge clk) begin
        a_read_data <= a_macro_dout;
        b_read_data <= b_macro_dout;
    end

endmodule
