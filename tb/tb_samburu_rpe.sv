// Top-level testbench of samburu_rpe

`timescale 1ns / 1ps

`include "rpe_tb_pkg.sv"
`include "rpe_model.sv"
`include "tb_axi_slaves.sv"

`define TARGET_PINS(n) \
    .tgt``n``_awvalid(awvalid[n]), .tgt``n``_awready(awready[n]), .tgt``n``_awid(awid[n]), \
    .tgt``n``_awaddr(awaddr[n]), .tgt``n``_awlen(awlen[n]), .tgt``n``_awsize(awsize[n]), \
    .tgt``n``_awburst(awburst[n]), .tgt``n``_awlock(awlock[n]), .tgt``n``_awcache(awcache[n]), \
    .tgt``n``_awprot(awprot[n]), .tgt``n``_awqos(awqos[n]), \
    .tgt``n``_wvalid(wvalid[n]), .tgt``n``_wready(wready[n]), .tgt``n``_wdata(wdata[n]), \
    .tgt``n``_wstrb(wstrb[n]), .tgt``n``_wlast(wlast[n]), \
    .tgt``n``_bvalid(bvalid[n]), .tgt``n``_bready(bready[n]), .tgt``n``_bid(bid[n]), .tgt``n``_bresp(bresp[n]), \
    .tgt``n``_arvalid(arvalid[n]), .tgt``n``_arready(arready[n]), .tgt``n``_arid(arid[n]), \
    .tgt``n``_araddr(araddr[n]), .tgt``n``_arlen(arlen[n]), .tgt``n``_arsize(arsize[n]), \
    .tgt``n``_arburst(arburst[n]), .tgt``n``_arlock(arlock[n]), .tgt``n``_arcache(arcache[n]), \
    .tgt``n``_arprot(arprot[n]), .tgt``n``_arqos(arqos[n]), \
    .tgt``n``_rvalid(rvalid[n]), .tgt``n``_rready(rready[n]), .tgt``n``_rid(rid[n]), .tgt``n``_rdata(rdata[n]), \
    .tgt``n``_rresp(rresp[n]), .tgt``n``_rlast(rlast[n])

`define TARGET_MODEL(n) \
    tb_target #(.PORT_INDEX(n)) u_target``n`` ( \
        .clk(core_clk), .rst_n(core_rst_n), .cfg(target_config[n]), .seed(seed * 7 + n * 1013 + 1), \
        .awvalid(awvalid[n]), .awready(awready[n]), .awid(awid[n]), .awaddr(awaddr[n]), .awlen(awlen[n]), \
        .awsize(awsize[n]), .awburst(awburst[n]), \
        .wvalid(wvalid[n]), .wready(wready[n]), .wdata(wdata[n]), .wstrb(wstrb[n]), .wlast(wlast[n]), \
        .bvalid(bvalid[n]), .bready(bready[n]), .bid(bid[n]), .bresp(bresp[n]), \
        .arvalid(arvalid[n]), .arready(arready[n]), .arid(arid[n]), .araddr(araddr[n]), .arlen(arlen[n]), \
        .arsize(arsize[n]), .arburst(arburst[n]), \
        .rvalid(rvalid[n]), .rready(rready[n]), .rid(rid[n]), .rdata(rdata[n]), .rresp(rresp[n]), .rlast(rlast[n]))

