// Shared types, log image and helpers of the samburu_rpe testbench

package rpe_tb_pkg;

    localparam int PORTS = 4;
    localparam int LOG_CAPACITY = 1 << 18;
    localparam int MAX_OUTSTANDING = 16;

    // Latest edge at which a held record's AxVALID is sampled, counted from the edge that samples the
    // completion of its dependency, or the tick that its delta needs
    localparam int RELEASE_EDGE = 4;
    localparam int TICK_EDGE = 3;

    // Register offsets
    localparam logic [11:0] REG_CONFIG = 12'h000;
    localparam logic [11:0] REG_CTRL = 12'h004;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
    localparam logic [11:0] REG_LOG_BASE = 12'h010;
    localparam logic [11:0] REG_LOG_WORDS = 12'h014;
    localparam logic [11:0] REG_FETCH_COUNT = 12'h018;
    localparam logic [11:0] REG_SEQUENCE = 12'h01C;
    localparam logic [11:0] REG_DIV_STATUS = 12'h020;
    localparam logic [11:0] REG_DIV_LOW = 12'h024;
    localparam logic [11:0] REG_DIV_HIGH = 12'h028;
    localparam logic [11:0] REG_PORT_ISSUED = 12'h030;
    localparam logic [11:0] REG_PORT_DONE = 12'h040;

    // Entry kinds
    localparam logic [1:0] KIND_NULL = 2'd0;
    localparam logic [1:0] KIND_RECORD = 2'd1;
    localparam logic [1:0] KIND_BEAT = 2'd2;
    localparam logic [1:0] KIND_RESERVED = 2'd3;

    // Divergence causes
    localparam logic [2:0] CAUSE_READ_DATA = 3'd0;
    localparam logic [2:0] CAUSE_READ_RESP = 3'd1;
    localparam logic [2:0] CAUSE_WRITE_RESP = 3'd2;
    localparam logic [2:0] CAUSE_RLAST = 3'd3;
    localparam logic [2:0] CAUSE_UNEXPECTED_ID = 3'd4;
    localparam logic [2:0] CAUSE_BAD_DEPENDENCY = 3'd5;
    localparam logic [2:0] CAUSE_BAD_ENTRY = 3'd6;
    localparam logic [2:0] CAUSE_LOG_ERROR = 3'd7;

    // STATUS bits
    localparam int STATUS_BUSY = 0;
    localparam int STATUS_DONE = 1;
    localparam int STATUS_LOG_ERROR = 2;
    localparam int STATUS_FETCH_ERROR = 3;
    localparam int STATUS_DIV_OVERFLOW = 4;
    localparam int STATUS_MISMATCH = 5;

    // The log in memory, written by the generator and served by the log port model
    logic [255:0] log_image [LOG_CAPACITY];

    int error_count = 0;

    function automatic void report_error(string message);
        error_count++;
        $display("[%t] ERROR %s", $realtime, message);
    endfunction

    // Behaviour of one AXI target model
    typedef struct packed {
        int awready_pct;
        int wready_pct;
        int arready_pct;
        int bvalid_pct;
        int rvalid_pct;
        int b_latency_min;
        int b_latency_max;
        int r_latency_min;
        int r_latency_max;
        int reorder;
        int hold_until;
        int hold_timeout;
        int data_error_pm;
        int rresp_error_pm;
        int bresp_error_pm;
        int rlast_error_pm;
        int unexpected_pm;
        int interleave_pct;
        int stray_read_pm;
        logic [31:0] final_address;
        int final_hold;
    } target_config_t;

    // The last beat of the transaction at final_address is held, then sent with one fault
    localparam int FINAL_NONE = 0;
    localparam int FINAL_HOLD = 1;
    localparam int FINAL_RELEASE = 2;

    localparam int REORDER_IN_ORDER = 0;
    localparam int REORDER_RANDOM = 1;
    localparam int REORDER_NEWEST = 2;

    function automatic target_config_t target_config_keep_up();
        target_config_t config_value;
        config_value = '0;
        config_value.awready_pct = 100;
        config_value.wready_pct = 100;
        config_value.arready_pct = 100;
        config_value.bvalid_pct = 100;
        config_value.rvalid_pct = 100;
        config_value.b_latency_min = 1;
        config_value.b_latency_max = 4;
        config_value.r_latency_min = 2;
        config_value.r_latency_max = 6;
        config_value.reorder = REORDER_IN_ORDER;
        return config_value;
    endfunction

    // Read data that a target returns for a 16-byte word it has never written
    function automatic logic [127:0] target_pattern(int port, logic [31:0] address);
        logic [31:0] word_address;
        logic [31:0] mixed;
        word_address = {address[31:4], 4'b0};
        mixed = (word_address ^ 32'h9E37_79B9) * 32'h0101_0193 + 32'(port) * 32'h1F35_A7C1;
        return {mixed, ~word_address, word_address ^ {mixed[15:0], mixed[31:16]}, mixed + 32'h5A5A_0F0F};
    endfunction

    // Response code that a target gives for an address
    function automatic logic [1:0] target_response(logic [31:0] address);
        return (address[27:24] == 4'hE) ? 2'b10 : 2'b00;
    endfunction

    // Address of one beat of an AXI4 burst
    function automatic logic [31:0] beat_address(logic [31:0] address, logic [7:0] len, logic [2:0] size,
                                                 logic [1:0] burst, int beat);
        logic [31:0] bytes;
        logic [31:0] aligned;
        logic [31:0] wrap_bytes;
        logic [31:0] wrap_base;
        logic [31:0] result;
        bytes = 32'd1 << size;
        aligned = address & ~(bytes - 1);
        case (burst)
            2'b00: result = address;
            2'b10: begin
                wrap_bytes = bytes * (32'(len) + 1);
                wrap_base = address & ~(wrap_bytes - 1);
                result = wrap_base + ((aligned - wrap_base + 32'(beat) * bytes) % wrap_bytes);
            end
            default: result = (beat == 0) ? address : aligned + 32'(beat) * bytes;
        endcase
        return result;
    endfunction

    function automatic logic [63:0] divergence_entry(logic [15:0] seq, int port, logic [2:0] cause, int beat,
                                                     logic [15:0] detail, logic [7:0] got_byte,
                                                     logic [7:0] exp_byte);
        return {exp_byte, got_byte, detail, 3'b000, 8'(beat), cause, 2'(port), seq};
    endfunction

    // Fields of a cause 4 entry that the interface defines: seq, port, cause, beat, reserved and the ID
    localparam logic [63:0] UNEXPECTED_ID_FIELDS = 64'h0000_000F_FFFF_FFFF;

    function automatic string divergence_text(logic [63:0] entry);
        return $sformatf("{seq %0d port %0d cause %0d beat %0d detail %04h got %02h exp %02h}",
                         entry[15:0], entry[17:16], entry[20:18], entry[28:21], entry[47:32],
                         entry[55:48], entry[63:56]);
    endfunction

    // Record entry of the log
    function automatic logic [255:0] record_entry(int port, bit write, logic [3:0] id, logic [31:0] address,
                                                  logic [7:0] len, logic [2:0] size, logic [1:0] burst,
                                                  logic lock, logic [3:0] cache, logic [2:0] prot,
                                                  logic [3:0] qos, logic [15:0] delta, bit dep_valid,
                                                  logic [15:0] dep_seq);
        logic [255:0] entry;
        entry = '0;
        entry[255:254] = KIND_RECORD;
        entry[253:252] = 2'(port);
        entry[31:0] = address;
        entry[35:32] = id;
        entry[43:36] = len;
        entry[46:44] = size;
        entry[48:47] = burst;
        entry[49] = lock;
        entry[53:50] = cache;
        entry[56:54] = prot;
        entry[60:57] = qos;
        entry[61] = write;
        entry[62] = dep_valid;
        entry[79:64] = delta;
        entry[95:80] = dep_seq;
        return entry;
    endfunction

    function automatic logic [255:0] beat_entry(int port, logic [127:0] data, logic [15:0] strobe,
                                                logic [1:0] resp, logic last);
        logic [255:0] entry;
        entry = '0;
        entry[255:254] = KIND_BEAT;
        entry[253:252] = 2'(port);
        entry[127:0] = data;
        entry[143:128] = strobe;
        entry[145:144] = resp;
        entry[146] = last;
        return entry;
    endfunction

endpackage
