// Reset synchronizer

module dfe_reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    // assert at once, release on the second edge
    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // hand the flip-flop resets to the reset pin in test mode
    assign rst_n = test_mode ? async_rst_n : stage2;

endmodule
