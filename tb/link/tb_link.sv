`timescale 1ns / 1ps

module tb_link;

    localparam int FRAME = 2048;

    // front end and pads
    logic       rx_clk_pad;
    logic [7:0] rx_data_pad;
    wire        tx_clk_pad;
    wire  [5:0] tx_data_pad;

    tb_link_frontend #(.FRAME(FRAME)) frontend (.clk_pad(rx_clk_pad), .data_pad(rx_data_pad));

    // link PLL in its generic view, its reference delayed by a route through the fabric
    real  route_delay = 0.0;
    real  pll_jitter  = 0.01;
    logic pll_reference = 0;
    logic phase_stuck = 0;
    wire  tx_eclk_src;
    wire  tx_phase_step;
    wire  fwd_clk;

    always @(fwd_clk) begin
        real jitter;
        int  spread;
        spread = $urandom % 2001;
        jitter = pll_jitter * (spread - 1000) / 1000.0;
        fork
            automatic logic level = fwd_clk;
            automatic real  delay = route_delay + pll_jitter + jitter;
            begin
                #(delay);
                pll_reference = level;
            end
        join_none
    end

    lib_pll #(
        .IN_DIV(1), .FB_DIV(1), .OUT0_DIV(3), .OUT1_DIV(3), .OUT1_PHASE(1), .OUT1_FINE(4),
        .OUT2_DIV(12), .OUT3_DIV(12), .DYNAMIC_PHASE(1)
    ) link_pll (
        .clk_in(pll_reference), .reset(1'b0),
        .phase_select(2'b00), .phase_direction(1'b0), .phase_step(tx_phase_step && !phase_stuck), .phase_load(1'b0),
        .clk_out0(), .clk_out1(tx_eclk_src), .clk_out2(), .clk_out3(), .locked()
    );

    // core clock, locked to the front end at a random phase, each edge at its ideal time
    logic core_clk = 0;
    real  core_phase = 0.0;

    initial begin
        realtime next_edge;
        #(core_phase);
        next_edge = $realtime;
        forever begin
            next_edge += 4.0 * frontend.bit_period;
            #(next_edge - $realtime);
            core_clk = ~core_clk;
        end
    end

    // resets, asserted at once and released on their own clocks
    wire rx_clk, tx_clk;
    logic rx_reset_request = 1, tx_reset_request = 1, core_reset_request = 1, config_reset_request = 1;
    wire  rx_rst, tx_rst, core_rst, rx_config_rst, tx_config_rst;

    cdc_reset_sync rx_reset_sync   (.clk(rx_clk),   .in(rx_reset_request),   .out(rx_rst));
    cdc_reset_sync tx_reset_sync   (.clk(tx_clk),   .in(tx_reset_request),   .out(tx_rst));
    cdc_reset_sync core_reset_sync (.clk(core_clk), .in(core_reset_request), .out(core_rst));
    cdc_reset_sync rx_config_sync  (.clk(rx_clk),   .in(config_reset_request), .out(rx_config_rst));
    cdc_reset_sync tx_config_sync  (.clk(tx_clk),   .in(config_reset_request), .out(tx_config_rst));

    // device
    wire        core_in_valid, core_in_marker, core_in_restart;
    wire [95:0] core_in_sample;
    wire        core_out_valid, core_out_marker;
    wire [79:0] core_out_sample;
    logic       core_out_valid_force = 0;
    wire        link_up;

    logic        rx_reg_write = 0, rx_reg_read = 0;
    logic [9:0]  rx_reg_addr = 0;
    logic [31:0] rx_reg_wdata = 0;
    wire         rx_reg_ack;
    wire  [31:0] rx_reg_rdata;
    logic        tx_reg_write = 0, tx_reg_read = 0;
    logic [9:0]  tx_reg_addr = 0;
    logic [31:0] tx_reg_wdata = 0;
    wire         tx_reg_ack;
    wire  [31:0] tx_reg_rdata;

    link_path dut (
        .rx_clk_pad(rx_clk_pad), .rx_data_pad(rx_data_pad),
        .tx_clk_pad(tx_clk_pad), .tx_data_pad(tx_data_pad),
        .tx_eclk_src(tx_eclk_src), .tx_phase_step(tx_phase_step), .fwd_clk(fwd_clk),
        .rx_clk(rx_clk), .tx_clk(tx_clk), .core_clk(core_clk),
        .rx_rst(rx_rst), .tx_rst(tx_rst), .core_rst(core_rst),
        .rx_config_rst(rx_config_rst), .tx_config_rst(tx_config_rst),
        .core_in_valid(core_in_valid), .core_in_sample(core_in_sample),
        .core_in_marker(core_in_marker), .core_in_restart(core_in_restart),
        .core_out_valid(core_out_valid || core_out_valid_force),
        .core_out_sample(core_out_sample), .core_out_marker(core_out_marker),
        .link_up(link_up),
        .rx_reg_write(rx_reg_write), .rx_reg_read(rx_reg_read), .rx_reg_addr(rx_reg_addr),
        .rx_reg_wdata(rx_reg_wdata), .rx_reg_ack(rx_reg_ack), .rx_reg_rdata(rx_reg_rdata),
        .tx_reg_write(tx_reg_write), .tx_reg_read(tx_reg_read), .tx_reg_addr(tx_reg_addr),
        .tx_reg_wdata(tx_reg_wdata), .tx_reg_ack(tx_reg_ack), .tx_reg_rdata(tx_reg_rdata)
    );

    tb_link_core core (
        .clk(core_clk), .rst(core_rst),
        .in_valid(core_in_valid), .in_sample(core_in_sample),
        .in_marker(core_in_marker), .in_restart(core_in_restart),
        .out_valid(core_out_valid), .out_sample(core_out_sample), .out_marker(core_out_marker)
    );

    // checks
    int errors = 0;

    task automatic fail(string message);
        errors++;
        $display("%t FAIL %s", $realtime, message);
    endtask

    // receive side: every sample handed to the core matches the front end
    longint rx_index = -1;
    longint restart_index = -1;
    int     rx_checked = 0;

    always @(posedge core_clk) begin
        if (core_in_valid) begin
            if (core_in_restart) begin
                if (!core_in_marker)
                    fail("restart sample is not marked");
                rx_index = -1;
                for (int k = frontend.marker_index.size() - 1; k >= 0; k--)
                    if (check_sample(frontend.marker_index[k], core_in_sample)) begin
                        rx_index = frontend.marker_index[k];
                        break;
                    end
                if (rx_index < 0)
                    fail("restart sample matches no input marker");
                restart_index = rx_index;
            end else if (rx_index >= 0) begin
                rx_index++;
                if (!check_sample(rx_index, core_in_sample))
                    fail($sformatf("receive sample %0d differs", rx_index));
                if (core_in_marker != ((rx_index % FRAME) == 0))
                    fail($sformatf("receive marker wrong at sample %0d", rx_index));
                rx_checked++;
            end
        end
    end

    // every sample written into the receive bridge, whether or not the core reads it
    longint bridge_index = -1;
    int     bridge_checked = 0;

    always @(posedge rx_clk) begin
        if (dut.receive_bridge.wr_en) begin
            if (!dut.receive_bridge.writing) begin
                bridge_index = -1;
                for (int k = frontend.marker_index.size() - 1; k >= 0; k--)
                    if (check_sample(frontend.marker_index[k], sample_written())) begin
                        bridge_index = frontend.marker_index[k];
                        break;
                    end
                if (bridge_index < 0)
                    fail("first sample written to the receive bridge matches no input marker");
            end else if (bridge_index >= 0) begin
                bridge_index++;
                if (!check_sample(bridge_index, sample_written()))
                    fail($sformatf("sample %0d written to the receive bridge differs: %h", bridge_index, sample_written()));
                bridge_checked++;
            end
        end
    end

    function automatic logic [95:0] sample_written();
        return dut.receive_bridge.sample;
    endfunction

    function automatic bit check_sample(longint index, logic [95:0] sample);
        for (int l = 0; l < 8; l++)
            if (sample[12*l +: 12] !== frontend.delivered(index, l))
                return 0;
        return 1;
    endfunction

    // transmit side: a deserializer that finds the words by their headers
    logic [31:0] tx_bits [6];
    realtime     tx_time [16];
    longint      tx_bit_count = 0;
    int          tx_score [16];
    int          tx_phase = -1;
    int          tx_bad = 0;
    longint      tx_index = -1;
    int          tx_checked = 0;
    realtime     latency [$];

    function automatic bit tx_word_valid(output logic [83:0] payload, output logic [1:0] header);
        logic [1:0] first;
        first = tx_bits[0][15:14];
        for (int l = 0; l < 6; l++) begin
            if (tx_bits[l][15:14] != first || tx_bits[l][31:30] == first)
                return 0;
            payload[14*l +: 14] = tx_bits[l][13:0];
        end
        header = first;
        if (first != 2'b01 && first != 2'b10)
            return 0;
        return (^payload[27:0] == payload[81]) && (^payload[55:28] == payload[82]) &&
               (^payload[80:56] == payload[83]);
    endfunction

    always @(posedge rx_clk)
        if (trace && (dut.receive.loss || dut.receive.force_realign))
            $display("%t rx loss in state %0d burst %b locked %b", $realtime, dut.receive.state, dut.receive.burst, dut.receive.locked);

    // words leaving after the framer stops are idle, so checking pauses
    // until the next output marker
    always @(posedge tx_clk)
        if (dut.transmit.framer_state != 3'd5)
            tx_index = -1;

    // the framer drains the first frame after every start and launches the second
    int first_launches = 0;

    always @(posedge tx_clk)
        if (dut.transmit.launch_event) begin
            logic [79:0] expected;
            for (int l = 0; l < 8; l++)
                expected[10*l +: 10] = frontend.delivered(restart_index + FRAME, l) >> 2;
            first_launches++;
            if (!dut.transmit.outgoing[80] || dut.transmit.outgoing[79:0] !== expected)
                fail($sformatf("first launch after the restart at input sample %0d is not the marked sample of the second frame",
                               restart_index));
        end

    // a word counts once four more good words follow it on the same grid
    logic [83:0] pending_payload [$];
    logic [1:0]  pending_header [$];
    realtime     pending_time [$];

    always @(tx_clk_pad) begin
        logic [83:0] payload;
        logic [1:0]  header;
        int p;
        for (int l = 0; l < 6; l++)
            tx_bits[l] = {tx_bits[l][30:0], tx_data_pad[l]};
        tx_time[tx_bit_count % 16] = $realtime;
        tx_bit_count++;
        p = int'(tx_bit_count % 16);
        if (tx_word_valid(payload, header))
            tx_score[p]++;
        else
            tx_score[p] = 0;
        if (tx_phase < 0 && tx_score[p] >= 8) begin
            tx_phase = p;
            tx_bad = 0;
        end else if (tx_phase == p) begin
            if (tx_score[p] == 0) begin
                tx_bad++;
                tx_index = -1;
                if (tx_bad >= 4)
                    tx_phase = -1;
            end else begin
                tx_bad = 0;
                pending_payload.push_back(payload);
                pending_header.push_back(header);
                pending_time.push_back(tx_time[(tx_bit_count - 16) % 16]);
                if (pending_payload.size() > 4) begin
                    tx_word(pending_payload.pop_front(), pending_header.pop_front(), pending_time.pop_front());
                end
            end
        end
        if (tx_phase < 0 || tx_bad > 0) begin
            pending_payload.delete();
            pending_header.delete();
            pending_time.delete();
        end
    end

    task automatic tx_word(logic [83:0] payload, logic [1:0] header, realtime first_bit);
        if (payload[80]) begin
            longint  index;
            realtime t_in;
            index = -1;
            t_in  = 0;
            if (header != 2'b01)
                fail("marked output word without header 01");
            for (int k = frontend.marker_time.size() - 1; k >= 0; k--)
                if (frontend.marker_time[k] < first_bit) begin
                    index = frontend.marker_index[k];
                    t_in  = frontend.marker_time[k];
                    break;
                end
            if (index >= 0) begin
                latency.push_back(first_bit - t_in);
                tx_index = index;
            end
        end else if (tx_index >= 0) begin
            tx_index++;
        end
        if (tx_index >= 0 && !boundary_test) begin
            logic [79:0] expected;
            for (int l = 0; l < 8; l++)
                expected[10*l +: 10] = frontend.delivered(tx_index, l) >> 2;
            if (payload[79:0] !== expected)
                fail($sformatf("transmit sample %0d differs (marker %b, got %h, expected %h)", tx_index,
                               payload[80], payload[79:0], expected));
            tx_checked++;
        end
    endtask

    // register access, one request and its acknowledge on the next clock
    task automatic rx_access(input bit write, input logic [9:0] addr, input logic [31:0] data,
                             output logic [31:0] rdata, output bit acked);
        @(negedge rx_clk);
        rx_reg_write = write;
        rx_reg_read  = !write;
        rx_reg_addr  = addr;
        rx_reg_wdata = data;
        @(negedge rx_clk);
        rx_reg_write = 0;
        rx_reg_read  = 0;
        acked = rx_reg_ack;
        rdata = rx_reg_rdata;
    endtask

    task automatic tx_access(input bit write, input logic [9:0] addr, input logic [31:0] data,
                             output logic [31:0] rdata, output bit acked);
        @(negedge tx_clk);
        tx_reg_write = write;
        tx_reg_read  = !write;
        tx_reg_addr  = addr;
        tx_reg_wdata = data;
        @(negedge tx_clk);
        tx_reg_write = 0;
        tx_reg_read  = 0;
        acked = tx_reg_ack;
        rdata = tx_reg_rdata;
    endtask

    // The slot reference and slot phase cross from rx_clk to tx_clk without a
    // synchronizer. Once the divider is aligned, every change must keep the
    // budget's margin of 0.65 ns from the capturing tx_clk rising edge.
    realtime reference_change = 0;
    realtime capture_edge = 0;
    int      transfer_checks = 0;
    int      transfer_violations = 0;
    bit      boundary_test = 0;

    task automatic transfer_violation(string message);
        transfer_violations++;
        if (!boundary_test)
            fail(message);
    endtask

    always @(dut.rx_frame or dut.rx_slot_phase) begin
        reference_change = $realtime;
        if (dut.transmit.aligned && dut.transmit.align_state == 3'd4 && $realtime - capture_edge < 0.65)
            transfer_violation($sformatf("slot reference changed %.3f ns after tx_clk", $realtime - capture_edge));
    end

    always @(posedge tx_clk) begin
        capture_edge = $realtime;
        if (dut.transmit.aligned && dut.transmit.align_state == 3'd4) begin
            transfer_checks++;
            if ($realtime - reference_change < 0.65)
                transfer_violation($sformatf("slot reference changed %.3f ns before tx_clk", $realtime - reference_change));
        end
    end

    // Every change at an IDDRX2F data input must keep the pin setup and hold window of the
    // receive budget (0.32 ns) from each rx_eclk edge, so a sampling point that drifts towards
    // the data edges fails here before it costs a word.
    localparam real SAMPLING_WINDOW = 0.32;

    wire [7:0] sampled_data;
    realtime   eclk_edge = -1.0;
    realtime   data_change [8] = '{default: -1.0};
    logic [7:0] data_seen = '0;
    real       setup_least = 1.0e9;
    real       hold_least = 1.0e9;

    for (genvar l = 0; l < 8; l++) begin : sampled
        assign sampled_data[l] = dut.rx_lane[l].delayed;
    end

    always @(dut.rx_eclk) begin
        eclk_edge = $realtime;
        for (int l = 0; l < 8; l++)
            if (data_change[l] >= 0.0) begin
                if ($realtime - data_change[l] < setup_least)
                    setup_least = $realtime - data_change[l];
                if ($realtime - data_change[l] < SAMPLING_WINDOW)
                    $fatal(1, "sampling margin: lane %0d changed %.3f ns before an rx_eclk edge, inside the %.2f ns window",
                           l, $realtime - data_change[l], SAMPLING_WINDOW);
            end
    end

    always @(sampled_data)
        for (int l = 0; l < 8; l++)
            if (sampled_data[l] !== data_seen[l]) begin
                data_seen[l] = sampled_data[l];
                data_change[l] = $realtime;
                if (eclk_edge >= 0.0) begin
                    if ($realtime - eclk_edge < hold_least)
                        hold_least = $realtime - eclk_edge;
                    if ($realtime - eclk_edge < SAMPLING_WINDOW)
                        $fatal(1, "sampling margin: lane %0d changed %.3f ns after an rx_eclk edge, inside the %.2f ns window",
                               l, $realtime - eclk_edge, SAMPLING_WINDOW);
                end
            end

    // state trace with +trace
    bit trace = 0;
    initial trace = $test$plusargs("trace");

    always @(dut.start.state or dut.receive.state or dut.transmit.align_state or dut.transmit.framer_state)
        if (trace)
            $display("%t start %0d rx %0d locked %b tx align %0d framer %0d", $realtime, dut.start.state,
                     dut.receive.state, dut.receive.locked, dut.transmit.align_state, dut.transmit.framer_state);

    always @(posedge core_clk)
        if (trace && dut.start.state == 4 && (dut.start.fault || !dut.start.rx_aligned_seen || !dut.start.tx_aligned_seen))
            $display("%t fault rx %b tx %b core %b %b rxal %b txal %b", $realtime, dut.start.rx_fault_seen, dut.start.tx_fault_seen,
                     dut.core_rx_fault, dut.core_tx_fault, dut.start.rx_aligned_seen, dut.start.tx_aligned_seen);
    always @(posedge tx_clk)
        if (trace && dut.transmit.fault_event)
            $display("%t tx fault state %0d slot %0d cycle %0d level %0d head marker %b", $realtime, dut.transmit.framer_state,
                     dut.transmit.slot, dut.transmit.cycle, dut.transmit.fifo_level, dut.transmit.fifo_head[80]);
    `include "tb_link_tests.svh"

endmodule
