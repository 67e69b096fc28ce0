// Single-port 512x32 SRAM wrapper

module dfe_sram_1p_512x32 (
    input  logic        clk,
    input  logic        test_hold,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic        enable_q;
    logic        write_q;
    logic [8:0]  address_q;
    logic [31:0] write_data_q;
    logic [31:0] macro_dout;
    logic        macro_men;

    // register every macro input beside the macro
    always_ff @(posedge clk) begin
        enable_q <= enable;
        write_q <= write;
        address_q <= address;
        write_data_q <= write_data;
    end

    // hold the macro idle while scan shifts or test mode is on
    assign macro_men = enable_q & ~test_hold;

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (write_q),
        .A_REN       (~write_q),
        .A_ADDR      (address_q),
        .A_DIN       (write_data_q),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // capture read data beside the macro
    always_ff @(posedge clk) begin
        read_data <= macro_dout;
    end

endmodule
