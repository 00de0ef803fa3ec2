// Enable registers for the six regional clock gates.
module rpe_clock_control (
    input clk,
    input rst_n,
    input scan_en,
    input clock_force,
    input fetch_busy,
    input sb_busy,
    input compare_busy,
    input [3:0] port_busy,
    input wake_sb,
    input [3:0] wake_port,
    output clk_fetch,
    output clk_sb,
    output sb_running,
    output [3:0] clk_port
);

    reg enable_fetch;
    reg enable_sb;
    reg [3:0] enable_port;

    // Enables are forced on in reset so that gated flops see the reset
    always @(posedge clk) begin
        if (!rst_n) begin
            enable_fetch <= 1'b1;
            enable_sb <= 1'b1;
            enable_port <= 4'hf;
        end else begin
            enable_fetch <= fetch_busy | clock_force;
            enable_sb <= sb_busy | compare_busy | wake_sb | clock_force;
            enable_port <= port_busy | wake_port | {4{clock_force}};
        end
    end

    // The scoreboard gate passes the next edge; the merge takes entries only then
    assign sb_running = enable_sb;

    rpe_clock_gate u_cg_fetch (
        .clk(clk),
        .enable(enable_fetch),
        .scan_en(scan_en),
        .gated_clk(clk_fetch)
    );

    rpe_clock_gate u_cg_scoreboard (
        .clk(clk),
        .enable(enable_sb),
        .scan_en(scan_en),
        .gated_clk(clk_sb)
    );

    rpe_clock_gate u_cg_port0 (
        .clk(clk),
        .enable(enable_port[0]),
        .scan_en(scan_en),
        .gated_clk(clk_port[0])
    );

    rpe_clock_gate u_cg_port1 (
        .clk(clk),
        .enable(enable_port[1]),
        .scan_en(scan_en),
        .gated_clk(clk_port[1])
    );

    rpe_clock_gate u_cg_port2 (
        .clk(clk),
        .enable(enable_port[2]),
        .scan_en(scan_en),
        .gated_clk(clk_port[2])
    );

    rpe_clock_gate u_cg_port3 (
        .clk(clk),
        .enable(enable_port[3]),
        .scan_en(scan_en),
        .gated_clk(clk_port[3])
    );

endmodule
