    // test sequences, chosen with +test=NAME

    string  test_name;
    int     pipe = 8;
    int     relinks = 20;
    longint reference_bits = -1;

    task automatic release_resets();
        #100;
        config_reset_request = 0;
        core_reset_request = 0;
        #50;
        rx_reset_request = 0;
        tx_reset_request = 0;
    endtask

    // a clock loss as the clock monitor sees it: both links held in reset
    task automatic clock_loss(real new_route, int new_offset);
        real gap;
        frontend.running = 0;
        rx_reset_request = 1;
        tx_reset_request = 1;
        gap = 500.0 + ($urandom % 100000) / 100.0;
        #(gap);
        route_delay = new_route;
        frontend.offset_bits = new_offset;
        frontend.running = 1;
        #(1000.0);
        rx_reset_request = 0;
        tx_reset_request = 0;
    endtask

    // waits for two more output markers and checks their latency
    task automatic expect_launch(string where, realtime timeout = 800us);
        int      start;
        realtime limit;
        start = latency.size();
        limit = $realtime + timeout;
        while (latency.size() < start + 2 && $realtime < limit)
            #1us;
        if (latency.size() < start + 2) begin
            fail($sformatf("%s: no output markers, link_up %0d", where, link_up));
            return;
        end
        for (int k = start; k < latency.size(); k++)
            check_latency(where, latency[k]);
    endtask

    // the output bits start on tx_eclk edges, 2.5 ns after an rx_clk edge at the set point
    task automatic check_latency(string where, realtime measured);
        real    bits;
        longint whole;
        bits  = (measured - 1.5 * frontend.bit_period) / frontend.bit_period;
        whole = longint'(bits);
        if (bits - whole > 0.1 || whole - bits > 0.1)
            fail($sformatf("%s: latency %.3f ns is not on the bit grid", where, measured));
        if (reference_bits < 0) begin
            reference_bits = whole;
            $display("%t %s: latency %0d bit periods plus 2.5 ns", $realtime, where, whole);
        end else if (whole != reference_bits) begin
            fail($sformatf("%s: latency %0d bit periods, expected %0d", where, whole, reference_bits));
        end
    endtask

    // any route delay of the link PLL reference within one forwarded-clock period
    function automatic real random_route();
        return ($urandom % 5000) / 1000.0;
    endfunction

    task automatic read_rx(logic [9:0] addr, output logic [31:0] value);
        bit acked;
        rx_access(0, addr, 0, value, acked);
        if (!acked)
            fail($sformatf("rx register 0x%03x not acknowledged", addr));
    endtask

    task automatic read_tx(logic [9:0] addr, output logic [31:0] value);
        bit acked;
        tx_access(0, addr, 0, value, acked);
        if (!acked)
            fail($sformatf("tx register 0x%03x not acknowledged", addr));
    endtask

    task automatic check_margin_clean(string where);
        logic [31:0] value;
        read_tx(10'h00c, value);
        if (value != 0)
            fail($sformatf("%s: %0d phase detector margin warnings", where, value));
    endtask

    // the set point of the last alignment must see all 64 samples agree
    task automatic check_set_point(string where);
        logic [31:0] value;
        read_tx(10'h008, value);
        $display("%t %s: %0d phase steps, %0d of 64 samples agree at the set point", $realtime, where,
                 value[22:16], value[6:0]);
        if (value[6:0] != 7'd64)
            fail($sformatf("%s: %0d of 64 samples agree at the set point", where, value[6:0]));
    endtask

    // relinks at random divider, PLL route and framing phases
    task automatic test_relink();
        logic [31:0] fill;
        int fill_low = 64, fill_high = 0;
        for (int r = 0; r < relinks; r++) begin
            real route;
            int  offset;
            route  = random_route();
            offset = $urandom % 16;
            clock_loss(route, offset);
            expect_launch($sformatf("relink %0d (route %.3f ns, offset %0d)", r, route, offset));
            check_set_point($sformatf("relink %0d", r));
            read_tx(10'h018, fill);
            if (fill < fill_low)
                fill_low = fill;
            if (fill > fill_high)
                fill_high = fill;
        end
        $display("%t transmit bridge fill at launch %0d to %0d of 64", $realtime, fill_low, fill_high);
        if (fill_low < 2 || fill_high > 61)
            fail("transmit bridge fill at launch outside 2 to 61");
        check_margin_clean("relink");
    endtask

    // constant samples from every bit offset
    task automatic test_offsets();
        frontend.constant_samples = 1;
        for (int offset = 0; offset < 16; offset++) begin
            logic [31:0] status;
            clock_loss(0.0, offset);
            expect_launch($sformatf("offset %0d", offset));
            read_rx(10'h000, status);
            if (!status[0])
                fail($sformatf("offset %0d: receive not aligned", offset));
        end
        if (rx_checked == 0)
            fail("no receive samples checked");
    endtask

    // a half-rate tone of 0x500 and 0xb00 on lane 0 also passes the word test two bits
    // late, where the marker bit is the next header's first bit; without markers lane 0
    // must not lock, and with them the link must come up at the true offset
    int silent_us = 100;
    bit silent = 0;
    int silent_locks = 0;

    always @(posedge rx_clk)
        if (silent && dut.receive.locked[0])
            silent_locks++;

    task automatic test_tone();
        void'($value$plusargs("silent_us=%d", silent_us));
        void'($value$plusargs("tone_lane=%d", frontend.tone_lane));
        void'($value$plusargs("tone_skew=%d", frontend.skew_bits[frontend.tone_lane]));
        frontend.tone = 1;
        for (int offset = 0; offset < 16; offset++) begin
            logic [31:0] status, lane;
            frontend.markers = (silent_us == 0);
            clock_loss(0.0, offset);

            // no markers yet
            silent_locks = 0;
            silent = 1;
            repeat (silent_us) #1us;
            silent = 0;
            if (silent_locks > 0)
                fail($sformatf("tone, offset %0d: lane 0 locked without markers", offset));
            frontend.markers = 1;

            // the latency is checked at the last offset only, to keep the run short
            if (offset == 15) begin
                expect_launch($sformatf("tone, offset %0d", offset));
            end else begin
                realtime limit;
                limit = $realtime + 800us;
                while (!link_up && $realtime < limit)
                    #1us;
                if (!link_up)
                    fail($sformatf("tone, offset %0d: no link", offset));
                #5us;
            end
            read_rx(10'h000, status);
            read_rx(10'h020, lane);
            if (!status[0])
                fail($sformatf("tone, offset %0d: receive not aligned", offset));
            $display("%t tone, offset %0d: lane 0 at bit position %0d", $realtime, offset, lane[3:0]);
        end
    endtask

    task automatic error_burst(int lane, int words, bit header);
        frontend.error_lane   = lane;
        frontend.error_header = header;
        frontend.error_words  = words;
        while (frontend.error_words > 0)
            #10;
    endtask

    // isolated errors are counted, bursts realign the link
    task automatic test_errors();
        logic [31:0] count, parity, header;
        bit acked;
        logic [31:0] dummy;

        rx_access(1, 10'h008, 0, dummy, acked);
        error_burst(2, 1, 0);
        #20us;
        read_rx(10'h008, count);
        read_rx(10'h010, parity);
        if (count != 0)
            fail("a single parity error realigned the link");
        if (parity != 1)
            fail($sformatf("parity error count %0d after one error", parity));
        if (!link_up)
            fail("link dropped after a single error");

        error_burst(3, 6, 1);
        #2us;
        read_rx(10'h008, count);
        read_rx(10'h00c, header);
        if (count != 1)
            fail($sformatf("header burst gave %0d realignments", count));
        if (header < 4)
            fail($sformatf("header error count %0d after a burst", header));
        expect_launch("after header burst");

        error_burst(6, 6, 0);
        #2us;
        read_rx(10'h008, count);
        if (count != 2)
            fail($sformatf("parity burst gave %0d realignments in all", count));
        expect_launch("after parity burst");
    endtask

    // lane skew of whole bits and an input delay setting
    task automatic test_skew();
        logic [31:0] value;
        bit acked;
        frontend.skew_bits = '{0, 3, 7, 21, 1, 30, 12, 9};
        clock_loss(0.0, 5);
        expect_launch("skewed lanes");
        rx_access(1, 10'h054, 20, value, acked);
        #2us;
        read_rx(10'h054, value);
        if (value[6:0] != 20 || !value[16])
            fail($sformatf("delay register of lane 5 reads 0x%08x", value));
        for (int l = 0; l < 8; l++) begin
            read_rx(10'h020 + 4 * l, value);
            $display("%t lane %0d position %0d word delay %0d", $realtime, l, value[3:0], value[9:8]);
        end
        expect_launch("skewed lanes, lane 5 delayed");
    endtask

    // the front end restarts its framing two bits later, clock running
    task automatic test_shift();
        logic [31:0] previous, current;
        read_rx(10'h008, previous);
        frontend.offset_bits += 2;
        #5us;
        read_rx(10'h008, current);
        if (current == previous)
            fail("framing shift did not realign");
        expect_launch("after framing shift");
        frontend.offset_bits += 2;
        #5us;
        expect_launch("after second framing shift");
        check_margin_clean("shift");
    endtask

    // each reset alone in mid-traffic, with an access in its first free cycle
    task automatic test_resets();
        logic [31:0] value;
        bit acked;

        // receive reset
        rx_reset_request = 1;
        rx_access(0, 10'h000, 0, value, acked);
        if (acked)
            fail("rx register acknowledged in reset");
        #3us;
        rx_reset_request = 0;
        @(negedge rx_rst);
        rx_reg_read = 1;
        rx_reg_addr = 10'h000;
        @(posedge rx_clk);
        @(negedge rx_clk);
        rx_reg_read = 0;
        if (!rx_reg_ack)
            fail("rx register not acknowledged in the first cycle after reset");
        expect_launch("after rx reset");

        // transmit reset
        tx_reset_request = 1;
        tx_access(0, 10'h004, 0, value, acked);
        if (acked)
            fail("tx register acknowledged in reset");
        #3us;
        tx_reset_request = 0;
        @(negedge tx_rst);
        tx_reg_read = 1;
        tx_reg_addr = 10'h004;
        @(posedge tx_clk);
        @(negedge tx_clk);
        tx_reg_read = 0;
        if (!tx_reg_ack || tx_reg_rdata[10:0] != dut.transmit.launch_slots)
            fail("tx register not answered in the first cycle after reset");
        expect_launch("after tx reset");

        // core reset, with a stray output transfer in its first free cycle
        core_reset_request = 1;
        #3us;
        core_reset_request = 0;
        @(negedge core_rst);
        core_out_valid_force = 1;
        @(posedge core_clk);
        @(negedge core_clk);
        core_out_valid_force = 0;
        expect_launch("after core reset");
        check_margin_clean("resets");
    endtask

    // The reference route swept over a whole forwarded-clock period, with the set point,
    // the margin count and the latency checked at each. Then a PLL that ignores its steps,
    // with the detector edge on an rx_clk transition, must be reported.
    task automatic test_margin();
        logic [31:0] value;
        int starts = 0;

        for (int k = 0; k < 20; k++) begin
            real route;
            route = 0.25 * k + 0.01 * ($urandom % 25);
            clock_loss(route, 3);
            expect_launch($sformatf("route %.3f ns", route));
            check_set_point($sformatf("route %.3f ns", route));
            check_margin_clean($sformatf("route %.3f ns", route));
        end

        // the detector picks either phase here, and only one of them breaks the transfer,
        // so starts are repeated until both checks have fired, at most eight times
        phase_stuck = 1;
        pll_jitter = 0.012;
        boundary_test = 1;
        value = 0;
        while (starts < 8 && (value == 0 || transfer_violations == 0)) begin
            realtime limit;
            clock_loss(2.5, 3);
            limit = $realtime + 400us;
            while (!(dut.transmit.aligned && dut.transmit.align_state == 3'd4) && $realtime < limit)
                #1us;
            #20us;
            read_tx(10'h00c, value);
            starts++;
        end
        if (value == 0)
            fail("no margin warning with the phase steps ignored and the detector edge on an rx_clk transition");
        else
            $display("%t %0d margin warnings in %0d starts at the boundary", $realtime, value, starts);
        if (transfer_violations == 0)
            fail("the slot reference transfer check saw no violation at the boundary");
        else
            $display("%t %0d slot reference transfer violations at the boundary", $realtime, transfer_violations);
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "relink";
        void'($value$plusargs("pipe=%d", pipe));
        void'($value$plusargs("relinks=%d", relinks));
        void'($value$plusargs("fe_ppm=%f", frontend.offset_ppm));
        core.pipe = pipe;
        frontend.offset_bits = 7;
        frontend.running = 1;
        release_resets();

        if (test_name != "offsets" && test_name != "skew" && test_name != "tone")
            expect_launch("first start");

        case (test_name)
            "relink":  test_relink();
            "offsets": test_offsets();
            "tone":    test_tone();
            "errors":  test_errors();
            "skew":    test_skew();
            "shift":   test_shift();
            "resets":  test_resets();
            "margin":  test_margin();
            default:   fail({"unknown test ", test_name});
        endcase

        if (rx_checked == 0 || bridge_checked == 0 || tx_checked == 0 || transfer_checks == 0 || first_launches == 0)
            fail("no samples were checked");
        $display("%t %s: %0d receive and %0d transmit samples checked, %0d latency checks, %0d first launches",
                 $realtime, test_name, rx_checked, tx_checked, latency.size(), first_launches);
        $display("%t front end %.1f ppm, least sampling margin %.3f ns setup, %.3f ns hold", $realtime,
                 frontend.offset_ppm, setup_least, hold_least);
        if (errors == 0)
            $display("PASS %s", test_name);
        else
            $display("FAIL %s, %0d errors", test_name, errors);
        $finish;
    end

    initial begin
        #100ms;
        fail("watchdog");
        $display("FAIL %s, watchdog", test_name);
        $finish;
    end
