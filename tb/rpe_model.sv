// Reference model of samburu_rpe: predicts and checks every port transfer

module rpe_model
    import rpe_tb_pkg::*;
(
    input logic core_clk,
    input logic core_rst_n,
    input logic tick_en,

    input logic log_arvalid,
    input logic log_arready,
    input logic [31:0] log_araddr,
    input logic [7:0] log_arlen,
    input logic log_rvalid,
    input logic log_rready,
    input logic log_rlast,

    input logic [3:0] awvalid,
    input logic [3:0] awready,
    input logic [3:0][3:0] awid,
    input logic [3:0][31:0] awaddr,
    input logic [3:0][7:0] awlen,
    input logic [3:0][2:0] awsize,
    input logic [3:0][1:0] awburst,
    input logic [3:0] awlock,
    input logic [3:0][3:0] awcache,
    input logic [3:0][2:0] awprot,
    input logic [3:0][3:0] awqos,
    input logic [3:0] wvalid,
    input logic [3:0] wready,
    input logic [3:0][127:0] wdata,
    input logic [3:0][15:0] wstrb,
    input logic [3:0] wlast,
    input logic [3:0] bvalid,
    input logic [3:0] bready,
    input logic [3:0][3:0] bid,
    input logic [3:0][1:0] bresp,
    input logic [3:0] arvalid,
    input logic [3:0] arready,
    input logic [3:0][3:0] arid,
    input logic [3:0][31:0] araddr,
    input logic [3:0][7:0] arlen,
    input logic [3:0][2:0] arsize,
    input logic [3:0][1:0] arburst,
    input logic [3:0] arlock,
    input logic [3:0][3:0] arcache,
    input logic [3:0][2:0] arprot,
    input logic [3:0][3:0] arqos,
    input logic [3:0] rvalid,
    input logic [3:0] rready,
    input logic [3:0][3:0] rid,
    input logic [3:0][127:0] rdata,
    input logic [3:0][1:0] rresp,
    input logic [3:0] rlast
);

    localparam int LOG_BURSTS = 8;
    localparam int LOG_MARGIN = 8;

    // A record is taken as eligible once this many later entries were taken and this many
    // edges have passed, because the fetch pipeline may still hold it on a full queue.
    localparam int SETTLE_ENTRIES = 8;
    localparam int SETTLE_EDGES = 16;

    typedef struct {
        int port;
        bit write;
        logic [15:0] seq;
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
        int entry;
        longint taken_edge;
        longint valid_edge;
        longint issue_edge;
        longint done_edge;
        int beats_done;
        int beats_sent;
        longint allowed_edge;
        bit issued;
        bit done;
    } model_record_t;

    typedef struct {
        logic [63:0] value;
        logic [63:0] mask;
        bit matched;
    } expected_entry_t;

    typedef struct {
        int port;
        int record;
        longint deadline;
    } release_check_t;

    // Replay state
    model_record_t records [];
    int record_count;
    int entry_record [];
    longint entry_edge [];
    int log_words;
    int window_depth = 1024;
    bit active = 0;
    longint edge_count = 0;
    int entries_taken;
    int records_taken;
    int oldest_incomplete;
    int completed_records;
    bit expect_log_error;
    bit port_mismatch;

    int port_records [PORTS][$];
    int port_writes [PORTS][$];
    int next_issue [PORTS];
    int issued [PORTS];
    int completed [PORTS];
    int tick_count [PORTS];
    longint tick_reached_edge [PORTS];
    longint last_handshake_edge [PORTS];
    longint room_edge [PORTS];
    int outstanding_writes [PORTS][$];
    int outstanding_reads [PORTS][$];
    bit aw_active [PORTS];
    bit ar_active [PORTS];
    logic [63:0] aw_payload [PORTS];
    logic [63:0] ar_payload [PORTS];
    int w_write [PORTS];
    int w_beat [PORTS];
    bit w_active [PORTS];
    logic [144:0] w_payload [PORTS];

    // Log port state
    logic [31:0] log_next_address;
    int log_words_requested;
    int log_bursts_open;
    bit log_ar_active;
    logic [39:0] log_ar_payload;
    bit pause_requested;
    longint pause_edge;

    // Divergence log
    expected_entry_t divergence [$];
    int divergence_replay_first;
    int cause_count [8];
    int drained;

    release_check_t release_checks [$];
    int releases_checked;
    int peak_outstanding [PORTS];

    // Edges allowed between the last condition of a record being met and its AxVALID, 0 for no limit
    int late_limit = 0;

    // Set by runs whose targets send responses while no replay runs
    bit idle_responses = 0;

    // Replay control

    task automatic core_reset();
        active = 0;
        divergence.delete();
        divergence_replay_first = 0;
        drained = 0;
        release_checks.delete();
        log_ar_active = 0;
        log_bursts_open = 0;
        pause_requested = 0;
        for (int p = 0; p < PORTS; p++) begin
            outstanding_writes[p].delete();
            outstanding_reads[p].delete();
            aw_active[p] = 0;
            ar_active[p] = 0;
            w_active[p] = 0;
        end
    endtask

    function automatic void expect_divergence(logic [63:0] value, logic [63:0] mask);
        expected_entry_t item;
        item.value = value & mask;
        item.mask = mask;
        item.matched = 0;
        cause_count[value[20:18]]++;
        divergence.push_back(item);
    endfunction

    // Parse the log as the engine does and arm every check for a new replay
    task automatic start_replay(logic [31:0] base, int words, int depth);
        int index;
        int n;
        logic [255:0] entry;
        logic [1:0] kind;
        int port;
        int distance;
        int beats;
        logic [15:0] dep_seq;

        log_words = words;
        window_depth = depth;
        records = new[words / 2 + 1];
        entry_record = new[words];
        entry_edge = new[words];
        record_count = 0;
        expect_log_error = 0;
        port_mismatch = 0;
        divergence_replay_first = divergence.size();
        for (int cause = 0; cause < 8; cause++) cause_count[cause] = 0;
        for (int p = 0; p < PORTS; p++) begin
            port_records[p].delete();
            port_writes[p].delete();
            outstanding_writes[p].delete();
            outstanding_reads[p].delete();
            next_issue[p] = 0;
            issued[p] = 0;
            completed[p] = 0;
            tick_count[p] = 0;
            aw_active[p] = 0;
            ar_active[p] = 0;
            w_active[p] = 0;
            w_write[p] = 0;
            w_beat[p] = 0;
            peak_outstanding[p] = 0;
        end
        for (int i = 0; i < words; i++) entry_record[i] = -1;

        index = 0;
        while (index < words) begin
            entry = log_image[index];
            kind = entry[255:254];
            if (kind != KIND_RECORD) begin
                if (kind != KIND_NULL) begin
                    // Port of an entry between records is not fixed by the interface
                    expect_divergence(divergence_entry(16'(record_count), 0, CAUSE_BAD_ENTRY, 0,
                                                       {12'b0, entry[253:252], kind}, 8'h00, 8'h00),
                                      ~64'h0003_0000);
                    expect_log_error = 1;
                end
                index++;
                continue;
            end

            n = record_count;
            port = int'(entry[253:252]);
            records[n].port = port;
            records[n].seq = 16'(n);
            records[n].address = entry[31:0];
            records[n].id = entry[35:32];
            records[n].len = entry[43:36];
            records[n].size = entry[46:44];
            records[n].burst = entry[48:47];
            records[n].lock = entry[49];
            records[n].cache = entry[53:50];
            records[n].prot = entry[56:54];
            records[n].qos = entry[60:57];
            records[n].write = entry[61];
            records[n].delta = int'(entry[79:64]);
            records[n].entry = index;
            records[n].taken_edge = -1;
            records[n].valid_edge = -1;
            records[n].issue_edge = -1;
            records[n].done_edge = -1;
            records[n].beats_done = 0;
            records[n].beats_sent = 0;
            records[n].issued = 0;
            records[n].done = 0;
            records[n].dependency = -1;

            if (entry[62]) begin
                dep_seq = entry[95:80];
                distance = int'(16'(16'(n) - dep_seq));
                if (distance == 0 || distance >= 32768) begin
                    expect_divergence(divergence_entry(16'(n), port, CAUSE_BAD_DEPENDENCY, 0, 16'h0, 8'h00, 8'h00),
                                      ~64'h0);
                    expect_log_error = 1;
                end else if (distance <= n) begin
                    records[n].dependency = n - distance;
                end
            end

            beats = int'(records[n].len) + 1;
            if (index + beats >= words)
                report_error($sformatf("model: record %0d at entry %0d is cut by LOG_WORDS", n, index));

            for (int beat = 0; beat < beats; beat++) begin
                if (index + 1 + beat < words) begin
                    entry = log_image[index + 1 + beat];
                    if (entry[255:254] != KIND_BEAT || int'(entry[253:252]) != port) begin
                        expect_divergence(divergence_entry(16'(n), port, CAUSE_BAD_ENTRY, beat,
                                                           {12'b0, entry[253:252], entry[255:254]}, 8'h00, 8'h00),
                                          ~64'h0);
                        expect_log_error = 1;
                    end
                end
            end
            if (index + beats < words)
                entry_record[index + beats] = n;

            port_records[port].push_back(n);
            if (records[n].write)
                port_writes[port].push_back(n);
            record_count++;
            index += beats + 1;
        end

        entries_taken = 0;
        records_taken = 0;
        oldest_incomplete = 0;
        completed_records = 0;
        log_next_address = base;
        log_words_requested = 0;
        log_bursts_open = 0;
        log_ar_active = 0;
        pause_requested = 0;
        release_checks.delete();
        releases_checked = 0;
        for (int p = 0; p < PORTS; p++) begin
            last_handshake_edge[p] = edge_count;
            room_edge[p] = -1;
            tick_reached_edge[p] = -1;
            update_tick_reached(p);
        end
        active = 1;
    endtask

    function automatic void set_pause(bit value);
        pause_requested = value;
        pause_edge = edge_count;
    endfunction

    function automatic void finish_replay();
        active = 0;
    endfunction

    // Queries for the register checks

    function automatic int records_total();
        return record_count;
    endfunction

    function automatic int records_completed();
        return completed_records;
    endfunction

    function automatic bit all_complete();
        return active && completed_records == record_count && entries_taken == log_words;
    endfunction

    function automatic int port_issued(int port);
        return issued[port];
    endfunction

    function automatic int port_completed(int port);
        return completed[port];
    endfunction

    function automatic longint record_edge(int n, int which);
        case (which)
            0: return records[n].taken_edge;
            1: return records[n].valid_edge;
            2: return records[n].issue_edge;
            3: return records[n].done_edge;
            default: return records[n].allowed_edge;
        endcase
    endfunction

    function automatic int write_beat_index(int port);
        return w_beat[port];
    endfunction

    function automatic int outstanding(int port);
        return outstanding_writes[port].size() + outstanding_reads[port].size();
    endfunction

    function automatic int fetched_entries();
        return entries_taken;
    endfunction

    function automatic bit log_error_expected();
        return expect_log_error;
    endfunction

    function automatic bit mismatch_seen();
        return port_mismatch;
    endfunction

    function automatic int divergence_expected_count();
        return divergence.size();
    endfunction

    function automatic int divergence_unmatched();
        int count;
        count = 0;
        foreach (divergence[i])
            if (!divergence[i].matched) count++;
        return count;
    endfunction

    function automatic int divergence_replay_count();
        return divergence.size() - divergence_replay_first;
    endfunction

    // Every entry read from DIV_LOW and DIV_HIGH must be one predicted mismatch, taken once
    function automatic bit divergence_read(logic [63:0] value);
        foreach (divergence[i]) begin
            if (!divergence[i].matched && (value & divergence[i].mask) == divergence[i].value) begin
                divergence[i].matched = 1;
                drained++;
                return 1;
            end
        end
        report_error($sformatf("model: divergence entry %016h %s was not predicted", value, divergence_text(value)));
        return 0;
    endfunction

    // The first stored entries must be exactly the first mismatches of the replay
    function automatic void check_first_stored(int count);
        for (int i = divergence_replay_first; i < divergence.size(); i++) begin
            if ((i - divergence_replay_first < count) != divergence[i].matched)
                report_error($sformatf("model: mismatch %0d of the replay %s was %s", i - divergence_replay_first,
                                       divergence_text(divergence[i].value),
                                       divergence[i].matched ? "stored though the log was full" : "not stored"));
        end
    endfunction

    function automatic void report_unmatched(int limit);
        int shown;
        shown = 0;
        foreach (divergence[i]) begin
            if (!divergence[i].matched && shown < limit) begin
                $display("  predicted and not read: %016h %s", divergence[i].value, divergence_text(divergence[i].value));
                shown++;
            end
        end
    endfunction

    function automatic string summary();
        return $sformatf("%0d records, %0d entries, mismatches by cause %0d %0d %0d %0d %0d %0d %0d, %0d releases checked, peak outstanding %0d %0d %0d %0d",
                         record_count, log_words, cause_count[0], cause_count[1], cause_count[2], cause_count[3],
                         cause_count[4], cause_count[5], cause_count[6], releases_checked, peak_outstanding[0],
                         peak_outstanding[1], peak_outstanding[2], peak_outstanding[3]);
    endfunction

    function automatic void forget_unmatched();
        foreach (divergence[i]) divergence[i].matched = 1;
    endfunction

    // Checks on every edge

    function automatic void update_tick_reached(int port);
        int n;
        tick_reached_edge[port] = -1;
        if (next_issue[port] < port_records[port].size()) begin
            n = port_records[port][next_issue[port]];
            if (tick_count[port] >= records[n].delta)
                tick_reached_edge[port] = edge_count;
        end
    endfunction

    function automatic string record_text(int n);
        return $sformatf("record %0d (seq %0d, port %0d, %s id %0d addr %08h len %0d)", n, records[n].seq,
                         records[n].port, records[n].write ? "write" : "read", records[n].id, records[n].address,
                         records[n].len);
    endfunction

    // First edge on which a record's AxVALID is sampled high
    function automatic void check_address_valid(int port, bit write, logic [3:0] id, logic [31:0] address,
                                                logic [7:0] len, logic [2:0] size, logic [1:0] burst, logic lock,
                                                logic [3:0] cache, logic [2:0] prot, logic [3:0] qos);
        int n;
        int dep;
        string channel;
        channel = write ? "AW" : "AR";
        if (!active || next_issue[port] >= port_records[port].size()) begin
            report_error($sformatf("model: port %0d %sVALID with no record left to issue (addr %08h)", port, channel,
                                   address));
            return;
        end
        n = port_records[port][next_issue[port]];
        if (records[n].write != write) begin
            report_error($sformatf("model: port %0d %sVALID out of log order, next is %s", port, channel,
                                   record_text(n)));
            return;
        end
        if (id !== records[n].id || address !== records[n].address || len !== records[n].len ||
            size !== records[n].size || burst !== records[n].burst || lock !== records[n].lock ||
            cache !== records[n].cache || prot !== records[n].prot || qos !== records[n].qos)
            report_error($sformatf("model: port %0d %s fields id %0h addr %08h len %0d size %0d burst %0d lock %0d cache %0h prot %0h qos %0h differ from %s (size %0d burst %0d lock %0d cache %0h prot %0h qos %0h)",
                                   port, channel, id, address, len, size, burst, lock, cache, prot, qos,
                                   record_text(n), records[n].size, records[n].burst, records[n].lock,
                                   records[n].cache, records[n].prot, records[n].qos));
        if (tick_count[port] < records[n].delta)
            report_error($sformatf("model: %s raised after %0d ticks, delta is %0d", record_text(n),
                                   tick_count[port], records[n].delta));
        dep = records[n].dependency;
        if (dep >= 0 && !(records[dep].done && records[dep].done_edge < edge_count))
            report_error($sformatf("model: %s raised before its dependency %s completed", record_text(n),
                                   record_text(dep)));
        if (records[n].taken_edge < 0 || records[n].taken_edge >= edge_count)
            report_error($sformatf("model: %s raised before its last entry was read from the log", record_text(n)));

        // Last of the conditions the pins can show
        records[n].allowed_edge = records[n].taken_edge;
        if (last_handshake_edge[port] > records[n].allowed_edge) records[n].allowed_edge = last_handshake_edge[port];
        if (tick_reached_edge[port] > records[n].allowed_edge) records[n].allowed_edge = tick_reached_edge[port];
        if (dep >= 0 && records[dep].done_edge > records[n].allowed_edge) records[n].allowed_edge = records[dep].done_edge;
        if (room_edge[port] > records[n].allowed_edge) records[n].allowed_edge = room_edge[port];
        if (late_limit > 0 && edge_count - records[n].allowed_edge > late_limit)
            report_error($sformatf("model: %s raised %0d edges after it could issue (limit %0d)", record_text(n),
                                   edge_count - records[n].allowed_edge, late_limit));
        records[n].valid_edge = edge_count;
    endfunction

    function automatic void address_handshake(int port, bit write);
        int n;
        if (!active || next_issue[port] >= port_records[port].size()) return;
        n = port_records[port][next_issue[port]];
        if (records[n].write != write) return;
        if (outstanding_writes[port].size() + outstanding_reads[port].size() >= MAX_OUTSTANDING)
            report_error($sformatf("model: port %0d issues %s with %0d transactions outstanding", port,
                                   record_text(n), MAX_OUTSTANDING));
        records[n].issued = 1;
        records[n].issue_edge = edge_count;
        if (write) outstanding_writes[port].push_back(n);
        else outstanding_reads[port].push_back(n);
        if (outstanding_writes[port].size() + outstanding_reads[port].size() > peak_outstanding[port])
            peak_outstanding[port] = outstanding_writes[port].size() + outstanding_reads[port].size();
        issued[port]++;
        next_issue[port]++;
        tick_count[port] = 0;
        last_handshake_edge[port] = edge_count;
        update_tick_reached(port);
    endfunction

    function automatic void write_beat(int port, logic [127:0] data, logic [15:0] strobe, logic last);
        int n;
        logic [255:0] entry;
        if (!active || w_write[port] >= port_writes[port].size()) begin
            report_error($sformatf("model: port %0d W beat with no write left", port));
            return;
        end
        n = port_writes[port][w_write[port]];
        if (records[n].valid_edge < 0)
            report_error($sformatf("model: port %0d W beat %0d of %s before its AWVALID", port, w_beat[port],
                                   record_text(n)));
        entry = log_image[records[n].entry + 1 + w_beat[port]];
        if (data !== entry[127:0] || strobe !== entry[143:128] || last !== (w_beat[port] == int'(records[n].len)))
            report_error($sformatf("model: port %0d W beat %0d of %s: data %032h strb %04h last %0d, expected %032h strb %04h last %0d",
                                   port, w_beat[port], record_text(n), data, strobe, last, entry[127:0],
                                   entry[143:128], w_beat[port] == int'(records[n].len)));
    endfunction

    function automatic void write_beat_done(int port);
        int n;
        if (!active || w_write[port] >= port_writes[port].size()) return;
        n = port_writes[port][w_write[port]];
        records[n].beats_sent++;
        if (w_beat[port] == int'(records[n].len)) begin
            w_write[port]++;
            w_beat[port] = 0;
        end else begin
            w_beat[port]++;
        end
    endfunction

    // A completion may release records at the head of any port
    function automatic void completion(int n, int snapshot [PORTS]);
        int next;
        int settled;
        records[n].done = 1;
        records[n].done_edge = edge_count;
        if (snapshot[records[n].port] >= MAX_OUTSTANDING) room_edge[records[n].port] = edge_count;
        completed[records[n].port]++;
        completed_records++;
        while (oldest_incomplete < record_count && records[oldest_incomplete].done) oldest_incomplete++;
        for (int p = 0; p < PORTS; p++) begin
            if (next_issue[p] >= port_records[p].size()) continue;
            next = port_records[p][next_issue[p]];
            if (records[next].dependency != n || records[next].valid_edge >= 0) continue;
            settled = records[next].entry + int'(records[next].len) + 1 + SETTLE_ENTRIES;
            if (settled >= entries_taken || entry_edge[settled] > edge_count - SETTLE_EDGES) continue;
            if (last_handshake_edge[p] > edge_count - SETTLE_EDGES) continue;
            if (tick_reached_edge[p] < 0 || tick_reached_edge[p] > edge_count - SETTLE_EDGES) continue;
            if (snapshot[p] >= MAX_OUTSTANDING) continue;
            release_checks.push_back('{port: p, record: next, deadline: edge_count + RELEASE_EDGE});
        end
    endfunction

    function automatic int find_outstanding(int port, bit write, logic [3:0] id);
        if (write) begin
            foreach (outstanding_writes[port][i])
                if (records[outstanding_writes[port][i]].id == id) return i;
        end else begin
            foreach (outstanding_reads[port][i])
                if (records[outstanding_reads[port][i]].id == id) return i;
        end
        return -1;
    endfunction

    // A response beat with the engine idle has no transaction to meet
    function automatic void idle_response(int port, logic [3:0] id);
        expect_divergence(divergence_entry(16'h0, port, CAUSE_UNEXPECTED_ID, 0, {12'b0, id}, 8'h00, 8'h00),
                          UNEXPECTED_ID_FIELDS);
        port_mismatch = 1;
    endfunction

    function automatic void write_response(int port, logic [3:0] id, logic [1:0] resp, int snapshot [PORTS]);
        int slot;
        int n;
        logic [255:0] entry;
        slot = find_outstanding(port, 1, id);
        if (slot < 0) begin
            expect_divergence(divergence_entry(16'h0, port, CAUSE_UNEXPECTED_ID, 0, {12'b0, id}, 8'h00, 8'h00), ~64'h0);
            port_mismatch = 1;
            return;
        end
        n = outstanding_writes[port][slot];
        outstanding_writes[port].delete(slot);
        if (records[n].beats_sent != int'(records[n].len) + 1)
            report_error($sformatf("model: B of %s taken before its last W beat", record_text(n)));
        entry = log_image[records[n].entry + 1 + int'(records[n].len)];
        if (resp != entry[145:144]) begin
            expect_divergence(divergence_entry(records[n].seq, port, CAUSE_WRITE_RESP, 0,
                                               {12'b0, resp, entry[145:144]}, 8'h00, 8'h00), ~64'h0);
            port_mismatch = 1;
        end
        completion(n, snapshot);
    endfunction

    function automatic void read_beat(int port, logic [3:0] id, logic [127:0] data, logic [1:0] resp, logic last,
                                      int snapshot [PORTS]);
        int slot;
        int n;
        int beat;
        logic [255:0] entry;
        logic [15:0] lanes;
        int lowest;
        slot = find_outstanding(port, 0, id);
        if (slot < 0) begin
            expect_divergence(divergence_entry(16'h0, port, CAUSE_UNEXPECTED_ID, 0, {12'b0, id}, 8'h00, 8'h00), ~64'h0);
            port_mismatch = 1;
            return;
        end
        n = outstanding_reads[port][slot];
        beat = records[n].beats_done;
        entry = log_image[records[n].entry + 1 + beat];

        lanes = '0;
        lowest = -1;
        for (int lane = 15; lane >= 0; lane--) begin
            if (entry[128 + lane] && data[8 * lane +: 8] != entry[8 * lane +: 8]) begin
                lanes[lane] = 1'b1;
                lowest = lane;
            end
        end
        if (lowest >= 0) begin
            expect_divergence(divergence_entry(records[n].seq, port, CAUSE_READ_DATA, beat, lanes,
                                               data[8 * lowest +: 8], entry[8 * lowest +: 8]), ~64'h0);
            port_mismatch = 1;
        end
        if (resp != entry[145:144]) begin
            expect_divergence(divergence_entry(records[n].seq, port, CAUSE_READ_RESP, beat,
                                               {12'b0, resp, entry[145:144]}, 8'h00, 8'h00), ~64'h0);
            port_mismatch = 1;
        end
        if (last != entry[146]) begin
            expect_divergence(divergence_entry(records[n].seq, port, CAUSE_RLAST, beat,
                                               {13'b0, last, 1'b0, entry[146]}, 8'h00, 8'h00), ~64'h0);
            port_mismatch = 1;
        end

        records[n].beats_done++;
        if (records[n].beats_done == int'(records[n].len) + 1) begin
            outstanding_reads[port].delete(slot);
            completion(n, snapshot);
        end
    endfunction

    // Valid and ready outputs must be low while the core is in reset
    function automatic void check_reset_quiet(string where);
        if (log_arvalid !== 1'b0 || log_rready !== 1'b0 || awvalid !== 4'b0 || wvalid !== 4'b0 ||
            arvalid !== 4'b0 || bready !== 4'b0 || rready !== 4'b0)
            report_error($sformatf("model: valid or ready output high in core reset (%s): log ar %b r %b, aw %b w %b ar %b b %b r %b",
                                   where, log_arvalid, log_rready, awvalid, wvalid, arvalid, bready, rready));
    endfunction

    always @(negedge core_rst_n) begin
        #0.001;
        check_reset_quiet("at assertion");
    end

    always @(negedge core_clk)
        if (!core_rst_n) check_reset_quiet("falling edge");

    always @(posedge core_clk) begin
        int snapshot [PORTS];
        logic [63:0] payload;
        logic [39:0] log_payload;
        edge_count++;

        if (!core_rst_n) begin
            check_reset_quiet("rising edge");
        end else begin
            for (int p = 0; p < PORTS; p++)
                snapshot[p] = outstanding_writes[p].size() + outstanding_reads[p].size();

            // Log port
            if (log_arvalid) begin
                log_payload = {log_arlen, log_araddr};
                if (!log_ar_active) begin
                    if (!active)
                        report_error($sformatf("model: log ARVALID with no replay running (addr %08h)", log_araddr));
                    if (pause_requested && edge_count > pause_edge)
                        report_error("model: log ARVALID raised while CTRL.pause is set");
                    if (log_araddr[4:0] != 5'b0 || log_arlen > 8'd15 ||
                        int'(log_araddr[8:0]) + (int'(log_arlen) + 1) * 32 > 512)
                        report_error($sformatf("model: log AR addr %08h len %0d breaks the burst rules", log_araddr,
                                               log_arlen));
                    if (log_araddr != log_next_address)
                        report_error($sformatf("model: log AR addr %08h, expected %08h", log_araddr,
                                               log_next_address));
                    if (log_words_requested + int'(log_arlen) + 1 > log_words)
                        report_error($sformatf("model: log AR addr %08h len %0d reads past LOG_WORDS %0d",
                                               log_araddr, log_arlen, log_words));
                    log_ar_active = 1;
                    log_ar_payload = log_payload;
                end else if (log_payload !== log_ar_payload) begin
                    report_error("model: log AR fields changed while ARVALID was high");
                end
                if (log_arready) begin
                    if (log_bursts_open >= LOG_BURSTS)
                        report_error($sformatf("model: log port has more than %0d bursts outstanding", LOG_BURSTS));
                    log_bursts_open++;
                    log_words_requested += int'(log_arlen) + 1;
                    log_next_address = log_araddr + (32'(log_arlen) + 1) * 32;
                    log_ar_active = 0;
                end
            end else if (log_ar_active) begin
                report_error("model: log ARVALID fell before its handshake");
                log_ar_active = 0;
            end
            if (log_rvalid && log_rready) begin
                if (log_rlast) log_bursts_open--;
                if (active && entries_taken < log_words) begin
                    // Fetch may hold a few entries ahead of allocation, so the window gets a small margin
                    if (log_image[entries_taken][255:254] == KIND_RECORD) begin
                        if (records_taken - oldest_incomplete >= window_depth + LOG_MARGIN)
                            report_error($sformatf("model: record %0d read from the log while record %0d is incomplete, beyond the window of %0d",
                                                   records_taken, oldest_incomplete, window_depth));
                        records_taken++;
                    end
                    entry_edge[entries_taken] = edge_count;
                    if (entry_record[entries_taken] >= 0)
                        records[entry_record[entries_taken]].taken_edge = edge_count;
                    entries_taken++;
                end
            end

            // Address channels, then write data, then responses
            for (int p = 0; p < PORTS; p++) begin
                if (awvalid[p] && arvalid[p])
                    report_error($sformatf("model: port %0d has AWVALID and ARVALID high together", p));

                if (awvalid[p]) begin
                    payload = {awid[p], awaddr[p], awlen[p], awsize[p], awburst[p], awlock[p], awcache[p], awprot[p],
                               awqos[p], 3'b0};
                    if (!aw_active[p]) begin
                        check_address_valid(p, 1, awid[p], awaddr[p], awlen[p], awsize[p], awburst[p], awlock[p],
                                            awcache[p], awprot[p], awqos[p]);
                        aw_active[p] = 1;
                        aw_payload[p] = payload;
                    end else if (payload !== aw_payload[p]) begin
                        report_error($sformatf("model: port %0d AW fields changed while AWVALID was high", p));
                    end
                    if (awready[p]) begin
                        address_handshake(p, 1);
                        aw_active[p] = 0;
                    end
                end else if (aw_active[p]) begin
                    report_error($sformatf("model: port %0d AWVALID fell before its handshake", p));
                    aw_active[p] = 0;
                end

                if (arvalid[p]) begin
                    payload = {arid[p], araddr[p], arlen[p], arsize[p], arburst[p], arlock[p], arcache[p], arprot[p],
                               arqos[p], 3'b0};
                    if (!ar_active[p]) begin
                        check_address_valid(p, 0, arid[p], araddr[p], arlen[p], arsize[p], arburst[p], arlock[p],
                                            arcache[p], arprot[p], arqos[p]);
                        ar_active[p] = 1;
                        ar_payload[p] = payload;
                    end else if (payload !== ar_payload[p]) begin
                        report_error($sformatf("model: port %0d AR fields changed while ARVALID was high", p));
                    end
                    if (arready[p]) begin
                        address_handshake(p, 0);
                        ar_active[p] = 0;
                    end
                end else if (ar_active[p]) begin
                    report_error($sformatf("model: port %0d ARVALID fell before its handshake", p));
                    ar_active[p] = 0;
                end

                if (wvalid[p]) begin
                    if (!w_active[p]) begin
                        write_beat(p, wdata[p], wstrb[p], wlast[p]);
                        w_active[p] = 1;
                        w_payload[p] = {wlast[p], wstrb[p], wdata[p]};
                    end else if ({wlast[p], wstrb[p], wdata[p]} !== w_payload[p]) begin
                        report_error($sformatf("model: port %0d W beat changed while WVALID was high", p));
                    end
                    if (wready[p]) begin
                        write_beat_done(p);
                        w_active[p] = 0;
                    end
                end else if (w_active[p]) begin
                    report_error($sformatf("model: port %0d WVALID fell before its handshake", p));
                    w_active[p] = 0;
                end

                if (!(awvalid[p] && awready[p]) && !(arvalid[p] && arready[p]) && tick_en && active) begin
                    if (tick_count[p] < 65535) tick_count[p]++;
                    if (tick_reached_edge[p] < 0 && next_issue[p] < port_records[p].size() &&
                        tick_count[p] >= records[port_records[p][next_issue[p]]].delta)
                        tick_reached_edge[p] = edge_count;
                end
            end

            for (int p = 0; p < PORTS; p++) begin
                if (bvalid[p] && bready[p]) begin
                    if (active) write_response(p, bid[p], bresp[p], snapshot);
                    else if (idle_responses) idle_response(p, bid[p]);
                    else report_error($sformatf("model: port %0d B handshake with no replay running", p));
                end
                if (rvalid[p] && rready[p]) begin
                    if (active) read_beat(p, rid[p], rdata[p], rresp[p], rlast[p], snapshot);
                    else if (idle_responses) idle_response(p, rid[p]);
                    else report_error($sformatf("model: port %0d R handshake with no replay running", p));
                end
            end

            // Release latency
            for (int i = release_checks.size() - 1; i >= 0; i--) begin
                if (records[release_checks[i].record].valid_edge >= 0) begin
                    releases_checked++;
                    release_checks.delete(i);
                end else if (edge_count >= release_checks[i].deadline) begin
                    report_error($sformatf("model: %s not raised within %0d edges of its dependency's completion",
                                           record_text(release_checks[i].record), RELEASE_EDGE + 1));
                    release_checks.delete(i);
                end
            end
        end
    end

endmodule
