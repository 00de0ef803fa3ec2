// Four-state reset check of samburu_rpe: no control output is X or Z after reset.
`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam [31:0] LOG_BASE = 32'h0000_1000;
    localparam RECORDS = 24;
    localparam CHECKS = 80;

    // Clocks, asynchronous to each other
    reg core_clk;
    reg pclk;

    initial begin
        core_clk = 1'b0;
        forever #0.625 core_clk = ~core_clk;
    end

    initial begin
        pclk = 1'b0;
        #3.137;
        forever #5 pclk = ~pclk;
    end

    // Inputs stay X until the first reset is asserted
    reg core_rst_n;
    reg pclk_rst_n;
    reg tick_en;
    reg apb_psel;
    reg apb_penable;
    reg apb_pwrite;
    reg [11:0] apb_paddr;
    reg [31:0] apb_pwdata;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    wire irq;
    wire [8:0] scan_out;

    reg log_arready;
    reg log_rvalid;
    reg [255:0] log_rdata;
    reg log_rlast;
    wire [1:0] log_rresp = 2'b00;
    wire log_arvalid;
    wire [31:0] log_araddr;
    wire [7:0] log_arlen;
    wire log_rready;

    // Target ports, port p in bits [W*p +: W]
    wire [3:0] awvalid;
    wire [3:0] awready;
    wire [15:0] awid;
    wire [127:0] awaddr;
    wire [31:0] awlen;
    wire [11:0] awsize;
    wire [7:0] awburst;
    wire [3:0] awlock;
    wire [15:0] awcache;
    wire [11:0] awprot;
    wire [15:0] awqos;
    wire [3:0] wvalid;
    wire [3:0] wready;
    wire [511:0] wdata;
    wire [63:0] wstrb;
    wire [3:0] wlast;
    wire [3:0] bvalid;
    wire [3:0] bready;
    wire [15:0] bid;
    wire [7:0] bresp;
    wire [3:0] arvalid;
    wire [3:0] arready;
    wire [15:0] arid;
    wire [127:0] araddr;
    wire [31:0] arlen;
    wire [11:0] arsize;
    wire [7:0] arburst;
    wire [3:0] arlock;
    wire [15:0] arcache;
    wire [11:0] arprot;
    wire [15:0] arqos;
    wire [3:0] rvalid;
    wire [3:0] rready;
    wire [15:0] rid;
    wire [511:0] rdata;
    wire [7:0] rresp;
    wire [3:0] rlast;

    samburu_rpe dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .pclk(pclk),
        .pclk_rst_n(pclk_rst_n),
        .tick_en(tick_en),
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in(9'h0),
        .scan_out(scan_out),
        .log_arvalid(log_arvalid),
        .log_arready(log_arready),
        .log_araddr(log_araddr),
        .log_arlen(log_arlen),
        .log_rvalid(log_rvalid),
        .log_rready(log_rready),
        .log_rdata(log_rdata),
        .log_rresp(log_rresp),
        .log_rlast(log_rlast),
        .tgt0_awvalid(awvalid[0]),
        .tgt0_awready(awready[0]),
        .tgt0_awid(awid[3:0]),
        .tgt0_awaddr(awaddr[31:0]),
        .tgt0_awlen(awlen[7:0]),
        .tgt0_awsize(awsize[2:0]),
        .tgt0_awburst(awburst[1:0]),
        .tgt0_awlock(awlock[0]),
        .tgt0_awcache(awcache[3:0]),
        .tgt0_awprot(awprot[2:0]),
        .tgt0_awqos(awqos[3:0]),
        .tgt0_wvalid(wvalid[0]),
        .tgt0_wready(wready[0]),
        .tgt0_wdata(wdata[127:0]),
        .tgt0_wstrb(wstrb[15:0]),
        .tgt0_wlast(wlast[0]),
        .tgt0_bvalid(bvalid[0]),
        .tgt0_bready(bready[0]),
        .tgt0_bid(bid[3:0]),
        .tgt0_bresp(bresp[1:0]),
        .tgt0_arvalid(arvalid[0]),
        .tgt0_arready(arready[0]),
        .tgt0_arid(arid[3:0]),
        .tgt0_araddr(araddr[31:0]),
        .tgt0_arlen(arlen[7:0]),
        .tgt0_arsize(arsize[2:0]),
        .tgt0_arburst(arburst[1:0]),
        .tgt0_arlock(arlock[0]),
        .tgt0_arcache(arcache[3:0]),
        .tgt0_arprot(arprot[2:0]),
        .tgt0_arqos(arqos[3:0]),
        .tgt0_rvalid(rvalid[0]),
        .tgt0_rready(rready[0]),
        .tgt0_rid(rid[3:0]),
        .tgt0_rdata(rdata[127:0]),
        .tgt0_rresp(rresp[1:0]),
        .tgt0_rlast(rlast[0]),
        .tgt1_awvalid(awvalid[1]),
        .tgt1_awready(awready[1]),
        .tgt1_awid(awid[7:4]),
        .tgt1_awaddr(awaddr[63:32]),
        .tgt1_awlen(awlen[15:8]),
        .tgt1_awsize(awsize[5:3]),
        .tgt1_awburst(awburst[3:2]),
        .tgt1_awlock(awlock[1]),
        .tgt1_awcache(awcache[7:4]),
        .tgt1_awprot(awprot[5:3]),
        .tgt1_awqos(awqos[7:4]),
        .tgt1_wvalid(wvalid[1]),
        .tgt1_wready(wready[1]),
        .tgt1_wdata(wdata[255:128]),
        .tgt1_wstrb(wstrb[31:16]),
        .tgt1_wlast(wlast[1]),
        .tgt1_bvalid(bvalid[1]),
        .tgt1_bready(bready[1]),
        .tgt1_bid(bid[7:4]),
        .tgt1_bresp(bresp[3:2]),
        .tgt1_arvalid(arvalid[1]),
        .tgt1_arready(arready[1]),
        .tgt1_arid(arid[7:4]),
        .tgt1_araddr(araddr[63:32]),
        .tgt1_arlen(arlen[15:8]),
        .tgt1_arsize(arsize[5:3]),
        .tgt1_arburst(arburst[3:2]),
        .tgt1_arlock(arlock[1]),
        .tgt1_arcache(arcache[7:4]),
        .tgt1_arprot(arprot[5:3]),
        .tgt1_arqos(arqos[7:4]),
        .tgt1_rvalid(rvalid[1]),
        .tgt1_rready(rready[1]),
        .tgt1_rid(rid[7:4]),
        .tgt1_rdata(rdata[255:128]),
        .tgt1_rresp(rresp[3:2]),
        .tgt1_rlast(rlast[1]),
        .tgt2_awvalid(awvalid[2]),
        .tgt2_awready(awready[2]),
        .tgt2_awid(awid[11:8]),
        .tgt2_awaddr(awaddr[95:64]),
        .tgt2_awlen(awlen[23:16]),
        .tgt2_awsize(awsize[8:6]),
        .tgt2_awburst(awburst[5:4]),
        .tgt2_awlock(awlock[2]),
        .tgt2_awcache(awcache[11:8]),
        .tgt2_awprot(awprot[8:6]),
        .tgt2_awqos(awqos[11:8]),
        .tgt2_wvalid(wvalid[2]),
        .tgt2_wready(wready[2]),
        .tgt2_wdata(wdata[383:256]),
        .tgt2_wstrb(wstrb[47:32]),
        .tgt2_wlast(wlast[2]),
        .tgt2_bvalid(bvalid[2]),
        .tgt2_bready(bready[2]),
        .tgt2_bid(bid[11:8]),
        .tgt2_bresp(bresp[5:4]),
        .tgt2_arvalid(arvalid[2]),
        .tgt2_arready(arready[2]),
        .tgt2_arid(arid[11:8]),
        .tgt2_araddr(araddr[95:64]),
        .tgt2_arlen(arlen[23:16]),
        .tgt2_arsize(arsize[8:6]),
        .tgt2_arburst(arburst[5:4]),
        .tgt2_arlock(arlock[2]),
        .tgt2_arcache(arcache[11:8]),
        .tgt2_arprot(arprot[8:6]),
        .tgt2_arqos(arqos[11:8]),
        .tgt2_rvalid(rvalid[2]),
        .tgt2_rready(rready[2]),
        .tgt2_rid(rid[11:8]),
        .tgt2_rdata(rdata[383:256]),
        .tgt2_rresp(rresp[5:4]),
        .tgt2_rlast(rlast[2]),
        .tgt3_awvalid(awvalid[3]),
        .tgt3_awready(awready[3]),
        .tgt3_awid(awid[15:12]),
        .tgt3_awaddr(awaddr[127:96]),
        .tgt3_awlen(awlen[31:24]),
        .tgt3_awsize(awsize[11:9]),
        .tgt3_awburst(awburst[7:6]),
        .tgt3_awlock(awlock[3]),
        .tgt3_awcache(awcache[15:12]),
        .tgt3_awprot(awprot[11:9]),
        .tgt3_awqos(awqos[15:12]),
        .tgt3_wvalid(wvalid[3]),
        .tgt3_wready(wready[3]),
        .tgt3_wdata(wdata[511:384]),
        .tgt3_wstrb(wstrb[63:48]),
        .tgt3_wlast(wlast[3]),
        .tgt3_bvalid(bvalid[3]),
        .tgt3_bready(bready[3]),
        .tgt3_bid(bid[15:12]),
        .tgt3_bresp(bresp[7:6]),
        .tgt3_arvalid(arvalid[3]),
        .tgt3_arready(arready[3]),
        .tgt3_arid(arid[15:12]),
        .tgt3_araddr(araddr[127:96]),
        .tgt3_arlen(arlen[31:24]),
        .tgt3_arsize(arsize[11:9]),
        .tgt3_arburst(arburst[7:6]),
        .tgt3_arlock(arlock[3]),
        .tgt3_arcache(arcache[15:12]),
        .tgt3_arprot(arprot[11:9]),
        .tgt3_arqos(arqos[15:12]),
        .tgt3_rvalid(rvalid[3]),
        .tgt3_rready(rready[3]),
        .tgt3_rid(rid[15:12]),
        .tgt3_rdata(rdata[511:384]),
        .tgt3_rresp(rresp[7:6]),
        .tgt3_rlast(rlast[3]),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .irq(irq)
    );

    genvar port;

    generate
        for (port = 0; port < 4; port = port + 1) begin : target
            xcheck_target #(
                .SEED(17 + port)
            ) u_target (
                .clk(core_clk),
                .rst_n(core_rst_n),
                .awvalid(awvalid[port]),
                .awready(awready[port]),
                .awid(awid[4*port +: 4]),
                .wvalid(wvalid[port]),
                .wready(wready[port]),
                .wlast(wlast[port]),
                .bvalid(bvalid[port]),
                .bready(bready[port]),
                .bid(bid[4*port +: 4]),
                .bresp(bresp[2*port +: 2]),
                .arvalid(arvalid[port]),
                .arready(arready[port]),
                .arid(arid[4*port +: 4]),
                .arlen(arlen[8*port +: 8]),
                .rvalid(rvalid[port]),
                .rready(rready[port]),
                .rid(rid[4*port +: 4]),
                .rdata(rdata[128*port +: 128]),
                .rresp(rresp[2*port +: 2]),
                .rlast(rlast[port])
            );
        end
    endgenerate

    // Log
    reg [255:0] log_mem [0:255];
    integer log_words;

    task build_log;
        integer record;
        integer beat;
        integer len;
        reg [1:0] log_port;
        reg [127:0] fields;
        reg [31:0] side;
        reg [31:0] pattern;
        begin
            log_words = 0;
            for (record = 0; record < RECORDS; record = record + 1) begin
                log_port = record % 4;
                len = record % 3;
                fields = 128'h0;
                fields[31:0] = 32'h2000_0000 + record * 64;
                fields[35:32] = record % 4;
                fields[43:36] = len;
                fields[46:44] = 3'd4;
                fields[48:47] = 2'd1;
                fields[61] = (record / 4) % 2;
                fields[62] = record >= 5 && record % 5 == 0;
                fields[79:64] = record % 4;
                fields[95:80] = record - 3;
                log_mem[log_words] = {2'd1, log_port, 124'h0, fields};
                log_words = log_words + 1;
                for (beat = 0; beat <= len; beat = beat + 1) begin
                    side = {13'h0, beat == len, 2'b00, 16'hffff};
                    pattern = 32'h1111_0000 + record * 256 + beat;
                    log_mem[log_words] = {2'd2, log_port, 92'h0, side, {4{pattern}}};
                    log_words = log_words + 1;
                end
            end
        end
    endtask

    // Log port, data in request order
    integer log_seed;
    integer burst_head;
    integer burst_tail;
    integer log_beat;
    integer burst_word [0:15];
    integer burst_len [0:15];

    initial log_seed = 5;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            burst_head = 0;
            burst_tail = 0;
            log_beat = 0;
            log_arready <= 1'b1;
            log_rvalid <= 1'b0;
            log_rdata <= 256'h0;
            log_rlast <= 1'b0;
        end else begin
            log_arready <= ($random(log_seed) & 3) != 0;
            if (log_rvalid && log_rready === 1'b1) begin
                if (log_rlast) begin
                    burst_head = burst_head + 1;
                    log_beat = 0;
                end else begin
                    log_beat = log_beat + 1;
                end
            end
            if (log_arvalid === 1'b1 && log_arready) begin
                burst_word[burst_tail % 16] = (log_araddr - LOG_BASE) / 32;
                burst_len[burst_tail % 16] = log_arlen;
                burst_tail = burst_tail + 1;
            end
            if (burst_head != burst_tail) begin
                log_rvalid <= 1'b1;
                log_rdata <= log_mem[(burst_word[burst_head % 16] + log_beat) % 256];
                log_rlast <= log_beat == burst_len[burst_head % 16];
            end else begin
                log_rvalid <= 1'b0;
            end
        end
    end

    // Tick enable
    integer tick_seed;

    initial tick_seed = 3;

    always @(posedge core_clk)
        if (tick_en !== 1'bx)
            tick_en <= $random(tick_seed) & 1;

    // Traffic seen at the ports
    integer address_handshakes;
    integer write_beats;
    integer response_beats;
    integer log_bursts;
    integer traffic_port;

    always @(posedge core_clk) begin
        for (traffic_port = 0; traffic_port < 4; traffic_port = traffic_port + 1) begin
            if (awvalid[traffic_port] === 1'b1 && awready[traffic_port] === 1'b1)
                address_handshakes = address_handshakes + 1;
            if (arvalid[traffic_port] === 1'b1 && arready[traffic_port] === 1'b1)
                address_handshakes = address_handshakes + 1;
            if (wvalid[traffic_port] === 1'b1 && wready[traffic_port] === 1'b1)
                write_beats = write_beats + 1;
            if (rvalid[traffic_port] === 1'b1 && rready[traffic_port] === 1'b1)
                response_beats = response_beats + 1;
            if (bvalid[traffic_port] === 1'b1 && bready[traffic_port] === 1'b1)
                response_beats = response_beats + 1;
        end
        if (log_arvalid === 1'b1 && log_arready === 1'b1)
            log_bursts = log_bursts + 1;
    end

    // Checks
    reg armed;
    reg core_released;
    integer samples;
    integer faults;
    integer check_faults [0:2*CHECKS-1];
    reg [8*24:1] check_name [0:2*CHECKS-1];
    reg [8*24:1] name_text;

    task report(input integer id, input integer target_port, input [8*20:1] suffix,
                input [31:0] value, input in_reset);
        begin
            if (check_faults[id] == 0) begin
                if (target_port < 0)
                    check_name[id] = suffix;
                else begin
                    $sformat(name_text, "tgt%0d_%0s", target_port, suffix);
                    check_name[id] = name_text;
                end
                $display("XCHECK: %0s is %0h at %0.3f ns%0s", check_name[id], value, $realtime,
                         in_reset ? ", in reset" : "");
            end
            check_faults[id] = check_faults[id] + 1;
        end
    endtask

    // A valid or ready output is 0 in its domain's reset and 0 or 1 otherwise.
    // One left high in reset is counted apart from one that is unknown.
    task check_handshake(input integer id, input integer target_port, input [8*20:1] suffix,
                         input value, input in_reset);
        begin
            if (in_reset && value === 1'b1)
                report(id + CHECKS, target_port, suffix, value, in_reset);
            else if (value !== 1'b0 && value !== 1'b1)
                report(id, target_port, suffix, value, in_reset);
        end
    endtask

    task check_field(input integer id, input integer target_port, input [8*20:1] suffix,
                     input [31:0] value, input parity);
        begin
            if (parity === 1'bx)
                report(id, target_port, suffix, value, 1'b0);
        end
    endtask

    task sample;
        integer p;
        integer id;
        reg core_reset;
        reg pclk_reset;
        begin
            core_reset = core_rst_n !== 1'b1;
            pclk_reset = pclk_rst_n !== 1'b1;
            samples = samples + 1;

            // Log port
            check_handshake(0, -1, "log_arvalid", log_arvalid, core_reset);
            check_handshake(1, -1, "log_rready", log_rready, core_reset);
            if (log_arvalid === 1'b1) begin
                check_field(2, -1, "log_araddr", log_araddr, ^log_araddr);
                check_field(3, -1, "log_arlen", log_arlen, ^log_arlen);
            end

            // APB and interrupt
            check_handshake(4, -1, "apb_pready", apb_pready, pclk_reset);
            check_handshake(5, -1, "apb_pslverr", apb_pslverr, pclk_reset);
            check_handshake(6, -1, "irq", irq, pclk_reset);
            if (apb_pready === 1'b1)
                check_field(7, -1, "apb_prdata", apb_prdata, ^apb_prdata);

            // Target ports
            for (p = 0; p < 4; p = p + 1) begin
                id = 10 + 16 * p;
                check_handshake(id, p, "awvalid", awvalid[p], core_reset);
                check_handshake(id + 1, p, "wvalid", wvalid[p], core_reset);
                check_handshake(id + 2, p, "bready", bready[p], core_reset);
                check_handshake(id + 3, p, "arvalid", arvalid[p], core_reset);
                check_handshake(id + 4, p, "rready", rready[p], core_reset);
                if (core_released)
                    check_field(id + 5, p, "wlast", wlast[p], ^wlast[p]);
                if (awvalid[p] === 1'b1) begin
                    check_field(id + 6, p, "awid", awid[4*p +: 4], ^awid[4*p +: 4]);
                    check_field(id + 7, p, "awaddr", awaddr[32*p +: 32], ^awaddr[32*p +: 32]);
                    check_field(id + 8, p, "awlen", awlen[8*p +: 8], ^awlen[8*p +: 8]);
                    check_field(id + 9, p, "aw attributes",
                                {awsize[3*p +: 3], awburst[2*p +: 2], awlock[p], awcache[4*p +: 4],
                                 awprot[3*p +: 3], awqos[4*p +: 4]},
                                ^{awsize[3*p +: 3], awburst[2*p +: 2], awlock[p], awcache[4*p +: 4],
                                  awprot[3*p +: 3], awqos[4*p +: 4]});
                end
                if (arvalid[p] === 1'b1) begin
                    check_field(id + 10, p, "arid", arid[4*p +: 4], ^arid[4*p +: 4]);
                    check_field(id + 11, p, "araddr", araddr[32*p +: 32], ^araddr[32*p +: 32]);
                    check_field(id + 12, p, "arlen", arlen[8*p +: 8], ^arlen[8*p +: 8]);
                    check_field(id + 13, p, "ar attributes",
                                {arsize[3*p +: 3], arburst[2*p +: 2], arlock[p], arcache[4*p +: 4],
                                 arprot[3*p +: 3], arqos[4*p +: 4]},
                                ^{arsize[3*p +: 3], arburst[2*p +: 2], arlock[p], arcache[4*p +: 4],
                                  arprot[3*p +: 3], arqos[4*p +: 4]});
                end
                if (wvalid[p] === 1'b1) begin
                    check_field(id + 14, p, "wlast with wvalid", wlast[p], ^wlast[p]);
                    check_field(id + 15, p, "wstrb", wstrb[16*p +: 16], ^wstrb[16*p +: 16]);
                end
            end
        end
    endtask

    // Outputs change only at clock edges and reset edges, so the check samples just after each
    always @(posedge core_clk)
        if (armed) begin
            #0.1;
            sample;
        end

    always @(posedge pclk)
        if (armed) begin
            #0.1;
            sample;
        end

    always @(core_rst_n or pclk_rst_n)
        if (armed) begin
            #0.001;
            sample;
        end

    // APB master
    reg [31:0] read_data;
    reg slave_error;
    integer apb_hangs;

    task apb_access(input write, input [11:0] address, input [31:0] data);
        integer cycles;
        begin
            @(posedge pclk);
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= write;
            apb_paddr <= address;
            apb_pwdata <= data;
            @(posedge pclk);
            apb_penable <= 1'b1;
            cycles = 0;
            @(posedge pclk);
            while (apb_pready !== 1'b1 && cycles < 100) begin
                @(posedge pclk);
                cycles = cycles + 1;
            end
            if (apb_pready !== 1'b1) begin
                apb_hangs = apb_hangs + 1;
                $display("XCHECK: APB access to %h hangs at %0.3f ns", address, $realtime);
            end
            read_data = apb_prdata;
            slave_error = apb_pslverr;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
        end
    endtask

    task start_replay;
        begin
            apb_access(1'b1, 12'h010, LOG_BASE);
            apb_access(1'b1, 12'h014, log_words);
            apb_access(1'b1, 12'h00c, 32'h22);
            apb_access(1'b1, 12'h004, 32'h1);
        end
    endtask

    function integer handshake_outputs_high(input dummy);
        integer p;
        begin
            handshake_outputs_high = (log_arvalid === 1'b1) + (log_rready === 1'b1);
            for (p = 0; p < 4; p = p + 1)
                handshake_outputs_high = handshake_outputs_high + (awvalid[p] === 1'b1) + (wvalid[p] === 1'b1) +
                    (bready[p] === 1'b1) + (arvalid[p] === 1'b1) + (rready[p] === 1'b1);
        end
    endfunction

    // Resets are changed between edges, and held over the given number of rising edges
    task core_reset_pulse(input integer edges);
        begin
            @(posedge core_clk);
            #0.3;
            $display("XCHECK: core_rst_n low at %0.3f ns, %0d core_clk edges, valid and ready outputs high before it: %0d",
                     $realtime, edges, handshake_outputs_high(0));
            core_rst_n = 1'b0;
            repeat (edges) @(posedge core_clk);
            #0.3;
            core_rst_n = 1'b1;
        end
    endtask

    task pclk_reset_pulse(input integer edges);
        begin
            @(posedge pclk);
            #0.3;
            $display("XCHECK: pclk_rst_n low at %0.3f ns, %0d pclk edges, irq %b", $realtime, edges, irq);
            pclk_rst_n = 1'b0;
            repeat (edges) @(posedge pclk);
            #0.3;
            pclk_rst_n = 1'b1;
        end
    endtask

    integer index;
    integer waited;
    integer problems;
    reg reset_error_seen;

    initial begin
        armed = 1'b0;
        core_released = 1'b0;
        samples = 0;
        faults = 0;
        problems = 0;
        apb_hangs = 0;
        address_handshakes = 0;
        write_beats = 0;
        response_beats = 0;
        log_bursts = 0;
        for (index = 0; index < 2 * CHECKS; index = index + 1)
            check_faults[index] = 0;
        build_log;

        // Power-up: both resets for the minimum, inputs idle
        #0.05;
        armed = 1'b1;
        #0.05;
        tick_en = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'h0;
        apb_pwdata = 32'h0;
        core_rst_n = 1'b0;
        pclk_rst_n = 1'b0;
        $display("XCHECK: both resets low at %0.3f ns", $realtime);
        fork
            begin
                repeat (4) @(posedge core_clk);
                #0.3;
                core_rst_n = 1'b1;
                core_released = 1'b1;
            end
            begin
                repeat (4) @(posedge pclk);
                #0.3;
                pclk_rst_n = 1'b1;
            end
        join
        repeat (8) @(posedge pclk);

        // Core reset alone in mid-traffic, with an APB access across it
        start_replay;
        waited = 0;
        while (address_handshakes < 6 && waited < 4000) begin
            @(posedge core_clk);
            waited = waited + 1;
        end
        fork
            core_reset_pulse(4);
            apb_access(1'b0, 12'h008, 32'h0);
        join
        repeat (8) @(posedge pclk);

        // APB reset alone while a replay runs and irq is high
        start_replay;
        waited = 0;
        while (irq !== 1'b1 && waited < 4000) begin
            @(posedge core_clk);
            waited = waited + 1;
        end
        if (irq !== 1'b1) begin
            problems = problems + 1;
            $display("XCHECK: irq never rose in the second replay");
        end
        pclk_reset_pulse(4);
        repeat (6) @(posedge pclk);
        waited = 0;
        read_data = 32'h0;
        while (read_data[1] !== 1'b1 && waited < 100) begin
            apb_access(1'b0, 12'h008, 32'h0);
            waited = waited + 1;
        end
        if (read_data[1] !== 1'b1) begin
            problems = problems + 1;
            $display("XCHECK: second replay did not finish, STATUS %h", read_data);
        end

        // Core reset long enough for an APB access to end with PSLVERR
        @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b0;
        $display("XCHECK: core_rst_n low at %0.3f ns for one APB access", $realtime);
        apb_access(1'b0, 12'h008, 32'h0);
        reset_error_seen = slave_error;
        @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b1;
        repeat (8) @(posedge pclk);
        apb_access(1'b0, 12'h008, 32'h0);
        repeat (8) @(posedge pclk);

        // Summary
        for (index = 0; index < 2 * CHECKS; index = index + 1)
            if (check_faults[index] != 0) begin
                faults = faults + 1;
                $display("XCHECK: %0s %0s in %0d samples", check_name[index],
                         index < CHECKS ? "unknown" : "high in reset", check_faults[index]);
            end
        $display("XCHECK: %0d samples, %0d address handshakes, %0d W beats, %0d response beats, %0d log bursts",
                 samples, address_handshakes, write_beats, response_beats, log_bursts);
        $display("XCHECK: APB access in core reset ended with PSLVERR %0d", reset_error_seen);
        if (address_handshakes < 6 || write_beats == 0 || log_bursts == 0) begin
            problems = problems + 1;
            $display("XCHECK: too little traffic to exercise the address and ID checks");
        end
        problems = problems + apb_hangs;
        if (faults == 0 && problems == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL (%0d signal faults, %0d other problems)", faults, problems);
        $finish;
    end

    initial begin
        #200000;
        $display("XCHECK: watchdog expired at %0.3f ns", $realtime);
        $display("XCHECK FAIL");
        $finish;
    end

endmodule
