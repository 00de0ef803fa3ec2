// APB slave on pclk with a four-phase request and acknowledge crossing into
// the register file on core_clk. The pclk side holds address and write data
// while its request is up, and the core side holds read data and error while
// its acknowledge is up, so each side samples the other's data only after the
// synchronized level has been seen. After a core reset the core side serves
// nothing until the pclk side has seen that reset too.
module rpe_apb_bridge (
    input pclk,
    input pclk_rst_n,
    input core_rst_pclk_n,
    input apb_psel,
    input apb_penable,
    input apb_pwrite,
    input [11:0] apb_paddr,
    input [31:0] apb_pwdata,
    output reg [31:0] apb_prdata,
    output reg apb_pready,
    output reg apb_pslverr,
    output irq,

    input clk,
    input rst_n,
    output reg reg_valid,
    output reg_write,
    output [11:2] reg_addr,
    output [31:0] reg_wdata,
    input [31:0] reg_rdata,
    input reg_error,
    input irq_core
);

    reg request;
    reg acknowledge;
    reg held_write;
    reg [11:2] held_addr;
    reg [31:0] held_wdata;
    reg [3:0] reset_wait;
    wire acknowledge_pclk;
    wire access_phase = apb_psel & apb_penable & ~apb_pready;

    // pclk side: the handshake. A request, once raised, completes its
    // handshake through a pclk reset. waiting marks that the access which
    // raised it is still in its access phase. A result for a waiting access
    // that cannot take it at once, because the bridge is in pclk reset, is
    // kept as served until that access completes with it, and a result whose
    // access has ended is dropped. So an access held through a pclk reset
    // takes effect once, and no later access gets another's result. Only the
    // core reset, as this side sees it, clears the handshake.
    reg waiting;
    reg served;
    reg [31:0] served_rdata;
    reg served_error;
    wire access_held = apb_psel & apb_penable;
    wire complete = request & acknowledge_pclk;
    wire raise = pclk_rst_n & access_phase & ~request & ~acknowledge_pclk & ~served;

    always @(posedge pclk) begin
        if (!core_rst_pclk_n) begin
            request <= 1'b0;
            waiting <= 1'b0;
            served <= 1'b0;
        end else begin
            if (complete)
                request <= 1'b0;
            else if (raise)
                request <= 1'b1;

            if (raise)
                waiting <= 1'b1;
            else if (~access_held)
                waiting <= 1'b0;

            if (complete & waiting & access_held & ~(pclk_rst_n & access_phase))
                served <= 1'b1;
            else if (~access_held | apb_pready)
                served <= 1'b0;
        end
    end

    always @(posedge pclk) begin
        if (complete) begin
            served_rdata <= reg_rdata;
            served_error <= reg_error;
        end
    end

    // pclk side: the APB outputs
    always @(posedge pclk) begin
        if (!pclk_rst_n) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'h0;
        end else if (apb_pready) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
        end else if (!core_rst_pclk_n) begin
            if (access_phase & reset_wait[3]) begin
                apb_pready <= 1'b1;
                apb_pslverr <= 1'b1;
                apb_prdata <= 32'h0;
            end
        end else if (access_phase & served) begin
            apb_pready <= 1'b1;
            apb_pslverr <= served_error;
            apb_prdata <= served_rdata;
        end else if (access_phase & complete & waiting) begin
            apb_pready <= 1'b1;
            apb_pslverr <= reg_error;
            apb_prdata <= reg_rdata;
        end
    end

    // An access waits up to nine cycles for the core to leave reset, because
    // the release reaches this side through u_core_reset_in_pclk four cycles
    // late. Only an access that finds the core still in reset after that ends
    // with PSLVERR, in the tenth cycle.
    always @(posedge pclk) begin
        if (!pclk_rst_n | ~access_phase | core_rst_pclk_n)
            reset_wait <= 4'd0;
        else if (!reset_wait[3])
            reset_wait <= reset_wait + 4'd1;
    end

    always @(posedge pclk) begin
        if (access_phase & ~request) begin
            held_write <= apb_pwrite;
            held_addr <= apb_paddr[11:2];
            held_wdata <= apb_pwdata;
        end
    end

    // The acknowledge synchronizer keeps running through a pclk reset, so the
    // first request after it still waits for the real acknowledge to be low.
    rpe_sync u_acknowledge_sync (
        .clk(pclk),
        .rst_n(core_rst_pclk_n),
        .data_in(acknowledge),
        .data_out(acknowledge_pclk)
    );

    rpe_sync u_irq_sync (
        .clk(pclk),
        .rst_n(pclk_rst_n),
        .data_in(irq_core),
        .data_out(irq)
    );

    // core side
    reg reset_seen;
    reg link_up;
    wire request_core;
    wire pclk_side_up;

    rpe_sync u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(request),
        .data_out(request_core)
    );

    // Resets to 1, so that the core side waits for the pclk side to report
    // this core reset before it takes a request. Without this, a short core
    // reset could serve a request that the pclk side ends with PSLVERR.
    rpe_sync #(
        .RESET_VALUE(1'b1)
    ) u_pclk_side_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(core_rst_pclk_n),
        .data_out(pclk_side_up)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b0;
            link_up <= 1'b0;
            reg_valid <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (!pclk_side_up)
                reset_seen <= 1'b1;

            if (reset_seen & pclk_side_up)
                link_up <= 1'b1;

            reg_valid <= link_up & request_core & ~reg_valid & ~acknowledge;

            if (reg_valid)
                acknowledge <= 1'b1;
            else if (!request_core)
                acknowledge <= 1'b0;
        end
    end

    assign reg_write = held_write;
    assign reg_addr = held_addr;
    assign reg_wdata = held_wdata;

endmodule
