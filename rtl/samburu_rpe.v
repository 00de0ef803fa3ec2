// samburu_rpe: transaction replay engine with four AXI4 target ports.
module samburu_rpe (
    input core_clk,
    input core_rst_n,
    input pclk,
    input pclk_rst_n,
    input tick_en,
    input scan_en,
    input scan_mode,
    input [8:0] scan_in,
    output [8:0] scan_out,
    output log_arvalid,
    input log_arready,
    output [31:0] log_araddr,
    output [7:0] log_arlen,
    input log_rvalid,
    output log_rready,
    input [255:0] log_rdata,
    input [1:0] log_rresp,
    input log_rlast,
    output tgt0_awvalid,
    input tgt0_awready,
    output [3:0] tgt0_awid,
    output [31:0] tgt0_awaddr,
    output [7:0] tgt0_awlen,
    output [2:0] tgt0_awsize,
    output [1:0] tgt0_awburst,
    output tgt0_awlock,
    output [3:0] tgt0_awcache,
    output [2:0] tgt0_awprot,
    output [3:0] tgt0_awqos,
    output tgt0_wvalid,
    input tgt0_wready,
    output [127:0] tgt0_wdata,
    output [15:0] tgt0_wstrb,
    output tgt0_wlast,
    input tgt0_bvalid,
    output tgt0_bready,
    input [3:0] tgt0_bid,
    input [1:0] tgt0_bresp,
    output tgt0_arvalid,
    input tgt0_arready,
    output [3:0] tgt0_arid,
    output [31:0] tgt0_araddr,
    output [7:0] tgt0_arlen,
    output [2:0] tgt0_arsize,
    output [1:0] tgt0_arburst,
    output tgt0_arlock,
    output [3:0] tgt0_arcache,
    output [2:0] tgt0_arprot,
    output [3:0] tgt0_arqos,
    input tgt0_rvalid,
    output tgt0_rready,
    input [3:0] tgt0_rid,
    input [127:0] tgt0_rdata,
    input [1:0] tgt0_rresp,
    input tgt0_rlast,
    output tgt1_awvalid,
    input tgt1_awready,
    output [3:0] tgt1_awid,
    output [31:0] tgt1_awaddr,
    output [7:0] tgt1_awlen,
    output [2:0] tgt1_awsize,
    output [1:0] tgt1_awburst,
    output tgt1_awlock,
    output [3:0] tgt1_awcache,
    output [2:0] tgt1_awprot,
    output [3:0] tgt1_awqos,
    output tgt1_wvalid,
    input tgt1_wready,
    output [127:0] tgt1_wdata,
    output [15:0] tgt1_wstrb,
    output tgt1_wlast,
    input tgt1_bvalid,
    output tgt1_bready,
    input [3:0] tgt1_bid,
    input [1:0] tgt1_bresp,
    output tgt1_arvalid,
    input tgt1_arready,
    output [3:0] tgt1_arid,
    output [31:0] tgt1_araddr,
    output [7:0] tgt1_arlen,
    output [2:0] tgt1_arsize,
    output [1:0] tgt1_arburst,
    output tgt1_arlock,
    output [3:0] tgt1_arcache,
    output [2:0] tgt1_arprot,
    output [3:0] tgt1_arqos,
    input tgt1_rvalid,
    output tgt1_rready,
    input [3:0] tgt1_rid,
    input [127:0] tgt1_rdata,
    input [1:0] tgt1_rresp,
    input tgt1_rlast,
    output tgt2_awvalid,
    input tgt2_awready,
    output [3:0] tgt2_awid,
    output [31:0] tgt2_awaddr,
    output [7:0] tgt2_awlen,
    output [2:0] tgt2_awsize,
    output [1:0] tgt2_awburst,
    output tgt2_awlock,
    output [3:0] tgt2_awcache,
    output [2:0] tgt2_awprot,
    output [3:0] tgt2_awqos,
    output tgt2_wvalid,
    input tgt2_wready,
    output [127:0] tgt2_wdata,
    output [15:0] tgt2_wstrb,
    output tgt2_wlast,
    input tgt2_bvalid,
    output tgt2_bready,
    input [3:0] tgt2_bid,
    input [1:0] tgt2_bresp,
    output tgt2_arvalid,
    input tgt2_arready,
    output [3:0] tgt2_arid,
    output [31:0] tgt2_araddr,
    output [7:0] tgt2_arlen,
    output [2:0] tgt2_arsize,
    output [1:0] tgt2_arburst,
    output tgt2_arlock,
    output [3:0] tgt2_arcache,
    output [2:0] tgt2_arprot,
    output [3:0] tgt2_arqos,
    input tgt2_rvalid,
    output tgt2_rready,
    input [3:0] tgt2_rid,
    input [127:0] tgt2_rdata,
    input [1:0] tgt2_rresp,
    input tgt2_rlast,
    output tgt3_awvalid,
    input tgt3_awready,
    output [3:0] tgt3_awid,
    output [31:0] tgt3_awaddr,
    output [7:0] tgt3_awlen,
    output [2:0] tgt3_awsize,
    output [1:0] tgt3_awburst,
    output tgt3_awlock,
    output [3:0] tgt3_awcache,
    output [2:0] tgt3_awprot,
    output [3:0] tgt3_awqos,
    output tgt3_wvalid,
    input tgt3_wready,
    output [127:0] tgt3_wdata,
    output [15:0] tgt3_wstrb,
    output tgt3_wlast,
    input tgt3_bvalid,
    output tgt3_bready,
    input [3:0] tgt3_bid,
    input [1:0] tgt3_bresp,
    output tgt3_arvalid,
    input tgt3_arready,
    output [3:0] tgt3_arid,
    output [31:0] tgt3_araddr,
    output [7:0] tgt3_arlen,
    output [2:0] tgt3_arsize,
    output [1:0] tgt3_arburst,
    output tgt3_arlock,
    output [3:0] tgt3_arcache,
    output [2:0] tgt3_arprot,
    output [3:0] tgt3_arqos,
    input tgt3_rvalid,
    output tgt3_rready,
    input [3:0] tgt3_rid,
    input [127:0] tgt3_rdata,
    input [1:0] tgt3_rresp,
    input tgt3_rlast,
    input apb_psel,
    input apb_penable,
    input apb_pwrite,
    input [11:0] apb_paddr,
    input [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output apb_pready,
    output apb_pslverr,
    output irq
);

    localparam WINDOW_DEPTH = 512;

    // Resets and clocks
    wire core_rst_async_n;
    wire rst_n;
    wire pclk_rst_async_n;
    wire pclk_rst_sync_n;
    wire core_rst_pclk_n;
    wire clk_fetch;
    wire clk_sb;
    wire sb_running;
    wire [3:0] clk_port;

    // Registers
    wire replay_start;
    wire clock_force;
    wire [31:0] log_base;
    wire [31:0] log_words;
    wire pause;
    wire div_pop;
    wire irq_core;
    wire reg_valid;
    wire reg_write;
    wire [11:2] reg_addr;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;
    wire reg_error;
    wire apb_pready_reg;
    wire apb_pslverr_reg;
    wire irq_reg;

    // Log fetch
    wire log_arvalid_reg;
    wire log_rready_reg;
    wire [127:0] wr_data;
    wire [31:0] wr_side;
    wire [3:0] rq_we;
    wire [3:0] wq_we;
    wire [3:0] sq_we;
    wire [3:0] eq_we;
    wire [31:0] rq_waddr;
    wire [31:0] wq_waddr;
    wire [31:0] sq_waddr;
    wire [31:0] eq_waddr;
    wire [3:0] rec_commit;
    wire [35:0] rq_tail;
    wire [35:0] wq_tail;
    wire [35:0] sq_tail;
    wire [35:0] eq_tail;
    wire [15:0] alloc_seq;
    wire err_valid;
    wire [63:0] err_entry;
    wire err_ready;
    wire [31:0] fetch_count;
    wire fetch_done;
    wire log_error;
    wire fetch_error;
    wire fetch_busy;
    wire [3:0] wake_port;
    wire wake_sb;

    // Scoreboard
    wire [15:0] base_seq;
    wire [10:0] base_slot;
    wire sb_busy;
    wire [3:0] cmp_valid;
    wire [43:0] cmp_slot;
    wire [7:0] lk_valid;
    wire [127:0] lk_dep_seq;
    wire [87:0] lk_dep_slot;
    wire [7:0] lk_met;

    // Ports and compare
    wire [3:0] mis_valid;
    wire [255:0] mis_entry;
    wire [3:0] mis_ready;
    wire [127:0] issued_count;
    wire [127:0] done_count;
    wire [3:0] port_busy;
    wire [63:0] div_head;
    wire div_head_valid;
    wire [8:0] div_count;
    wire [15:0] div_lost;
    wire div_overflow;
    wire port_mismatch;
    wire compare_busy;
    wire tgt0_awvalid_reg;
    wire tgt0_wvalid_reg;
    wire tgt0_bready_reg;
    wire tgt0_arvalid_reg;
    wire tgt0_rready_reg;
    wire tgt1_awvalid_reg;
    wire tgt1_wvalid_reg;
    wire tgt1_bready_reg;
    wire tgt1_arvalid_reg;
    wire tgt1_rready_reg;
    wire tgt2_awvalid_reg;
    wire tgt2_wvalid_reg;
    wire tgt2_bready_reg;
    wire tgt2_arvalid_reg;
    wire tgt2_rready_reg;
    wire tgt3_awvalid_reg;
    wire tgt3_wvalid_reg;
    wire tgt3_bready_reg;
    wire tgt3_arvalid_reg;
    wire tgt3_rready_reg;

    // Scan chains are stitched in the layout
    assign scan_out = 9'h0;

    rpe_reset_sync u_core_reset_sync (
        .clk(core_clk),
        .rst_in_n(core_rst_n),
        .scan_mode(scan_mode),
        .rst_async_n(core_rst_async_n),
        .rst_sync_n(rst_n)
    );

    rpe_reset_sync u_pclk_reset_sync (
        .clk(pclk),
        .rst_in_n(pclk_rst_n),
        .scan_mode(scan_mode),
        .rst_async_n(pclk_rst_async_n),
        .rst_sync_n(pclk_rst_sync_n)
    );

    rpe_reset_sync u_core_reset_in_pclk (
        .clk(pclk),
        .rst_in_n(core_rst_n),
        .scan_mode(scan_mode),
        .rst_async_n(),
        .rst_sync_n(core_rst_pclk_n)
    );

    rpe_clock_control u_clock_control (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clock_force(clock_force),
        .fetch_busy(fetch_busy),
        .sb_busy(sb_busy),
        .compare_busy(compare_busy),
        .port_busy(port_busy),
        .wake_sb(wake_sb),
        .wake_port(wake_port),
        .clk_fetch(clk_fetch),
        .clk_sb(clk_sb),
        .sb_running(sb_running),
        .clk_port(clk_port)
    );

    rpe_log_fetch #(
        .WINDOW_DEPTH(WINDOW_DEPTH)
    ) u_log_fetch (
        .clk(clk_fetch),
        .rst_n(rst_n),
        .replay_start(replay_start),
        .log_base(log_base),
        .log_words(log_words),
        .pause(pause),
        .log_arvalid(log_arvalid_reg),
        .log_arready(log_arready),
        .log_araddr(log_araddr),
        .log_arlen(log_arlen),
        .log_rvalid(log_rvalid),
        .log_rready(log_rready_reg),
        .log_rdata(log_rdata),
        .log_rresp(log_rresp),
        .log_rlast(log_rlast),
        .wr_data(wr_data),
        .wr_side(wr_side),
        .rq_we(rq_we),
        .wq_we(wq_we),
        .sq_we(sq_we),
        .eq_we(eq_we),
        .rq_waddr(rq_waddr),
        .wq_waddr(wq_waddr),
        .sq_waddr(sq_waddr),
        .eq_waddr(eq_waddr),
        .rec_commit(rec_commit),
        .rq_tail(rq_tail),
        .wq_tail(wq_tail),
        .sq_tail(sq_tail),
        .eq_tail(eq_tail),
        .alloc_seq(alloc_seq),
        .base_seq(base_seq),
        .err_valid(err_valid),
        .err_entry(err_entry),
        .err_ready(err_ready),
        .fetch_count(fetch_count),
        .fetch_done(fetch_done),
        .log_error(log_error),
        .fetch_error(fetch_error),
        .busy(fetch_busy),
        .wake_port(wake_port),
        .wake_sb(wake_sb)
    );

    // No valid or ready output is high from the first instant of a core reset
    assign log_arvalid = log_arvalid_reg & core_rst_async_n;
    assign log_rready = log_rready_reg & core_rst_async_n;

    rpe_scoreboard #(
        .WINDOW_DEPTH(WINDOW_DEPTH)
    ) u_scoreboard (
        .clk(clk_sb),
        .rst_n(rst_n),
        .replay_start(replay_start),
        .alloc_seq(alloc_seq),
        .base_seq(base_seq),
        .base_slot(base_slot),
        .busy(sb_busy),
        .cmp_valid(cmp_valid),
        .cmp_slot(cmp_slot),
        .lk_valid(lk_valid),
        .lk_dep_seq(lk_dep_seq),
        .lk_dep_slot(lk_dep_slot),
        .lk_met(lk_met)
    );

    rpe_port #(
        .PORT_INDEX(0),
        .PREFETCH_DEPTH(2),
        .WINDOW_DEPTH(WINDOW_DEPTH)
    ) u_port0 (
        .clk(clk_port[0]),
        .clk_free(core_clk),
        .rst_n(rst_n),
        .replay_start(replay_start),
        .tick_en(tick_en),
        .wr_data(wr_data),
        .wr_side(wr_side),
        .rq_we(rq_we[0]),
        .wq_we(wq_we[0]),
        .sq_we(sq_we[0]),
        .eq_we(eq_we[0]),
        .rq_waddr(rq_waddr[7:0]),
        .wq_waddr(wq_waddr[7:0]),
        .sq_waddr(sq_waddr[7:0]),
        .eq_waddr(eq_waddr[7:0]),
        .rec_commit(rec_commit[0]),
        .rq_tail(rq_tail[8:0]),
        .wq_tail(wq_tail[8:0]),
        .sq_tail(sq_tail[8:0]),
        .eq_tail(eq_tail[8:0]),
        .base_seq(base_seq),
        .base_slot(base_slot),
        .cmp_valid(cmp_valid[0]),
        .cmp_slot(cmp_slot[10:0]),
        .lk_valid(lk_valid[1:0]),
        .lk_dep_seq(lk_dep_seq[31:0]),
        .lk_dep_slot(lk_dep_slot[21:0]),
        .lk_met(lk_met[1:0]),
        .awvalid(tgt0_awvalid_reg),
        .awready(tgt0_awready),
        .awid(tgt0_awid),
        .awaddr(tgt0_awaddr),
        .awlen(tgt0_awlen),
        .awsize(tgt0_awsize),
        .awburst(tgt0_awburst),
        .awlock(tgt0_awlock),
        .awcache(tgt0_awcache),
        .awprot(tgt0_awprot),
        .awqos(tgt0_awqos),
        .wvalid(tgt0_wvalid_reg),
        .wready(tgt0_wready),
        .wdata(tgt0_wdata),
        .wstrb(tgt0_wstrb),
        .wlast(tgt0_wlast),
        .bvalid(tgt0_bvalid),
        .bready(tgt0_bready_reg),
        .bid(tgt0_bid),
        .bresp(tgt0_bresp),
        .arvalid(tgt0_arvalid_reg),
        .arready(tgt0_arready),
        .arid(tgt0_arid),
        .araddr(tgt0_araddr),
        .arlen(tgt0_arlen),
        .arsize(tgt0_arsize),
        .arburst(tgt0_arburst),
        .arlock(tgt0_arlock),
        .arcache(tgt0_arcache),
        .arprot(tgt0_arprot),
        .arqos(tgt0_arqos),
        .rvalid(tgt0_rvalid),
        .rready(tgt0_rready_reg),
        .rid(tgt0_rid),
        .rdata(tgt0_rdata),
        .rresp(tgt0_rresp),
        .rlast(tgt0_rlast),
        .mis_valid(mis_valid[0]),
        .mis_entry(mis_entry[63:0]),
        .mis_ready(mis_ready[0]),
        .issued_count(issued_count[31:0]),
        .done_count(done_count[31:0]),
        .busy(port_busy[0])
    );

    assign tgt0_awvalid = tgt0_awvalid_reg & core_rst_async_n;
    assign tgt0_wvalid = tgt0_wvalid_reg & core_rst_async_n;
    assign tgt0_bready = tgt0_bready_reg & core_rst_async_n;
    assign tgt0_arvalid = tgt0_arvalid_reg & core_rst_async_n;
    assign tgt0_rready = tgt0_rready_reg & core_rst_async_n;

    rpe_port #(
        .PORT_INDEX(1),
        .PREFETCH_DEPTH(2),
        .WINDOW_DEPTH(WINDOW_DEPTH)
    ) u_port1 (
        .clk(clk_port[1]),
        .clk_free(core_clk),
        .rst_n(rst_n),
        .replay_start(replay_start),
        .tick_en(tick_en),
        .wr_data(wr_data),
        .wr_side(wr_side),
        .rq_we(rq_we[1]),
        .wq_we(wq_we[1]),
        .sq_we(sq_we[1]),
        .eq_we(eq_we[1]),
        .rq_waddr(rq_waddr[15:8]),
        .wq_waddr(wq_waddr[15:8]),
        .sq_waddr(sq_waddr[15:8]),
        .eq_waddr(eq_waddr[15:8]),
        .rec_commit(rec_commit[1]),
        .rq_tail(rq_tail[17:9]),
        .wq_tail(wq_tail[17:9]),
        .sq_tail(sq_tail[17:9]),
        .eq_tail(eq_tail[17:9]),
        .base_seq(base_seq),
        .base_slot(base_slot),
        .cmp_valid(cmp_valid[1]),
        .cmp_slot(cmp_slot[21:11]),
        .lk_valid(lk_valid[3:2]),
        .lk_dep_seq(lk_dep_seq[63:32]),
        .lk_dep_slot(lk_dep_slot[43:22]),
        .lk_met(lk_met[3:2]),
        .awvalid(tgt1_awvalid_reg),
        .awready(tgt1_awready),
        .awid(tgt1_awid),
        .awaddr(tgt1_awaddr),
        .awlen(tgt1_awlen),
        .awsize(tgt1_awsize),
        .awburst(tgt1_awburst),
        .awlock(tgt1_awlock),
        .awcache(tgt1_awcache),
        .awprot(tgt1_awprot),
        .awqos(tgt1_awqos),
        .wvalid(tgt1_wvalid_reg),
        .wready(tgt1_wready),
        .wdata(tgt1_wdata),
        .wstrb(tgt1_wstrb),
        .wlast(tgt1_wlast),
        .bvalid(tgt1_bvalid),
        .bready(tgt1_bready_reg),
        .bid(tgt1_bid),
        .bresp(tgt1_bresp),
        .arvalid(tgt1_arvalid_reg),
        .arready(tgt1_arready),
        .arid(tgt1_arid),
        .araddr(tgt1_araddr),
        .arlen(tgt1_arlen),
        .arsize(tgt1_arsize),
        .arburst(tgt1_arburst),
        .arlock(tgt1_arlock),
        .arcache(tgt1_arcache),
        .arprot(tgt1_arprot),
        .arqos(tgt1_arqos),
        .rvalid(tgt1_rvalid),
        .rready(tgt1_rready_reg),
        .rid(tgt1_rid),
        .rdata(tgt1_rdata),
        .rresp(tgt1_rresp),
        .rlast(tgt1_rlast),
        .mis_valid(mis_valid[1]),
        .mis_entry(mis_entry[127:64]),
        .mis_ready(mis_ready[1]),
        .issued_count(issued_count[63:32]),
        .done_count(done_count[63:32]),
        .busy(port_busy[1])
    );

    assign tgt1_awvalid = tgt1_awvalid_reg & core_rst_async_n;
    assign tgt1_wvalid = tgt1_wvalid_reg & core_rst_async_n;
    assign tgt1_bready = tgt1_bready_reg & core_rst_async_n;
    assign tgt1_arvalid = tgt1_arvalid_reg & core_rst_async_n;
    assign tgt1_rready = tgt1_rready_reg & core_rst_async_n;

    rpe_port #(
        .PORT_INDEX(2),
        .PREFETCH_DEPTH(3),
        .WINDOW_DEPTH(WINDOW_DEPTH)
    ) u_port2 (
        .clk(clk_port[2]),
        .clk_free(core_clk),
        .rst_n(rst_n),
        .replay_start(replay_start),
        .tick_en(tick_en),
        .wr_data(wr_data),
        .wr_side(wr_side),
        .rq_we(rq_we[2]),
        .wq_we(wq_we[2]),
        .sq_we(sq_we[2]),
        .eq_we(eq_we[2]),
        .rq_waddr(rq_waddr[23:16]),
        .wq_waddr(wq_waddr[23:16]),
        .sq_waddr(sq_waddr[23:16]),
        .eq_waddr(eq_waddr[23:16]),
        .rec_commit(rec_commit[2]),
        .rq_tail(rq_tail[26:18]),
        .wq_tail(wq_tail[26:18]),
        .sq_tail(sq_tail[26:18]),
        .eq_tail(eq_tail[26:18]),
        .base_seq(base_seq),
        .base_slot(base_slot),
        .cmp_valid(cmp_valid[2]),
        .cmp_slot(cmp_slot[32:22]),
        .lk_valid(lk_valid[5:4]),
        .lk_dep_seq(lk_dep_seq[95:64]),
        .lk_dep_slot(lk_dep_slot[65:44]),
        .lk_met(lk_met[5:4]),
        .awvalid(tgt2_awvalid_reg),
        .awready(tgt2_awready),
        .awid(tgt2_awid),
        .awaddr(tgt2_awaddr),
        .awlen(tgt2_awlen),
        .awsize(tgt2_awsize),
        .awburst(tgt2_awburst),
        .awlock(tgt2_awlock),
        .awcache(tgt2_awcache),
        .awprot(tgt2_awprot),
        .awqos(tgt2_awqos),
        .wvalid(tgt2_wvalid_reg),
        .wready(tgt2_wready),
        .wdata(tgt2_wdata),
        .wstrb(tgt2_wstrb),
        .wlast(tgt2_wlast),
        .bvalid(tgt2_bvalid),
        .bready(tgt2_bready_reg),
        .bid(tgt2_bid),
        .bresp(tgt2_bresp),
        .arvalid(tgt2_arvalid_reg),
        .arready(tgt2_arready),
        .arid(tgt2_arid),
        .araddr(tgt2_araddr),
        .arlen(tgt2_arlen),
        .arsize(tgt2_arsize),
        .arburst(tgt2_arburst),
        .arlock(tgt2_arlock),
        .arcache(tgt2_arcache),
        .arprot(tgt2_arprot),
        .arqos(tgt2_arqos),
        .rvalid(tgt2_rvalid),
        .rready(tgt2_rready_reg),
        .rid(tgt2_rid),
        .rdata(tgt2_rdata),
        .rresp(tgt2_rresp),
        .rlast(tgt2_rlast),
        .mis_valid(mis_valid[2]),
        .mis_entry(mis_entry[191:128]),
        .mis_ready(mis_ready[2]),
        .issued_count(issued_count[95:64]),
        .done_count(done_count[95:64]),
        .busy(port_busy[2])
    );

    assign tgt2_awvalid = tgt2_awvalid_reg & core_rst_async_n;
    assign tgt2_wvalid = tgt2_wvalid_reg & core_rst_async_n;
    assign tgt2_bready = tgt2_bready_reg & core_rst_async_n;
    assign tgt2_arvalid = tgt2_arvalid_reg & core_rst_async_n;
    assign tgt2_rready = tgt2_rready_reg & core_rst_async_n;

    rpe_port #(
        .PORT_INDEX(3),
        .PREFETCH_DEPTH(2),
        .WINDOW_DEPTH(WINDOW_DEPTH)
    ) u_port3 (
        .clk(clk_port[3]),
        .clk_free(core_clk),
        .rst_n(rst_n),
        .replay_start(replay_start),
        .tick_en(tick_en),
        .wr_data(wr_data),
        .wr_side(wr_side),
        .rq_we(rq_we[3]),
        .wq_we(wq_we[3]),
        .sq_we(sq_we[3]),
        .eq_we(eq_we[3]),
        .rq_waddr(rq_waddr[31:24]),
        .wq_waddr(wq_waddr[31:24]),
        .sq_waddr(sq_waddr[31:24]),
        .eq_waddr(eq_waddr[31:24]),
        .rec_commit(rec_commit[3]),
        .rq_tail(rq_tail[35:27]),
        .wq_tail(wq_tail[35:27]),
        .sq_tail(sq_tail[35:27]),
        .eq_tail(eq_tail[35:27]),
        .base_seq(base_seq),
        .base_slot(base_slot),
        .cmp_valid(cmp_valid[3]),
        .cmp_slot(cmp_slot[43:33]),
        .lk_valid(lk_valid[7:6]),
        .lk_dep_seq(lk_dep_seq[127:96]),
        .lk_dep_slot(lk_dep_slot[87:66]),
        .lk_met(lk_met[7:6]),
        .awvalid(tgt3_awvalid_reg),
        .awready(tgt3_awready),
        .awid(tgt3_awid),
        .awaddr(tgt3_awaddr),
        .awlen(tgt3_awlen),
        .awsize(tgt3_awsize),
        .awburst(tgt3_awburst),
        .awlock(tgt3_awlock),
        .awcache(tgt3_awcache),
        .awprot(tgt3_awprot),
        .awqos(tgt3_awqos),
        .wvalid(tgt3_wvalid_reg),
        .wready(tgt3_wready),
        .wdata(tgt3_wdata),
        .wstrb(tgt3_wstrb),
        .wlast(tgt3_wlast),
        .bvalid(tgt3_bvalid),
        .bready(tgt3_bready_reg),
        .bid(tgt3_bid),
        .bresp(tgt3_bresp),
        .arvalid(tgt3_arvalid_reg),
        .arready(tgt3_arready),
        .arid(tgt3_arid),
        .araddr(tgt3_araddr),
        .arlen(tgt3_arlen),
        .arsize(tgt3_arsize),
        .arburst(tgt3_arburst),
        .arlock(tgt3_arlock),
        .arcache(tgt3_arcache),
        .arprot(tgt3_arprot),
        .arqos(tgt3_arqos),
        .rvalid(tgt3_rvalid),
        .rready(tgt3_rready_reg),
        .rid(tgt3_rid),
        .rdata(tgt3_rdata),
        .rresp(tgt3_rresp),
        .rlast(tgt3_rlast),
        .mis_valid(mis_valid[3]),
        .mis_entry(mis_entry[255:192]),
        .mis_ready(mis_ready[3]),
        .issued_count(issued_count[127:96]),
        .done_count(done_count[127:96]),
        .busy(port_busy[3])
    );

    assign tgt3_awvalid = tgt3_awvalid_reg & core_rst_async_n;
    assign tgt3_wvalid = tgt3_wvalid_reg & core_rst_async_n;
    assign tgt3_bready = tgt3_bready_reg & core_rst_async_n;
    assign tgt3_arvalid = tgt3_arvalid_reg & core_rst_async_n;
    assign tgt3_rready = tgt3_rready_reg & core_rst_async_n;

    rpe_compare u_compare (
        .clk(clk_sb),
        .running(sb_running),
        .rst_n(rst_n),
        .replay_start(replay_start),
        .src_valid({err_valid, mis_valid}),
        .src_entry({err_entry, mis_entry}),
        .src_ready({err_ready, mis_ready}),
        .div_pop(div_pop),
        .div_head(div_head),
        .div_head_valid(div_head_valid),
        .div_count(div_count),
        .div_lost(div_lost),
        .div_overflow(div_overflow),
        .port_mismatch(port_mismatch),
        .busy(compare_busy)
    );

    rpe_regs #(
        .WINDOW_DEPTH(WINDOW_DEPTH)
    ) u_regs (
        .clk(core_clk),
        .rst_n(rst_n),
        .reg_valid(reg_valid),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .reg_error(reg_error),
        .replay_start(replay_start),
        .clock_force(clock_force),
        .log_base(log_base),
        .log_words(log_words),
        .pause(pause),
        .div_pop(div_pop),
        .irq_core(irq_core),
        .fetch_count(fetch_count),
        .alloc_seq(alloc_seq),
        .base_seq(base_seq),
        .fetch_done(fetch_done),
        .log_error(log_error),
        .fetch_error(fetch_error),
        .fetch_busy(fetch_busy),
        .sb_busy(sb_busy),
        .port_busy(port_busy),
        .issued_count(issued_count),
        .done_count(done_count),
        .div_head(div_head),
        .div_head_valid(div_head_valid),
        .div_count(div_count),
        .div_lost(div_lost),
        .div_overflow(div_overflow),
        .port_mismatch(port_mismatch)
    );

    rpe_apb_bridge u_apb_bridge (
        .pclk(pclk),
        .pclk_rst_n(pclk_rst_sync_n),
        .core_rst_pclk_n(core_rst_pclk_n),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready_reg),
        .apb_pslverr(apb_pslverr_reg),
        .irq(irq_reg),
        .clk(core_clk),
        .rst_n(rst_n),
        .reg_valid(reg_valid),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .reg_error(reg_error),
        .irq_core(irq_core)
    );

    assign apb_pready = apb_pready_reg & pclk_rst_async_n;
    assign apb_pslverr = apb_pslverr_reg & pclk_rst_async_n;
    assign irq = irq_reg & pclk_rst_async_n;

endmodule
