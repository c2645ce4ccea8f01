`timescale 1ns/1ps

module tb_trace #(
    parameter integer INIT_WAIT      = 25000,
    parameter integer REFRESH_PERIOD = 875,
    parameter integer T_RCD          = 3,
    parameter integer T_RP           = 3,
    parameter integer T_RAS          = 6,
    parameter integer T_WR           = 2,
    parameter integer T_MRD          = 2,
    parameter integer T_RFC          = 8,
    parameter integer INIT_REFRESHES = 8
);

    localparam int N_TRACE = 5505024;
    localparam int RING    = 65472;

    localparam logic [9:0] COMMAND    = 10'h000;
    localparam logic [9:0] SELECT     = 10'h004;
    localparam logic [9:0] MARKERS    = 10'h008;
    localparam logic [9:0] PRETRIGGER = 10'h00C;
    localparam logic [9:0] STATUS     = 10'h010;
    localparam logic [9:0] LOST       = 10'h014;

    typedef struct {
        int          t;
        int          n;
        logic [39:0] code;
    } record_t;

    typedef struct {
        logic [31:0] s;
        logic [31:0] n;
        logic [39:0] code;
        int          armings;
    } event_t;

    // clocks: sys_clk, its copy for the sdram_clk pin cell, core_clk off nominal
    logic sys_clk = 0;
    logic pin_clk = 0;
    real  pin_phase = 5.0;
    real  pin_delay;
    bit   pin_invert;
    logic core_clk = 0;
    real  core_ppm = 180.0;
    real  sys_ppm = 0.0;
    real  sys_half = 4.0;
    bit   exact_clocks = 0;

    // A half period is rounded to the 1 ps precision at every edge, which is 250 ppm of sys_clk, so
    // +exact_clocks places every edge on its own ideal time instead and the offsets hold on average.
    initial begin
        real value;
        if ($value$plusargs("core_ppm=%f", value)) core_ppm = value;
        if ($value$plusargs("sys_ppm=%f", value)) sys_ppm = value;
        if ($value$plusargs("pin_phase=%f", value)) pin_phase = value;
        exact_clocks = $test$plusargs("exact_clocks");
        sys_half = 4.0 / (1.0 + sys_ppm * 1.0e-6);
        pin_invert = pin_phase >= sys_half;
        pin_delay = pin_invert ? pin_phase - sys_half : pin_phase;
    end

    initial begin
        realtime next_edge;
        next_edge = 0.0;
        #0;
        forever begin
            next_edge += sys_half;
            if (exact_clocks) #(next_edge - $realtime);
            else #(sys_half);
            sys_clk = ~sys_clk;
        end
    end

    // The pin clock shares no edge with sys_clk, so a delayed copy is exact enough. Its delay is kept
    // below half a period, because a longer one would pass over the next sys_clk edge.
    always @(sys_clk) pin_clk <= #(pin_delay) sys_clk ^ pin_invert;
    initial begin
        realtime next_edge;
        #3.3;
        next_edge = 3.3;
        forever begin
            next_edge += 10.0 / (1.0 + core_ppm * 1.0e-6);
            if (exact_clocks) #(next_edge - $realtime);
            else #(10.0 / (1.0 + core_ppm * 1.0e-6));
            core_clk = ~core_clk;
        end
    end

    // resets as the reset controller makes them
    logic sys_reset_source = 1;
    logic core_reset_source = 0;
    wire  sys_rst;
    wire  core_rst;

    rst_sync u_sys_rst (.clk(sys_clk), .async_reset(sys_reset_source), .reset(sys_rst));
    rst_sync u_core_rst (.clk(core_clk), .async_reset(sys_reset_source || core_reset_source), .reset(core_rst));

    // core side of the unit
    logic        sample_valid = 0;
    logic [95:0] sample_data = 0;
    logic        sample_marker = 0;
    logic        sample_restart = 0;
    logic        event_valid = 0;
    logic [39:0] event_code = 0;
    logic [31:0] event_sample = 0;
    logic        link_up = 0;

    // register bus master, with the trace block as block 4 and the window behind it
    logic        bus_req = 0;
    logic        bus_write = 0;
    logic [31:0] bus_addr = 0;
    logic [31:0] bus_wdata = 0;
    wire         bus_ack, bus_err;
    wire  [31:0] bus_rdata;
    wire  [5:0]  block_write, block_read;
    wire  [9:0]  block_addr;
    wire  [31:0] block_wdata;
    wire         reg_write = block_write[4];
    wire         reg_read = block_read[4];
    wire         reg_ack, reg_error;
    wire  [31:0] reg_rdata;
    wire         mem_write, mem_read;
    wire  [25:0] mem_addr;
    wire         mem_ack, mem_error;
    wire  [31:0] mem_rdata;

    regbus_master #(.BLOCKS(6)) u_bus (
        .sys_clk(sys_clk), .sys_rst(sys_rst),
        .req(bus_req), .write(bus_write), .addr(bus_addr), .wdata(bus_wdata),
        .ack(bus_ack), .err(bus_err), .rdata(bus_rdata),
        .block_write(block_write), .block_read(block_read), .block_addr(block_addr), .block_wdata(block_wdata),
        .block_ack({1'b0, reg_ack, 4'b0000}), .block_error({1'b0, reg_error, 4'b0000}),
        .block_rdata({32'd0, reg_rdata, 128'd0}),
        .window_write(mem_write), .window_read(mem_read), .window_addr(mem_addr),
        .window_ack(mem_ack), .window_error(mem_error), .window_rdata(mem_rdata)
    );

    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq_out;
    wire        sdram_dq_oe;
    wire [31:0] sdram_dq;

    assign sdram_dq = sdram_dq_oe ? sdram_dq_out : 'z;

    trace_unit #(
        .INIT_WAIT(INIT_WAIT),
        .REFRESH_PERIOD(REFRESH_PERIOD),
        .T_RCD(T_RCD),
        .T_RP(T_RP),
        .T_RAS(T_RAS),
        .T_WR(T_WR),
        .T_MRD(T_MRD),
        .T_RFC(T_RFC),
        .INIT_REFRESHES(INIT_REFRESHES)
    ) dut (
        .sys_clk(sys_clk), .sys_rst(sys_rst), .sdram_pin_clk(pin_clk),
        .core_clk(core_clk), .core_rst(core_rst),
        .sample_valid(sample_valid), .sample(sample_data), .sample_marker(sample_marker),
        .sample_restart(sample_restart), .event_valid(event_valid), .event_code(event_code),
        .event_sample(event_sample), .link_up(link_up), .boot_count(boot_count),
        .reg_write(reg_write), .reg_read(reg_read), .reg_addr(block_addr), .reg_wdata(block_wdata),
        .reg_ack(reg_ack), .reg_error(reg_error), .reg_rdata(reg_rdata),
        .mem_write(mem_write), .mem_read(mem_read), .mem_addr(mem_addr),
        .mem_ack(mem_ack), .mem_error(mem_error), .mem_rdata(mem_rdata),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm),
        .sdram_dq_out(sdram_dq_out), .sdram_dq_oe(sdram_dq_oe), .sdram_dq_in(sdram_dq)
    );

    sdram_model memory (
        .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
        .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
        .dqm(sdram_dqm), .dq(sdram_dq), .driver_oe(sdram_dq_oe)
    );

    // a second part, driven directly by the self-test of the checks
    logic        probe_cke = 0, probe_cs_n = 1, probe_ras_n = 1, probe_cas_n = 1, probe_we_n = 1;
    logic [1:0]  probe_ba = 0;
    logic [12:0] probe_a = 0;
    logic [3:0]  probe_dqm = 0;
    wire  [31:0] probe_dq;
    logic [31:0] probe_drive = 'z;
    logic        probe_oe = 0;

    assign probe_dq = probe_oe ? probe_drive : 'z;

    sdram_model probe (
        .clk(sys_clk), .cke(probe_cke), .cs_n(probe_cs_n), .ras_n(probe_ras_n),
        .cas_n(probe_cas_n), .we_n(probe_we_n), .ba(probe_ba), .a(probe_a),
        .dqm(probe_dqm), .dq(probe_dq), .driver_oe(probe_oe)
    );

    // checks
    int passed = 0;
    int failed = 0;
    string test = "basic";
    int seed = 1;

    function automatic void check(bit ok, string what);
        if (ok) passed++;
        else begin
            failed++;
            $display("%0t FAIL: %s", $time, what);
        end
    endfunction

    logic [15:0] boot_count = 16'd1;

    // samples carry their index since sys_rst in word 0 and a hash of it in words 1 and 2
    function automatic logic [63:0] sample_hash(logic [31:0] s);
        logic [31:0] a, b;
        a = (s ^ 32'h5bd1_e995) * 32'h9e37_79b1;
        b = (s + 32'h7f4a_7c15) * 32'h85eb_ca6b;
        return {b ^ (a >> 13), a ^ (b >> 7)};
    endfunction

    // core side: samples, the bench's copies of the unit's counts, and every event it should see
    int      s_next = 0;
    int      n_next = 0;
    bit      streaming = 0;
    int      stall_percent = 10;
    int      marker_gap = 400;
    int      event_percent = 3;
    bit      restart_pending = 0;
    bit      core_fresh = 1;
    int      frame_position = 0;
    event_t  events[$];
    event_t  configs[$];
    bit      was_link_up = 0;
    bit      phase = 0;
    int      pending_lag[$];
    longint  core_clocks = 0;
    longint  presented_clock = 0;
    int      resume_s = 0;
    logic [39:0] pending_code[$];
    int      directed_n[$];
    logic [39:0] directed_code[$];
    bit      presented_config = 0;

    function automatic logic [39:0] random_core_event();
        int kind;
        logic [7:0] target;
        kind = $urandom_range(0, 9);
        if (kind < 4) begin
            case ($urandom_range(0, 9))
                0: target = 8'h00;
                default: target = 8'h02 + 8'($urandom_range(1, 9));
            endcase
            return {8'h01, target, target == 8'h0B ? 24'($urandom) : 24'($urandom_range(0, 31))};
        end
        if (kind < 6) return {8'h02, 8'h01, 24'($urandom_range(0, 7))};
        if (kind < 8) return {8'h03, 8'($urandom_range(0, 15)), 13'd0, 3'($urandom_range(0, 7)), 8'($urandom_range(4, 255))};
        if (kind < 9) return {8'h06, 8'($urandom_range(0, 15)), 13'd0, 3'($urandom_range(0, 7)), 8'd0};
        return {8'h07, 8'd0, 22'd0, 2'($urandom_range(0, 3))};
    endfunction

    task automatic send_event(event_t entry);
        event_valid <= 1;
        event_code <= entry.code;
        event_sample <= entry.n;
        events.push_back(entry);
        presented_config = entry.code[39:32] == 8'h01 || entry.code[39:32] == 8'h02;
        if (presented_config) configs.push_back(entry);
    endtask

    // samples as the unit takes them, one clock after they are presented, and their count before a core reset
    logic taken_valid = 0;
    bit   taken_reset = 0;
    int   taken_count = 0;
    int   count_at_reset = 0;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            if (!taken_reset) count_at_reset <= taken_count;
            taken_reset <= 1;
            taken_valid <= 0;
            taken_count <= 0;
        end else begin
            taken_reset <= 0;
            taken_valid <= sample_valid;
            if (taken_valid) taken_count <= taken_count + 1;
        end

    // events that the core sends during its reset: the code, and 1 for an index before the reset,
    // 2 for the count at the reset, 0 for a write finished in the reset
    logic [39:0] reset_code[$];
    int          reset_stamp[$];
    bit          in_core_reset = 0;
    int          reset_offset = 0;

    // armings whose record has entered the sorting buffer, noted in each event as it is made
    int armings_taken = 0;
    bit arm_was_waiting = 0;

    always @(negedge core_clk) begin
        if (arm_was_waiting && !dut.u_capture.wait_arm) armings_taken++;
        arm_was_waiting = dut.u_capture.wait_arm;
    end

    // where the unit stores an event sent in the reset window
    function automatic event_t reset_keyed(event_t entry);
        if (entry.n == 0 || entry.n >= count_at_reset) begin
            entry.s = s_next;
            entry.n = 0;
        end
        return entry;
    endfunction

    always @(posedge core_clk) begin
        event_t entry;
        entry.armings = armings_taken;
        sample_valid <= 0;
        sample_marker <= 0;
        sample_restart <= 0;
        event_valid <= 0;

        if (core_rst) begin
            if (sys_reset_source) begin
                s_next = 0;
                events.delete();
                configs.delete();
            end
            phase = 0;
            core_fresh = 1;
            was_link_up = 0;
            pending_lag.delete();
            pending_code.delete();
            directed_n.delete();
            directed_code.delete();

            // A sample presented in the last clocks before the reset is not taken, so it and the events
            // that it carried are withdrawn, and the next sample takes its index.
            if (!sys_reset_source && !in_core_reset && n_next > count_at_reset) begin
                s_next -= n_next - count_at_reset;
                n_next = count_at_reset;
                for (int i = events.size() - 1; i >= 0; i--)
                    if (longint'(events[i].s) >= s_next && events[i].code[39:32] inside {8'h80, 8'h81, 8'h83})
                        events.delete(i);
            end

            // an event sent just before the reset is taken in it
            if (event_valid && !sys_reset_source && !in_core_reset) begin
                entry = events.pop_back();
                if (presented_config) void'(configs.pop_back());
                entry = reset_keyed(entry);
                events.push_back(entry);
                if (presented_config) configs.push_back(entry);
            end
            if (!in_core_reset) reset_offset = s_next - n_next;
            n_next = 0;
            in_core_reset = 1;

            presented_config = 0;
            if (reset_code.size() > 0 && !sys_reset_source) begin
                int stamp;
                stamp = reset_stamp.pop_front();
                entry.code = reset_code.pop_front();
                entry.n = stamp == 1 ? count_at_reset - 3 : stamp == 2 ? count_at_reset : 0;
                entry.s = reset_offset + entry.n;
                send_event(reset_keyed(entry));
            end
        end else begin
            in_core_reset = 0;
            // A link down is an event at the first sample that the unit has not taken. A sample presented
            // in the clock before is taken only in this one, so the event holds its index.
            if (was_link_up && !link_up) begin
                entry.s = s_next - int'(sample_valid);
                entry.n = n_next - int'(sample_valid);
                entry.code = {8'h82, 32'd0};
                events.push_back(entry);
            end
            was_link_up = link_up;

            // one sample every second clock at most, with stalls
            core_clocks++;
            if (phase)
                phase = 0;
            else if (streaming && link_up && $urandom_range(0, 99) >= stall_percent) begin
                logic [63:0] hash;
                bit marker;
                hash = sample_hash(s_next);
                marker = frame_position == 0;
                sample_valid <= 1;
                sample_data <= {hash, s_next[31:0]};
                sample_marker <= marker;
                sample_restart <= restart_pending;
                if (marker) begin
                    entry.s = s_next; entry.n = n_next; entry.code = {8'h80, 32'd0};
                    events.push_back(entry);
                end
                if (restart_pending) begin
                    entry.s = s_next; entry.n = n_next; entry.code = {8'h81, 32'd0};
                    events.push_back(entry);
                end
                if (core_fresh) begin
                    entry.s = s_next; entry.n = n_next; entry.code = {8'h83, 32'd0};
                    events.push_back(entry);
                end
                if (core_clocks - presented_clock > 48) resume_s = s_next;
                presented_clock = core_clocks;
                restart_pending = 0;
                core_fresh = 0;
                frame_position = frame_position == marker_gap - 1 ? 0 : frame_position + 1;
                s_next++;
                n_next++;
                phase = 1;

                // core events, stamped up to seven samples back, and sent a few clocks late
                if ($urandom_range(0, 99) < event_percent) begin
                    pending_lag.push_back($urandom_range(0, 7));
                    pending_code.push_back(random_core_event());
                end
            end

            // Directed events go one per clock with their own core index, random ones a few clocks late.
            // The core stamps nothing past its first sample after a reset before it has taken that sample.
            presented_config = 0;
            if (directed_code.size() > 0) begin
                entry.code = directed_code.pop_front();
                entry.n = directed_n.pop_front();
                entry.s = s_next - (n_next - entry.n);
                send_event(entry);
            end else if (pending_lag.size() > 0 && taken_count > 0 && $urandom_range(0, 3) == 0) begin
                int lag;
                lag = pending_lag.pop_front();
                entry.code = pending_code.pop_front();
                if (n_next - lag < 0) lag = n_next;
                entry.n = n_next - lag;
                entry.s = s_next - lag;

                // The core's queue is empty after a stall, so no event reaches back past it.
                if (int'(entry.s) < resume_s) begin
                    entry.n += resume_s - int'(entry.s);
                    entry.s = resume_s;
                end

                // The core stamps an event at most with the next sample that the unit takes, because it
                // reports it after the unit has taken the sample of its period. A later stamp would leave
                // the sorting buffer early when a stall flushes it.
                if (entry.n > taken_count) begin
                    entry.s -= entry.n - taken_count;
                    entry.n = taken_count;
                end
                send_event(entry);
            end
        end
    end

    // register bus, driven and sampled on the falling edge
    task automatic bus(bit write, logic [31:0] address, logic [31:0] wdata,
                       output logic [31:0] rdata, output bit error, input int limit = 10000);
        @(negedge sys_clk);
        bus_req = 1;
        bus_write = write;
        bus_addr = address;
        bus_wdata = wdata;
        @(negedge sys_clk);
        bus_req = 0;
        error = 1;
        rdata = 'x;
        for (int cycles = 0; cycles < limit; cycles++) begin
            if (bus_ack) begin
                error = bus_err;
                rdata = bus_rdata;
                return;
            end
            @(negedge sys_clk);
        end
        check(0, $sformatf("bus access %h answered", address));
    endtask

    task automatic access(bit write, logic [9:0] address, logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
        bus(write, 32'h0004_0000 + {22'd0, address}, wdata, rdata, error);
    endtask

    task automatic write_register(logic [9:0] address, logic [31:0] value);
        logic [31:0] rdata;
        bit error;
        access(1, address, value, rdata, error);
        check(!error, $sformatf("write %h = %h accepted", address, value));
    endtask

    task automatic window(bit write, logic [25:0] address, output logic [31:0] rdata, output bit error);
        bus(write, 32'h0400_0000 + {6'd0, address}, 0, rdata, error);
    endtask

    task automatic read_word(logic [25:0] address, output logic [31:0] data);
        bit error;
        window(0, address, data, error);
        if (error) check(0, $sformatf("window read %h served", address));
    endtask

    task automatic wait_ready();
        while (!dut.ready) @(posedge sys_clk);
    endtask

    task automatic wait_samples(int count);
        int target;
        target = s_next + count;
        while (s_next < target) @(posedge core_clk);
    endtask

    task automatic arm(int depth, int source, int markers);
        write_register(PRETRIGGER, depth);
        write_register(SELECT, source);
        write_register(MARKERS, markers);
        write_register(COMMAND, 32'h1);
    endtask

    task automatic wait_finished(int limit_us);
        realtime start;
        start = $realtime;
        while (!dut.finished && $realtime - start < limit_us * 1000.0) #1000;
        check(dut.finished, $sformatf("capture finished within %0d us", limit_us));
    endtask

    // link up and down as the link path does, with a restart flag on the first sample
    task automatic link_start();
        @(posedge core_clk);
        link_up <= 1;
        restart_pending = 1;
        frame_position = 0;
    endtask

    task automatic link_stop();
        @(posedge core_clk);
        link_up <= 0;
    endtask

    // configuration in force from sample s on, over the core's reset values
    function automatic logic [23:0] reset_value(int index);
        case (index)
            0: return 24'hF;
            3: return 24'd5;
            4: return 24'd7;
            5: return 24'd8;
            6: return 24'd10;
            7: return 24'd14;
            8: return 24'd1;
            9: return 24'd2;
            10: return 24'd11;
            11: return 24'h000066;
            default: return 24'd0;
        endcase
    endfunction

    // read the whole trace back and compare it with what was sent
    longint last_s_arm;
    int     last_first;
    int     last_first_config_changes;
    bit     whole_header = 0;
    int     verify_span = 0;
    logic [31:0] file_header[$];
    logic [31:0] file_records[$];
    logic [31:0] file_samples[$];

    task automatic verify(string what, int expect_trigger_type, int expect_first = -1, int expect_last = -1,
                          int expect_trigger_t = -1, bit expect_disorder = 0);
        logic [31:0] header[256];
        logic [31:0] word;
        int first, last, trigger_t, count, ring_last, oldest, depth;
        longint s_arm;
        int sample_errors, record_errors, descents, unused, samples_read;
        realtime read_start;
        record_t expected[$];
        record_t found[$];
        int kept[string];
        int optional[string];
        logic [23:0] config_value[32];

        file_header.delete();
        file_records.delete();
        file_samples.delete();
        unused = 0;
        for (int k = 0; k < 256; k++) begin
            if (k < 10 || k >= 32 && k < 64 || whole_header) read_word(26'(4 * k), header[k]);
            else header[k] = 0;
            file_header.push_back(header[k]);
            if (header[k] != 0 && (k >= 10 && k < 32 || k >= 64)) unused++;
        end
        if (whole_header) check(unused == 0, $sformatf("%s: %0d unused header words read as zero", what, unused));
        depth = header[3];
        trigger_t = header[4];
        first = header[5];
        last = header[6];
        count = header[7];
        ring_last = header[8];
        oldest = header[9];
        $display("%0t %s: flags %h, depth %0d, trigger %0d, samples %0d to %0d, %0d records", $time, what,
                 header[2], depth, trigger_t, first, last, count);
        check(header[0] == 32'h5452_4331, $sformatf("%s: header magic %h", what, header[0]));
        check(header[1] == {16'd0, boot_count}, $sformatf("%s: boot count %0d", what, header[1]));
        check(header[2][9], $sformatf("%s: stopped flag", what));
        check(header[2][11:10] == 2'd0, $sformatf("%s: no overrun or full region (flags %h)", what, header[2]));
        if (expect_disorder)
            check(header[2][12], $sformatf("%s: records lost or out of order flagged (flags %h)", what, header[2]));
        else
            check(!header[2][12], $sformatf("%s: no record lost or out of order (flags %h)", what, header[2]));
        if (expect_trigger_type >= 0) begin
            check(header[2][8], $sformatf("%s: triggered", what));
            check(header[2][7:0] == expect_trigger_type, $sformatf("%s: trigger source %h", what, header[2][7:0]));
        end
        if (expect_trigger_t >= 0)
            check(trigger_t == expect_trigger_t, $sformatf("%s: trigger sample %0d, expected %0d", what, trigger_t, expect_trigger_t));
        if (header[2][8]) begin
            int bound;
            bound = trigger_t - depth;
            if (bound < 0) bound = 0;
            if (last - N_TRACE + 1 > bound) bound = last - N_TRACE + 1;
            check(first == bound, $sformatf("%s: first sample %0d, expected max(0, T - P, last - N + 1) = %0d", what, first, bound));
        end
        if (expect_first >= 0)
            check(first == expect_first, $sformatf("%s: first sample %0d, expected %0d", what, first, expect_first));
        if (expect_last >= 0)
            check(last == expect_last, $sformatf("%s: last sample %0d, expected %0d", what, last, expect_last));
        check(last >= first, $sformatf("%s: samples stored", what));

        // samples, walked back from the last one
        sample_errors = 0;
        samples_read = 0;
        s_arm = -1;
        read_start = $realtime;
        for (int t = first; t <= last; t++) begin
            int r;
            logic [31:0] w0, w1, w2;
            logic [63:0] hash;
            if (verify_span > 0 && t == first + verify_span && last - verify_span > t) t = last - verify_span;
            samples_read++;
            r = ring_last - (last - t);
            if (r < 0) r += N_TRACE;
            read_word(26'(32'h100000 + 12 * r), w0);
            read_word(26'(32'h100000 + 12 * r + 4), w1);
            read_word(26'(32'h100000 + 12 * r + 8), w2);
            file_samples.push_back(w0);
            file_samples.push_back(w1);
            file_samples.push_back(w2);
            if (s_arm < 0) s_arm = longint'(w0) - t;
            hash = sample_hash(w0);
            if (w0 !== 32'(s_arm + t) || {w2, w1} !== hash) begin
                if (sample_errors++ < 5)
                    $display("%s: sample %0d at ring %0d reads %h %h %h, expected index %0d", what, t, r, w0, w1, w2, s_arm + t);
            end
        end
        $display("%s: first sample has index %0d since sys_rst", what, s_arm + first);
        check(sample_errors == 0, $sformatf("%s: %0d samples read back equal to those sent (%0d errors)", what,
                                             samples_read, sample_errors));
        $display("%s: %0d sequential window reads in %0.1f sys_clk cycles each", what, 3 * samples_read,
                 ($realtime - read_start) / 8.0 / (3 * samples_read));

        // records, in order of t, against the events the bench made
        record_errors = 0;
        descents = 0;
        for (int k = 0; k < count; k++) begin
            record_t entry;
            logic [31:0] w[4];
            int slot;
            slot = (oldest + k) % RING;
            for (int j = 0; j < 4; j++) read_word(26'(32'h400 + 16 * slot + 4 * j), w[j]);
            entry.t = w[0];
            entry.n = w[1];
            entry.code = {w[3][7:0], w[2]};
            if (w[3][31:8] != 0) record_errors++;
            if (k > 0 && entry.t < found[k - 1].t) begin
                descents++;
                $display("%s: record %0d at t = %0d follows one at t = %0d", what, k, entry.t, found[k - 1].t);
            end
            found.push_back(entry);
            for (int j = 0; j < 4; j++) file_records.push_back(w[j]);
        end
        check(record_errors == 0, $sformatf("%s: record type words hold no other bits", what));
        if (expect_disorder)
            check(descents > 0, $sformatf("%s: records out of order of their sample (%0d)", what, descents));
        else
            check(descents == 0, $sformatf("%s: records in order of their sample (%0d out of order)", what, descents));

        // Records taken before a stop are kept, so those at the index after the last sample may be stored.
        // A link down taken before the arming belongs to the trace before, also when it holds t = 0.
        foreach (events[i]) begin
            record_t entry;
            longint t;
            string key;
            t = longint'(events[i].s) - s_arm;
            if (t < first || t > last + 1) continue;
            if (events[i].code[39:32] == 8'h82 && events[i].armings < armings_taken) continue;
            entry.t = t;
            entry.n = events[i].n;
            entry.code = events[i].code;
            if (t <= last) expected.push_back(entry);
            else begin
                key = $sformatf("%0d %0d %h", entry.t, entry.n, entry.code);
                optional[key] = optional.exists(key) ? optional[key] + 1 : 1;
            end
        end
        foreach (expected[i]) begin
            string key;
            key = $sformatf("%0d %0d %h", expected[i].t, expected[i].n, expected[i].code);
            if (!kept.exists(key)) kept[key] = 0;
            kept[key]++;
        end
        begin
            int triggers, unexpected, missing;
            triggers = 0;
            unexpected = 0;
            foreach (found[i]) begin
                string key;
                key = $sformatf("%0d %0d %h", found[i].t, found[i].n, found[i].code);
                if (found[i].code[39:32] == 8'h84) begin
                    triggers++;
                    check(found[i].t == trigger_t || !header[2][8] || header[2][7:0] != 8'h84,
                          $sformatf("%s: register trigger record at the trigger sample", what));
                    continue;
                end
                if (kept.exists(key) && kept[key] > 0) kept[key]--;
                else if (optional.exists(key) && optional[key] > 0) optional[key]--;
                else if (unexpected++ < 5) $display("%s: unexpected record %s", what, key);
            end
            missing = 0;
            foreach (kept[key]) if (kept[key] > 0) begin
                if (missing < 5) $display("%s: missing record %s", what, key);
                missing += kept[key];
            end
            check(unexpected == 0 && missing == 0,
                  $sformatf("%s: %0d records equal to the events in the trace (%0d unexpected, %0d missing)",
                            what, found.size(), unexpected, missing));
        end

        // configuration at the first kept sample, applied in order of index and equal indices as sent
        begin
            event_t ordered[$];
            logic [23:0] sent_value[32];
            int reordered;
            foreach (configs[i]) begin
                int at;
                at = ordered.size();
                while (at > 0 && ordered[at - 1].s > configs[i].s) at--;
                ordered.insert(at, configs[i]);
            end
            for (int k = 0; k < 32; k++) config_value[k] = reset_value(k);
            sent_value = config_value;
            last_s_arm = s_arm;
            last_first = first;
            last_first_config_changes = 0;
            foreach (ordered[i])
                if (longint'(ordered[i].s) - s_arm < first && ordered[i].code[31:29] == 3'd0) begin
                    config_value[ordered[i].code[28:24]] = ordered[i].code[23:0];
                    if (longint'(ordered[i].s) >= s_arm) last_first_config_changes++;
                end
            foreach (configs[i])
                if (longint'(configs[i].s) - s_arm < first && configs[i].code[31:29] == 3'd0)
                    sent_value[configs[i].code[28:24]] = configs[i].code[23:0];
            reordered = 0;
            for (int k = 0; k < 32; k++) if (sent_value[k] != config_value[k]) reordered++;
            $display("%s: %0d configuration words differ between index and sending order", what, reordered);
        end
        begin
            int wrong;
            wrong = 0;
            for (int k = 0; k < 32; k++)
                if (header[32 + k] !== {8'd0, config_value[k]}) begin
                    if (wrong++ < 5) $display("%s: configuration word %0d reads %h, expected %h", what, k, header[32 + k], config_value[k]);
                end
            check(wrong == 0, $sformatf("%s: configuration shadow at the first kept sample", what));
        end
    endtask

    // the trace file as the host writes it, from the words of the last verify
    task automatic write_trace(string path);
        int file;
        logic [31:0] words[$];
        file = $fopen(path, "wb");
        if (file == 0) begin
            check(0, $sformatf("trace file %s opened", path));
            return;
        end
        words = {file_header, file_records, file_samples};
        foreach (words[i])
            for (int b = 3; b >= 0; b--) $fwrite(file, "%c", words[i][8 * b +: 8]);
        $fclose(file);
        $display("trace file %s: %0d words", path, words.size());
    endtask

    // samples already written when the trigger record reaches the writer, against the margin of 256
    int  trigger_lag = -1;
    bit  was_triggered = 0;

    always @(posedge sys_clk) begin
        if (dut.triggered && !was_triggered && dut.have_sample && int'(dut.t_written - dut.trigger_t) > trigger_lag)
            trigger_lag = int'(dut.t_written - dut.trigger_t);
        was_triggered = dut.triggered;
    end

    always @(posedge sys_clk)
        if (memory.verbose && dut.rd_valid) $display("%0t read word %h", $time, dut.rd_data);
        else if (memory.verbose && dut.u_sdram.sdram_dq_oe) $display("%0t write word %h", $time, dut.u_sdram.sdram_dq_out);

    // sdram use while a capture is measured
    bit      measuring = 0;
    longint  measured_cycles = 0;
    longint  busy_cycles = 0;
    longint  written_words = 0;
    longint  read_words = 0;
    int      refreshes = 0;
    int      activates = 0;
    int      buffer_peak = 0;

    always @(posedge sys_clk)
        if (measuring) begin
            measured_cycles++;
            if (!dut.u_sdram.state[4]) busy_cycles++;
            if (sdram_dq_oe) written_words++;
            if (dut.rd_valid) read_words++;
            if (!sdram_cs_n && !sdram_ras_n && !sdram_cas_n && sdram_we_n) refreshes++;
            if (!sdram_cs_n && !sdram_ras_n && sdram_cas_n && sdram_we_n) activates++;
            if (int'(dut.buffer_level) > buffer_peak) buffer_peak = int'(dut.buffer_level);
        end

    `include "tb_trace_tests.svh"

    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        memory.quiet = 0;
        memory.verbose = $test$plusargs("commands");
        probe.quiet = 1;

        fork
            begin
                real limit;
                limit = 400.0;
                void'($value$plusargs("watchdog_ms=%f", limit));
                #(limit * 1.0e6);
                check(0, "watchdog");
                $display("FAIL %s", test);
                $finish;
            end
        join_none

        run_test(test);

        if (test != "model" && test != "settings")
            check(memory.errors == 0, $sformatf("sdram model saw no violation (%0d)", memory.errors));
        if (trigger_lag >= 0)
            $display("trigger reached the writer %0d samples after its own", trigger_lag);
        $display("longest time between auto refreshes %0.1f ns", memory.longest_refresh_gap);
        if (trigger_lag >= 0)
            check(trigger_lag < 256, $sformatf("trigger reached the writer %0d samples after its own", trigger_lag));
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) $display("PASS %s", test);
        else $display("FAIL %s", test);
        $finish;
    end

endmodule
