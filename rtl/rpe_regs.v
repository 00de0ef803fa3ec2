// Register file on the free-running clock. One access at a time arrives from
// the APB bridge and is answered in the next cycle with read data and error.
// A write of CTRL.start while idle runs the start sequence: every clock
// enable is forced for five cycles and replay_start pulses in the third.
module rpe_regs #(
    parameter WINDOW_DEPTH = 1024
) (
    input clk,
    input rst_n,

    input reg_valid,
    input reg_write,
    input [11:2] reg_addr,
    input [31:0] reg_wdata,
    output reg [31:0] reg_rdata,
    output reg reg_error,

    output reg replay_start,
    output reg clock_force,
    output reg [31:0] log_base,
    output reg [31:0] log_words,
    output reg pause,
    output reg div_pop,
    output reg irq_core,

    input [31:0] fetch_count,
    input [15:0] alloc_seq,
    input [15:0] base_seq,
    input fetch_done,
    input log_error,
    input fetch_error,
    input fetch_busy,
    input sb_busy,
    input [3:0] port_busy,
    input [127:0] issued_count,
    input [127:0] done_count,
    input [63:0] div_head,
    input div_head_valid,
    input [8:0] div_count,
    input [15:0] div_lost,
    input div_overflow,
    input port_mismatch
);

    localparam [9:0] ADDR_CONFIG = 10'h000;
    localparam [9:0] ADDR_CTRL = 10'h001;
    localparam [9:0] ADDR_STATUS = 10'h002;
    localparam [9:0] ADDR_IRQ_ENABLE = 10'h003;
    localparam [9:0] ADDR_LOG_BASE = 10'h004;
    localparam [9:0] ADDR_LOG_WORDS = 10'h005;
    localparam [9:0] ADDR_FETCH_COUNT = 10'h006;
    localparam [9:0] ADDR_SEQUENCE = 10'h007;
    localparam [9:0] ADDR_DIV_STATUS = 10'h008;
    localparam [9:0] ADDR_DIV_LOW = 10'h009;
    localparam [9:0] ADDR_DIV_HIGH = 10'h00a;
    localparam [9:0] ADDR_PORT_ISSUED0 = 10'h00c;
    localparam [9:0] ADDR_PORT_DONE0 = 10'h010;

    localparam [15:0] CONFIG_DEPTH = WINDOW_DEPTH;

    reg status_busy;
    reg [5:1] status_sticky;
    reg [5:1] irq_enable;
    reg clock_force_bit;
    reg [2:0] start_count;
    reg engine_idle;
    reg log_error_seen;
    reg fetch_error_seen;
    reg div_overflow_seen;
    reg div_low_read;

    wire [9:0] word = reg_addr;
    wire write_access = reg_valid & reg_write;
    wire read_access = reg_valid & ~reg_write;
    wire ctrl_write = write_access & (word == ADDR_CTRL);
    wire start_request = ctrl_write & reg_wdata[0] & ~status_busy;
    wire [2:0] start_count_next = start_request ? 3'd5 : start_count - {2'b0, start_count != 3'd0};
    wire replay_end = status_busy & (start_count == 3'd0) & engine_idle;
    wire clock_force_next = ctrl_write ? reg_wdata[2] : clock_force_bit;

    // Access decode
    reg mapped;
    reg [31:0] read_value;

    always @(*) begin
        mapped = 1'b1;
        read_value = 32'h0;
        case (word)
            ADDR_CONFIG: read_value = {11'h0, 5'd16, CONFIG_DEPTH};
            ADDR_CTRL: read_value = {29'h0, clock_force_bit, pause, 1'b0};
            ADDR_STATUS: read_value = {26'h0, status_sticky, status_busy};
            ADDR_IRQ_ENABLE: read_value = {26'h0, irq_enable, 1'b0};
            ADDR_LOG_BASE: read_value = {log_base[31:5], 5'h0};
            ADDR_LOG_WORDS: read_value = log_words;
            ADDR_FETCH_COUNT: read_value = fetch_count;
            ADDR_SEQUENCE: read_value = {alloc_seq, base_seq};
            ADDR_DIV_STATUS: read_value = {div_lost, 7'h0, div_count};
            ADDR_DIV_LOW: read_value = div_head_valid ? div_head[31:0] : 32'h0;
            ADDR_DIV_HIGH: read_value = div_low_read ? div_head[63:32] : 32'h0;
            ADDR_PORT_ISSUED0: read_value = issued_count[31:0];
            ADDR_PORT_ISSUED0 + 10'd1: read_value = issued_count[63:32];
            ADDR_PORT_ISSUED0 + 10'd2: read_value = issued_count[95:64];
            ADDR_PORT_ISSUED0 + 10'd3: read_value = issued_count[127:96];
            ADDR_PORT_DONE0: read_value = done_count[31:0];
            ADDR_PORT_DONE0 + 10'd1: read_value = done_count[63:32];
            ADDR_PORT_DONE0 + 10'd2: read_value = done_count[95:64];
            ADDR_PORT_DONE0 + 10'd3: read_value = done_count[127:96];
            default: mapped = 1'b0;
        endcase
    end

    // Read data and error are written only with reg_valid and take no reset,
    // so they stay as served while the bridge's pclk side completes a read,
    // even through a core reset.
    always @(posedge clk) begin
        if (reg_valid) begin
            reg_rdata <= (mapped & ~reg_write) ? read_value : 32'h0;
            reg_error <= ~mapped;
        end
    end

    // Writable registers
    always @(posedge clk) begin
        if (!rst_n) begin
            pause <= 1'b0;
            clock_force_bit <= 1'b0;
            irq_enable <= 5'h0;
            log_base <= 32'h0;
            log_words <= 32'h0;
        end else if (write_access) begin
            if (ctrl_write) begin
                pause <= reg_wdata[1];
                clock_force_bit <= reg_wdata[2];
            end
            if (word == ADDR_IRQ_ENABLE)
                irq_enable <= reg_wdata[5:1];
            if (word == ADDR_LOG_BASE)
                log_base <= {reg_wdata[31:5], 5'h0};
            if (word == ADDR_LOG_WORDS)
                log_words <= reg_wdata;
        end
    end

    // Start sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            start_count <= 3'd0;
            replay_start <= 1'b0;
            clock_force <= 1'b0;
        end else begin
            start_count <= start_count_next;
            replay_start <= start_count_next == 3'd3;
            clock_force <= (start_count_next != 3'd0) | clock_force_next;
        end
    end

    // Replay state and sticky status
    always @(posedge clk) begin
        if (!rst_n) begin
            engine_idle <= 1'b0;
            status_busy <= 1'b0;
            status_sticky <= 5'h0;
            log_error_seen <= 1'b0;
            fetch_error_seen <= 1'b0;
            div_overflow_seen <= 1'b0;
            irq_core <= 1'b0;
            div_pop <= 1'b0;
            div_low_read <= 1'b0;
        end else begin
            engine_idle <= fetch_done & ~fetch_busy & ~sb_busy & ~(|port_busy);
            log_error_seen <= log_error;
            fetch_error_seen <= fetch_error;
            // A drop at the start edge keeps div_overflow high across the start, so the
            // old level is forgotten there and the new replay's first loss still rises.
            div_overflow_seen <= div_overflow & ~replay_start;

            if (start_request)
                status_busy <= 1'b1;
            else if (replay_end)
                status_busy <= 1'b0;

            // Set wins over a clear in the same cycle
            status_sticky <= (status_sticky & ~((write_access & (word == ADDR_STATUS)) ? reg_wdata[5:1] : 5'h0))
                | {port_mismatch, div_overflow & ~div_overflow_seen, fetch_error & ~fetch_error_seen,
                   log_error & ~log_error_seen, replay_end};

            irq_core <= |(status_sticky & irq_enable);
            // DIV_HIGH removes only the entry whose low half DIV_LOW returned, so
            // an entry that arrives between the two reads of an empty log is kept.
            div_pop <= read_access & (word == ADDR_DIV_HIGH) & div_low_read;
            if (read_access & (word == ADDR_DIV_LOW))
                div_low_read <= div_head_valid;
            else if (read_access & (word == ADDR_DIV_HIGH))
                div_low_read <= 1'b0;
        end
    end

endmodule
