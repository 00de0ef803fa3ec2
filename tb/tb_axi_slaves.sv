// AXI4 peers of the testbench: the DDR5 log port and the four targets

module tb_log_slave
    import rpe_tb_pkg::*;
(
    input logic clk,
    input logic rst_n,
    input int arready_pct,
    input int rvalid_pct,
    input int latency_min,
    input int latency_max,
    input int unsigned seed,
    input logic [31:0] base,

    input logic arvalid,
    output logic arready,
    input logic [31:0] araddr,
    input logic [7:0] arlen,
    output logic rvalid,
    input logic rready,
    output logic [255:0] rdata,
    output logic [1:0] rresp,
    output logic rlast
);

    typedef struct {
        int first;
        int count;
        longint ready_edge;
    } burst_t;

    burst_t bursts [$];
    int beat;
    longint edge_count = 0;
    int unsigned random_state;

    logic arready_q;
    logic rvalid_q;
    logic [255:0] rdata_q;
    logic rlast_q;

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic bit chance(int percent);
        return percent >= 100 || int'(random32() % 100) < percent;
    endfunction

    function automatic int between(int low, int high);
        return (high <= low) ? low : low + int'(random32() % (high - low + 1));
    endfunction

    initial random_state = 32'h2545_F491;

    always @(posedge clk or negedge rst_n) begin
        int index;
        if (!rst_n) begin
            bursts.delete();
            beat = 0;
            arready_q = 0;
            rvalid_q = 0;
            rlast_q = 0;
            rdata_q = '0;
            random_state = seed | 32'h1;
        end else begin
            edge_count++;

            if (arvalid && arready)
                bursts.push_back('{first: int'((araddr - base) >> 5), count: int'(arlen) + 1,
                                   ready_edge: edge_count + longint'(between(latency_min, latency_max))});

            if (rvalid && rready) begin
                rvalid_q = 0;
                beat++;
                if (beat == bursts[0].count) begin
                    bursts.pop_front();
                    beat = 0;
                end
            end

            if (!rvalid_q && bursts.size() > 0 && bursts[0].ready_edge <= edge_count && chance(rvalid_pct)) begin
                index = bursts[0].first + beat;
                rdata_q = (index >= 0 && index < LOG_CAPACITY) ? log_image[index] : '0;
                rlast_q = (beat == bursts[0].count - 1);
                rvalid_q = 1;
            end

            arready_q = chance(arready_pct);
        end
    end

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arready <= 0;
            rvalid <= 0;
            rdata <= '0;
            rresp <= 2'b00;
            rlast <= 0;
        end else begin
            arready <= arready_q;
            rvalid <= rvalid_q;
            rdata <= rdata_q;
            rresp <= 2'b00;
            rlast <= rlast_q;
        end
    end

endmodule


module tb_target
    import rpe_tb_pkg::*;
#(
    parameter int PORT_INDEX = 0
) (
    input logic clk,
    input logic rst_n,
    input target_config_t cfg,
    input int unsigned seed,

    input logic awvalid,
    output logic awready,
    input logic [3:0] awid,
    input logic [31:0] awaddr,
    input logic [7:0] awlen,
    input logic [2:0] awsize,
    input logic [1:0] awburst,
    input logic wvalid,
    output logic wready,
    input logic [127:0] wdata,
    input logic [15:0] wstrb,
    input logic wlast,
    output logic bvalid,
    input logic bready,
    output logic [3:0] bid,
    output logic [1:0] bresp,
    input logic arvalid,
    output logic arready,
    input logic [3:0] arid,
    input logic [31:0] araddr,
    input logic [7:0] arlen,
    input logic [2:0] arsize,
    input logic [1:0] arburst,
    output logic rvalid,
    input logic rready,
    output logic [3:0] rid,
    output logic [127:0] rdata,
    output logic [1:0] rresp,
    output logic rlast
);

    typedef struct {
        int serial;
        logic [3:0] id;
        logic [31:0] address;
        logic [7:0] len;
        logic [2:0] size;
        logic [1:0] burst;
        longint arrival;
        longint ready_edge;
        int beats;
        bit data_done;
    } transaction_t;

    transaction_t writes [$];
    transaction_t reads [$];
    logic [143:0] early_beats [$];
    logic [127:0] memory [logic [31:0]];
    logic [5:0] injected_writes [$];
    logic [134:0] injected_reads [$];
    int serial = 0;
    int current_read;
    bit holding;
    bit unexpected_pending;
    bit stray_pending;
    longint last_arrival = 0;
    longint edge_count = 0;
    int unsigned random_state;

    logic awready_q;
    logic wready_q;
    logic arready_q;
    logic bvalid_q;
    logic [3:0] bid_q;
    logic [1:0] bresp_q;
    int b_serial;
    logic rvalid_q;
    logic [3:0] rid_q;
    logic [127:0] rdata_q;
    logic [1:0] rresp_q;
    logic rlast_q;
    int r_serial;

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic bit chance(int percent);
        return percent >= 100 || int'(random32() % 100) < percent;
    endfunction

    function automatic bit per_mille(int rate);
        return rate > 0 && int'(random32() % 1000) < rate;
    endfunction

    function automatic int between(int low, int high);
        return (high <= low) ? low : low + int'(random32() % (high - low + 1));
    endfunction

    function automatic logic [127:0] read_word(logic [31:0] address);
        if (memory.exists(address >> 4)) return memory[address >> 4];
        return target_pattern(PORT_INDEX, address);
    endfunction

    function automatic void store_beat(int index, logic [143:0] beat_value);
        logic [31:0] address;
        logic [127:0] word;
        address = beat_address(writes[index].address, writes[index].len, writes[index].size, writes[index].burst,
                               writes[index].beats);
        word = read_word(address);
        for (int lane = 0; lane < 16; lane++)
            if (beat_value[128 + lane]) word[8 * lane +: 8] = beat_value[8 * lane +: 8];
        memory[address >> 4] = word;
        writes[index].beats++;
        if (writes[index].beats == int'(writes[index].len) + 1) begin
            writes[index].data_done = 1;
            writes[index].ready_edge = edge_count + longint'(between(cfg.b_latency_min, cfg.b_latency_max));
        end
    endfunction

    // Responses with no transaction behind them, sent as soon as the channel is free
    function automatic void inject_write(logic [3:0] id, logic [1:0] resp);
        injected_writes.push_back({id, resp});
    endfunction

    function automatic void inject_read(logic [3:0] id, logic [127:0] data, logic [1:0] resp, logic last);
        injected_reads.push_back({id, data, resp, last});
    endfunction

    function automatic int injected_left();
        return injected_writes.size() + injected_reads.size() + int'(unexpected_pending) + int'(stray_pending);
    endfunction

    // Last beat of the transaction that cfg.final_address names
    function automatic bit final_beat(bit write, int index, int hold);
        if (cfg.final_hold != hold) return 0;
        if (write) return writes[index].address == cfg.final_address;
        return reads[index].address == cfg.final_address && reads[index].beats == int'(reads[index].len);
    endfunction

    function automatic int first_open_write();
        foreach (writes[i])
            if (!writes[i].data_done) return i;
        return -1;
    endfunction

    // The oldest transaction of each ID is a candidate, and the policy picks among them.
    // Newest-first waits for the newest to be ready rather than fall back on an older one.
    function automatic int pick(bit write);
        int candidates [$];
        bit seen [16];
        bit ready;
        int chosen;
        for (int i = 0; i < 16; i++) seen[i] = 0;
        if (write) begin
            foreach (writes[i]) begin
                if (seen[writes[i].id]) continue;
                seen[writes[i].id] = 1;
                if (final_beat(1, i, FINAL_HOLD)) continue;
                ready = writes[i].data_done && writes[i].ready_edge <= edge_count;
                if (ready || cfg.reorder == REORDER_NEWEST) candidates.push_back(i);
            end
        end else begin
            foreach (reads[i]) begin
                if (seen[reads[i].id]) continue;
                seen[reads[i].id] = 1;
                if (final_beat(0, i, FINAL_HOLD)) continue;
                if (reads[i].ready_edge <= edge_count || cfg.reorder == REORDER_NEWEST) candidates.push_back(i);
            end
        end
        if (candidates.size() == 0) return -1;
        case (cfg.reorder)
            REORDER_RANDOM: chosen = candidates[random32() % candidates.size()];
            REORDER_NEWEST: chosen = candidates[candidates.size() - 1];
            default: chosen = candidates[0];
        endcase
        if (write && !(writes[chosen].data_done && writes[chosen].ready_edge <= edge_count)) return -1;
        if (!write && reads[chosen].ready_edge > edge_count) return -1;
        return chosen;
    endfunction

    function automatic int find_read(int wanted);
        foreach (reads[i])
            if (reads[i].serial == wanted) return i;
        return -1;
    endfunction

    function automatic int find_write(int wanted);
        foreach (writes[i])
            if (writes[i].serial == wanted) return i;
        return -1;
    endfunction

    initial random_state = 32'h9E37_79B9;

    always @(posedge clk or negedge rst_n) begin
        int index;
        int pending;
        bit used [16];
        logic [3:0] free_id;
        logic [31:0] address;
        logic [127:0] word;
        int lane;
        logic [7:0] flip;
        if (!rst_n) begin
            writes.delete();
            reads.delete();
            early_beats.delete();
            current_read = -1;
            holding = 1;
            unexpected_pending = 0;
            stray_pending = 0;
            awready_q = 0;
            wready_q = 0;
            arready_q = 0;
            bvalid_q = 0;
            rvalid_q = 0;
            bid_q = '0;
            bresp_q = '0;
            rid_q = '0;
            rdata_q = '0;
            rresp_q = '0;
            rlast_q = 0;
            random_state = seed | 32'h1;
        end else begin
            edge_count++;

            // Requests
            if (awvalid && awready) begin
                writes.push_back('{serial: serial, id: awid, address: awaddr, len: awlen, size: awsize, burst: awburst,
                                   arrival: edge_count, ready_edge: 0, beats: 0, data_done: 0});
                serial++;
                last_arrival = edge_count;
                index = first_open_write();
                while (early_beats.size() > 0 && index >= 0) begin
                    store_beat(index, early_beats.pop_front());
                    index = first_open_write();
                end
            end
            if (wvalid && wready) begin
                index = first_open_write();
                if (index >= 0) store_beat(index, {wstrb, wdata});
                else early_beats.push_back({wstrb, wdata});
            end
            if (arvalid && arready) begin
                reads.push_back('{serial: serial, id: arid, address: araddr, len: arlen, size: arsize, burst: arburst,
                                  arrival: edge_count,
                                  ready_edge: edge_count + longint'(between(cfg.r_latency_min, cfg.r_latency_max)),
                                  beats: 0, data_done: 1});
                serial++;
                last_arrival = edge_count;
            end

            // Responses taken
            if (bvalid && bready) begin
                bvalid_q = 0;
                if (unexpected_pending) begin
                    unexpected_pending = 0;
                end else begin
                    index = find_write(b_serial);
                    if (index >= 0) writes.delete(index);
                end
            end
            if (rvalid && rready) begin
                rvalid_q = 0;
                index = stray_pending ? -1 : find_read(r_serial);
                stray_pending = 0;
                if (index >= 0) begin
                    reads[index].beats++;
                    if (reads[index].beats == int'(reads[index].len) + 1) begin
                        reads.delete(index);
                        current_read = -1;
                    end
                end
            end

            // Hold responses until enough are pending, to force reordering
            pending = writes.size() + reads.size();
            if (cfg.hold_until > 0) begin
                if (pending == 0) holding = 1;
                if (holding && (pending >= cfg.hold_until ||
                                (pending > 0 && edge_count - last_arrival > longint'(cfg.hold_timeout))))
                    holding = 0;
            end else begin
                holding = 0;
            end

            if (!bvalid_q && injected_writes.size() > 0) begin
                {bid_q, bresp_q} = injected_writes.pop_front();
                bvalid_q = 1;
                unexpected_pending = 1;
            end

            // Next write response
            if (!bvalid_q && !holding) begin
                if (pending > 0 && !unexpected_pending && per_mille(cfg.unexpected_pm)) begin
                    for (int i = 0; i < 16; i++) used[i] = 0;
                    foreach (writes[i]) used[writes[i].id] = 1;
                    free_id = 4'(random32());
                    for (int i = 0; i < 16 && used[free_id]; i++) free_id = free_id + 4'd1;
                    if (!used[free_id]) begin
                        unexpected_pending = 1;
                        bvalid_q = 1;
                        bid_q = free_id;
                        bresp_q = 2'b00;
                    end
                end
                if (!bvalid_q && chance(cfg.bvalid_pct)) begin
                    index = pick(1);
                    if (index >= 0) begin
                        bvalid_q = 1;
                        bid_q = writes[index].id;
                        b_serial = writes[index].serial;
                        bresp_q = target_response(writes[index].address);
                        if (per_mille(cfg.bresp_error_pm) || final_beat(1, index, FINAL_RELEASE)) begin
                            bresp_q ^= 2'(1 + random32() % 3);
                        end
                    end
                end
            end

            if (!rvalid_q && injected_reads.size() > 0) begin
                {rid_q, rdata_q, rresp_q, rlast_q} = injected_reads.pop_front();
                rvalid_q = 1;
                stray_pending = 1;
            end

            // Stray read beat with an ID that no read in flight uses. AR waits until it is taken.
            if (!rvalid_q && !holding && pending > 0 && per_mille(cfg.stray_read_pm)) begin
                for (int i = 0; i < 16; i++) used[i] = 0;
                foreach (reads[i]) used[reads[i].id] = 1;
                free_id = 4'(random32());
                for (int i = 0; i < 16 && used[free_id]; i++) free_id = free_id + 4'd1;
                if (!used[free_id]) begin
                    stray_pending = 1;
                    rvalid_q = 1;
                    rid_q = free_id;
                    rdata_q = {random32(), random32(), random32(), random32()};
                    rresp_q = 2'(random32());
                    rlast_q = 1'(random32());
                end
            end

            // Next read beat
            if (!rvalid_q && !holding && chance(cfg.rvalid_pct)) begin
                index = (current_read >= 0) ? find_read(current_read) : -1;
                if (index < 0 || chance(cfg.interleave_pct) && cfg.interleave_pct > 0) index = pick(0);
                if (index >= 0 && final_beat(0, index, FINAL_HOLD)) index = pick(0);
                if (index >= 0) begin
                    current_read = reads[index].serial;
                    r_serial = reads[index].serial;
                    address = beat_address(reads[index].address, reads[index].len, reads[index].size,
                                           reads[index].burst, reads[index].beats);
                    word = read_word(address);
                    rresp_q = target_response(reads[index].address);
                    rlast_q = (reads[index].beats == int'(reads[index].len));
                    if (per_mille(cfg.data_error_pm) || final_beat(0, index, FINAL_RELEASE)) begin
                        lane = int'(random32() % 16);
                        flip = 8'(1 + random32() % 255);
                        word[8 * lane +: 8] ^= flip;
                    end
                    if (per_mille(cfg.rresp_error_pm)) begin
                        rresp_q ^= 2'(1 + random32() % 3);
                    end
                    if (per_mille(cfg.rlast_error_pm)) begin
                        rlast_q = !rlast_q;
                    end
                    rdata_q = word;
                    rid_q = reads[index].id;
                    rvalid_q = 1;
                end
            end

            awready_q = chance(cfg.awready_pct) && !unexpected_pending;
            wready_q = chance(cfg.wready_pct);
            arready_q = chance(cfg.arready_pct) && !stray_pending;
        end
    end

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            awready <= 0;
            wready <= 0;
            arready <= 0;
            bvalid <= 0;
            bid <= '0;
            bresp <= '0;
            rvalid <= 0;
            rid <= '0;
            rdata <= '0;
            rresp <= '0;
            rlast <= 0;
        end else begin
            awready <= awready_q;
            wready <= wready_q;
            arready <= arready_q;
            bvalid <= bvalid_q;
            bid <= bid_q;
            bresp <= bresp_q;
            rvalid <= rvalid_q;
            rid <= rid_q;
            rdata <= rdata_q;
            rresp <= rresp_q;
            rlast <= rlast_q;
        end
    end

endmodule
