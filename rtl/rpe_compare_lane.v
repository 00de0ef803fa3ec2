// Compare lane of one port. Response beats wait here in arrival order, read their expected
// data and side entry by index, and are compared when both words stand in the queue wrappers
// two cycles later. A beat that mismatches while the previous beat's divergence entries are
// still being offered is dropped and read again, so the read pipeline never has to hold data.
module rpe_compare_lane #(
    parameter PORT_INDEX = 0
) (
    input              clk,
    input              rst_n,

    // beats from the outstanding table
    input              beat_valid,
    input              beat_write,
    input              beat_matched,
    input              beat_final,
    input  [3:0]       beat_entry,
    input  [3:0]       beat_id,
    input  [7:0]       beat_index,
    input  [7:0]       beat_eq_start,
    input  [7:0]       beat_sq_start,
    input  [15:0]      beat_seq,
    input  [1:0]       beat_resp,
    input  [1:0]       beat_exp_bresp,
    input              beat_last,
    input  [127:0]     beat_data,
    output [2:0]       beat_space,

    // expected read data queue
    input              eq_wr_en,
    output             eq_rd_req,
    output [7:0]       eq_rd_addr,
    input              eq_rd_grant,
    input              eq_rd_valid,
    input  [127:0]     eq_rd_data,

    // side queue, shared with the strobe prefetch
    output             sq_rd_req,
    output [7:0]       sq_rd_addr,
    input              sq_rd_grant,
    input              sq_rd_valid,
    input  [31:0]      sq_rd_data,

    output reg         mis_valid,
    output reg [63:0]  mis_entry,
    input              mis_ready,

    output reg         done_valid,
    output reg [3:0]   done_entry,
    output             busy
);

    localparam LANE_DEPTH = 6;
    localparam [1:0] PORT_ID = PORT_INDEX;

    // beat buffer
    reg [55:0]  slot_info [0:LANE_DEPTH-1];
    reg [127:0] slot_data [0:LANE_DEPTH-1];
    reg [2:0]   write_ptr;
    reg [2:0]   request_ptr;
    reg [2:0]   retire_ptr;
    reg [2:0]   occupancy;
    reg [1:0]   requested;
    reg         stalled;

    // read pipeline
    reg         plain_second;
    reg         plain_third;
    reg         discard_second;
    reg         discard_third;

    // divergence entries waiting for the output register
    reg         pending_data;
    reg         pending_resp;
    reg         pending_last;
    reg         pending_other;
    reg [15:0]  held_seq;
    reg [7:0]   held_beat;
    reg [15:0]  held_lanes;
    reg [7:0]   held_got_byte;
    reg [7:0]   held_exp_byte;
    reg [1:0]   held_exp_resp;
    reg [1:0]   held_got_resp;
    reg         held_exp_last;
    reg         held_got_last;
    reg [2:0]   held_other_cause;
    reg [3:0]   held_other_detail;


    function [2:0] next_slot;
        input [2:0] slot;
        begin
            if (slot == LANE_DEPTH - 1)
                next_slot = 3'd0;
            else
                next_slot = slot + 3'd1;
        end
    endfunction

    // request stage
    wire        request_write   = slot_info[request_ptr][55];
    wire        request_matched = slot_info[request_ptr][54];
    wire [7:0]  request_index   = slot_info[request_ptr][44:37];
    wire [7:0]  request_eq      = slot_info[request_ptr][36:29];
    wire [7:0]  request_sq      = slot_info[request_ptr][28:21];

    wire request_waiting = (occupancy != {1'b0, requested}) && !stalled;
    wire request_reads   = !request_write && request_matched;

    // The side read is only asked for when the expected-data queue is free of fetch writes
    // in the same cycle, so one grant covers both reads.
    assign sq_rd_req  = request_waiting && request_reads && !eq_wr_en;
    assign sq_rd_addr = request_sq + request_index;
    assign eq_rd_req  = sq_rd_grant;
    assign eq_rd_addr = request_eq + request_index;

    wire fire_plain = request_waiting && !request_reads;
    wire fire       = fire_plain || eq_rd_grant;

    // compare stage
    wire [127:0] check_data      = slot_data[retire_ptr];
    wire         check_write     = slot_info[retire_ptr][55];
    wire         check_matched   = slot_info[retire_ptr][54];
    wire         check_final     = slot_info[retire_ptr][53];
    wire [3:0]   check_entry     = slot_info[retire_ptr][52:49];
    wire [3:0]   check_id        = slot_info[retire_ptr][48:45];
    wire [7:0]   check_index     = slot_info[retire_ptr][44:37];
    wire [15:0]  check_seq       = slot_info[retire_ptr][20:5];
    wire [1:0]   check_resp      = slot_info[retire_ptr][4:3];
    wire [1:0]   check_exp_bresp = slot_info[retire_ptr][2:1];
    wire         check_last      = slot_info[retire_ptr][0];

    wire read_arrival = eq_rd_valid && sq_rd_valid && !discard_second && !discard_third;
    wire check_valid  = plain_third || read_arrival;

    reg  [15:0] lanes;
    reg  [15:0] first_lane;
    reg  [7:0]  got_byte;
    reg  [7:0]  exp_byte;
    integer lane;

    always @(*) begin
        for (lane = 0; lane < 16; lane = lane + 1)
            lanes[lane] = sq_rd_data[lane] && (check_data[8*lane +: 8] != eq_rd_data[8*lane +: 8]);
    end

    // lowest mismatching byte lane
    always @(*) begin
        first_lane = lanes & ~(lanes - 16'd1);
        got_byte = 8'd0;
        exp_byte = 8'd0;
        for (lane = 0; lane < 16; lane = lane + 1) begin
            got_byte = got_byte | ({8{first_lane[lane]}} & check_data[8*lane +: 8]);
            exp_byte = exp_byte | ({8{first_lane[lane]}} & eq_rd_data[8*lane +: 8]);
        end
    end

    wire read_beat   = !check_write && check_matched;
    wire data_miss   = read_beat && (lanes != 16'd0);
    wire resp_miss   = read_beat && (check_resp != sq_rd_data[17:16]);
    wire last_miss   = read_beat && (check_last != sq_rd_data[18]);
    wire bresp_miss  = check_write && check_matched && (check_resp != check_exp_bresp);
    wire unexpected  = !check_matched;
    wire other_miss  = bresp_miss || unexpected;
    wire any_miss    = data_miss || resp_miss || last_miss || other_miss;

    wire held_empty = !(pending_data || pending_resp || pending_last || pending_other);
    wire accept     = check_valid && (held_empty || !any_miss);
    wire drop       = check_valid && !accept;

    // buffer and pointers
    always @(posedge clk) begin
        if (beat_valid) begin
            slot_info[write_ptr] <= {beat_write, beat_matched, beat_final, beat_entry, beat_id,
                                     beat_index, beat_eq_start, beat_sq_start, beat_seq,
                                     beat_resp, beat_exp_bresp, beat_last};
            slot_data[write_ptr] <= beat_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            request_ptr <= 3'd0;
            retire_ptr <= 3'd0;
            occupancy <= 3'd0;
            requested <= 2'd0;
            stalled <= 1'b0;
            plain_second <= 1'b0;
            plain_third <= 1'b0;
            discard_second <= 1'b0;
            discard_third <= 1'b0;
        end else begin
            if (beat_valid)
                write_ptr <= next_slot(write_ptr);
            occupancy <= occupancy + {2'd0, beat_valid} - {2'd0, accept};

            if (drop) begin
                request_ptr <= retire_ptr;
                requested <= 2'd0;
            end else begin
                if (fire)
                    request_ptr <= next_slot(request_ptr);
                requested <= requested + {1'b0, fire} - {1'b0, accept};
            end

            if (accept)
                retire_ptr <= next_slot(retire_ptr);

            stalled <= drop || (stalled && !held_empty);
            plain_second <= fire_plain && !drop;
            plain_third <= plain_second && !drop;
            discard_second <= drop;
            discard_third <= discard_second;
        end
    end

    // hold the result of a mismatching beat
    always @(posedge clk) begin
        if (accept && any_miss) begin
            held_seq <= unexpected ? 16'd0 : check_seq;
            held_beat <= read_beat ? check_index : 8'd0;
            held_lanes <= lanes;
            held_got_byte <= got_byte;
            held_exp_byte <= exp_byte;
            held_exp_resp <= sq_rd_data[17:16];
            held_got_resp <= check_resp;
            held_exp_last <= sq_rd_data[18];
            held_got_last <= check_last;
            held_other_cause <= unexpected ? 3'd4 : 3'd2;
            held_other_detail <= unexpected ? check_id : {check_resp, check_exp_bresp};
        end
    end

    // offer one entry a cycle, data first
    wire output_free = !mis_valid || mis_ready;
    wire take_data   = output_free && pending_data;
    wire take_resp   = output_free && !pending_data && pending_resp;
    wire take_last   = output_free && !pending_data && !pending_resp && pending_last;
    wire take_other  = output_free && !pending_data && !pending_resp && !pending_last && pending_other;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_data <= 1'b0;
            pending_resp <= 1'b0;
            pending_last <= 1'b0;
            pending_other <= 1'b0;
            mis_valid <= 1'b0;
        end else begin
            if (accept && any_miss) begin
                pending_data <= data_miss;
                pending_resp <= resp_miss;
                pending_last <= last_miss;
                pending_other <= other_miss;
            end else begin
                if (take_data)
                    pending_data <= 1'b0;
                if (take_resp)
                    pending_resp <= 1'b0;
                if (take_last)
                    pending_last <= 1'b0;
                if (take_other)
                    pending_other <= 1'b0;
            end
            if (output_free)
                mis_valid <= !held_empty;
        end
    end

    always @(posedge clk) begin
        if (take_data)
            mis_entry <= {held_exp_byte, held_got_byte, held_lanes, 3'd0, held_beat, 3'd0, PORT_ID, held_seq};
        else if (take_resp)
            mis_entry <= {16'd0, 12'd0, held_got_resp, held_exp_resp, 3'd0, held_beat, 3'd1, PORT_ID, held_seq};
        else if (take_last)
            mis_entry <= {16'd0, 13'd0, held_got_last, 1'b0, held_exp_last, 3'd0, held_beat, 3'd3, PORT_ID, held_seq};
        else if (take_other)
            mis_entry <= {16'd0, 12'd0, held_other_detail, 3'd0, 8'd0, held_other_cause, PORT_ID, held_seq};
    end

    // queue entries of a transaction are free once its final beat has been compared
    always @(posedge clk) begin
        if (!rst_n)
            done_valid <= 1'b0;
        else
            done_valid <= accept && check_matched && check_final;
        done_entry <= check_entry;
    end

    assign beat_space = LANE_DEPTH[2:0] - occupancy;
    assign busy = (occupancy != 3'd0) || !held_empty || mis_valid || done_valid;

endmodule
