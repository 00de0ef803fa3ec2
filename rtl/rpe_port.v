// Port unit: replays one port's records on its AXI4 manager port and checks every answer.
// Records, write data and strobes are prefetched from the port's queues into small buffers,
// and a read that comes back to a full buffer is dropped and read again later. The ready
// inputs only load the AW, AR and W output registers. The pop of the loaded entry, the table
// allocation and every pointer move follow a cycle later from a registered load flag.
// Issued transactions sit in a 16-entry outstanding table in issue order, where responses
// are matched and from which the queues are freed in log order.
module rpe_port #(
    parameter PORT_INDEX     = 0,
    parameter PREFETCH_DEPTH = 2,
    parameter WINDOW_DEPTH   = 1024
) (
    input              clk,
    input              clk_free,
    input              rst_n,
    input              replay_start,
    input              tick_en,

    // queue write bus
    input  [127:0]     wr_data,
    input  [31:0]      wr_side,
    input              rq_we,
    input              wq_we,
    input              sq_we,
    input              eq_we,
    input  [7:0]       rq_waddr,
    input  [7:0]       wq_waddr,
    input  [7:0]       sq_waddr,
    input  [7:0]       eq_waddr,
    input              rec_commit,
    output reg [8:0]   rq_tail,
    output reg [8:0]   wq_tail,
    output reg [8:0]   sq_tail,
    output reg [8:0]   eq_tail,

    // scoreboard
    input  [15:0]      base_seq,
    input  [10:0]      base_slot,
    output reg         cmp_valid,
    output reg [10:0]  cmp_slot,
    output reg [1:0]   lk_valid,
    output reg [31:0]  lk_dep_seq,
    output reg [21:0]  lk_dep_slot,
    input  [1:0]       lk_met,

    // AXI4 manager
    output reg         awvalid,
    input              awready,
    output [3:0]       awid,
    output [31:0]      awaddr,
    output [7:0]       awlen,
    output [2:0]       awsize,
    output [1:0]       awburst,
    output             awlock,
    output [3:0]       awcache,
    output [2:0]       awprot,
    output [3:0]       awqos,
    output reg         wvalid,
    input              wready,
    output reg [127:0] wdata,
    output reg [15:0]  wstrb,
    output reg         wlast,
    input              bvalid,
    output reg         bready,
    input  [3:0]       bid,
    input  [1:0]       bresp,
    output reg         arvalid,
    input              arready,
    output [3:0]       arid,
    output [31:0]      araddr,
    output [7:0]       arlen,
    output [2:0]       arsize,
    output [1:0]       arburst,
    output             arlock,
    output [3:0]       arcache,
    output [2:0]       arprot,
    output [3:0]       arqos,
    input              rvalid,
    output reg         rready,
    input  [3:0]       rid,
    input  [127:0]     rdata,
    input  [1:0]       rresp,
    input              rlast,

    // divergence entries
    output             mis_valid,
    output [63:0]      mis_entry,
    input              mis_ready,

    output reg [31:0]  issued_count,
    output reg [31:0]  done_count,
    output reg         busy
);

    localparam DEPTH         = PREFETCH_DEPTH;
    localparam RECORD_WIDTH  = 118;
    localparam TABLE_DEPTH   = 16;
    localparam WRITE_RECORDS = 4;

    integer i;

    wire clear = !rst_n || replay_start;

    function [15:0] first_set;
        input [15:0] vector;
        begin
            first_set = vector & ~(vector - 16'd1);
        end
    endfunction

    // Queues

    wire         rq_rd_req;
    wire         rq_rd_grant;
    wire         rq_rd_valid;
    // bits 127:118 and 63 of a record queue entry are zero
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] rq_rd_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         wq_rd_req;
    wire         wq_rd_grant;
    wire         wq_rd_valid;
    wire [127:0] wq_rd_data;
    wire         sq_rd_req;
    wire [7:0]   sq_rd_addr;
    wire         sq_rd_grant;
    wire         sq_rd_valid;
    wire [31:0]  sq_rd_data;
    wire         eq_rd_req;
    wire [7:0]   eq_rd_addr;
    wire         eq_rd_grant;
    wire         eq_rd_valid;
    wire [127:0] eq_rd_data;

    reg  [8:0]   rec_read_ptr;
    reg  [8:0]   wq_read_ptr;

    rpe_queue #(.WIDTH(128)) u_rq (
        .clk      (clk),
        .wr_en    (rq_we),
        .wr_addr  (rq_waddr),
        .wr_data  (wr_data),
        .rd_req   (rq_rd_req),
        .rd_addr  (rec_read_ptr[7:0]),
        .rd_grant (rq_rd_grant),
        .rd_valid (rq_rd_valid),
        .rd_data  (rq_rd_data)
    );

    rpe_queue #(.WIDTH(128)) u_wq (
        .clk      (clk),
        .wr_en    (wq_we),
        .wr_addr  (wq_waddr),
        .wr_data  (wr_data),
        .rd_req   (wq_rd_req),
        .rd_addr  (wq_read_ptr[7:0]),
        .rd_grant (wq_rd_grant),
        .rd_valid (wq_rd_valid),
        .rd_data  (wq_rd_data)
    );

    rpe_queue #(.WIDTH(32)) u_sq (
        .clk      (clk),
        .wr_en    (sq_we),
        .wr_addr  (sq_waddr),
        .wr_data  (wr_side),
        .rd_req   (sq_rd_req),
        .rd_addr  (sq_rd_addr),
        .rd_grant (sq_rd_grant),
        .rd_valid (sq_rd_valid),
        .rd_data  (sq_rd_data)
    );

    rpe_queue #(.WIDTH(128)) u_eq (
        .clk      (clk),
        .wr_en    (eq_we),
        .wr_addr  (eq_waddr),
        .wr_data  (wr_data),
        .rd_req   (eq_rd_req),
        .rd_addr  (eq_rd_addr),
        .rd_grant (eq_rd_grant),
        .rd_valid (eq_rd_valid),
        .rd_data  (eq_rd_data)
    );

    // Tick counter on the free-running clock

    reg        tick_seen;
    reg        handshake_seen;
    reg [15:0] tick_count;

    wire address_handshake = (awvalid && awready) || (arvalid && arready);

    // The tick of a handshake cycle is dropped by clearing the count when both registered
    // copies of that cycle arrive together.
    always @(posedge clk_free) begin
        if (clear) begin
            tick_seen <= 1'b0;
            handshake_seen <= 1'b0;
            tick_count <= 16'd0;
        end else begin
            tick_seen <= tick_en;
            handshake_seen <= address_handshake;
            if (handshake_seen)
                tick_count <= 16'd0;
            else if (tick_seen && tick_count != 16'hffff)
                tick_count <= tick_count + 16'd1;
        end
    end

    // Record prefetch

    // A loaded record stays in entry 0 for one more cycle, until its pop, so the store has one
    // entry more than PREFETCH_DEPTH to keep one address a cycle with lookups two records ahead.
    localparam SLOTS = PREFETCH_DEPTH + 1;

    reg  [8:0]                      rec_commit_ptr;
    reg  [8:0]                      rec_accept_ptr;
    reg                             rec_drop_second;
    reg                             rec_drop_third;
    reg                             rec_stalled;
    reg  [SLOTS-1:0]                rec_valid;
    reg  [SLOTS-1:0]                rec_met;
    reg  [SLOTS*RECORD_WIDTH-1:0]   rec_store;
    reg                             rec_loaded;
    reg  [1:0]                      lk_presented;
    reg                             lk_offset;
    reg                             answer_offset;

    wire issue_ready;
    wire rec_pop = rec_loaded;

    assign rq_rd_req = (rec_read_ptr != rec_commit_ptr) && !rec_stalled;

    wire rec_arrival = rq_rd_valid && !rec_drop_second && !rec_drop_third;
    wire rec_room    = !rec_valid[SLOTS-1] || rec_pop;
    wire rec_accept  = rec_arrival && rec_room;
    wire rec_drop    = rec_arrival && !rec_room;

    // Lookup answers belong to the places lk_offset and lk_offset + 1 of the store a cycle ago.
    // After that cycle's pop the first of them stands at answer_offset.
    wire [1:0] lookup_hit = lk_presented & lk_met;

    reg [SLOTS-1:0] met_now;
    always @(*) begin
        met_now = rec_met;
        met_now[0] = rec_met[0] || (!answer_offset && lookup_hit[0]);
        met_now[1] = rec_met[1] || (answer_offset ? lookup_hit[0] : lookup_hit[1]);
        met_now[2] = rec_met[2] || (answer_offset && lookup_hit[1]);
    end

    wire [SLOTS-1:0]              shifted_valid = rec_pop ? (rec_valid >> 1) : rec_valid;
    wire [SLOTS-1:0]              shifted_met   = rec_pop ? (met_now >> 1) : met_now;
    wire [SLOTS*RECORD_WIDTH-1:0] shifted_store = rec_pop ? (rec_store >> RECORD_WIDTH) : rec_store;
    wire [SLOTS-1:0]              new_place     = rec_accept ? ((shifted_valid + 1'b1) & ~shifted_valid) : {SLOTS{1'b0}};

    reg [SLOTS*RECORD_WIDTH-1:0] next_store;
    always @(*) begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            if (new_place[i])
                next_store[i*RECORD_WIDTH +: RECORD_WIDTH] = rq_rd_data[RECORD_WIDTH-1:0];
            else
                next_store[i*RECORD_WIDTH +: RECORD_WIDTH] = shifted_store[i*RECORD_WIDTH +: RECORD_WIDTH];
        end
    end

    wire [SLOTS-1:0] next_valid = shifted_valid | new_place;
    wire [SLOTS-1:0] next_met   = shifted_met & ~new_place;

    // The head of this cycle is entry 0 of the next. When it can issue it is already met, and
    // the lookups move on to the two places after it, whether or not a ready takes it.
    reg [SLOTS-1:0] next_wait;
    always @(*) begin
        for (i = 0; i < SLOTS; i = i + 1)
            next_wait[i] = next_valid[i] && next_store[i*RECORD_WIDTH+62] && !next_met[i];
    end

    // dep_seq and dep_slot, bits 106:80 of a record
    wire [26:0] lookup_first  = issue_ready ? next_store[RECORD_WIDTH+80 +: 27] : next_store[80 +: 27];
    wire [26:0] lookup_second = issue_ready ? next_store[2*RECORD_WIDTH+80 +: 27] : next_store[RECORD_WIDTH+80 +: 27];

    always @(posedge clk) begin
        rec_store <= next_store;
        lk_dep_seq <= {lookup_second[15:0], lookup_first[15:0]};
        lk_dep_slot <= {lookup_second[26:16], lookup_first[26:16]};
    end

    always @(posedge clk) begin
        if (clear) begin
            rec_commit_ptr <= 9'd0;
            rec_read_ptr <= 9'd0;
            rec_accept_ptr <= 9'd0;
            rec_drop_second <= 1'b0;
            rec_drop_third <= 1'b0;
            rec_stalled <= 1'b0;
            rec_valid <= {SLOTS{1'b0}};
            rec_met <= {SLOTS{1'b0}};
            lk_valid <= 2'b00;
            lk_presented <= 2'b00;
            lk_offset <= 1'b0;
            answer_offset <= 1'b0;
        end else begin
            if (rec_commit)
                rec_commit_ptr <= rec_commit_ptr + 9'd1;
            if (rec_drop)
                rec_read_ptr <= rec_accept_ptr;
            else if (rq_rd_grant)
                rec_read_ptr <= rec_read_ptr + 9'd1;
            if (rec_accept)
                rec_accept_ptr <= rec_accept_ptr + 9'd1;
            rec_drop_second <= rec_drop;
            rec_drop_third <= rec_drop_second;
            rec_stalled <= rec_drop || (rec_stalled && !rec_pop);
            rec_valid <= next_valid;
            rec_met <= next_met;
            lk_valid[0] <= issue_ready ? next_wait[1] : next_wait[0];
            lk_valid[1] <= issue_ready ? next_wait[2] : next_wait[1];
            lk_presented <= lk_valid;
            lk_offset <= issue_ready;
            answer_offset <= lk_offset && !rec_loaded;
        end
    end

    // Issue

    // The head is entry 0, or entry 1 while entry 0 waits for its pop.
    wire [62:0] head_fields = rec_loaded ? rec_store[RECORD_WIDTH +: 63] : rec_store[0 +: 63];
    wire [15:0] head_delta  = rec_loaded ? rec_store[RECORD_WIDTH+64 +: 16] : rec_store[64 +: 16];
    wire        head_valid  = rec_loaded ? rec_valid[1] : rec_valid[0];
    wire        head_met    = rec_loaded ? rec_met[1] : rec_met[0];

    wire        head_write    = head_fields[61];
    wire        head_dep_wait = head_fields[62];

    // loaded record, allocated at the edge that pops it
    wire        loaded_write = rec_store[61];
    wire [7:0]  loaded_len   = rec_store[43:36];
    wire [3:0]  loaded_id    = rec_store[35:32];
    wire [10:0] loaded_slot  = rec_store[117:107];

    reg  [4:0]  table_head;
    reg  [4:0]  table_tail;
    reg  [2:0]  wrec_push_ptr;
    reg  [2:0]  wrec_done_ptr;
    reg  [60:0] address_fields;
    reg  [3:0]  address_entry;
    reg  [7:0]  sq_issue_ptr;
    reg  [7:0]  eq_issue_ptr;

    // The head is allocated two edges from now, so the counts are taken as they will stand
    // after the next edge: with the pending allocation, less a retire or a finished write
    // record at that edge.
    wire       retire;
    wire       wrec_finish;
    wire [4:0] table_used = table_head - table_tail + {4'd0, rec_loaded} - {4'd0, retire};
    wire [2:0] wrec_used  = wrec_push_ptr - wrec_done_ptr + {2'd0, rec_loaded && loaded_write} - {2'd0, wrec_finish};
    wire       table_full = table_used == 5'd16;
    wire       wrec_full  = wrec_used == 3'd4;

    // Only a record with a non-zero delta has to wait for the previous handshake to clear
    // the count, which happens two cycles after that handshake.
    wire tick_ok = (head_delta == 16'd0) ||
                   (!awvalid && !arvalid && !handshake_seen && tick_count >= head_delta);

    // head_answer picks the lookup answer that belongs to the head, so lk_met reaches the
    // AxVALID registers through a few gates only.
    wire [1:0] head_answer = {lk_presented[1] && !answer_offset && rec_loaded,
                              lk_presented[0] && (answer_offset == rec_loaded)};
    wire       dep_ok      = !head_dep_wait || head_met || ((head_answer & lk_met) != 2'b00);

    // awready and arready drive this enable directly.
    wire address_free = (!awvalid && !arvalid) || (awvalid && awready) || (arvalid && arready);

    assign issue_ready = head_valid && dep_ok && tick_ok && !table_full && !(head_write && wrec_full);
    wire   issue       = issue_ready && address_free;

    always @(posedge clk) begin
        if (clear) begin
            awvalid <= 1'b0;
            arvalid <= 1'b0;
            rec_loaded <= 1'b0;
        end else begin
            if (address_free) begin
                awvalid <= issue && head_write;
                arvalid <= issue && !head_write;
            end
            rec_loaded <= issue;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            address_fields <= head_fields[60:0];
            address_entry <= table_head[3:0] + {3'd0, rec_loaded};
        end
    end

    // A handshake is registered with its table entry before it marks the entry issued or
    // counts, so that the ready inputs stop at these flops.
    reg       issue_event;
    reg [3:0] handshake_entry;

    always @(posedge clk) begin
        handshake_entry <= address_entry;
        if (clear)
            issue_event <= 1'b0;
        else
            issue_event <= address_handshake;
    end

    // AW and AR share one field register, since at most one of them is valid.
    assign awaddr  = address_fields[31:0];
    assign awid    = address_fields[35:32];
    assign awlen   = address_fields[43:36];
    assign awsize  = address_fields[46:44];
    assign awburst = address_fields[48:47];
    assign awlock  = address_fields[49];
    assign awcache = address_fields[53:50];
    assign awprot  = address_fields[56:54];
    assign awqos   = address_fields[60:57];
    assign araddr  = address_fields[31:0];
    assign arid    = address_fields[35:32];
    assign arlen   = address_fields[43:36];
    assign arsize  = address_fields[46:44];
    assign arburst = address_fields[48:47];
    assign arlock  = address_fields[49];
    assign arcache = address_fields[53:50];
    assign arprot  = address_fields[56:54];
    assign arqos   = address_fields[60:57];

    // Outstanding table

    reg [TABLE_DEPTH-1:0] table_valid;
    reg [TABLE_DEPTH-1:0] table_issued;
    reg [TABLE_DEPTH-1:0] table_complete;
    reg [TABLE_DEPTH-1:0] table_done;
    reg [TABLE_DEPTH-1:0] table_write;
    reg [3:0]             table_id       [0:TABLE_DEPTH-1];
    reg [10:0]            table_slot     [0:TABLE_DEPTH-1];
    reg [15:0]            table_seq      [0:TABLE_DEPTH-1];
    reg [7:0]             table_sq_start [0:TABLE_DEPTH-1];
    reg [7:0]             table_eq_start [0:TABLE_DEPTH-1];
    reg [7:0]             table_len      [0:TABLE_DEPTH-1];
    reg [7:0]             table_beats    [0:TABLE_DEPTH-1];
    reg [1:0]             table_bresp    [0:TABLE_DEPTH-1];

    // sequence number of a new entry, one cycle after its allocation
    reg         seq_pending;
    reg [3:0]   seq_entry;
    reg [10:0]  seq_slot;
    reg [15:0]  base_seq_seen;
    reg [10:0]  base_slot_seen;

    localparam [11:0] WINDOW = WINDOW_DEPTH;

    wire [11:0] slot_distance = {1'b0, seq_slot} - {1'b0, base_slot_seen};
    wire [11:0] slot_offset   = slot_distance[11] ? slot_distance + WINDOW : slot_distance;
    wire [15:0] seq_value     = base_seq_seen + {4'd0, slot_offset};

    always @(posedge clk) begin
        base_seq_seen <= base_seq;
        base_slot_seen <= base_slot;
        if (rec_loaded)
            seq_slot <= loaded_slot;
        if (rec_loaded)
            seq_entry <= table_head[3:0];
        if (clear)
            seq_pending <= 1'b0;
        else
            seq_pending <= rec_loaded;
    end

    // Response inputs

    reg         r_seen;
    reg [3:0]   r_id_seen;
    reg [127:0] r_data_seen;
    reg [1:0]   r_resp_seen;
    reg         r_last_seen;
    reg         b_seen;
    reg [3:0]   b_id_seen;
    reg [1:0]   b_resp_seen;
    reg         r_waiting;
    reg         b_waiting;
    reg         prefer_read;

    wire [2:0] beat_space;

    always @(posedge clk) begin
        r_id_seen <= rid;
        r_data_seen <= rdata;
        r_resp_seen <= rresp;
        r_last_seen <= rlast;
        b_id_seen <= bid;
        b_resp_seen <= bresp;
    end

    // RREADY and BREADY are never high together, so at most one beat completes a
    // transaction in a cycle and one cmp_slot serves the port. The lane must have room for
    // the beat in the input register, one in this cycle's handshake and one more. A ready is
    // only raised while busy is high, because busy keeps the gate open for the edge after it
    // and a beat taken at a stopped edge would be lost.
    wire [3:0] lane_needed    = 4'd1 + {3'd0, r_seen || b_seen} + {3'd0, rready || bready};
    wire       lane_room      = {1'b0, beat_space} >= lane_needed;
    wire       next_prefer    = prefer_read ? !b_waiting : r_waiting;

    // The response capture and the compare lane take only the core reset, so that a beat
    // taken in the cycles around replay_start still reaches the lane and gives its entry.
    always @(posedge clk) begin
        if (!rst_n) begin
            r_seen <= 1'b0;
            b_seen <= 1'b0;
            r_waiting <= 1'b0;
            b_waiting <= 1'b0;
            prefer_read <= 1'b1;
            rready <= 1'b0;
            bready <= 1'b0;
        end else begin
            r_seen <= rvalid && rready;
            b_seen <= bvalid && bready;
            r_waiting <= rvalid && !rready;
            b_waiting <= bvalid && !bready;
            prefer_read <= next_prefer;
            rready <= lane_room && next_prefer && busy;
            bready <= lane_room && !next_prefer && busy;
        end
    end

    // Match against the oldest outstanding transaction of the kind with the ID

    wire       resp_valid = r_seen || b_seen;
    wire       resp_write = b_seen;
    wire [3:0] resp_id    = b_seen ? b_id_seen : r_id_seen;
    wire [1:0] resp_code  = b_seen ? b_resp_seen : r_resp_seen;

    reg [TABLE_DEPTH-1:0] candidate;
    reg [TABLE_DEPTH-1:0] at_or_after_tail;
    reg [TABLE_DEPTH-1:0] at_last_beat;

    always @(*) begin
        for (i = 0; i < TABLE_DEPTH; i = i + 1) begin
            candidate[i] = table_valid[i] && table_issued[i] && !table_complete[i] &&
                           (table_write[i] == resp_write) && (table_id[i] == resp_id);
            at_or_after_tail[i] = (i >= table_tail[3:0]);
            at_last_beat[i] = (table_beats[i] == table_len[i]);
        end
    end

    wire [TABLE_DEPTH-1:0] older_candidate = candidate & at_or_after_tail;
    wire [TABLE_DEPTH-1:0] chosen = (older_candidate != 16'd0) ? first_set(older_candidate) : first_set(candidate);
    wire                   matched = resp_valid && (candidate != 16'd0);

    reg [3:0]  chosen_entry;
    reg [10:0] chosen_slot;
    reg [15:0] chosen_seq;
    reg [7:0]  chosen_sq_start;
    reg [7:0]  chosen_eq_start;
    reg [7:0]  chosen_beats;
    reg [1:0]  chosen_bresp;
    always @(*) begin
        chosen_entry = 4'd0;
        chosen_slot = 11'd0;
        chosen_seq = 16'd0;
        chosen_sq_start = 8'd0;
        chosen_eq_start = 8'd0;
        chosen_beats = 8'd0;
        chosen_bresp = 2'd0;
        for (i = 0; i < TABLE_DEPTH; i = i + 1) begin
            chosen_entry = chosen_entry | ({4{chosen[i]}} & i[3:0]);
            chosen_slot = chosen_slot | ({11{chosen[i]}} & table_slot[i]);
            chosen_seq = chosen_seq | ({16{chosen[i]}} & table_seq[i]);
            chosen_sq_start = chosen_sq_start | ({8{chosen[i]}} & table_sq_start[i]);
            chosen_eq_start = chosen_eq_start | ({8{chosen[i]}} & table_eq_start[i]);
            chosen_beats = chosen_beats | ({8{chosen[i]}} & table_beats[i]);
            chosen_bresp = chosen_bresp | ({2{chosen[i]}} & table_bresp[i]);
        end
    end

    wire chosen_last = (chosen & at_last_beat) != 16'd0;
    wire completion  = matched && (resp_write || chosen_last);

    always @(posedge clk) begin
        if (clear)
            cmp_valid <= 1'b0;
        else
            cmp_valid <= completion;
        cmp_slot <= chosen_slot;
    end

    // W beat prefetch: walks the beats of issued writes, reading each beat's data in order
    // from the write-data queue and its strobe by index from the side queue in the same cycle

    reg [3:0]  wrec_entry    [0:WRITE_RECORDS-1];
    reg [7:0]  wrec_sq_start [0:WRITE_RECORDS-1];
    reg [7:0]  wrec_len      [0:WRITE_RECORDS-1];
    reg [2:0]  wrec_walk_ptr;
    reg [7:0]  walk_beat;
    reg [7:0]  accept_beat;
    reg [8:0]  wq_accept_ptr;
    reg        beat_drop_second;
    reg        beat_drop_third;
    reg        beat_stalled;
    reg [DEPTH-1:0]     wbuf_valid;
    reg [DEPTH*145-1:0] wbuf_store;

    reg  w_loaded;
    wire w_pop = w_loaded;

    // An idle walker starts on a loaded write in the cycle of its allocation, taking the
    // fields that are being pushed, so that W beats keep the latency they had when the
    // push came with the load.
    wire       walk_loaded = rec_loaded && loaded_write && (wrec_walk_ptr == wrec_push_ptr);
    wire [7:0] walk_start  = walk_loaded ? sq_issue_ptr : wrec_sq_start[wrec_walk_ptr[1:0]];
    wire [7:0] walk_len    = walk_loaded ? loaded_len : wrec_len[wrec_walk_ptr[1:0]];

    // The side read is only asked for when the write-data queue has no fetch write, so one
    // grant covers both reads.
    wire       strobe_req  = ((wrec_walk_ptr != wrec_push_ptr) || walk_loaded) && !beat_stalled && !wq_we;
    wire [7:0] strobe_addr = walk_start + walk_beat;
    wire       walk_last   = walk_beat == walk_len;

    // side queue arbitration: the loser of a conflict wins the next one
    wire lane_sq_req;
    wire [7:0] lane_sq_addr;
    reg  lane_first;
    reg  lane_owner_second;
    reg  lane_owner_third;

    wire lane_chosen   = lane_sq_req && (lane_first || !strobe_req);
    assign sq_rd_req   = lane_sq_req || strobe_req;
    assign sq_rd_addr  = lane_chosen ? lane_sq_addr : strobe_addr;
    wire lane_sq_grant = lane_chosen && sq_rd_grant;
    assign wq_rd_req   = !lane_chosen && sq_rd_grant;

    always @(posedge clk) begin
        if (clear) begin
            lane_first <= 1'b0;
            lane_owner_second <= 1'b0;
            lane_owner_third <= 1'b0;
        end else begin
            if (lane_sq_req && strobe_req && sq_rd_grant)
                lane_first <= !lane_chosen;
            lane_owner_second <= lane_sq_grant;
            lane_owner_third <= lane_owner_second;
        end
    end

    wire beat_arrival = wq_rd_valid && sq_rd_valid && !lane_owner_third && !beat_drop_second && !beat_drop_third;
    wire beat_room    = !wbuf_valid[DEPTH-1] || w_pop;
    wire beat_accept  = beat_arrival && beat_room;
    wire beat_drop    = beat_arrival && !beat_room;
    wire accept_last  = accept_beat == wrec_len[wrec_done_ptr[1:0]];
    assign wrec_finish = beat_accept && accept_last;

    wire [DEPTH-1:0]     wbuf_shifted_valid = w_pop ? (wbuf_valid >> 1) : wbuf_valid;
    wire [DEPTH*145-1:0] wbuf_shifted_store = w_pop ? (wbuf_store >> 145) : wbuf_store;
    wire [DEPTH-1:0]     wbuf_place = beat_accept ? ((wbuf_shifted_valid + 1'b1) & ~wbuf_shifted_valid) : {DEPTH{1'b0}};

    always @(posedge clk) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (wbuf_place[i])
                wbuf_store[i*145 +: 145] <= {accept_last, sq_rd_data[15:0], wq_rd_data};
            else
                wbuf_store[i*145 +: 145] <= wbuf_shifted_store[i*145 +: 145];
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            wrec_walk_ptr <= 3'd0;
            walk_beat <= 8'd0;
            accept_beat <= 8'd0;
            wq_read_ptr <= 9'd0;
            wq_accept_ptr <= 9'd0;
            beat_drop_second <= 1'b0;
            beat_drop_third <= 1'b0;
            beat_stalled <= 1'b0;
            wbuf_valid <= {DEPTH{1'b0}};
        end else begin
            if (beat_drop) begin
                wrec_walk_ptr <= wrec_done_ptr;
                walk_beat <= accept_beat;
                wq_read_ptr <= wq_accept_ptr;
            end else if (wq_rd_grant) begin
                wq_read_ptr <= wq_read_ptr + 9'd1;
                if (walk_last) begin
                    wrec_walk_ptr <= wrec_walk_ptr + 3'd1;
                    walk_beat <= 8'd0;
                end else begin
                    walk_beat <= walk_beat + 8'd1;
                end
            end
            if (beat_accept) begin
                wq_accept_ptr <= wq_accept_ptr + 9'd1;
                if (accept_last)
                    accept_beat <= 8'd0;
                else
                    accept_beat <= accept_beat + 8'd1;
            end
            beat_drop_second <= beat_drop;
            beat_drop_third <= beat_drop_second;
            beat_stalled <= beat_drop || (beat_stalled && !w_pop);
            wbuf_valid <= wbuf_shifted_valid | wbuf_place;
        end
    end

    // W channel

    // As for records, the head is entry 0 or, while entry 0 waits for its pop, entry 1.
    wire [144:0] w_head       = w_loaded ? wbuf_store[145 +: 145] : wbuf_store[0 +: 145];
    wire         w_head_valid = w_loaded ? wbuf_valid[1] : wbuf_valid[0];

    // wready drives this enable directly.
    wire w_free = !wvalid || wready;
    wire w_load = w_free && w_head_valid;

    // wlast is reset with the valid, because it is a control output that must
    // be known after reset even while wvalid is low.
    always @(posedge clk) begin
        if (clear) begin
            wvalid <= 1'b0;
            wlast <= 1'b0;
            w_loaded <= 1'b0;
        end else begin
            if (w_free)
                wvalid <= w_load;
            if (w_load)
                wlast <= w_head[144];
            w_loaded <= w_load;
        end
    end

    always @(posedge clk) begin
        if (w_load) begin
            wdata <= w_head[127:0];
            wstrb <= w_head[143:128];
        end
    end

    // Table updates

    wire       lane_done_valid;
    wire [3:0] lane_done_entry;

    assign retire = table_valid[table_tail[3:0]] && table_done[table_tail[3:0]];
    wire [7:0] retire_len   = table_len[table_tail[3:0]];
    wire       retire_write = table_write[table_tail[3:0]];
    wire [8:0] retire_beats = {1'b0, retire_len} + 9'd1;

    always @(posedge clk) begin
        if (clear) begin
            table_valid <= {TABLE_DEPTH{1'b0}};
            table_head <= 5'd0;
            table_tail <= 5'd0;
            sq_issue_ptr <= 8'd0;
            eq_issue_ptr <= 8'd0;
            wrec_push_ptr <= 3'd0;
            wrec_done_ptr <= 3'd0;
            rq_tail <= 9'd0;
            wq_tail <= 9'd0;
            sq_tail <= 9'd0;
            eq_tail <= 9'd0;
        end else begin
            if (rec_loaded) begin
                table_valid[table_head[3:0]] <= 1'b1;
                table_head <= table_head + 5'd1;
                sq_issue_ptr <= sq_issue_ptr + loaded_len + 8'd1;
                if (!loaded_write)
                    eq_issue_ptr <= eq_issue_ptr + loaded_len + 8'd1;
                if (loaded_write)
                    wrec_push_ptr <= wrec_push_ptr + 3'd1;
            end
            if (wrec_finish)
                wrec_done_ptr <= wrec_done_ptr + 3'd1;
            if (retire) begin
                table_valid[table_tail[3:0]] <= 1'b0;
                table_tail <= table_tail + 5'd1;
                rq_tail <= rq_tail + 9'd1;
                sq_tail <= sq_tail + retire_beats;
                if (retire_write)
                    wq_tail <= wq_tail + retire_beats;
                else
                    eq_tail <= eq_tail + retire_beats;
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < TABLE_DEPTH; i = i + 1) begin
            if (clear) begin
                table_issued[i] <= 1'b0;
                table_complete[i] <= 1'b0;
                table_done[i] <= 1'b0;
            end else if (rec_loaded && table_head[3:0] == i[3:0]) begin
                table_issued[i] <= 1'b0;
                table_complete[i] <= 1'b0;
                table_done[i] <= 1'b0;
            end else begin
                if (issue_event && handshake_entry == i[3:0])
                    table_issued[i] <= 1'b1;
                if (completion && chosen[i])
                    table_complete[i] <= 1'b1;
                if (lane_done_valid && lane_done_entry == i[3:0])
                    table_done[i] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < TABLE_DEPTH; i = i + 1) begin
            if (rec_loaded && table_head[3:0] == i[3:0]) begin
                table_write[i] <= loaded_write;
                table_id[i] <= loaded_id;
                table_slot[i] <= loaded_slot;
                table_sq_start[i] <= sq_issue_ptr;
                table_eq_start[i] <= eq_issue_ptr;
                table_len[i] <= loaded_len;
                table_beats[i] <= 8'd0;
            end else if (matched && !resp_write && chosen[i]) begin
                table_beats[i] <= chosen_beats + 8'd1;
            end
            if (seq_pending && seq_entry == i[3:0])
                table_seq[i] <= seq_value;
            if (beat_accept && accept_last && wrec_entry[wrec_done_ptr[1:0]] == i[3:0])
                table_bresp[i] <= sq_rd_data[17:16];
        end
    end

    always @(posedge clk) begin
        if (rec_loaded && loaded_write) begin
            wrec_entry[wrec_push_ptr[1:0]] <= table_head[3:0];
            wrec_sq_start[wrec_push_ptr[1:0]] <= sq_issue_ptr;
            wrec_len[wrec_push_ptr[1:0]] <= loaded_len;
        end
    end

    // Compare lane

    wire lane_busy;

    rpe_compare_lane #(.PORT_INDEX(PORT_INDEX)) u_lane (
        .clk            (clk),
        .rst_n          (rst_n),
        .beat_valid     (resp_valid),
        .beat_write     (resp_write),
        .beat_matched   (matched),
        .beat_final     (completion),
        .beat_entry     (chosen_entry),
        .beat_id        (resp_id),
        .beat_index     (chosen_beats),
        .beat_eq_start  (chosen_eq_start),
        .beat_sq_start  (chosen_sq_start),
        .beat_seq       (chosen_seq),
        .beat_resp      (resp_code),
        .beat_exp_bresp (chosen_bresp),
        .beat_last      (r_last_seen),
        .beat_data      (r_data_seen),
        .beat_space     (beat_space),
        .eq_wr_en       (eq_we),
        .eq_rd_req      (eq_rd_req),
        .eq_rd_addr     (eq_rd_addr),
        .eq_rd_grant    (eq_rd_grant),
        .eq_rd_valid    (eq_rd_valid),
        .eq_rd_data     (eq_rd_data),
        .sq_rd_req      (lane_sq_req),
        .sq_rd_addr     (lane_sq_addr),
        .sq_rd_grant    (lane_sq_grant),
        .sq_rd_valid    (sq_rd_valid && lane_owner_third),
        .sq_rd_data     (sq_rd_data),
        .mis_valid      (mis_valid),
        .mis_entry      (mis_entry),
        .mis_ready      (mis_ready),
        .done_valid     (lane_done_valid),
        .done_entry     (lane_done_entry),
        .busy           (lane_busy)
    );

    // Counters and busy

    // Both counters count registered events, which keeps the completion match off the
    // 32-bit incrementer as well.
    reg done_event;

    always @(posedge clk) begin
        if (clear) begin
            done_event <= 1'b0;
            issued_count <= 32'd0;
            done_count <= 32'd0;
        end else begin
            done_event <= completion;
            if (issue_event)
                issued_count <= issued_count + 32'd1;
            if (done_event)
                done_count <= done_count + 32'd1;
        end
    end

    // Busy is kept on the free-running clock so that it can see a commit pulse or a response
    // while the port clock is stopped. A commit raises it at the edge where it is counted, so
    // the gate stays open from the end of the fetch wake-up on.
    wire busy_now = (rec_commit_ptr != rq_tail) || lane_busy || awvalid || arvalid || wvalid ||
                    cmp_valid || resp_valid || seq_pending || issue_event || done_event;

    always @(posedge clk_free) begin
        if (!rst_n)
            busy <= 1'b0;
        else
            busy <= busy_now || rec_commit || rvalid || bvalid;
    end

endmodule