module tb_samburu_rpe;
    import rpe_tb_pkg::*;

    // Clocks and resets
    real period_ns = 1.25;
    logic core_clk = 0;
    logic pclk = 0;
    logic core_rst_n = 0;
    logic pclk_rst_n = 0;
    logic tick_en = 1;
    int tick_pct = 100;

    // Log port
    logic log_arvalid;
    logic log_arready;
    logic [31:0] log_araddr;
    logic [7:0] log_arlen;
    logic log_rvalid;
    logic log_rready;
    logic [255:0] log_rdata;
    logic [1:0] log_rresp;
    logic log_rlast;

    // Target ports
    logic [3:0] awvalid, awready, awlock, wvalid, wready, wlast, bvalid, bready;
    logic [3:0] arvalid, arready, arlock, rvalid, rready, rlast;
    logic [3:0][3:0] awid, awcache, awqos, bid, arid, arcache, arqos, rid;
    logic [3:0][31:0] awaddr, araddr;
    logic [3:0][7:0] awlen, arlen;
    logic [3:0][2:0] awsize, awprot, arsize, arprot;
    logic [3:0][1:0] awburst, bresp, arburst, rresp;
    logic [3:0][127:0] wdata, rdata;
    logic [3:0][15:0] wstrb;

    // APB
    logic apb_psel = 0;
    logic apb_penable = 0;
    logic apb_pwrite = 0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic apb_pready;
    logic apb_pslverr;
    logic irq;
    logic [8:0] scan_out;

    // Peers
    target_config_t target_config [PORTS];
    int log_arready_pct = 100;
    int log_rvalid_pct = 100;
    int log_latency_min = 16;
    int log_latency_max = 24;
    logic [31:0] log_base = 32'h1000_0000;
    int log_words_seen = 0;

    string test_name = "workload";
    int unsigned seed = 1;
    int unsigned random_state;
    int window_depth = 1024;
    longint watchdog_edges = 400000;

    samburu_rpe dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .pclk(pclk),
        .pclk_rst_n(pclk_rst_n),
        .tick_en(tick_en),
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in(9'b0),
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
        `TARGET_PINS(0),
        `TARGET_PINS(1),
        `TARGET_PINS(2),
        `TARGET_PINS(3),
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

    tb_log_slave u_log (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .arready_pct(log_arready_pct),
        .rvalid_pct(log_rvalid_pct),
        .latency_min(log_latency_min),
        .latency_max(log_latency_max),
        .seed(seed * 31 + 5),
        .base(log_base),
        .arvalid(log_arvalid),
        .arready(log_arready),
        .araddr(log_araddr),
        .arlen(log_arlen),
        .rvalid(log_rvalid),
        .rready(log_rready),
        .rdata(log_rdata),
        .rresp(log_rresp),
        .rlast(log_rlast)
    );

    `TARGET_MODEL(0);
    `TARGET_MODEL(1);
    `TARGET_MODEL(2);
    `TARGET_MODEL(3);

    rpe_model model (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .tick_en(tick_en),
        .log_arvalid(log_arvalid),
        .log_arready(log_arready),
        .log_araddr(log_araddr),
        .log_arlen(log_arlen),
        .log_rvalid(log_rvalid),
        .log_rready(log_rready),
        .log_rlast(log_rlast),
        .awvalid(awvalid), .awready(awready), .awid(awid), .awaddr(awaddr), .awlen(awlen), .awsize(awsize),
        .awburst(awburst), .awlock(awlock), .awcache(awcache), .awprot(awprot), .awqos(awqos),
        .wvalid(wvalid), .wready(wready), .wdata(wdata), .wstrb(wstrb), .wlast(wlast),
        .bvalid(bvalid), .bready(bready), .bid(bid), .bresp(bresp),
        .arvalid(arvalid), .arready(arready), .arid(arid), .araddr(araddr), .arlen(arlen), .arsize(arsize),
        .arburst(arburst), .arlock(arlock), .arcache(arcache), .arprot(arprot), .arqos(arqos),
        .rvalid(rvalid), .rready(rready), .rid(rid), .rdata(rdata), .rresp(rresp), .rlast(rlast)
    );

    // Clocks
    initial begin
        forever #(period_ns / 2.0) core_clk = ~core_clk;
    end

    // pclk starts at an odd phase so that its edges never meet core_clk edges
    initial begin
        #3.137;
        forever #5 pclk = ~pclk;
    end

    // tick_follow_port >= 0 gives a tick only in the cycle of a last R beat handshake on that port. The
    // handshake is read a little after the falling edge, once the target has driven RVALID for the cycle.
    int tick_follow_port = -1;

    always @(negedge core_clk) begin
        if (tick_follow_port >= 0) begin
            #(period_ns / 8.0);
            tick_en <= rvalid[tick_follow_port] && rready[tick_follow_port] && rlast[tick_follow_port];
        end else begin
            tick_en <= (tick_pct >= 100) || (int'(random32() % 100) < tick_pct);
        end
    end

    // Random numbers of the bench
    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int between(int low, int high);
        return (high <= low) ? low : low + int'(random32() % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return int'(random32() % 100) < percent;
    endfunction

    function automatic bit per_mille(int rate);
        return int'(random32() % 1000) < rate;
    endfunction

    task automatic core_cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic pclk_cycles(int count);
        repeat (count) @(posedge pclk);
    endtask

    // APB driver

    // One process makes every transfer, so that Verilator compiles it once.
    // Signals are driven 1 ns after a pclk edge and PREADY is sampled on the falling edge.
    bit apb_request_write;
    logic [11:0] apb_request_address;
    logic [31:0] apb_request_data;
    bit apb_request_now;
    bit apb_request_hold;
    logic [31:0] apb_result_data;
    logic apb_result_error;
    bit apb_result_completed;
    event apb_request;
    event apb_finished;

    initial forever begin
        @(apb_request);
        if (!apb_request_now) begin
            @(posedge pclk);
            #1;
        end
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = apb_request_write;
        apb_paddr = apb_request_address;
        apb_pwdata = apb_request_data;
        @(posedge pclk);
        #1;
        apb_penable = 1;
        apb_result_completed = 0;
        // A held access keeps PSEL and PENABLE through a pclk reset, as a master that is not reset would
        for (int cycle = 0; cycle < 4000 && (pclk_rst_n || apb_request_hold); cycle++) begin
            @(negedge pclk);
            if (!pclk_rst_n && !apb_request_hold) break;
            if (apb_pready) begin
                apb_result_completed = 1;
                break;
            end
        end
        apb_result_data = apb_prdata;
        apb_result_error = apb_pslverr;
        if (apb_result_completed) begin
            @(posedge pclk);
            #1;
        end
        apb_psel = 0;
        apb_penable = 0;
        if (!apb_result_completed && pclk_rst_n)
            report_error($sformatf("APB access to %03h never completed", apb_request_address));
        ->apb_finished;
    end

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data_in,
                                output logic [31:0] data_out, output logic error, output bit completed,
                                input bit start_now = 0, input bit hold = 0);
        apb_request_write = write;
        apb_request_hold = hold;
        apb_request_address = address;
        apb_request_data = data_in;
        apb_request_now = start_now;
        ->apb_request;
        @(apb_finished);
        data_out = apb_result_data;
        error = apb_result_error;
        completed = apb_result_completed;
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
        logic error;
        bit completed;
        apb_transfer(0, address, '0, value, error, completed);
        if (error)
            report_error($sformatf("APB read of %03h answered PSLVERR", address));
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] unused;
        logic error;
        bit completed;
        apb_transfer(1, address, value, unused, error, completed);
        if (error)
            report_error($sformatf("APB write of %03h answered PSLVERR", address));
    endtask

    task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string name);
        logic [31:0] value;
        reg_read(address, value);
        if (value !== expected)
            report_error($sformatf("%s reads %08h, expected %08h", name, value, expected));
    endtask

    // One divergence entry, low half first; an all-zero pair means the log was empty
    task automatic read_divergence(output logic [63:0] entry);
        logic [31:0] low;
        logic [31:0] high;
        reg_read(REG_DIV_LOW, low);
        reg_read(REG_DIV_HIGH, high);
        entry = {high, low};
    endtask

    task automatic drain_divergence(int limit, output int count);
        logic [31:0] status;
        logic [63:0] entry;
        count = 0;
        reg_read(REG_DIV_STATUS, status);
        for (int i = 0; i < int'(status[8:0]) && i < limit; i++) begin
            read_divergence(entry);
            void'(model.divergence_read(entry));
            count++;
        end
    endtask

    // Log generator

    typedef struct {
        int port;
        bit write;
        logic [3:0] id;
        logic [31:0] address;
        logic [7:0] len;
        logic [2:0] size;
        logic [1:0] burst;
        logic lock;
        logic [3:0] cache;
        logic [2:0] prot;
        logic [3:0] qos;
        int delta;
        int dependency;
        int bad_dependency;
        int bad_beat;
        bit random_mask;
    } gen_record_t;

    int gen_words;
    int gen_records;
    int gen_port_records [PORTS][$];
    int gen_port_writes [PORTS][$];
    gen_record_t gen_history [$];
    logic [31:0] read_cursor [PORTS];
    logic [31:0] write_cursor [PORTS];
    logic [127:0] shadow [longint];

    // Knobs of the random generator
    int knob_write_pct = 50;
    int knob_len_max = 15;
    int knob_id_max = 15;
    int knob_port = -1;
    int knob_dep_pct = 20;
    int knob_dep_near = 64;
    int knob_dep_far = 0;
    int knob_delta_pct = 0;
    int knob_delta_max = 0;
    int knob_null_pct = 0;
    int knob_reserved_pm = 0;
    int knob_bad_beat_pm = 0;
    int knob_bad_dep_pm = 0;
    int knob_mask_pct = 0;
    int knob_raw_pct = 0;
    int knob_narrow_pct = 0;
    int knob_slverr_pct = 0;

    function automatic void gen_begin();
        gen_words = 0;
        gen_records = 0;
        gen_history.delete();
        for (int p = 0; p < PORTS; p++) begin
            gen_port_records[p].delete();
            gen_port_writes[p].delete();
        end
    endfunction

    function automatic logic [31:0] take_address(int port, bit write, logic [7:0] len, logic [2:0] size,
                                                 bit slverr);
        logic [31:0] bytes;
        logic [31:0] address;
        logic [31:0] region;
        bytes = (32'(len) + 1) << size;
        if (bytes < 16) bytes = 16;
        region = write ? 32'h8000_0000 : 32'h4000_0000;
        if (slverr) region = region | 32'h0E00_0000;
        if (write) begin
            if ((write_cursor[port] & 32'hFFF) + bytes > 32'h1000) write_cursor[port] = (write_cursor[port] | 32'hFFF) + 1;
            address = write_cursor[port];
            write_cursor[port] = (write_cursor[port] + bytes + 15) & 32'h00FF_FFF0;
        end else begin
            if ((read_cursor[port] & 32'hFFF) + bytes > 32'h1000) read_cursor[port] = (read_cursor[port] | 32'hFFF) + 1;
            address = read_cursor[port];
            read_cursor[port] = (read_cursor[port] + bytes + 15) & 32'h00FF_FFF0;
        end
        return region | (32'(port) << 24) | (address & 32'h00FF_FFFF);
    endfunction

    function automatic gen_record_t gen_plain(int port, bit write, int len);
        gen_record_t record;
        record.port = port;
        record.write = write;
        record.id = 4'(between(0, knob_id_max));
        record.len = 8'(len);
        record.size = 3'd4;
        record.burst = 2'b01;
        record.lock = 0;
        record.cache = 4'(random32());
        record.prot = 3'(random32());
        record.qos = 4'(random32());
        record.delta = 0;
        record.dependency = -1;
        record.bad_dependency = 0;
        record.bad_beat = -1;
        record.random_mask = 0;
        record.address = take_address(port, write, 8'(len), 3'd4, 0);
        return record;
    endfunction

    function automatic void emit_entry(logic [255:0] entry);
        if (gen_words >= LOG_CAPACITY) begin
            report_error("generator: log longer than the bench's log memory");
            return;
        end
        log_image[gen_words] = entry;
        gen_words++;
    endfunction

    function automatic void emit_null();
        emit_entry('0);
    endfunction

    function automatic void emit_reserved();
        logic [255:0] entry;
        entry = {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
        entry[255:254] = KIND_RESERVED;
        emit_entry(entry);
    endfunction

    // Appends a record and its beats; returns the record's number in this log
    function automatic int emit(gen_record_t record);
        logic [15:0] dep_seq;
        logic [255:0] entry;
        logic [127:0] data;
        logic [15:0] strobe;
        logic [31:0] address;
        longint key;
        int n;
        n = gen_records;
        dep_seq = '0;
        if (record.dependency >= 0) dep_seq = 16'(record.dependency);
        if (record.bad_dependency == 1) dep_seq = 16'(n);
        if (record.bad_dependency == 2) dep_seq = 16'(n + between(1, 30000));
        emit_entry(record_entry(record.port, record.write, record.id, record.address, record.len, record.size,
                                record.burst, record.lock, record.cache, record.prot, record.qos,
                                16'(record.delta), record.dependency >= 0 || record.bad_dependency != 0, dep_seq));
        for (int beat = 0; beat <= int'(record.len); beat++) begin
            address = beat_address(record.address, record.len, record.size, record.burst, beat);
            key = (longint'(record.port) << 32) | longint'(address >> 4);
            if (record.write) begin
                data = {random32(), random32(), random32(), random32()};
                strobe = record.random_mask ? 16'(random32()) : 16'hFFFF;
                if (!shadow.exists(key)) shadow[key] = target_pattern(record.port, address);
                for (int lane = 0; lane < 16; lane++)
                    if (strobe[lane]) shadow[key][8 * lane +: 8] = data[8 * lane +: 8];
            end else begin
                // An associative read inside ?: would create the entry, so test it on its own
                if (shadow.exists(key)) data = shadow[key];
                else data = target_pattern(record.port, address);
                strobe = record.random_mask ? 16'(random32()) : 16'hFFFF;
            end
            entry = beat_entry(record.port, data, strobe, target_response(record.address),
                               beat == int'(record.len));
            if (beat == record.bad_beat) begin
                case (random32() % 3)
                    0: entry[255:254] = KIND_NULL;
                    1: entry[255:254] = KIND_RESERVED;
                    default: entry[253:252] = 2'(record.port + between(1, 3));
                endcase
            end
            emit_entry(entry);
        end
        gen_history.push_back(record);
        gen_port_records[record.port].push_back(n);
        if (record.write) gen_port_writes[record.port].push_back(n);
        gen_records++;
        return n;
    endfunction

    function automatic int random_len();
        int len;
        case (random32() % 4)
            0: len = 0;
            1: len = knob_len_max;
            default: len = between(0, knob_len_max);
        endcase
        return len;
    endfunction

    // A record drawn from the knobs
    function automatic gen_record_t gen_random_record();
        gen_record_t record;
        int port;
        int len;
        int writer;
        int distance;
        port = (knob_port >= 0) ? knob_port : between(0, PORTS - 1);
        len = random_len();
        record = gen_plain(port, chance(knob_write_pct), len);

        // Narrow and wrapping bursts
        if (chance(knob_narrow_pct)) begin
            record.size = 3'(between(0, 4));
            case (random32() % 4)
                0: record.burst = 2'b00;
                1: if (len == 1 || len == 3 || len == 7 || len == 15) record.burst = 2'b10;
                default: record.burst = 2'b01;
            endcase
            record.address = take_address(port, record.write, record.len, record.size, 0);
            if (record.burst == 2'b01) record.address += 32'(between(0, 15)) & ~((32'd1 << record.size) - 1);
            record.lock = 1'(random32());
        end
        if (chance(knob_slverr_pct))
            record.address = take_address(port, record.write, record.len, record.size, 1);
        record.random_mask = chance(knob_mask_pct);

        // Read back an earlier write of this replay on the same port, behind a dependency on it
        if (!record.write && chance(knob_raw_pct) && gen_port_writes[port].size() > 0) begin
            writer = gen_port_writes[port][between(0, gen_port_writes[port].size() - 1)];
            if (gen_records - writer < 30000) begin
                record.address = gen_history[writer].address;
                record.len = gen_history[writer].len;
                record.size = gen_history[writer].size;
                record.burst = gen_history[writer].burst;
                record.dependency = writer;
            end
        end

        if (record.dependency < 0 && chance(knob_dep_pct) && gen_records > 0) begin
            distance = between(1, (knob_dep_far > 0 && chance(20)) ? knob_dep_far : knob_dep_near);
            if (distance > gen_records && chance(50)) distance = between(1, gen_records);
            record.dependency = gen_records - distance;
        end
        if (per_mille(knob_bad_dep_pm)) begin
            record.dependency = -1;
            record.bad_dependency = between(1, 2);
        end
        if (chance(knob_delta_pct)) record.delta = between(1, knob_delta_max);
        if (per_mille(knob_bad_beat_pm)) record.bad_beat = between(0, int'(record.len));
        return record;
    endfunction

    function automatic void gen_random(int count);
        for (int i = 0; i < count; i++) begin
            if (chance(knob_null_pct)) emit_null();
            if (per_mille(knob_reserved_pm)) emit_reserved();
            void'(emit(gen_random_record()));
        end
    endfunction

    // Nulls at the end let the model see the last records settle in the queues
    function automatic void gen_end();
        repeat (16) emit_null();
    endfunction

    function automatic void knobs_default();
        knob_write_pct = 50;
        knob_len_max = 15;
        knob_id_max = 15;
        knob_port = -1;
        knob_dep_pct = 20;
        knob_dep_near = 64;
        knob_dep_far = 0;
        knob_delta_pct = 0;
        knob_delta_max = 0;
        knob_null_pct = 0;
        knob_reserved_pm = 0;
        knob_bad_beat_pm = 0;
        knob_bad_dep_pm = 0;
        knob_mask_pct = 0;
        knob_raw_pct = 0;
        knob_narrow_pct = 0;
        knob_slverr_pct = 0;
    endfunction

    function automatic void targets_keep_up();
        for (int p = 0; p < PORTS; p++) target_config[p] = target_config_keep_up();
    endfunction

    // Replay control and end checks

    logic [31:0] irq_enable = '0;

    // Replay steps are served by one process for the same reason as the APB transfers
    int replay_command;
    longint replay_timeout;
    bit replay_drain;
    event replay_request;
    event replay_finished;

    localparam int COMMAND_START = 0;
    localparam int COMMAND_WAIT = 1;
    localparam int COMMAND_CHECK = 2;

    initial forever begin
        @(replay_request);
        case (replay_command)
            COMMAND_START: start_replay_steps();
            COMMAND_WAIT: wait_replay_steps(replay_timeout, replay_drain);
            default: check_replay_end_steps();
        endcase
        ->replay_finished;
    end

    task automatic replay_step(int command, longint timeout_edges = 0, bit drain = 0);
        replay_command = command;
        replay_timeout = timeout_edges;
        replay_drain = drain;
        ->replay_request;
        @(replay_finished);
    endtask

    task automatic start_replay();
        replay_step(COMMAND_START);
    endtask

    task automatic wait_replay(longint timeout_edges, bit drain);
        replay_step(COMMAND_WAIT, timeout_edges, drain);
    endtask

    task automatic check_replay_end();
        replay_step(COMMAND_CHECK);
    endtask

    task automatic start_replay_steps();
        logic [31:0] status;
        reg_write(REG_LOG_BASE, log_base);
        reg_write(REG_LOG_WORDS, 32'(gen_words));
        model.start_replay(log_base, gen_words, window_depth);
        reg_write(REG_CTRL, 32'h1);
        reg_read(REG_STATUS, status);
        if (!status[STATUS_BUSY] && !status[STATUS_DONE])
            report_error($sformatf("STATUS %08h shows neither busy nor done after CTRL.start", status));
    endtask

    // Polls STATUS until busy falls; software may drain the divergence log meanwhile
    task automatic wait_replay_steps(longint timeout_edges, bit drain);
        logic [31:0] status;
        logic [31:0] value;
        logic [31:0] last_fetch;
        longint deadline;
        int polls;
        int drained;
        deadline = model.edge_count + timeout_edges;
        last_fetch = '0;
        polls = 0;
        forever begin
            reg_read(REG_STATUS, status);
            if (!status[STATUS_BUSY]) break;
            if (model.edge_count > deadline) begin
                report_error($sformatf("replay still busy after %0d cycles: %0d of %0d records complete, %0d of %0d entries fetched",
                                       timeout_edges, model.records_completed(), model.records_total(),
                                       model.fetched_entries(), gen_words));
                return;
            end
            polls++;
            if (polls % 8 == 0) begin
                reg_read(REG_FETCH_COUNT, value);
                if (value < last_fetch || int'(value) > model.fetched_entries())
                    report_error($sformatf("FETCH_COUNT %0d outside %0d to %0d", value, last_fetch,
                                           model.fetched_entries()));
                last_fetch = value;
                reg_read(REG_PORT_ISSUED + 12'(4 * (polls / 8 % PORTS)), value);
                if (int'(value) > model.port_issued(polls / 8 % PORTS))
                    report_error($sformatf("PORT_ISSUED%0d %0d exceeds the %0d address handshakes seen",
                                           polls / 8 % PORTS, value, model.port_issued(polls / 8 % PORTS)));
            end
            if (drain) drain_divergence(4, drained);
        end
        if (!model.all_complete())
            report_error($sformatf("STATUS.busy fell with %0d of %0d records complete and %0d of %0d entries fetched",
                                   model.records_completed(), model.records_total(), model.fetched_entries(),
                                   gen_words));
    endtask

    // Registers after a replay, then the whole divergence log
    task automatic check_replay_end_steps();
        logic [31:0] value;
        logic [31:0] status;
        logic [15:0] records16;
        int held;
        int lost;
        int unmatched;
        int drained;

        expect_reg(REG_FETCH_COUNT, 32'(gen_words), "FETCH_COUNT");
        records16 = 16'(model.records_total());
        expect_reg(REG_SEQUENCE, {records16, records16}, "SEQUENCE");
        for (int p = 0; p < PORTS; p++) begin
            expect_reg(REG_PORT_ISSUED + 12'(4 * p), 32'(model.port_issued(p)), $sformatf("PORT_ISSUED%0d", p));
            expect_reg(REG_PORT_DONE + 12'(4 * p), 32'(model.port_completed(p)), $sformatf("PORT_DONE%0d", p));
        end

        reg_read(REG_DIV_STATUS, value);
        held = int'(value[8:0]);
        lost = int'(value[31:16]);
        unmatched = model.divergence_unmatched();
        if (held + lost != unmatched)
            report_error($sformatf("DIV_STATUS holds %0d and lost %0d, but %0d mismatches are unread", held, lost,
                                   unmatched));

        reg_read(REG_STATUS, status);
        if (!status[STATUS_DONE]) report_error($sformatf("STATUS %08h: done not set after the replay", status));
        if (status[STATUS_LOG_ERROR] != model.log_error_expected())
            report_error($sformatf("STATUS %08h: log_error should be %0d", status, model.log_error_expected()));
        if (status[STATUS_FETCH_ERROR]) report_error($sformatf("STATUS %08h: fetch_error set", status));
        if (status[STATUS_DIV_OVERFLOW] != (lost != 0))
            report_error($sformatf("STATUS %08h: div_overflow with %0d lost", status, lost));
        if (model.mismatch_seen() && !status[STATUS_MISMATCH])
            report_error($sformatf("STATUS %08h: mismatch not set", status));
        if (model.divergence_replay_count() == 0 && status[STATUS_MISMATCH])
            report_error($sformatf("STATUS %08h: mismatch set with no mismatch", status));
        check_irq(status);

        drain_divergence(300, drained);
        expect_reg(REG_DIV_STATUS, {16'(lost), 16'h0}, "DIV_STATUS after draining");
        if (model.divergence_unmatched() != lost) begin
            report_error($sformatf("%0d predicted mismatches were never logged, DIV_STATUS.lost is %0d",
                                   model.divergence_unmatched(), lost));
            model.report_unmatched(8);
        end
        model.forget_unmatched();
        $display("replay: %s, %0d lost", model.summary(), lost);

        reg_write(REG_STATUS, 32'h3E);
        expect_reg(REG_STATUS, 32'h0, "STATUS after clearing");
        check_irq(32'h0);
        model.finish_replay();
    endtask

    // irq follows STATUS[5:1] and IRQ_ENABLE[5:1] after the crossing settles
    task automatic check_irq(logic [31:0] status);
        pclk_cycles(6);
        if (irq !== |(status[5:1] & irq_enable[5:1]))
            report_error($sformatf("irq is %b with STATUS %08h and IRQ_ENABLE %08h", irq, status, irq_enable));
    endtask

    // Once irq shows done, SEQUENCE must already show every record complete
    task automatic check_sequence_at_done(longint timeout_edges);
        logic [31:0] value;
        logic error;
        bit completed;
        longint deadline;
        deadline = model.edge_count + timeout_edges;
        while (!irq && model.edge_count < deadline) @(negedge pclk);
        if (!irq) begin
            report_error("irq did not show done");
            return;
        end
        apb_transfer(0, REG_SEQUENCE, '0, value, error, completed, 1);
        if (error || value !== {16'(model.records_total()), 16'(model.records_total())})
            report_error($sformatf("SEQUENCE reads %08h with PSLVERR %b right after done, expected %0d records complete",
                                   value, error, model.records_total()));
    endtask

    task automatic run_replay(longint timeout_edges, bit drain = 0);
        start_replay();
        wait_replay(timeout_edges, drain);
        check_replay_end();
    endtask

    task automatic read_config();
        logic [31:0] value;
        reg_read(REG_CONFIG, value);
        window_depth = int'(value[15:0]);
        if (window_depth < 512 || window_depth > 1536 || window_depth % 8 != 0)
            report_error($sformatf("CONFIG.window_depth %0d is outside 512 to 1,536 or not a multiple of 8",
                                   window_depth));
        if (value[20:16] != 5'd16)
            report_error($sformatf("CONFIG outstanding per port reads %0d, expected 16", value[20:16]));
        if (value[31:21] != 0) report_error($sformatf("CONFIG reserved bits set: %08h", value));
        if (window_depth < 512) window_depth = 512;
    endtask

    task automatic set_irq_enable(logic [31:0] value);
        irq_enable = value & 32'h3E;
        reg_write(REG_IRQ_ENABLE, value);
    endtask

    // Tests

    // Sustained traffic over all four ports
    task automatic test_workload();
        longint first_edge;
        longint last_edge;
        int window_first;
        int window_last;
        real rate;
        targets_keep_up();
        knobs_default();
        knob_dep_pct = 30;
        knob_dep_near = 400;
        knob_delta_pct = 20;
        knob_delta_max = 3;
        knob_mask_pct = 10;
        set_irq_enable(32'h2);
        gen_begin();
        gen_random(2400);
        gen_end();
        start_replay();
        wait_replay(200000, 0);
        window_first = gen_words / 10;
        window_last = gen_words - gen_words / 10;
        first_edge = model.entry_edge[window_first];
        last_edge = model.entry_edge[window_last];
        rate = real'(window_last - window_first) / real'(last_edge - first_edge);
        $display("FIGURE log_words_per_cycle %.3f", rate);
        $display("FIGURE cycles %0d", model.edge_count);
        if (rate < 0.99) $display("note: log_words_per_cycle %.3f is below the 0.99 target", rate);
        if (model.divergence_expected_count() != 0) begin
            report_error($sformatf("workload predicted %0d mismatches, expected none",
                                   model.divergence_expected_count()));
            model.report_unmatched(8);
        end
        check_replay_end();
    endtask

    // Design-review cases on one port at a time: R1, R2, R8 and the full-queue read case
    task automatic test_one_port();
        int records [$];
        int oldest;
        int count;
        real rate;
        longint first_edge;
        longint last_edge;

        // R1: 16-beat bursts to one port at a time
        targets_keep_up();
        knobs_default();
        knob_len_max = 15;
        knob_dep_pct = 0;
        for (int port = 0; port < PORTS; port++) begin
            knob_port = port;
            gen_begin();
            for (int i = 0; i < 160; i++) void'(emit(gen_plain(port, i % 2 == 0, 15)));
            gen_end();
            run_replay(100000);
            first_edge = model.entry_edge[gen_words / 10];
            last_edge = model.entry_edge[gen_words - gen_words / 10];
            rate = real'(gen_words - 2 * (gen_words / 10)) / real'(last_edge - first_edge);
            if (port == 0) $display("FIGURE port_words_per_cycle %.3f", rate);
            else $display("port %0d: %.3f log words a cycle", port, rate);
            if (rate < 0.45)
                report_error($sformatf("port %0d takes %.3f log words a cycle on 16-beat bursts, below 0.45",
                                       port, rate));
        end

        // Port 3 has more eligible records than it may keep outstanding while its target holds every response
        targets_keep_up();
        target_config[3].hold_until = 40;
        target_config[3].hold_timeout = 300;
        target_config[3].reorder = REORDER_RANDOM;
        gen_begin();
        for (int i = 0; i < 32; i++) void'(emit(gen_plain(3, i % 4 == 0, 0)));
        gen_end();
        run_replay(100000);
        if (model.peak_outstanding[3] != 16)
            report_error($sformatf("outstanding case not reached: port 3 peaked at %0d", model.peak_outstanding[3]));

        // R2: the later of two 16-beat reads on port 1 returns first
        target_config[1].hold_until = 2;
        target_config[1].hold_timeout = 200;
        target_config[1].reorder = REORDER_NEWEST;
        gen_begin();
        records.delete();
        for (int pair = 0; pair < 4; pair++) begin
            gen_record_t first;
            gen_record_t second;
            first = gen_plain(1, 0, 15);
            first.id = 4'(2 * pair + 1);
            second = gen_plain(1, 0, 15);
            second.id = 4'(2 * pair + 2);
            records.push_back(emit(first));
            records.push_back(emit(second));
            first = gen_plain(1, 1, 3);
            first.delta = 0;
            void'(emit(first));
        end
        gen_end();
        run_replay(100000);
        for (int pair = 0; pair < 4; pair++)
            if (model.record_edge(records[2 * pair + 1], 3) > model.record_edge(records[2 * pair], 3))
                report_error($sformatf("R2 case not reached: read %0d completed before read %0d",
                                       records[2 * pair], records[2 * pair + 1]));

        // R8: sixteen 16-beat reads fill port 2's expected-data queue, the newest returns first
        targets_keep_up();
        target_config[2].hold_until = 16;
        target_config[2].hold_timeout = 400;
        target_config[2].reorder = REORDER_NEWEST;
        target_config[2].data_error_pm = 20;
        gen_begin();
        for (int i = 0; i < 20; i++) begin
            gen_record_t read;
            read = gen_plain(2, 0, 15);
            read.id = 4'(i % 16);
            void'(emit(read));
        end
        for (int i = 0; i < 40; i++) void'(emit(gen_plain(i % 4, i % 3 == 0, between(0, 7))));
        gen_end();
        run_replay(100000);

        // Port 0's expected-data and side queues full; the oldest, a one-beat read, returns last
        targets_keep_up();
        target_config[0].hold_until = 16;
        target_config[0].hold_timeout = 600;
        target_config[0].reorder = REORDER_NEWEST;
        target_config[0].data_error_pm = 150;
        target_config[0].rresp_error_pm = 30;
        gen_begin();
        begin
            gen_record_t read;
            read = gen_plain(0, 0, 0);
            read.id = 4'd0;
            read.random_mask = 1;
            oldest = emit(read);
            for (int i = 1; i < 16; i++) begin
                read = gen_plain(0, 0, 15);
                read.id = 4'(i);
                read.random_mask = (i % 3 == 0);
                void'(emit(read));
            end
            for (int i = 0; i < 4; i++) begin
                read = gen_plain(0, 0, 15);
                read.id = 4'(i + 1);
                void'(emit(read));
            end
            for (int i = 0; i < 30; i++) void'(emit(gen_plain(1 + i % 3, i % 2 == 0, between(0, 15))));
        end
        gen_end();
        run_replay(100000);
        count = 0;
        for (int n = 1; n < 16; n++)
            if (model.record_edge(n, 3) < model.record_edge(oldest, 3)) count++;
        if (count != 15)
            report_error($sformatf("full-queue case not reached: the one-beat read returned after only %0d of 15 reads",
                                   count));
    endtask

    task automatic random_peers(int ready_pct, int valid_pct);
        for (int p = 0; p < PORTS; p++) begin
            target_config[p] = target_config_keep_up();
            target_config[p].awready_pct = ready_pct;
            target_config[p].wready_pct = ready_pct;
            target_config[p].arready_pct = ready_pct;
            target_config[p].bvalid_pct = valid_pct;
            target_config[p].rvalid_pct = valid_pct;
            target_config[p].b_latency_min = 0;
            target_config[p].b_latency_max = 12;
            target_config[p].r_latency_min = 1;
            target_config[p].r_latency_max = 16;
            target_config[p].reorder = REORDER_RANDOM;
        end
        log_arready_pct = ready_pct;
        log_rvalid_pct = valid_pct;
        log_latency_min = 1;
        log_latency_max = 30;
    endtask

    task automatic errors_on(int rate_pm);
        for (int p = 0; p < PORTS; p++) begin
            target_config[p].data_error_pm = rate_pm;
            target_config[p].rresp_error_pm = rate_pm / 3;
            target_config[p].bresp_error_pm = rate_pm / 2;
            target_config[p].rlast_error_pm = rate_pm / 3;
            target_config[p].unexpected_pm = rate_pm / 10;
            target_config[p].stray_read_pm = rate_pm / 10;
        end
    endtask

    // R3: every ready held high, then random ready and valid everywhere
    task automatic test_ready();
        logic [31:0] value;

        targets_keep_up();
        for (int p = 0; p < PORTS; p++) begin
            target_config[p].b_latency_min = 0;
            target_config[p].b_latency_max = 0;
            target_config[p].r_latency_min = 0;
            target_config[p].r_latency_max = 0;
        end
        log_latency_min = 1;
        log_latency_max = 1;
        knobs_default();
        knob_id_max = 3;
        gen_begin();
        gen_random(500);
        gen_end();
        run_replay(100000);

        random_peers(50, 60);
        errors_on(8);
        for (int p = 0; p < PORTS; p++) target_config[p].interleave_pct = 30;
        knobs_default();
        knob_id_max = 5;
        knob_delta_pct = 20;
        knob_delta_max = 20;
        knob_null_pct = 5;
        knob_reserved_pm = 5;
        knob_bad_beat_pm = 8;
        knob_bad_dep_pm = 8;
        knob_mask_pct = 30;
        knob_raw_pct = 20;
        knob_narrow_pct = 20;
        knob_slverr_pct = 5;
        tick_pct = 70;
        gen_begin();
        gen_random(700);
        gen_end();
        start_replay();

        // CTRL.pause stops new log bursts for a while
        core_cycles(400);
        reg_write(REG_CTRL, 32'h2);
        model.set_pause(1);
        expect_reg(REG_CTRL, 32'h2, "CTRL with pause");
        core_cycles(300);
        model.set_pause(0);
        reg_write(REG_CTRL, 32'h0);

        // LOG_BASE written while the replay uses it, and every gate held open for a while
        reg_write(REG_LOG_BASE, log_base ^ 32'h0100_0000);
        reg_write(REG_CTRL, 32'h4);
        core_cycles(200);
        reg_write(REG_CTRL, 32'h0);
        wait_replay(300000, 1);
        expect_reg(REG_LOG_BASE, log_base ^ 32'h0100_0000, "LOG_BASE written during the replay");
        reg_write(REG_LOG_BASE, log_base);
        check_replay_end();
        tick_pct = 100;

        // Unmapped offsets and read-only registers
        begin
            logic error;
            bit completed;
            apb_transfer(0, 12'h02C, '0, value, error, completed);
            if (!error || value !== '0) report_error($sformatf("read of 0x02C gave PSLVERR %b data %08h", error, value));
            apb_transfer(1, 12'hFFC, 32'hFFFF_FFFF, value, error, completed);
            if (!error) report_error("write of 0xFFC did not answer PSLVERR");
            reg_write(REG_CONFIG, 32'h0);
            reg_read(REG_CONFIG, value);
            if (int'(value[15:0]) != window_depth) report_error("a write to CONFIG changed it");
            reg_write(REG_CTRL, 32'h4);
            expect_reg(REG_CTRL, 32'h4, "CTRL with clock_force");
            reg_write(REG_CTRL, 32'h0);
            expect_reg(REG_LOG_BASE, log_base, "LOG_BASE");
        end
    endtask

    // R4, R9, a full window, a late record after idle, and a write ahead of a read
    task automatic test_dependency();
        int base_records [$];
        int chain [$];
        int targets [$];
        int chains [PORTS][$];
        int slow_ports [2] = '{3, 0};
        int slow_record;
        int late_record;
        int write_record;
        longint first_edge;
        longint last_edge;
        real rate;
        gen_record_t record;

        // R4: a hundred one-beat reads on port 0, each with a long-met dependency, back to back
        targets_keep_up();
        for (int p = 0; p < PORTS; p++) begin
            target_config[p].r_latency_min = 1;
            target_config[p].r_latency_max = 2;
        end
        knobs_default();
        gen_begin();
        for (int i = 0; i < 8; i++) base_records.push_back(emit(gen_plain(1, i % 2, 0)));
        record = gen_plain(0, 0, 0);
        record.delta = 600;
        void'(emit(record));
        chain.delete();
        for (int i = 0; i < 100; i++) begin
            record = gen_plain(0, 0, 0);
            record.dependency = base_records[i % 8];
            chain.push_back(emit(record));
        end
        for (int i = 0; i < 60; i++) begin
            record = gen_plain(0, 1, 0);
            record.dependency = base_records[i % 8];
            chain.push_back(emit(record));
        end
        record = gen_plain(0, 0, 0);
        record.delta = 400;
        void'(emit(record));
        for (int i = 0; i < 100; i++) chain.push_back(emit(gen_plain(0, 0, 0)));
        gen_end();
        run_replay(100000);
        first_edge = model.record_edge(chain[1], 2);
        last_edge = model.record_edge(chain[99], 2);
        rate = 98.0 / real'(last_edge - first_edge);
        $display("FIGURE port_address_per_cycle %.3f", rate);
        if (rate < 0.9)
            report_error($sformatf("port 0 issued dependent records at %.3f a cycle, not one a cycle", rate));
        first_edge = model.record_edge(chain[161], 2);
        last_edge = model.record_edge(chain[259], 2);
        rate = 98.0 / real'(last_edge - first_edge);
        $display("records without a dependency: %.3f address handshakes a cycle", rate);
        if (rate < 0.9)
            report_error($sformatf("port 0 issued independent records at %.3f a cycle, not one a cycle", rate));

        // R4 again, with dependencies that completed but stay in the window behind a slow read. The targets
        // take slots 331 to 394. The slow port's own records would wait for its outstanding table to retire
        // in order, so it carries no chain, and a second replay moves the slow read to cover port 3.
        foreach (slow_ports[round]) begin
            target_config[slow_ports[round]].r_latency_min = 2500;
            target_config[slow_ports[round]].r_latency_max = 2500;
            gen_begin();
            targets.delete();
            for (int i = 0; i < 330; i++) void'(emit(gen_plain(i % 4 == slow_ports[round] ? 1 : i % 4, 1, 0)));
            slow_record = emit(gen_plain(slow_ports[round], 0, 0));
            for (int i = 0; i < 64; i++)
                targets.push_back(emit(gen_plain(i % 4 == slow_ports[round] ? 2 : i % 4, 1, 0)));
            for (int p = 0; p < PORTS; p++) begin
                chains[p].delete();
                if (p == slow_ports[round]) continue;
                record = gen_plain(p, 0, 0);
                record.delta = 800;
                void'(emit(record));
            end
            for (int i = 0; i < 64; i++) begin
                for (int p = 0; p < PORTS; p++) begin
                    if (p == slow_ports[round]) continue;
                    record = gen_plain(p, 0, 0);
                    record.dependency = targets[(i + 16 * p) % 64];
                    chains[p].push_back(emit(record));
                end
            end
            gen_end();
            run_replay(100000);
            last_edge = 0;
            foreach (targets[i])
                if (model.record_edge(targets[i], 3) > last_edge) last_edge = model.record_edge(targets[i], 3);
            for (int p = 0; p < PORTS; p++) begin
                if (p == slow_ports[round]) continue;
                if (model.record_edge(chains[p][1], 2) < last_edge ||
                    model.record_edge(chains[p][63], 2) > model.record_edge(slow_record, 3))
                    report_error($sformatf("window-bit case not reached on port %0d", p));
                first_edge = model.record_edge(chains[p][1], 2);
                rate = 62.0 / real'(model.record_edge(chains[p][63], 2) - first_edge);
                $display("port %0d, dependencies in the window: %.3f address handshakes a cycle", p, rate);
                if (rate < 0.9)
                    report_error($sformatf("port %0d issued records with completed dependencies in the window at %.3f a cycle",
                                           p, rate));
            end
            target_config[slow_ports[round]].r_latency_min = 1;
            target_config[slow_ports[round]].r_latency_max = 2;
        end

        // R9: records held only by a dependency on another port, and on their own port
        for (int p = 0; p < PORTS; p++) begin
            target_config[p].b_latency_min = 20;
            target_config[p].b_latency_max = 60;
            target_config[p].r_latency_min = 20;
            target_config[p].r_latency_max = 60;
            target_config[p].reorder = REORDER_RANDOM;
        end
        gen_begin();
        chain.delete();
        for (int i = 0; i < 240; i++) begin
            record = gen_plain(i % 4, chance(50), between(0, 3));
            if (i > 0) record.dependency = (i % 5 == 0) ? i - 4 : i - 1;
            chain.push_back(emit(record));
        end
        gen_end();
        run_replay(200000);
        $display("release checks %0d", model.releases_checked);
        if (model.releases_checked < 100)
            report_error($sformatf("only %0d releases were checked", model.releases_checked));

        // A record with a tick delta of 100 reaches port 3 long after the port went idle
        targets_keep_up();
        model.late_limit = 24;
        gen_begin();
        record = gen_plain(3, 1, 0);
        void'(emit(record));
        repeat (40) void'(emit(gen_plain(1, 0, 15)));
        record = gen_plain(3, 0, 0);
        record.delta = 100;
        late_record = emit(record);
        record = gen_plain(3, 0, 0);
        record.delta = 100;
        void'(emit(record));
        gen_end();
        run_replay(100000);
        $display("late record: previous handshake to valid %0d edges, taken %0d edges before valid",
                 model.record_edge(late_record, 1) - model.record_edge(late_record - 41, 2),
                 model.record_edge(late_record, 1) - model.record_edge(late_record, 0));
        if (model.record_edge(late_record, 0) - model.record_edge(late_record - 41, 2) < 100)
            report_error("late-record case not reached: the record was fetched within 100 ticks");

        // The same with tick_en toggling and the record arriving within its delta
        tick_pct = 50;
        gen_begin();
        void'(emit(gen_plain(3, 1, 0)));
        repeat (4) void'(emit(gen_plain(2, 0, 7)));
        record = gen_plain(3, 1, 0);
        record.delta = 100;
        void'(emit(record));
        gen_end();
        run_replay(100000);
        tick_pct = 100;
        model.late_limit = 0;

        // The completion window fills behind one slow read on port 0
        targets_keep_up();
        target_config[0].r_latency_min = 3000;
        target_config[0].r_latency_max = 3000;
        gen_begin();
        late_record = emit(gen_plain(0, 0, 0));
        for (int i = 0; i < window_depth + 200; i++) void'(emit(gen_plain(1 + i % 3, i % 2, 0)));
        gen_end();
        run_replay(100000);
        if (model.record_edge(window_depth - 1, 0) > model.record_edge(late_record, 3))
            report_error("window case not reached: the window never filled");

        // The slow read completes last, so base passes the whole window after it. SEQUENCE is read as soon
        // as irq shows done, because base takes only WINDOW_DEPTH / 8 cycles to catch up.
        target_config[0].r_latency_min = 1500;
        target_config[0].r_latency_max = 1500;
        set_irq_enable(32'h2);
        gen_begin();
        late_record = emit(gen_plain(0, 0, 0));
        for (int i = 0; i < window_depth - 1; i++) void'(emit(gen_plain(1 + i % 3, i % 2, 0)));
        gen_end();
        start_replay();
        check_sequence_at_done(20000);
        wait_replay(100000, 0);
        check_replay_end();
        set_irq_enable(32'h0);
        if (model.record_edge(late_record, 3) < model.record_edge(gen_records - 1, 3))
            report_error("full-window case not reached: the slow read was not the last to complete");

        // A write then a read on port 2 with AWREADY held low
        targets_keep_up();
        target_config[2].awready_pct = 0;
        gen_begin();
        write_record = emit(gen_plain(2, 1, 3));
        void'(emit(gen_plain(2, 0, 3)));
        gen_end();
        start_replay();
        while (model.record_edge(write_record, 1) < 0) @(posedge core_clk);
        core_cycles(20);
        target_config[2].awready_pct = 100;
        wait_replay(100000, 0);
        check_replay_end();
        if (model.record_edge(write_record, 2) - model.record_edge(write_record, 1) < 20)
            report_error("write-before-read case not reached: AWREADY was not held low 20 cycles");

        test_tick_and_release();
        test_shared_address();
    endtask

    // The last tick a record needs and its dependency's completion in one cycle. Port 0 reads one beat at a
    // time, and the only ticks are the cycles of its R handshakes. Port 1 waits for both a tick and the read,
    // port 2 for a tick alone, and the next read waits for port 1.
    task automatic test_tick_and_release();
        int reads [$];
        int both [$];
        int alone [$];
        longint done_edge;
        longint both_edges;
        longint alone_edges;
        gen_record_t record;

        targets_keep_up();
        target_config[0].r_latency_min = 10;
        target_config[0].r_latency_max = 30;
        gen_begin();
        for (int i = 0; i < 24; i++) begin
            record = gen_plain(0, 0, 0);
            if (i > 0) record.dependency = both[i - 1];
            reads.push_back(emit(record));
            record = gen_plain(1, i % 2, 0);
            record.delta = 1;
            record.dependency = reads[i];
            both.push_back(emit(record));
            record = gen_plain(2, i % 3 == 0, 0);
            record.delta = 1;
            alone.push_back(emit(record));
        end
        gen_end();
        tick_follow_port = 0;
        run_replay(100000);
        tick_follow_port = -1;

        // Both are sampled at the completion's edge, so each latency counts from there
        both_edges = 0;
        alone_edges = 0;
        for (int i = 0; i < 24; i++) begin
            done_edge = model.record_edge(reads[i], 3);
            if (model.record_edge(both[i], 1) - done_edge > RELEASE_EDGE)
                report_error($sformatf("record %0d held by a tick and by read %0d, both met at edge %0d, was sampled at edge %0d",
                                       both[i], reads[i], done_edge, model.record_edge(both[i], 1)));
            if (model.record_edge(alone[i], 1) - done_edge > TICK_EDGE)
                report_error($sformatf("record %0d held by a tick at edge %0d was sampled at edge %0d", alone[i],
                                       done_edge, model.record_edge(alone[i], 1)));
            if (model.record_edge(alone[i], 1) < done_edge || model.record_edge(both[i], 1) < done_edge)
                report_error($sformatf("tick case not reached: round %0d issued before its tick", i));
            both_edges = (model.record_edge(both[i], 1) - done_edge > both_edges) ?
                model.record_edge(both[i], 1) - done_edge : both_edges;
            alone_edges = (model.record_edge(alone[i], 1) - done_edge > alone_edges) ?
                model.record_edge(alone[i], 1) - done_edge : alone_edges;
        end
        $display("tick and release in one cycle: sampled after at most %0d edges, tick alone after %0d",
                 both_edges, alone_edges);
    endtask

    // Every port writes one address. A chain of dependencies orders the writes across ports, and without one
    // the order is free, so only the chain is checked.
    task automatic test_shared_address();
        localparam logic [31:0] SHARED = 32'h8F00_0400;
        int chain [$];
        gen_record_t record;

        targets_keep_up();
        for (int p = 0; p < PORTS; p++) begin
            target_config[p].b_latency_min = 5;
            target_config[p].b_latency_max = 25;
        end
        gen_begin();
        for (int i = 0; i < 16; i++) begin
            record = gen_plain(i % PORTS, 1, 0);
            record.address = SHARED;
            if (i > 0) record.dependency = chain[i - 1];
            chain.push_back(emit(record));
        end
        for (int i = 0; i < 16; i++) begin
            record = gen_plain(i % PORTS, 1, 1);
            record.address = SHARED;
            void'(emit(record));
        end
        gen_end();
        run_replay(100000);
        for (int i = 1; i < 16; i++)
            if (model.record_edge(chain[i], 1) <= model.record_edge(chain[i - 1], 3))
                report_error($sformatf("write %0d to %08h raised AWVALID before the B of write %0d on port %0d",
                                       chain[i], SHARED, chain[i - 1], (i - 1) % PORTS));
    endtask

    // R5 and R6: past a sequence-number wrap, with every queue and the divergence log wrapping
    task automatic test_wrap();
        int count;
        gen_record_t record;
        for (int p = 0; p < PORTS; p++) begin
            target_config[p] = target_config_keep_up();
            target_config[p].b_latency_max = 10;
            target_config[p].r_latency_max = 10;
            target_config[p].reorder = REORDER_RANDOM;
            target_config[p].data_error_pm = 12;
        end
        knobs_default();
        knob_len_max = 0;
        knob_id_max = 3;
        knob_dep_pct = 10;
        knob_dep_near = 200;
        gen_begin();
        count = 65536 + 600;
        for (int i = 0; i < count; i++) begin
            record = gen_random_record();
            // Around the wrap every record waits on one within about a window
            if (i > 65536 - 2 * window_depth && i < 65536 + 2 * window_depth) begin
                record.dependency = i - between(1, window_depth + 40);
                record.bad_dependency = 0;
            end
            void'(emit(record));
        end
        gen_end();
        $display("wrap log: %0d records in %0d entries, window depth %0d", gen_records, gen_words, window_depth);
        run_replay(400000, 1);
    endtask

    // Core reset alone, in mid-burst, then an access in the first cycle after it
    task automatic test_core_reset();
        logic [31:0] value;
        logic error;
        bit completed;
        for (int round = 0; round < 3; round++) begin
            random_peers(70, 80);
            knobs_default();
            knob_len_max = 15;
            gen_begin();
            gen_random(600);
            gen_end();
            start_replay();

            // Wait for a burst in flight: W beats, log R beats, or R beats
            case (round)
                0: begin
                    int port;
                    port = 0;
                    forever begin
                        @(posedge core_clk);
                        port = -1;
                        for (int p = 0; p < PORTS; p++) if (model.write_beat_index(p) >= 3) port = p;
                        if (port >= 0) break;
                    end
                end
                1: begin
                    core_cycles(between(200, 800));
                    while (!(log_rvalid && log_rready && !log_rlast)) @(posedge core_clk);
                end
                default: begin
                    core_cycles(between(200, 800));
                    while (!(rvalid != 0 && model.outstanding(0) + model.outstanding(1) > 2)) @(posedge core_clk);
                end
            endcase

            // Between edges, then a register access during the reset
            #(period_ns * 0.3);
            core_rst_n = 0;
            model.core_reset();
            apb_transfer(0, REG_CONFIG, '0, value, error, completed);
            if (!error || value !== '0)
                report_error($sformatf("APB read in core reset gave PSLVERR %b data %08h", error, value));
            apb_transfer(1, REG_LOG_WORDS, 32'd77, value, error, completed);
            if (!error) report_error("APB write in core reset did not answer PSLVERR");
            core_cycles(between(3, 12));

            // Released just after a pclk edge, with the next access set up at once
            @(posedge pclk);
            #0.2;
            core_rst_n = 1;
            $display("[%t] core reset released", $realtime);
            #0.1;
            apb_transfer(0, REG_LOG_BASE, '0, value, error, completed, 1);
            if (error || value !== '0)
                report_error($sformatf("first APB read after core reset gave PSLVERR %b data %08h", error, value));
            expect_reg(REG_LOG_WORDS, 32'h0, "LOG_WORDS after core reset");
            expect_reg(REG_STATUS, 32'h0, "STATUS after core reset");
            expect_reg(REG_DIV_STATUS, 32'h0, "DIV_STATUS after core reset");
            expect_reg(REG_FETCH_COUNT, 32'h0, "FETCH_COUNT after core reset");
            expect_reg(REG_SEQUENCE, 32'h0, "SEQUENCE after core reset");
            irq_enable = '0;
        end

        // A new replay right away
        errors_on(10);
        gen_begin();
        gen_random(500);
        gen_end();
        run_replay(200000);
    endtask

    // APB reset alone while the engine replays
    task automatic test_pclk_reset();
        logic [31:0] value;
        logic [31:0] low;
        logic [31:0] high;
        logic [31:0] previous;
        logic error;
        bit completed;

        random_peers(80, 80);
        errors_on(30);
        knobs_default();
        gen_begin();
        gen_random(1500);
        gen_end();
        set_irq_enable(32'h20);
        start_replay();
        core_cycles(1500);

        // A write cut in its access phase takes effect at most once
        fork
            apb_transfer(1, REG_IRQ_ENABLE, 32'h3E, value, error, completed);
            begin
                @(posedge pclk);
                @(posedge pclk);
                #(3 + between(0, 5));
                pclk_rst_n = 0;
            end
        join
        pclk_cycles(1);
        #2;
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || irq !== 1'b0)
            report_error($sformatf("in APB reset PREADY %b PSLVERR %b irq %b", apb_pready, apb_pslverr, irq));
        pclk_cycles(2);
        #4.1;
        pclk_rst_n = 1;
        #0.1;
        apb_transfer(0, REG_IRQ_ENABLE, '0, value, error, completed, 1);
        if (error || (value !== 32'h20 && value !== 32'h3E))
            report_error($sformatf("first APB read after APB reset: PSLVERR %b IRQ_ENABLE %08h", error, value));
        irq_enable = value;

        // A DIV_HIGH read cut by the reset pops its entry at most once
        begin
            int waited;
            waited = 0;
            do begin
                reg_read(REG_DIV_STATUS, value);
                waited++;
            end while (value[8:0] == 0 && waited < 200);
            if (value[8:0] == 0) report_error("no mismatch logged to cut a DIV_HIGH read");
        end
        reg_read(REG_DIV_LOW, low);
        fork
            apb_transfer(0, REG_DIV_HIGH, '0, value, error, completed);
            begin
                @(posedge pclk);
                @(posedge pclk);
                #(2 + between(0, 6));
                pclk_rst_n = 0;
            end
        join
        pclk_cycles(3);
        #3.3;
        pclk_rst_n = 1;
        #0.1;
        apb_transfer(0, REG_DIV_LOW, '0, value, error, completed, 1);
        if (error) report_error("first APB read after APB reset answered PSLVERR");
        if (value != low) begin
            bit found;
            found = 0;
            foreach (model.divergence[i]) begin
                if (!found && !model.divergence[i].matched && model.divergence[i].value[31:0] == low) begin
                    model.divergence[i].matched = 1;
                    found = 1;
                end
            end
            if (!found) report_error($sformatf("entry with low half %08h vanished", low));
            $display("cut DIV_HIGH read had reached the core");
        end
        reg_read(REG_DIV_HIGH, high);
        void'(model.divergence_read({high, value}));

        // Reset just before the edges that raise a write's request: nothing may change
        for (int edge_index = 0; edge_index < 2; edge_index++) begin
            reg_read(REG_IRQ_ENABLE, previous);
            fork
                apb_transfer(1, REG_IRQ_ENABLE, previous ^ 32'h1E, value, error, completed);
                begin
                    @(posedge pclk);
                    if (edge_index == 1) @(posedge pclk);
                    #9.6;
                    pclk_rst_n = 0;
                end
            join
            pclk_cycles(2);
            #1.7;
            pclk_rst_n = 1;
            #0.1;
            apb_transfer(0, REG_IRQ_ENABLE, '0, value, error, completed, 1);
            // Cut before the setup edge the bridge cannot have seen the write. Cut before the access
            // edge its request may already have reached the core, so either value is correct.
            if (error || (value !== previous && (edge_index == 0 || value !== (previous ^ 32'h1E))))
                report_error($sformatf("IRQ_ENABLE %08h after a write of %08h cut before its %s edge, was %08h",
                                       value, previous ^ 32'h1E, edge_index == 0 ? "setup" : "access", previous));
            if (value !== previous) $display("write cut before its access edge had reached the core");
        end
        set_irq_enable(32'h20);

        wait_replay(300000, 1);
        check_replay_end();
    endtask

    // More than 256 mismatches, read blind or while software drains, then response mismatches in detail
    task automatic test_div_overflow();
        logic [31:0] value;
        logic [63:0] entry;
        int total;
        int reads;

        targets_keep_up();
        target_config[1].data_error_pm = 1000;
        knobs_default();
        gen_begin();
        for (int i = 0; i < 19; i++) void'(emit(gen_plain(1, 0, 15)));
        gen_end();
        start_replay();
        wait_replay(100000, 0);
        total = model.divergence_replay_count();
        expect_reg(REG_DIV_STATUS, {16'(total - 256), 16'(256)}, "DIV_STATUS after 304 mismatches");
        reg_read(REG_STATUS, value);
        if (!value[STATUS_DIV_OVERFLOW] || !value[STATUS_MISMATCH])
            report_error($sformatf("STATUS %08h after the log overflowed", value));
        for (int i = 0; i < 256; i++) begin
            read_divergence(entry);
            void'(model.divergence_read(entry));
        end
        model.check_first_stored(256);
        check_replay_end();

        // Reads in pairs whether or not the log holds anything, while mismatches trickle in
        for (int p = 0; p < PORTS; p++) begin
            target_config[p].data_error_pm = 40;
            target_config[p].rresp_error_pm = 10;
            target_config[p].bresp_error_pm = 20;
            target_config[p].r_latency_min = 5;
            target_config[p].r_latency_max = 80;
            target_config[p].reorder = REORDER_RANDOM;
        end
        knobs_default();
        knob_write_pct = 30;
        gen_begin();
        gen_random(300);
        gen_end();
        start_replay();
        reads = 0;
        forever begin
            read_divergence(entry);
            reads++;
            if (entry != '0) void'(model.divergence_read(entry));
            reg_read(REG_STATUS, value);
            if (!value[STATUS_BUSY]) break;
        end
        $display("blind divergence reads %0d, entries %0d", reads, model.drained);
        check_replay_end();

        // A storm from two ports while software drains
        for (int p = 0; p < 2; p++) begin
            target_config[p] = target_config_keep_up();
            target_config[p].data_error_pm = 1000;
        end
        gen_begin();
        for (int i = 0; i < 30; i++) void'(emit(gen_plain(i % 2, 0, 15)));
        gen_end();
        start_replay();
        wait_replay(100000, 1);
        check_replay_end();

        // RRESP mismatches on reads whose expected response differs from that of the read before, many of
        // them on beats whose data mismatches too
        targets_keep_up();
        for (int p = 0; p < PORTS; p++) begin
            target_config[p].rresp_error_pm = 300;
            target_config[p].data_error_pm = 300;
        end
        gen_begin();
        for (int i = 0; i < 160; i++) begin
            gen_record_t read;
            read = gen_plain(i % PORTS, 0, ((i / PORTS) % 3 == 0) ? 1 : 0);
            read.address = take_address(i % PORTS, 0, read.len, read.size, (i / PORTS) % 2 == 1);
            void'(emit(read));
        end
        gen_end();
        run_replay(100000, 1);
        if (model.cause_count[CAUSE_READ_RESP] < 20)
            report_error($sformatf("alternating-response case not reached: %0d RRESP mismatches",
                                   model.cause_count[CAUSE_READ_RESP]));

        test_freed_place();
    endtask

    // A full log that software reads once: the place is free by the time the read completes, so the next
    // mismatch is stored and the one after it is lost. Stored entries stay across replays.
    task automatic test_freed_place();
        logic [63:0] entry;
        int total;
        targets_keep_up();
        target_config[1].data_error_pm = 1000;
        gen_begin();
        for (int i = 0; i < 17; i++) void'(emit(gen_plain(1, 0, 15)));
        gen_end();
        start_replay();
        wait_replay(100000, 0);
        total = model.divergence_replay_count();
        expect_reg(REG_DIV_STATUS, {16'(total - 256), 16'(256)}, "DIV_STATUS with a full log");
        read_divergence(entry);
        void'(model.divergence_read(entry));
        expect_reg(REG_DIV_STATUS, {16'(total - 256), 16'(255)}, "DIV_STATUS after one read of a full log");

        for (int round = 0; round < 2; round++) begin
            gen_begin();
            void'(emit(gen_plain(1, 0, 0)));
            gen_end();
            start_replay();
            wait_replay(100000, 0);
            expect_reg(REG_DIV_STATUS, {16'(round), 16'(256)},
                       round == 0 ? "DIV_STATUS after a mismatch into the freed place" :
                                    "DIV_STATUS after a mismatch into the full log again");
        end

        for (int i = 0; i < 256; i++) begin
            read_divergence(entry);
            void'(model.divergence_read(entry));
        end
        expect_reg(REG_DIV_STATUS, {16'd1, 16'd0}, "DIV_STATUS after draining");
        model.forget_unmatched();
        reg_write(REG_STATUS, 32'h3E);
        model.finish_replay();
    endtask

    // Peak rates of every port: one address or W beat and one response beat a cycle
    task automatic test_peak();
        int writes [PORTS][$];
        real rate;
        gen_record_t record;

        // Two-beat writes back to back, held behind a read with a delta until all are in the queues
        targets_keep_up();
        for (int p = 0; p < PORTS; p++) begin
            target_config[p].b_latency_min = 1;
            target_config[p].b_latency_max = 1;
        end
        knobs_default();
        gen_begin();
        for (int p = 0; p < PORTS; p++) begin
            record = gen_plain(p, 0, 0);
            record.delta = 1000;
            void'(emit(record));
            writes[p].delete();
        end
        for (int i = 0; i < 64; i++)
            for (int p = 0; p < PORTS; p++) writes[p].push_back(emit(gen_plain(p, 1, 1)));
        gen_end();
        run_replay(100000);
        for (int p = 0; p < PORTS; p++) begin
            rate = 124.0 / real'(model.record_edge(writes[p][63], 3) - model.record_edge(writes[p][1], 3));
            $display("port %0d, two-beat writes: %.3f W beats a cycle", p, rate);
            if (rate < 0.9)
                report_error($sformatf("port %0d sent W beats of two-beat writes at %.3f a cycle", p, rate));
            if (model.record_edge(writes[p][63], 0) > model.record_edge(writes[p][0], 2))
                report_error($sformatf("two-beat write case not reached: port %0d started before its writes were fetched",
                                       p));
        end

        // 16-beat writes while the targets send read beats with IDs that no read uses. Such a beat needs
        // nothing from the queues, so the W channel keeps one beat a cycle.
        for (int p = 0; p < PORTS; p++) target_config[p].stray_read_pm = 250;
        gen_begin();
        for (int p = 0; p < PORTS; p++) begin
            record = gen_plain(p, 0, 0);
            record.delta = 1200;
            void'(emit(record));
            writes[p].delete();
        end
        for (int i = 0; i < 12; i++)
            for (int p = 0; p < PORTS; p++) writes[p].push_back(emit(gen_plain(p, 1, 15)));
        gen_end();
        run_replay(100000, 1);
        for (int p = 0; p < PORTS; p++) begin
            rate = 176.0 / real'(model.record_edge(writes[p][11], 3) - model.record_edge(writes[p][0], 3));
            $display("port %0d, 16-beat writes among stray read beats: %.3f W beats a cycle", p, rate);
            if (rate < 0.9)
                report_error($sformatf("port %0d sent W beats at %.3f a cycle among stray read beats", p, rate));
        end
        if (model.cause_count[CAUSE_UNEXPECTED_ID] < 100)
            report_error($sformatf("stray-beat case not reached: %0d unexpected IDs",
                                   model.cause_count[CAUSE_UNEXPECTED_ID]));
    endtask

    // LOG_WORDS written while a replay runs, larger and then smaller than the replay's own. A replay that
    // does not end is cut by a core reset, so that the second case still runs.
    task automatic test_busy_write();
        int errors_before;
        logic [31:0] written;
        targets_keep_up();
        knobs_default();
        for (int round = 0; round < 2; round++) begin
            gen_begin();
            gen_random(300);
            gen_end();
            start_replay();
            core_cycles(100);
            written = (round == 0) ? 32'(gen_words + 64) : 32'(gen_words / 2);
            reg_write(REG_LOG_WORDS, written);
            errors_before = error_count;
            wait_replay(50000, 0);
            if (error_count != errors_before) begin
                $display("LOG_WORDS %0d written during a replay of %0d entries: the replay did not end", written,
                         gen_words);
                core_rst_n = 0;
                model.core_reset();
                core_cycles(8);
                core_rst_n = 1;
                core_cycles(8);
                pclk_cycles(8);
                continue;
            end
            expect_reg(REG_LOG_WORDS, written, "LOG_WORDS written during the replay");
            check_replay_end();
        end
    endtask

    // Everything random
    task automatic test_random();
        random_peers(between(40, 90), between(50, 100));
        errors_on(between(0, 15));
        for (int p = 0; p < PORTS; p++) begin
            target_config[p].interleave_pct = between(0, 50);
            target_config[p].b_latency_max = between(0, 40);
            target_config[p].r_latency_max = between(1, 40);
        end
        knobs_default();
        knob_write_pct = between(20, 80);
        knob_id_max = between(0, 15);
        knob_dep_pct = between(0, 60);
        knob_dep_near = between(1, 100);
        knob_dep_far = window_depth * 2;
        knob_delta_pct = between(0, 30);
        knob_delta_max = between(1, 40);
        knob_null_pct = between(0, 10);
        knob_reserved_pm = between(0, 10);
        knob_bad_beat_pm = between(0, 10);
        knob_bad_dep_pm = between(0, 10);
        knob_mask_pct = between(0, 50);
        knob_raw_pct = between(0, 30);
        knob_narrow_pct = between(0, 30);
        knob_slverr_pct = between(0, 10);
        tick_pct = between(30, 100);
        set_irq_enable(32'h3E);
        gen_begin();
        gen_random(1500);
        gen_end();
        run_replay(400000, 1);

        // A second replay with a fresh log at another base
        log_base = 32'h2000_4000;
        gen_begin();
        gen_random(400);
        gen_end();
        run_replay(200000, 1);
    endtask

    // Response beats with no transaction behind them, sent by a target on its own
    task automatic inject_response(int port, bit write, logic [3:0] id, logic [127:0] data, logic [1:0] resp,
                                   logic last);
        case (port)
            0: if (write) u_target0.inject_write(id, resp); else u_target0.inject_read(id, data, resp, last);
            1: if (write) u_target1.inject_write(id, resp); else u_target1.inject_read(id, data, resp, last);
            2: if (write) u_target2.inject_write(id, resp); else u_target2.inject_read(id, data, resp, last);
            default: if (write) u_target3.inject_write(id, resp); else u_target3.inject_read(id, data, resp, last);
        endcase
    endtask

    function automatic int injected_left();
        return u_target0.injected_left() + u_target1.injected_left() + u_target2.injected_left() +
               u_target3.injected_left();
    endfunction

    task automatic inject_random_response(int port, bit write);
        inject_response(port, write, 4'(random32()), {random32(), random32(), random32(), random32()},
                        2'(random32()), 1'(random32()));
    endtask

    // Three B and three R beats on every port, each alone with the engine idle and the log empty
    task automatic idle_beats(string when);
        int order [$];
        int held;
        int lost;
        string beat;
        longint deadline;
        logic [31:0] value;
        logic [63:0] entry;

        for (int i = 0; i < 6 * PORTS; i++) order.insert(between(0, i), i);
        foreach (order[i]) begin
            beat = $sformatf("%s beat %0d on port %0d %s", order[i] / PORTS % 2 == 1 ? "B" : "R", i,
                             order[i] % PORTS, when);
            inject_random_response(order[i] % PORTS, order[i] / PORTS % 2 == 1);
            deadline = model.edge_count + 500;
            while (injected_left() > 0 && model.edge_count < deadline) @(posedge core_clk);
            if (injected_left() > 0) report_error($sformatf("%s was never taken", beat));
            core_cycles(between(20, 60));

            reg_read(REG_DIV_STATUS, value);
            held = int'(value[8:0]);
            lost = int'(value[31:16]);
            if (held != 1 || lost != 0)
                report_error($sformatf("DIV_STATUS %08h after %s, expected one entry held", value, beat));
            reg_read(REG_STATUS, value);
            if (value !== 32'h20)
                report_error($sformatf("STATUS %08h after %s, expected mismatch alone", value, beat));
            for (int j = 0; j < held; j++) begin
                read_divergence(entry);
                void'(model.divergence_read(entry));
            end
            if (model.divergence_unmatched() != 0) begin
                report_error($sformatf("%s left no entry", beat));
                model.report_unmatched(1);
            end
            model.forget_unmatched();
            reg_write(REG_STATUS, 32'h20);
        end
        expect_reg(REG_STATUS, 32'h0, "STATUS after clearing");
    endtask

    // B and R beats with arbitrary IDs while no replay runs, after reset and after a replay
    // Both resets between two parts of a run
    task automatic restart();
        core_cycles(20);
        #(period_ns * 0.3);
        core_rst_n = 0;
        pclk_rst_n = 0;
        model.core_reset();
        core_cycles(10);
        #23.3;
        pclk_rst_n = 1;
        #7.9;
        core_rst_n = 1;
        irq_enable = '0;
        core_cycles(8);
        pclk_cycles(8);
        $display("[%t] restarted", $realtime);
        expect_reg(REG_STATUS, 32'h0, "STATUS after the restart");
        expect_reg(REG_DIV_STATUS, 32'h0, "DIV_STATUS after the restart");
    endtask

    task automatic test_idle_response();
        targets_keep_up();
        knobs_default();
        model.idle_responses = 1;
        idle_beats("after reset");
        gen_begin();
        gen_random(40);
        gen_end();
        run_replay(100000);
        idle_beats("after a replay");
        model.idle_responses = 0;
    endtask

    // A replay of two records on other ports, and one stray B or R beat on a port without a record. Edges are
    // counted from the setup edge of the CTRL.start write. The beat is handed to the target a quarter cycle
    // after edge delay, clear of the target's own edge, so its BVALID or RVALID is first sampled at edge
    // delay + 2.
    task automatic start_beside_beat(int port, bit write, int delay, output logic [3:0] id, output int taken_edge,
                                     output int request_edge, output string beat);
        logic [31:0] value;
        logic error;
        bit completed;
        bit handshake;

        gen_begin();
        for (int i = 1; i <= 2; i++) void'(emit(gen_plain((port + i) % PORTS, chance(50), between(0, 3))));
        gen_end();
        id = 4'(random32());
        reg_write(REG_LOG_BASE, log_base);
        reg_write(REG_LOG_WORDS, 32'(gen_words));
        model.start_replay(log_base, gen_words, window_depth);

        taken_edge = -1;
        request_edge = -1;
        fork
            apb_transfer(1, REG_CTRL, 32'h1, value, error, completed);
            begin
                @(posedge apb_psel);
                @(posedge pclk);
                for (int edge_index = 0; edge_index < 600 && (taken_edge < 0 || request_edge < 0); edge_index++) begin
                    if (edge_index > 0) begin
                        @(posedge core_clk);
                        handshake = write ? bvalid[port] && bready[port] : rvalid[port] && rready[port];
                        if (taken_edge < 0 && handshake) taken_edge = edge_index;
                        if (request_edge < 0 && log_arvalid) request_edge = edge_index;
                    end
                    if (edge_index == delay) begin
                        #(period_ns / 4.0);
                        inject_response(port, write, id, {random32(), random32(), random32(), random32()},
                                        2'(random32()), 1'b1);
                    end
                end
            end
        join
        beat = $sformatf("%s beat with ID %0d on port %0d, offered at edge %0d after the CTRL.start setup edge and taken at edge %0d",
                         write ? "B" : "R", id, port, delay, taken_edge);
        if (error || !completed) report_error($sformatf("CTRL.start beside a %s: completed %b PSLVERR %b", beat,
                                                        completed, error));
        if (taken_edge < 0) report_error($sformatf("%s was never taken", beat));
    endtask

    // With the log empty the beat must leave exactly one cause 4 entry
    task automatic start_response_trial(int port, bit write, int delay, output int taken_edge,
                                        output int request_edge);
        logic [3:0] id;
        logic [31:0] held;
        logic [31:0] value;
        logic [63:0] entry;
        logic [63:0] expected;
        string beat;

        start_beside_beat(port, write, delay, id, taken_edge, request_edge, beat);
        wait_replay(20000, 0);

        reg_read(REG_DIV_STATUS, held);
        if (held !== 32'h1)
            report_error($sformatf("DIV_STATUS %08h after a %s, expected one entry held and none lost", held, beat));
        reg_read(REG_STATUS, value);
        if (value !== 32'h22)
            report_error($sformatf("STATUS %08h after a %s, expected done and mismatch", value, beat));
        if (held[8:0] != 0) begin
            read_divergence(entry);
            expected = divergence_entry(16'h0, port, CAUSE_UNEXPECTED_ID, 0, {12'b0, id}, 8'h00, 8'h00);
            if ((entry & UNEXPECTED_ID_FIELDS) !== expected)
                report_error($sformatf("entry %s after a %s, expected %s", divergence_text(entry), beat,
                                       divergence_text(expected)));
            void'(model.divergence_read(entry));
        end
        if (model.divergence_replay_count() != 1 || model.cause_count[CAUSE_UNEXPECTED_ID] != 1)
            report_error($sformatf("start-response case not reached: %0d mismatches predicted beside a %s",
                                   model.divergence_replay_count(), beat));
        check_replay_end();
    endtask

    // Stray B and then R beats, offered at each of 48 edges around CTRL.start, with the port taken in turn.
    // The first log request marks the start of the replay, and each sweep must reach well before and after it.
    task automatic test_start_response();
        int taken_edge;
        int request_edge;
        int earliest;
        int latest;
        string sweep;
        targets_keep_up();
        knobs_default();
        for (int channel = 0; channel < 2; channel++) begin
            earliest = 1000;
            latest = -1000;
            for (int delay = 0; delay < 48; delay++) begin
                start_response_trial((delay + 2 * channel) % PORTS, channel == 0, delay, taken_edge, request_edge);
                if (taken_edge >= 0 && request_edge >= 0) begin
                    if (taken_edge - request_edge < earliest) earliest = taken_edge - request_edge;
                    if (taken_edge - request_edge > latest) latest = taken_edge - request_edge;
                end
            end
            sweep = channel == 0 ? "B beats" : "R beats";
            $display("%s beside CTRL.start: taken from %0d edges before to %0d edges after the first log request",
                     sweep, -earliest, latest);
            if (earliest > -8 || latest < 24)
                report_error($sformatf("start-response case not reached: %s taken %0d to %0d edges from the first log request",
                                       sweep, earliest, latest));
        end
    endtask

    // Exactly 256 read data mismatches from port 1, none lost
    task automatic fill_divergence();
        logic [31:0] status;
        targets_keep_up();
        target_config[1].data_error_pm = 1000;
        gen_begin();
        for (int i = 0; i < 16; i++) void'(emit(gen_plain(1, 0, 15)));
        gen_end();
        start_replay();
        wait_replay(20000, 0);
        targets_keep_up();
        expect_reg(REG_DIV_STATUS, {16'h0, 16'd256}, "DIV_STATUS after filling the log");
        reg_read(REG_STATUS, status);
        if (status !== 32'h22)
            report_error($sformatf("STATUS %08h after filling the log, expected done and mismatch", status));
        reg_write(REG_STATUS, 32'h3E);
        model.finish_replay();
    endtask

    // STATUS.div_overflow is set only when the lost count rises from 0, so an empty replay brings the count back
    // to 0 before the next trial. Otherwise a drop before the next start would leave no trace.
    task automatic restart_lost_count();
        gen_begin();
        start_replay();
        wait_replay(2000, 0);
        reg_write(REG_STATUS, 32'h3E);
        model.finish_replay();
        expect_reg(REG_DIV_STATUS, {16'h0, 16'd256}, "DIV_STATUS after an empty replay");
    endtask

    // A stray beat beside CTRL.start whose entry meets the full log. A drop before the start is counted in the
    // lost count of the replay before, which the start then restarts, so it leaves DIV_STATUS.lost at 0 and
    // only STATUS.div_overflow shows it. A drop at the start edge or later leaves DIV_STATUS.lost at 1.
    task automatic full_log_trial(int port, bit write, int delay, output int taken_edge, output int request_edge,
                                  output int lost);
        logic [3:0] id;
        logic [31:0] value;
        string beat;

        expect_reg(REG_STATUS, 32'h0, "STATUS before a start beside a stray beat");
        start_beside_beat(port, write, delay, id, taken_edge, request_edge, beat);
        wait_replay(20000, 0);

        reg_read(REG_DIV_STATUS, value);
        lost = int'(value[31:16]);
        if (value[8:0] != 9'd256 || lost > 1)
            report_error($sformatf("DIV_STATUS %08h after a %s into a full log, expected 256 held and at most one lost",
                                   value, beat));
        if (taken_edge >= request_edge && lost != 1)
            report_error($sformatf("DIV_STATUS %08h after a %s into a full log, taken after the first log request at edge %0d, expected one lost",
                                   value, beat, request_edge));
        reg_read(REG_STATUS, value);
        if (value !== 32'h32)
            report_error($sformatf("STATUS %08h after a %s into a full log, expected done, div_overflow and mismatch",
                                   value, beat));
        if (model.divergence_replay_count() != 1 || model.cause_count[CAUSE_UNEXPECTED_ID] != 1)
            report_error($sformatf("full-log start case not reached: %0d mismatches predicted beside a %s",
                                   model.divergence_replay_count(), beat));
        reg_write(REG_STATUS, 32'h3E);
        model.finish_replay();
    endtask

    // Stray B and R beats in turn beside CTRL.start with a full log, all on port 3. Keeping one port and
    // alternating the kind holds the handshake a fixed number of edges after the offer. With the port taken in
    // turn it can come an edge later, and the sweep then skips the start edge.
    task automatic test_full_log_start();
        int taken_edge;
        int request_edge;
        int lost;
        int trials;
        int last_before;
        int first_after;
        int latest;
        logic [63:0] entry;

        knobs_default();
        fill_divergence();
        trials = 16;
        last_before = -1000;
        first_after = 1000;
        latest = -1000;
        for (int delay = 0; delay < trials; delay++) begin
            full_log_trial(3, delay % 2 == 0, delay, taken_edge, request_edge, lost);
            if (lost != 0) restart_lost_count();
            if (taken_edge < 0 || request_edge < 0) continue;
            if (lost == 0 && taken_edge - request_edge > last_before) last_before = taken_edge - request_edge;
            if (lost == 1 && taken_edge - request_edge < first_after) first_after = taken_edge - request_edge;
            if (taken_edge - request_edge > latest) latest = taken_edge - request_edge;
        end
        $display("stray beats into a full log, in edges from the first log request: counted before the start up to %0d, in the new replay from %0d, latest taken %0d",
                 last_before, first_after, latest);

        // Beats taken later are never counted in an earlier replay. A drop one edge after one that was counted
        // before the start falls on the start edge itself, given the same delay from handshake to drop.
        if (last_before >= first_after)
            report_error($sformatf("a stray beat taken %0d edges from the first log request was counted before the start, one taken at %0d in the new replay",
                                   last_before, first_after));
        else if (first_after != last_before + 1 || latest < 2)
            report_error($sformatf("full-log start case not reached: counted before the start up to %0d, in the new replay from %0d, latest taken %0d, in edges from the first log request",
                                   last_before, first_after, latest));

        // Held entries
        for (int i = 0; i < 256; i++) begin
            read_divergence(entry);
            if (entry[20:18] != CAUSE_READ_DATA || entry[17:16] != 2'd1)
                report_error($sformatf("entry %0d of the full log reads %s, expected a read data mismatch of port 1",
                                       i, divergence_text(entry)));
            void'(model.divergence_read(entry));
        end
        expect_reg(REG_DIV_STATUS, 32'h0, "DIV_STATUS after draining the full log");
        if (model.divergence_unmatched() != trials) begin
            report_error($sformatf("%0d mismatches unread after draining the full log, expected the %0d stray beats",
                                   model.divergence_unmatched(), trials));
            model.report_unmatched(4);
        end
        model.forget_unmatched();
    endtask

    // One read data mismatch into the full log, so the replay ends with one lost
    task automatic lose_one_mismatch();
        logic [31:0] status;
        target_config[1].data_error_pm = 1000;
        gen_begin();
        void'(emit(gen_plain(1, 0, 0)));
        gen_end();
        start_replay();
        wait_replay(20000, 0);
        targets_keep_up();
        expect_reg(REG_DIV_STATUS, {16'd1, 16'd256}, "DIV_STATUS after one mismatch into the full log");
        reg_read(REG_STATUS, status);
        if (status !== 32'h32)
            report_error($sformatf("STATUS %08h after one mismatch into the full log, expected done, div_overflow and mismatch",
                                   status));
        reg_write(REG_STATUS, 32'h3E);
        expect_reg(REG_STATUS, 32'h0, "STATUS after clearing");
        model.finish_replay();
    endtask

    // A stray beat beside CTRL.start whose entry meets a full log, after a replay that already lost one mismatch.
    // A drop before the start is then the second loss of the old count and must leave STATUS.div_overflow
    // clear. A drop at the start edge or later is the first loss of the new count and must set it.
    task automatic second_loss_trial(int port, bit write, int delay, output int taken_edge, output int request_edge,
                                     output int lost);
        logic [3:0] id;
        logic [31:0] value;
        logic [31:0] expected;
        string beat;

        start_beside_beat(port, write, delay, id, taken_edge, request_edge, beat);
        wait_replay(20000, 0);

        // Lost count
        reg_read(REG_DIV_STATUS, value);
        lost = int'(value[31:16]);
        if (value !== 32'h0000_0100 && value !== 32'h0001_0100)
            report_error($sformatf("DIV_STATUS %08h after a %s into a full log with one loss before, expected 256 held and 0 or 1 lost",
                                   value, beat));
        if (taken_edge >= request_edge && lost != 1)
            report_error($sformatf("DIV_STATUS %08h after a %s into a full log with one loss before, taken after the first log request at edge %0d, expected one lost",
                                   value, beat, request_edge));

        // Sticky bits
        expected = (lost == 1) ? 32'h32 : 32'h22;
        reg_read(REG_STATUS, value);
        if (value !== expected)
            report_error($sformatf("STATUS %08h after a %s into a full log with one loss before, %0d lost in the new replay, expected %08h",
                                   value, beat, lost, expected));

        // Both records
        if (model.records_completed() != 2)
            report_error($sformatf("%0d of 2 records complete beside a %s", model.records_completed(), beat));
        for (int p = 0; p < PORTS; p++)
            expect_reg(REG_PORT_DONE + 12'(4 * p),
                       (p == (port + 1) % PORTS || p == (port + 2) % PORTS) ? 32'h1 : 32'h0,
                       $sformatf("PORT_DONE%0d beside a %s", p, beat));
        if (model.divergence_replay_count() != 1 || model.cause_count[CAUSE_UNEXPECTED_ID] != 1)
            report_error($sformatf("second-loss start case not reached: %0d mismatches predicted beside a %s",
                                   model.divergence_replay_count(), beat));

        reg_write(REG_STATUS, 32'h3E);
        expect_reg(REG_STATUS, 32'h0, "STATUS after clearing");
        model.finish_replay();
    endtask

    // Stray B and then R beats offered 0 to 47 edges after the CTRL.start setup edge, the port taken in turn, each
    // after a replay that ended with one loss. Edges are counted from the first log request, as in the full-log
    // sweep above. Each channel must count one beat before the start and the next, one edge later, in the new
    // replay, so that one drop falls on the start edge itself.
    task automatic test_second_loss_start();
        int taken_edge;
        int request_edge;
        int lost;
        int offset;
        int step;
        int delay;
        int last_before;
        int first_after;
        int before_delay;
        int after_delay;
        int low;
        int high;
        int setups;
        int trials;
        string sweep;
        logic [63:0] entry;

        knobs_default();
        fill_divergence();
        lose_one_mismatch();
        setups = 1;
        trials = 0;
        for (int channel = 0; channel < 2; channel++) begin
            last_before = -1000;
            first_after = 1000;
            before_delay = 0;
            after_delay = 0;

            // The handshake comes four to seven edges after the offer, varying from one replay to the next, so the
            // sweep can step over the start edge. Up to 16 more trials then go back and forth between the two
            // offers on either side of the gap until one lands in it.
            step = 0;
            while (step < 48 || (step < 64 && last_before > -1000 && first_after > last_before + 1)) begin
                low = before_delay < after_delay ? before_delay : after_delay;
                high = before_delay < after_delay ? after_delay : before_delay;
                delay = step < 48 ? step : low + (step - 48) % (high - low + 1);
                second_loss_trial((step + 2 * channel) % PORTS, channel == 0, delay, taken_edge, request_edge, lost);
                step++;
                trials++;
                if (lost != 1) begin
                    lose_one_mismatch();
                    setups++;
                end
                if (taken_edge < 0 || request_edge < 0) continue;
                offset = taken_edge - request_edge;
                if (lost == 0 && offset > last_before) begin
                    last_before = offset;
                    before_delay = delay;
                end
                if (lost == 1 && offset < first_after) begin
                    first_after = offset;
                    after_delay = delay;
                end
            end

            sweep = channel == 0 ? "B beats" : "R beats";
            $display("%s into a full log after one loss, in edges from the first log request: counted before the start up to %0d, in the new replay from %0d, %0d trials",
                     sweep, last_before, first_after, step);
            if (last_before >= first_after)
                report_error($sformatf("%s: one taken %0d edges from the first log request was counted before the start, one taken at %0d in the new replay",
                                       sweep, last_before, first_after));
            else if (first_after != last_before + 1)
                report_error($sformatf("second-loss start case not reached: %s counted before the start up to %0d, in the new replay from %0d, in edges from the first log request",
                                       sweep, last_before, first_after));
        end

        // Every stray beat and every setup mismatch was lost
        for (int i = 0; i < 256; i++) begin
            read_divergence(entry);
            if (entry[20:18] != CAUSE_READ_DATA || entry[17:16] != 2'd1)
                report_error($sformatf("entry %0d of the full log reads %s, expected a read data mismatch of port 1",
                                       i, divergence_text(entry)));
            void'(model.divergence_read(entry));
        end
        expect_reg(REG_DIV_STATUS, {16'd1, 16'd0}, "DIV_STATUS after draining the full log");
        if (model.divergence_unmatched() != trials + setups) begin
            report_error($sformatf("%0d mismatches unread after draining the full log, expected %0d stray beats and %0d setup mismatches",
                                   model.divergence_unmatched(), trials, setups));
            model.report_unmatched(4);
        end
        model.forget_unmatched();
    endtask

    // The only fault of a replay is on the last beat of its last response, held 100 cycles past the rest
    task automatic test_last_response();
        gen_record_t record;
        int count;
        int port;
        int final_record;
        longint deadline;
        longint others_done;
        logic [31:0] value;
        string fault;

        targets_keep_up();
        knobs_default();
        for (int trial = 0; trial < 12; trial++) begin
            count = between(2, 8);
            gen_begin();
            for (int i = 0; i < count - 1; i++) void'(emit(gen_plain(between(0, PORTS - 1), chance(50), between(0, 3))));
            port = between(0, PORTS - 1);
            record = gen_plain(port, trial % 2 == 0, between(0, 3));
            final_record = emit(record);
            gen_end();
            if (record.write) fault = $sformatf("a faulty last B of %0d records", count);
            else fault = $sformatf("a faulty last R beat of %0d records", count);
            target_config[port].final_address = record.address;
            target_config[port].final_hold = FINAL_HOLD;
            start_replay();

            deadline = model.edge_count + 20000;
            while (model.records_completed() < count - 1 && model.edge_count < deadline) @(posedge core_clk);
            core_cycles(100);
            target_config[port].final_hold = FINAL_RELEASE;
            wait_replay(20000, 0);
            target_config[port].final_hold = FINAL_NONE;

            others_done = 0;
            for (int n = 0; n < count - 1; n++)
                if (model.record_edge(n, 3) > others_done) others_done = model.record_edge(n, 3);
            if (model.record_edge(final_record, 3) - others_done < 100)
                report_error($sformatf("last-response case not reached: the last response came %0d cycles after the others",
                                       model.record_edge(final_record, 3) - others_done));
            if (model.divergence_replay_count() != 1 ||
                model.cause_count[record.write ? CAUSE_WRITE_RESP : CAUSE_READ_DATA] != 1)
                report_error($sformatf("last-response case not reached: %0d mismatches predicted",
                                       model.divergence_replay_count()));
            expect_reg(REG_DIV_STATUS, 32'h1, {"DIV_STATUS after ", fault});
            reg_read(REG_STATUS, value);
            if (value !== 32'h22)
                report_error($sformatf("STATUS %08h after %s, expected done and mismatch", value, fault));
            check_replay_end();
        end
    endtask

    // pclk_rst_n falls fall_ns after the setup edge of the next access and rises low_edges pclk edges later.
    // With mark set, a B beat that no write expects is sent 1 ns after the rise.
    task automatic pclk_reset_in_access(real fall_ns, int low_edges, bit mark);
        @(posedge apb_psel);
        @(posedge pclk);
        #(fall_ns);
        pclk_rst_n = 0;
        pclk_cycles(low_edges);
        #(1.5 + 0.5 * between(0, 6));
        pclk_rst_n = 1;
        if (mark) begin
            #1;
            inject_random_response(between(0, PORTS - 1), 1);
        end
    endtask

    // APB accesses held by a master that is not reset, through a pclk reset that falls in their first two cycles
    task automatic test_pclk_hold();
        localparam int HIGH_TRIALS = 30;
        localparam int STATUS_TRIALS = 12;
        localparam int START_TRIALS = 8;
        logic [31:0] value;
        logic [31:0] low;
        logic [31:0] high;
        logic [31:0] next_low;
        logic [31:0] expected_high;
        logic error;
        bit completed;
        int found;
        int waited;
        int stayed;
        int returned;
        real fall_ns;
        gen_record_t record;

        // DIV_HIGH reads while a slow replay logs read data mismatches
        targets_keep_up();
        for (int p = 0; p < PORTS; p++) target_config[p].data_error_pm = 250;
        knobs_default();
        gen_begin();
        for (int i = 0; i < 480; i++) begin
            record = gen_plain(i % PORTS, 0, 0);
            record.delta = 100;
            void'(emit(record));
        end
        gen_end();
        start_replay();
        stayed = 0;
        returned = 0;
        for (int trial = 0; trial < HIGH_TRIALS; trial++) begin
            fall_ns = 0.25 + 19.5 * real'(trial) / real'(HIGH_TRIALS - 1);
            waited = 0;
            do begin
                reg_read(REG_DIV_STATUS, value);
                waited++;
            end while (value[8:0] < 2 && waited < 400);
            if (value[8:0] < 2) report_error("too few mismatches logged for the held DIV_HIGH reads");
            reg_read(REG_DIV_LOW, low);
            found = -1;
            foreach (model.divergence[i])
                if (found < 0 && !model.divergence[i].matched && model.divergence[i].value[31:0] == low) found = i;
            if (found < 0) begin
                report_error($sformatf("DIV_LOW %08h matches no predicted entry", low));
                continue;
            end
            expected_high = model.divergence[found].value[63:32];

            fork
                apb_transfer(0, REG_DIV_HIGH, '0, value, error, completed, 0, 1);
                pclk_reset_in_access(fall_ns, between(5, 10), 0);
            join
            if (!completed || error)
                report_error($sformatf("held DIV_HIGH read, pclk reset %.2f ns after setup: completed %b PSLVERR %b",
                                       fall_ns, completed, error));
            reg_read(REG_DIV_LOW, next_low);
            if (next_low == low) begin
                stayed++;
                if (value !== 32'h0)
                    report_error($sformatf("held DIV_HIGH read, pclk reset %.2f ns after setup, returned %08h and left entry %08h_%08h in the log",
                                           fall_ns, value, expected_high, low));
                reg_read(REG_DIV_HIGH, high);
                void'(model.divergence_read({high, low}));
            end else if (value !== expected_high) begin
                report_error($sformatf("held DIV_HIGH read, pclk reset %.2f ns after setup, returned %08h and removed entry %08h_%08h",
                                       fall_ns, value, expected_high, low));
                model.divergence[found].matched = 1;
            end else begin
                returned++;
                void'(model.divergence_read({value, low}));
            end
        end
        $display("held DIV_HIGH reads: %0d returned their entry, %0d left it in the log", returned, stayed);
        wait_replay(100000, 1);
        check_replay_end();

        // Writes of 1 to STATUS.mismatch during a replay of reads, so that every B beat is unexpected. In odd
        // trials a B beat sets mismatch again after the reset, where a second write would clear it.
        targets_keep_up();
        gen_begin();
        for (int i = 0; i < 320; i++) begin
            record = gen_plain(i % PORTS, 0, 0);
            record.delta = 100;
            void'(emit(record));
        end
        gen_end();
        start_replay();
        for (int trial = 0; trial < STATUS_TRIALS; trial++) begin
            fall_ns = 0.25 + 19.5 * real'(trial) / real'(STATUS_TRIALS - 1);
            inject_random_response(trial % PORTS, 1);
            waited = 0;
            do begin
                reg_read(REG_STATUS, value);
                waited++;
            end while (!value[STATUS_MISMATCH] && waited < 50);
            if (!value[STATUS_BUSY] || !value[STATUS_MISMATCH])
                report_error($sformatf("held STATUS write case not reached: STATUS %08h", value));

            fork
                apb_transfer(1, REG_STATUS, 32'h20, value, error, completed, 0, 1);
                pclk_reset_in_access(fall_ns, between(5, 10), trial % 2 == 1);
            join
            if (!completed || error)
                report_error($sformatf("held STATUS write, pclk reset %.2f ns after setup: completed %b PSLVERR %b",
                                       fall_ns, completed, error));
            core_cycles(40);
            reg_read(REG_STATUS, value);
            if (trial % 2 == 1 && !value[STATUS_MISMATCH])
                report_error($sformatf("held write of 1 to STATUS.mismatch, pclk reset %.2f ns after setup, also cleared the mismatch set after the reset",
                                       fall_ns));
            if (trial % 2 == 0 && value[STATUS_MISMATCH])
                report_error($sformatf("held write of 1 to STATUS.mismatch, pclk reset %.2f ns after setup, did not clear it",
                                       fall_ns));
        end
        wait_replay(100000, 1);
        check_replay_end();

        // CTRL.start with the engine idle, on a log short enough to end before the reset does
        log_latency_min = 1;
        log_latency_max = 2;
        for (int trial = 0; trial < START_TRIALS; trial++) begin
            fall_ns = 0.25 + 19.5 * real'(trial) / real'(START_TRIALS - 1);
            gen_begin();
            void'(emit(gen_plain(trial % PORTS, trial % 2 == 1, 0)));
            emit_null();
            emit_null();
            reg_write(REG_LOG_BASE, log_base);
            reg_write(REG_LOG_WORDS, 32'(gen_words));
            model.start_replay(log_base, gen_words, window_depth);
            log_words_seen = 0;
            fork
                apb_transfer(1, REG_CTRL, 32'h1, value, error, completed, 0, 1);
                pclk_reset_in_access(fall_ns, between(5, 10), 0);
            join
            if (!completed || error)
                report_error($sformatf("held CTRL.start, pclk reset %.2f ns after setup: completed %b PSLVERR %b",
                                       fall_ns, completed, error));
            wait_replay(20000, 0);
            core_cycles(200);
            if (log_words_seen != gen_words)
                report_error($sformatf("held CTRL.start, pclk reset %.2f ns after setup, fetched %0d log entries of a %0d-entry log",
                                       fall_ns, log_words_seen, gen_words));
            check_replay_end();
        end
        log_latency_min = 16;
        log_latency_max = 24;
    endtask

    // A LOG_BASE read with core_rst_n falling at each point of it, pclk_rst_n high
    task automatic test_core_reset_read();
        localparam logic [31:0] BASE_VALUE = 32'hAB69_C8C0;
        logic [31:0] value;
        logic error;
        bit completed;
        real fall_ns;
        int served;
        int refused;

        served = 0;
        refused = 0;
        for (int step = 0; step <= 48; step++) begin
            fall_ns = 0.2 + 1.25 * real'(step);
            reg_write(REG_LOG_BASE, BASE_VALUE);
            fork
                apb_transfer(0, REG_LOG_BASE, '0, value, error, completed);
                begin
                    @(posedge apb_psel);
                    @(posedge pclk);
                    #(fall_ns);
                    core_rst_n = 0;
                    model.core_reset();
                end
            join
            pclk_cycles(between(21, 24));
            #1.3;
            core_rst_n = 1;
            core_cycles(8);
            pclk_cycles(8);

            if (completed && !error && value === BASE_VALUE) served++;
            else if (completed && error && value === 32'h0) refused++;
            else
                report_error($sformatf("LOG_BASE read, core reset %.2f ns after setup: completed %b PSLVERR %b PRDATA %08h, expected %08h or PSLVERR with 0",
                                       fall_ns, completed, error, value, BASE_VALUE));
        end
        $display("LOG_BASE reads cut by a core reset: %0d served, %0d PSLVERR", served, refused);
        expect_reg(REG_LOG_BASE, 32'h0, "LOG_BASE after core reset");
    endtask

    // Run

    // Every test runs in a process of its own, to keep each compiled coroutine small
    event run_workload;
    event run_one_port;
    event run_ready;
    event run_dependency;
    event run_wrap;
    event run_core_reset;
    event run_pclk_reset;
    event run_div_overflow;
    event run_random;
    event run_peak;
    event run_busy_write;
    event run_idle_response;
    event run_start_response;
    event run_last_response;
    event run_pclk_hold;
    event run_core_reset_read;
    event run_full_log_start;
    event run_second_loss_start;
    event test_finished;

    initial begin @(run_workload); test_workload(); ->test_finished; end
    initial begin @(run_one_port); test_one_port(); ->test_finished; end
    initial begin @(run_ready); test_ready(); ->test_finished; end
    initial begin @(run_dependency); test_dependency(); ->test_finished; end
    initial begin @(run_wrap); test_wrap(); ->test_finished; end
    // Runs that go on after a restart, because sign-off takes at most twelve runs
    initial begin @(run_core_reset); test_core_reset(); restart(); test_core_reset_read(); ->test_finished; end
    initial begin @(run_pclk_reset); test_pclk_reset(); restart(); test_pclk_hold(); ->test_finished; end
    initial begin
        @(run_div_overflow);
        test_div_overflow();
        restart();
        test_idle_response();
        test_start_response();
        restart();
        test_last_response();
        ->test_finished;
    end
    initial begin @(run_random); test_random(); ->test_finished; end
    initial begin @(run_peak); test_peak(); ->test_finished; end
    initial begin
        @(run_busy_write);
        test_busy_write();
        restart();
        test_full_log_start();
        test_second_loss_start();
        ->test_finished;
    end
    initial begin @(run_idle_response); test_idle_response(); ->test_finished; end
    initial begin @(run_start_response); test_start_response(); ->test_finished; end
    initial begin @(run_last_response); test_last_response(); ->test_finished; end
    initial begin @(run_pclk_hold); test_pclk_hold(); ->test_finished; end
    initial begin @(run_core_reset_read); test_core_reset_read(); ->test_finished; end
    initial begin @(run_full_log_start); test_full_log_start(); ->test_finished; end
    initial begin @(run_second_loss_start); test_second_loss_start(); ->test_finished; end

    // Log entries requested
    always @(posedge core_clk)
        if (core_rst_n && log_arvalid && log_arready) log_words_seen += int'(log_arlen) + 1;

    // Stops a stuck run
    always @(posedge core_clk) begin
        if (model.edge_count > watchdog_edges) begin
            report_error($sformatf("watchdog: run still going after %0d cycles", watchdog_edges));
            $display("BENCH FAIL");
            $finish(0);
        end
    end

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        $timeformat(-9, 3, " ns", 0);
        random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
        if (random_state == 0) random_state = 1;
        for (int p = 0; p < PORTS; p++) begin
            read_cursor[p] = 32'h0;
            write_cursor[p] = 32'h0;
        end
        targets_keep_up();
        knobs_default();
        model.core_reset();

        // Both resets, released at unrelated times
        #23.3;
        pclk_rst_n = 1;
        #7.9;
        core_rst_n = 1;
        core_cycles(8);
        pclk_cycles(8);
        read_config();
        expect_reg(REG_STATUS, 32'h0, "STATUS after reset");

        case (test_name)
            "workload": begin
                watchdog_edges = 300000;
                ->run_workload;
            end
            "one_port": ->run_one_port;
            "ready": ->run_ready;
            "dependency": ->run_dependency;
            "wrap": begin
                watchdog_edges = 600000;
                ->run_wrap;
            end
            "core_reset": ->run_core_reset;
            "pclk_reset": ->run_pclk_reset;
            "div_overflow": begin
                watchdog_edges = 600000;
                ->run_div_overflow;
            end
            "random": ->run_random;
            "peak": ->run_peak;
            "busy_write": ->run_busy_write;
            "idle_response": ->run_idle_response;
            "start_response": ->run_start_response;
            "last_response": ->run_last_response;
            "pclk_hold": ->run_pclk_hold;
            "core_reset_read": ->run_core_reset_read;
            "full_log_start": ->run_full_log_start;
            "second_loss_start": ->run_second_loss_start;
            default: begin
                report_error($sformatf("unknown test %s", test_name));
                ->test_finished;
            end
        endcase
        @(test_finished);

        core_cycles(20);
        $display("test %s seed %0d: %0d cycles, %0d errors", test_name, seed, model.edge_count, error_count);
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish(0);
    end

endmodule
