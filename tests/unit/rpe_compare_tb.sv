// Unit testbench for rpe_compare: five sources offer entries at random, pops
// come at random, and the log's head, count and lost count are checked
// against a queue model, through wrap, full and empty.
`timescale 1ns/1ps

module rpe_compare_tb;

    logic clk = 1'b0;
    always #0.625 clk = ~clk;

    logic rst_n;
    logic replay_start;
    logic [4:0] src_valid;
    logic [319:0] src_entry;
    logic [4:0] src_ready;
    logic div_pop;
    logic [63:0] div_head;
    logic [8:0] div_count;
    logic [15:0] div_lost;
    logic div_overflow;
    logic port_mismatch;
    logic busy;

    rpe_compare dut (
        .clk(clk),
        .rst_n(rst_n),
        .running(1'b1),
        .replay_start(replay_start),
        .src_valid(src_valid),
        .src_entry(src_entry),
        .src_ready(src_ready),
        .div_pop(div_pop),
        .div_head(div_head),
        .div_count(div_count),
        .div_lost(div_lost),
        .div_overflow(div_overflow),
        .port_mismatch(port_mismatch),
        .busy(busy)
    );

    int errors = 0;
    longint cycle = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    logic [63:0] model [$];
    int model_lost = 0;
    int offer_percent = 30;
    int pop_period = 20;
    int pop_wait = 0;
    int offered [5];
    int accepted [5];
    int waited [5];
    bit mismatch_expected;
    int pops_done = 0;
    bit pop_delayed;
    bit pop_now;
    bit full_now;
    int peak = 0;

    // Sources hold an entry until it is taken
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            src_valid <= 5'h0;
            div_pop <= 1'b0;
            pop_delayed = 1'b0;
        end else begin
            // Port mismatch pulse follows an accept from a port
            if (port_mismatch !== mismatch_expected)
                fail("port_mismatch pulse wrong");
            mismatch_expected = 1'b0;

            if (replay_start)
                model_lost = 0;

            // The merge registers div_pop, so its pop lands one edge later
            pop_now = pop_delayed;
            pop_delayed = div_pop;
            full_now = model.size() == 256;
            if (pop_now) begin
                if (model.size() == 0)
                    fail("pop of an empty log");
                else
                    void'(model.pop_front());
                pops_done++;
            end

            for (int source = 0; source < 5; source++) begin
                if (src_valid[source] && src_ready[source]) begin
                    if (full_now && !pop_now)
                        model_lost++;
                    else
                        model.push_back(src_entry[64*source +: 64]);
                    accepted[source]++;
                    waited[source] = 0;
                    if (source < 4)
                        mismatch_expected = 1'b1;
                end
                if (src_valid[source] && !src_ready[source])
                    waited[source]++;
                if (waited[source] > 40)
                    fail($sformatf("source %0d starved", source));
            end
            if ($countones(src_ready) > 1 || (src_ready & ~src_valid) != 5'h0)
                fail("more than one grant, or a grant without valid");

            for (int source = 0; source < 5; source++) begin
                if (!src_valid[source] || src_ready[source]) begin
                    if ($urandom_range(1, 100) <= offer_percent) begin
                        src_valid[source] <= 1'b1;
                        src_entry[64*source +: 64] <= {$urandom, 29'($urandom), 3'(source)};
                        offered[source]++;
                    end else begin
                        src_valid[source] <= 1'b0;
                    end
                end
            end

            // Software reads the head, then pops it
            div_pop <= 1'b0;
            if (pop_wait > 0) begin
                pop_wait--;
            end else if (div_count != 0 && pop_period > 0 && $urandom_range(1, pop_period) == 1) begin
                if (div_head !== model[0])
                    fail($sformatf("head %h, expected %h", div_head, model[0]));
                div_pop <= 1'b1;
                pop_wait = 12;
            end

            if (div_count == 0 && div_head !== 64'h0)
                fail("head not 0 when empty");
            if (div_count > peak)
                peak = div_count;
            if ((|src_valid || div_count != 0) && !busy)
                fail("busy low while entries are offered or held");
        end
    end

    // Count agrees with the model once the inputs of a cycle have settled
    always @(negedge clk) begin
        if (rst_n && div_count != model.size())
            fail($sformatf("count %0d, model %0d", div_count, model.size()));
        if (rst_n && div_lost != (model_lost > 65535 ? 65535 : model_lost))
            fail($sformatf("lost %0d, expected %0d", div_lost, model_lost));
        if (rst_n && div_overflow != (model_lost != 0))
            fail("div_overflow wrong");
    end

    initial begin
        rst_n = 1'b0;
        replay_start = 1'b0;
        src_valid = 5'h0;
        div_pop = 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;

        // Light traffic with frequent pops, then a full log with drops
        repeat (3000) @(posedge clk);
        pop_period = 0;
        offer_percent = 60;
        repeat (1500) @(posedge clk);
        if (peak != 256 || model_lost == 0)
            fail($sformatf("log never filled: peak %0d, lost %0d", peak, model_lost));
        offer_percent = 10;
        pop_period = 1;
        repeat (6000) @(posedge clk);

        // replay_start clears the lost count but keeps the entries
        offer_percent = 0;
        pop_period = 0;
        repeat (20) @(posedge clk);
        @(posedge clk);
        replay_start <= 1'b1;
        @(posedge clk);
        replay_start <= 1'b0;
        repeat (3) @(posedge clk);
        offer_percent = 40;
        pop_period = 3;
        repeat (6000) @(posedge clk);
        offer_percent = 0;
        pop_period = 1;
        repeat (4000) @(posedge clk);
        if (div_count != 0 || busy)
            fail("log not drained");

        $display("accepted %p, pops %0d, peak %0d", accepted, pops_done, peak);
        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #100000;
        $display("watchdog expired");
        $display("UNIT FAIL");
        $finish;
    end

endmodule
