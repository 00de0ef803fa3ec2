// Log fetch. AR bursts walk the log from LOG_BASE, and each returned entry is
// parsed in order, one a cycle, into the queues of its port: a record into
// the record queue, with its sequence number, slot and converted dependency,
// and each of its beats into the write-data or expected-data queue and the
// side queue. An entry is taken only when its queues and the window have room,
// so RREADY is the only back-pressure, and rec_commit tells the port when a
// record has all its entries written.
module rpe_log_fetch #(
    parameter WINDOW_DEPTH = 1024
) (
    input clk,
    input rst_n,
    input replay_start,
    input [31:0] log_base,
    input [31:0] log_words,
    input pause,

    output reg log_arvalid,
    input log_arready,
    output [31:0] log_araddr,
    output [7:0] log_arlen,
    input log_rvalid,
    output reg log_rready,
    input [255:0] log_rdata,
    input [1:0] log_rresp,
    input log_rlast,

    output reg [127:0] wr_data,
    output reg [31:0] wr_side,
    output reg [3:0] rq_we,
    output reg [3:0] wq_we,
    output reg [3:0] sq_we,
    output reg [3:0] eq_we,
    output [31:0] rq_waddr,
    output [31:0] wq_waddr,
    output [31:0] sq_waddr,
    output [31:0] eq_waddr,
    output reg [3:0] rec_commit,
    input [35:0] rq_tail,
    input [35:0] wq_tail,
    input [35:0] sq_tail,
    input [35:0] eq_tail,

    output reg [15:0] alloc_seq,
    input [15:0] base_seq,

    output reg err_valid,
    output reg [63:0] err_entry,
    input err_ready,

    output reg [31:0] fetch_count,
    output reg fetch_done,
    output reg log_error,
    output reg fetch_error,
    output reg busy,
    output reg [3:0] wake_port,
    output reg wake_sb
);

    localparam [15:0] DEPTH = WINDOW_DEPTH;
    localparam [10:0] LAST_SLOT = WINDOW_DEPTH - 1;

    localparam [1:0] KIND_RECORD = 2'd1;
    localparam [1:0] KIND_BEAT = 2'd2;

    localparam [2:0] CAUSE_BAD_DEPENDENCY = 3'd5;
    localparam [2:0] CAUSE_BAD_ENTRY = 3'd6;
    localparam [2:0] CAUSE_READ_ERROR = 3'd7;

    reg active;

    // Read requests
    reg [26:0] next_word;
    reg [31:0] words_left;
    reg [31:0] replay_words;   // LOG_WORDS as it was at replay_start, which ends the replay
    reg [3:0] outstanding;
    reg [26:0] request_word;
    reg [3:0] request_len;
    reg burst_end;

    wire [4:0] to_boundary = 5'd16 - {1'b0, next_word[3:0]};
    wire short_tail = words_left < {27'h0, to_boundary};
    wire [4:0] burst_words = short_tail ? words_left[4:0] : to_boundary;
    wire can_request = active & ~pause & (words_left != 32'h0) & (outstanding != 4'd8);
    wire load_request = can_request & (~log_arvalid | log_arready);

    always @(posedge clk) begin
        if (!rst_n) begin
            log_arvalid <= 1'b0;
            outstanding <= 4'd0;
        end else begin
            if (load_request)
                log_arvalid <= 1'b1;
            else if (log_arready)
                log_arvalid <= 1'b0;

            outstanding <= outstanding + {3'b0, load_request} - {3'b0, burst_end};
        end
    end

    always @(posedge clk) begin
        if (replay_start) begin
            next_word <= log_base[31:5];
            words_left <= log_words;
            replay_words <= log_words;
        end else if (load_request) begin
            next_word <= next_word + {22'h0, burst_words};
            words_left <= words_left - {27'h0, burst_words};
        end
    end

    always @(posedge clk) begin
        if (load_request) begin
            request_word <= next_word;
            request_len <= burst_words[3:0] - 4'd1;
        end
    end

    assign log_araddr = {request_word, 5'h0};
    assign log_arlen = {4'h0, request_len};

    // Read data buffer
    reg [165:0] buffer [0:3];
    reg [2:0] buffer_write;
    reg [2:0] buffer_read;

    wire [2:0] buffer_used = buffer_write - buffer_read;
    wire push = log_rvalid & log_rready;

    always @(posedge clk) begin
        if (push)
            buffer[buffer_write[1:0]] <= {log_rresp, log_rdata[255:252], log_rdata[159:0]};
    end

    // RREADY counts the beat that may arrive this cycle but no entry taken,
    // which keeps it off the parser's path and still leaves one free slot.
    always @(posedge clk) begin
        if (!rst_n) begin
            log_rready <= 1'b0;
            burst_end <= 1'b0;
        end else begin
            log_rready <= ({1'b0, buffer_used} + {3'b0, push}) <= 4'd3;
            burst_end <= push & log_rlast;
        end
    end

    // Parser
    wire [165:0] head = buffer[buffer_read[1:0]];
    wire head_valid = buffer_used != 3'd0;
    wire [1:0] head_resp = head[165:164];
    wire [1:0] head_kind = head[163:162];
    wire [1:0] head_port = head[161:160];
    wire [159:0] head_body = head[159:0];
    wire [15:0] head_dep_seq = head_body[95:80];

    reg in_record;
    reg [1:0] record_port;
    reg record_write;
    reg [7:0] record_len;
    reg [7:0] beat_index;
    reg [15:0] record_seq;
    reg [15:0] next_seq;
    reg [10:0] next_slot;

    reg pending_read_valid;
    reg [15:0] pending_read_seq;
    reg [1:0] pending_read_port;
    reg [1:0] pending_read_resp;
    reg pending_log_valid;
    reg pending_log_bad_entry;
    reg [15:0] pending_log_seq;
    reg [1:0] pending_log_port;
    reg [7:0] pending_log_beat;
    reg [3:0] pending_log_detail;
    wire pending_error = pending_read_valid | pending_log_valid;

    // Room flags are one cycle old. A queue written at the last edge needs
    // two free places by its flags, otherwise one. The window needs no such
    // care, because a record is always followed by at least one beat.
    reg [15:0] room_one;
    reg [15:0] room_two;
    reg [15:0] wrote_last;
    reg window_room;
    wire [15:0] queue_ok = room_two | (room_one & ~wrote_last);

    wire [3:0] record_ok = queue_ok[3:0] & {4{window_room}};
    wire beat_ok = queue_ok[{2'd2, record_port}] & (record_write ? queue_ok[{2'd1, record_port}] : queue_ok[{2'd3, record_port}]);
    wire head_is_record = head_kind == KIND_RECORD;
    wire take = head_valid & ~pending_error & (in_record ? beat_ok : (~head_is_record | record_ok[head_port]));

    wire take_record = take & ~in_record & head_is_record;
    wire take_beat = take & in_record;
    wire last_beat = beat_index == record_len;
    wire [1:0] target_port = in_record ? record_port : head_port;
    wire [3:0] target_hot = 4'b1 << target_port;

    wire [15:0] dep_distance = next_seq - head_dep_seq;
    wire bad_distance = (next_seq == head_dep_seq) | dep_distance[15];
    wire read_error = head_resp != 2'b00;
    wire bad_entry = in_record ? ((head_kind != KIND_BEAT) | (head_port != record_port)) : head_kind[1];
    wire bad_dependency = ~in_record & head_is_record & head_body[62] & bad_distance;
    wire [15:0] error_seq = in_record ? record_seq : next_seq;

    // Queue index: 0 to 3 record, 4 to 7 write data, 8 to 11 side, 12 to 15 expected data
    wire [15:0] take_writes = {take_beat & ~record_write ? target_hot : 4'h0,
                               take_beat ? target_hot : 4'h0,
                               take_beat & record_write ? target_hot : 4'h0,
                               take_record ? target_hot : 4'h0};

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_write <= 3'd0;
            buffer_read <= 3'd0;
            in_record <= 1'b0;
            fetch_count <= 32'd0;
            next_seq <= 16'd0;
            next_slot <= 11'd0;
            log_error <= 1'b0;
            fetch_error <= 1'b0;
            wrote_last <= 16'h0;
        end else if (replay_start) begin
            buffer_write <= 3'd0;
            buffer_read <= 3'd0;
            in_record <= 1'b0;
            fetch_count <= 32'd0;
            next_seq <= 16'd0;
            next_slot <= 11'd0;
            log_error <= 1'b0;
            fetch_error <= 1'b0;
            wrote_last <= 16'h0;
        end else begin
            if (push)
                buffer_write <= buffer_write + 3'd1;

            if (take) begin
                buffer_read <= buffer_read + 3'd1;
                fetch_count <= fetch_count + 32'd1;
            end

            if (take_record) begin
                in_record <= 1'b1;
                next_seq <= next_seq + 16'd1;
                next_slot <= (next_slot == LAST_SLOT) ? 11'd0 : next_slot + 11'd1;
            end else if (take_beat & last_beat) begin
                in_record <= 1'b0;
            end

            if (take & (bad_entry | bad_dependency))
                log_error <= 1'b1;

            if (take & read_error)
                fetch_error <= 1'b1;

            wrote_last <= take_writes;
        end
    end

    always @(posedge clk) begin
        if (take_record) begin
            record_port <= head_port;
            record_write <= head_body[61];
            record_len <= head_body[43:36];
            record_seq <= next_seq;
            beat_index <= 8'd0;
        end else if (take_beat) begin
            beat_index <= beat_index + 8'd1;
        end
    end

    // Window and queue room
    reg [15:0] base_seen;
    wire [15:0] window_used = next_seq - base_seen;

    always @(posedge clk) begin
        base_seen <= base_seq;
        window_room <= window_used < DEPTH;
    end

    wire [143:0] tail_in = {eq_tail, sq_tail, wq_tail, rq_tail};
    reg [8:0] alloc_ptr [0:15];
    reg [8:0] tail_seen [0:15];
    reg [7:0] write_addr [0:15];
    wire [15:0] write_now = {eq_we, sq_we, wq_we, rq_we};

    genvar queue;
    generate
        for (queue = 0; queue < 16; queue = queue + 1) begin : queue_state
            wire [8:0] used = alloc_ptr[queue] - tail_seen[queue];

            always @(posedge clk) begin
                tail_seen[queue] <= tail_in[9*queue +: 9];
                room_one[queue] <= ~used[8];
                room_two[queue] <= used < 9'd255;
            end

            always @(posedge clk) begin
                if (!rst_n | replay_start) begin
                    alloc_ptr[queue] <= 9'd0;
                    write_addr[queue] <= 8'd0;
                end else begin
                    if (take_writes[queue])
                        alloc_ptr[queue] <= alloc_ptr[queue] + 9'd1;
                    if (write_now[queue])
                        write_addr[queue] <= write_addr[queue] + 8'd1;
                end
            end
        end

        for (queue = 0; queue < 4; queue = queue + 1) begin : address_out
            assign rq_waddr[8*queue +: 8] = write_addr[queue];
            assign wq_waddr[8*queue +: 8] = write_addr[4 + queue];
            assign sq_waddr[8*queue +: 8] = write_addr[8 + queue];
            assign eq_waddr[8*queue +: 8] = write_addr[12 + queue];
        end
    endgenerate

    // Write pipeline: dependency conversion, then the queue write bus
    reg stage_valid;
    reg stage_record;
    reg stage_write;
    reg stage_last;
    reg [1:0] stage_port;
    reg [159:0] stage_body;
    reg [10:0] stage_slot;
    reg [15:0] stage_distance;
    reg stage_dep_valid;
    reg [3:0] write_last;
    reg commit_tail;

    always @(posedge clk) begin
        if (!rst_n | replay_start)
            stage_valid <= 1'b0;
        else
            stage_valid <= take_record | take_beat;
    end

    always @(posedge clk) begin
        stage_record <= ~in_record;
        stage_write <= record_write;
        stage_last <= last_beat;
        stage_port <= target_port;
        stage_body <= head_body;
        stage_slot <= next_slot;
        stage_distance <= dep_distance;
        stage_dep_valid <= head_body[62] & ~bad_distance;
    end

    wire dep_wait = stage_dep_valid & (stage_distance < DEPTH);
    wire [11:0] slot_back = {1'b0, stage_slot} - {1'b0, stage_distance[10:0]};
    wire [10:0] dep_slot = slot_back[11] ? slot_back[10:0] + DEPTH[10:0] : slot_back[10:0];
    wire [3:0] stage_hot = stage_valid ? 4'b1 << stage_port : 4'h0;

    always @(posedge clk) begin
        if (stage_record)
            wr_data <= {10'h0, stage_slot, dep_slot, stage_body[95:64], 1'b0, dep_wait, stage_body[61:0]};
        else
            wr_data <= stage_body[127:0];
        wr_side <= stage_body[159:128];
    end

    always @(posedge clk) begin
        if (!rst_n | replay_start) begin
            rq_we <= 4'h0;
            wq_we <= 4'h0;
            sq_we <= 4'h0;
            eq_we <= 4'h0;
            write_last <= 4'h0;
            rec_commit <= 4'h0;
            commit_tail <= 1'b0;
        end else begin
            rq_we <= stage_record ? stage_hot : 4'h0;
            wq_we <= ~stage_record & stage_write ? stage_hot : 4'h0;
            sq_we <= ~stage_record ? stage_hot : 4'h0;
            eq_we <= ~stage_record & ~stage_write ? stage_hot : 4'h0;
            write_last <= ~stage_record & stage_last ? stage_hot : 4'h0;
            rec_commit <= write_last;
            commit_tail <= |rec_commit;
        end
    end

    // Error entries
    always @(posedge clk) begin
        if (!rst_n | replay_start) begin
            pending_read_valid <= 1'b0;
            pending_log_valid <= 1'b0;
            err_valid <= 1'b0;
        end else begin
            if (take & read_error)
                pending_read_valid <= 1'b1;
            else if (~err_valid | err_ready)
                pending_read_valid <= 1'b0;

            if (take & (bad_entry | bad_dependency))
                pending_log_valid <= 1'b1;
            else if ((~err_valid | err_ready) & ~pending_read_valid)
                pending_log_valid <= 1'b0;

            if (~err_valid | err_ready)
                err_valid <= pending_error;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            pending_read_seq <= error_seq;
            pending_read_port <= target_port;
            pending_read_resp <= head_resp;
            pending_log_bad_entry <= bad_entry;
            pending_log_seq <= error_seq;
            pending_log_port <= target_port;
            pending_log_beat <= in_record ? beat_index : 8'd0;
            pending_log_detail <= bad_entry ? {head_port, head_kind} : 4'h0;
        end
    end

    always @(posedge clk) begin
        if (~err_valid | err_ready) begin
            if (pending_read_valid)
                err_entry <= {16'h0, 14'h0, pending_read_resp, 3'b0, 8'd0, CAUSE_READ_ERROR,
                              pending_read_port, pending_read_seq};
            else
                err_entry <= {16'h0, 12'h0, pending_log_detail, 3'b0, pending_log_beat,
                              pending_log_bad_entry ? CAUSE_BAD_ENTRY : CAUSE_BAD_DEPENDENCY,
                              pending_log_port, pending_log_seq};
        end
    end

    // Replay state, outputs to the scoreboard and clock control
    wire pipe_empty = (buffer_used == 3'd0) & ~stage_valid & (write_now == 16'h0) & (rec_commit == 4'h0)
        & ~commit_tail & ~pending_error & ~err_valid & (outstanding == 4'd0) & ~log_arvalid;
    wire done_now = active & (fetch_count == replay_words) & pipe_empty;

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            fetch_done <= 1'b0;
            busy <= 1'b0;
            alloc_seq <= 16'd0;
            wake_port <= 4'h0;
            wake_sb <= 1'b0;
        end else if (replay_start) begin
            active <= 1'b1;
            fetch_done <= 1'b0;
            busy <= 1'b1;
            alloc_seq <= 16'd0;
            wake_port <= 4'h0;
            wake_sb <= 1'b0;
        end else begin
            fetch_done <= done_now;
            busy <= active & ~done_now;
            alloc_seq <= next_seq;
            wake_port <= (take_record | take_beat ? target_hot : 4'h0) | stage_hot | write_last;
            wake_sb <= take_record | (take & (read_error | bad_entry | bad_dependency))
                | (stage_valid & stage_record) | pending_error | err_valid;
        end
    end

endmodule
