// Divergence log merge. Entries from the four compare lanes and from fetch
// are taken round robin, one a cycle, and written to a circular log in one
// 256x64 macro. The oldest entry is kept in a head register for APB. When
// the log is full, offered entries are still taken but dropped and counted.
// An entry is taken only at an edge that the scoreboard region's gate passes
// (running high), so a lane that raises its entry while that clock is stopped
// holds it until the region wakes on busy.
module rpe_compare (
    input clk,
    input rst_n,
    input running,
    input replay_start,
    input [4:0] src_valid,
    input [319:0] src_entry,
    output [4:0] src_ready,
    input div_pop,
    output reg [63:0] div_head,
    output reg div_head_valid,
    output reg [8:0] div_count,
    output reg [15:0] div_lost,
    output reg div_overflow,
    output reg port_mismatch,
    output busy
);

    reg [2:0] last_grant;
    reg pop_request;
    reg refill_pending;
    reg [7:0] write_ptr;
    reg [7:0] read_ptr;
    reg store_valid;
    reg [7:0] store_addr;
    reg [63:0] store_entry;
    reg holding;

    // Round robin, starting after the last source granted
    reg [4:0] after_last;
    reg [63:0] offered_entry;
    integer source;

    always @(*) begin
        case (last_grant)
            3'd0: after_last = 5'b11110;
            3'd1: after_last = 5'b11100;
            3'd2: after_last = 5'b11000;
            3'd3: after_last = 5'b10000;
            default: after_last = 5'b00000;
        endcase
    end

    wire [4:0] upper_valid = src_valid & after_last;
    wire [4:0] candidates = (upper_valid != 5'b0) ? upper_valid : src_valid;
    wire [4:0] grant = candidates & (~candidates + 5'd1);

    always @(*) begin
        offered_entry = 64'h0;
        for (source = 0; source < 5; source = source + 1)
            offered_entry = offered_entry | (src_entry[64*source +: 64] & {64{grant[source]}});
    end

    // Accepts pause while a head refill waits for the macro or while the
    // region's gate will not pass the next edge
    assign src_ready = (refill_pending | ~running) ? 5'b0 : grant;

    wire accept = |src_ready;
    wire pop = pop_request & div_head_valid;
    wire full = div_count[8];
    wire keep = accept & (~full | pop);
    wire [8:0] count_next = div_count + {8'h0, keep} - {8'h0, pop};

    wire [2:0] grant_index = {grant[4], grant[3] | grant[2], grant[3] | grant[1]};

    always @(posedge clk) begin
        if (!rst_n)
            last_grant <= 3'd4;
        else if (accept)
            last_grant <= grant_index;
    end

    // Log pointers and counters
    always @(posedge clk) begin
        if (!rst_n) begin
            pop_request <= 1'b0;
            div_count <= 9'd0;
            write_ptr <= 8'd0;
            read_ptr <= 8'd0;
            store_valid <= 1'b0;
            div_lost <= 16'd0;
            div_overflow <= 1'b0;
            port_mismatch <= 1'b0;
            holding <= 1'b0;
        end else begin
            pop_request <= div_pop;
            div_count <= count_next;
            holding <= count_next != 9'd0;
            store_valid <= keep;
            port_mismatch <= accept & ~grant[4];

            if (keep)
                write_ptr <= write_ptr + 8'd1;

            if (pop)
                read_ptr <= read_ptr + 8'd1;

            // An entry dropped at the edge of replay_start is the first of the new count.
            if (replay_start) begin
                div_lost <= {15'd0, accept & ~keep};
                div_overflow <= accept & ~keep;
            end else if (accept & ~keep & (div_lost != 16'hffff)) begin
                div_lost <= div_lost + 16'd1;
                div_overflow <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (keep) begin
            store_addr <= write_ptr;
            store_entry <= offered_entry;
        end
    end

    // Head register
    wire refill_granted;
    wire refill_valid;
    wire [63:0] refill_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            div_head <= 64'h0;
            div_head_valid <= 1'b0;
            refill_pending <= 1'b0;
        end else begin
            if (refill_granted)
                refill_pending <= 1'b0;
            else if (pop & (div_count > 9'd1))
                refill_pending <= 1'b1;

            if (pop & (div_count == 9'd1)) begin
                div_head <= keep ? offered_entry : 64'h0;
                div_head_valid <= keep;
            end else if (pop) begin
                div_head_valid <= 1'b0;
            end else if (keep & (div_count == 9'd0)) begin
                div_head <= offered_entry;
                div_head_valid <= 1'b1;
            end else if (refill_valid) begin
                div_head <= refill_data;
                div_head_valid <= 1'b1;
            end
        end
    end

    rpe_sram_256x64 u_log (
        .clk(clk),
        .wr_en(store_valid),
        .wr_addr(store_addr),
        .wr_data(store_entry),
        .rd_req(refill_pending),
        .rd_addr(read_ptr),
        .rd_grant(refill_granted),
        .rd_valid(refill_valid),
        .rd_data(refill_data)
    );

    assign busy = holding | (|src_valid);

endmodule
