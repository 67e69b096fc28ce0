// APB slave and bridge request side

module dfe_apb_slave (
    input  logic        pclk,
    input  logic        rst_n,
    input  logic [11:2] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    output logic        bridge_req,
    output logic [9:0]  bridge_address,
    output logic        bridge_write,
    output logic [31:0] bridge_wdata,
    input  logic        bridge_ack,
    input  logic [31:0] bridge_rdata,
    input  logic        core_rst_n
);

    logic       ack_sync;
    logic       core_running;
    logic [1:0] settle;
    logic       settled;
    logic       access;
    logic       start;
    logic       refuse;
    logic       abort;
    logic       finish;

    // synchronize the acknowledge and the core reset level
    dfe_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk      (pclk),
        .rst_n    (rst_n),
        .async_in (bridge_ack),
        .sync_out (ack_sync)
    );

    dfe_sync #(
        .WIDTH (1)
    ) u_core_reset_sync (
        .clk      (pclk),
        .rst_n    (rst_n),
        .async_in (core_rst_n),
        .sync_out (core_running)
    );

    // Hold off every access until both synchronizers have sampled their
    // inputs since reset, because their reset values say nothing about the core.
    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 2'b00;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    assign settled = settle[1];

    // decode the access phase
    assign access = psel & penable & ~pready & ~bridge_req & settled;
    assign refuse = access & ~core_running;
    assign start = access & core_running & ~ack_sync;

    // A core reset during a request means the acknowledge will never come.
    assign abort = bridge_req & ~core_running;
    assign finish = bridge_req & core_running & ack_sync;

    // raise and drop the request
    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            bridge_req <= 1'b0;
        end else if (start) begin
            bridge_req <= 1'b1;
        end else if (abort | finish) begin
            bridge_req <= 1'b0;
        end
    end

    // hold the request fields
    always_ff @(posedge pclk) begin
        if (start) begin
            bridge_address <= paddr;
            bridge_write <= pwrite;
            bridge_wdata <= pwdata;
        end
    end

    // complete the transfer
    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
        end else begin
            pready <= refuse | abort | finish;
            pslverr <= refuse | abort;
        end
    end

    // capture read data while the acknowledge holds it
    always_ff @(posedge pclk) begin
        if (refuse | abort) begin
            prdata <= '0;
        end else if (finish) begin
            prdata <= bridge_rdata;
        end
    end

endmodule
