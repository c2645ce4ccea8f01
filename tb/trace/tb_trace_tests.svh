    // start-up: sys_rst released, sdram initialized, link up and samples flowing
    task automatic start_up();
        sys_reset_source = 1;
        #500;
        sys_reset_source = 0;
        wait_ready();
        check(dut.ready, "sdram initialized");
        link_start();
        streaming = 1;
    endtask

    task automatic stop_capture();
        write_register(COMMAND, 32'h2);
    endtask

    task automatic trigger_now();
        write_register(COMMAND, 32'h4);
    endtask

    task automatic wait_triggered(int limit_us);
        realtime start;
        start = $realtime;
        while (!dut.triggered && $realtime - start < limit_us * 1000.0) #1000;
        check(dut.triggered, $sformatf("trigger within %0d us", limit_us));
    endtask

    function automatic longint marker_s(longint s_arm, int k);
        int seen;
        seen = 0;
        foreach (events[i])
            if (events[i].code[39:32] == 8'h80 && longint'(events[i].s) >= s_arm) begin
                seen++;
                if (seen == k) return events[i].s;
            end
        return -1;
    endfunction

    // markers, link events, register writes and a marker-count trigger, stopped by command
    task automatic test_basic();
        logic [31:0] data;
        bit error;
        start_up();
        wait_samples(700);
        arm(300, 1, 3);
        wait_samples(400);

        // reads while capturing: header, and a word of the sample region
        read_word(26'h0, data);
        check(data == 32'h5452_4331, "header read while capturing");
        window(0, 26'h100000, data, error);
        check(!error, "sample region read while capturing");
        window(1, 26'h100000, data, error);
        check(error, "window write refused");
        bus(0, 32'h0800_0000, 0, data, error);
        check(error, "address above the window refused");
        bus(0, 32'h0400_0402, 0, data, error);
        check(error, "misaligned window address refused");
        bus(0, 32'h0404_0000, 0, data, error);
        check(!error, "window word above the header served");

        wait_triggered(200);
        wait_samples(600);
        link_stop();
        #3000;
        link_start();
        wait_samples(900);
        stop_capture();
        wait_finished(400);
        streaming = 0;
        verify("basic", 8'h80);
        begin
            logic [31:0] t;
            read_word(26'h10, t);
            check(longint'(t) == marker_s(last_s_arm, 3) - last_s_arm,
                  $sformatf("basic: trigger at the third marker after arming (%0d)", t));
        end
    endtask

    // Counts of 5 and 2 are used because a marker count that runs down still meets the unit's >= compare
    // at the third marker, so a count of 3 cannot tell the two apart.
    task automatic test_markers();
        int counts[2] = '{5, 2};
        marker_gap = 150;
        start_up();
        foreach (counts[i]) begin
            logic [31:0] t;
            longint expected;
            bit toggle;
            wait_samples(500);
            toggle = dut.arm_toggle;
            arm(200, 1, counts[i]);

            // the previous capture's trigger flag stays up until the unit takes the arm command
            wait (dut.arm_toggle != toggle);
            wait_triggered(200);
            wait_samples(300);
            stop_capture();
            wait_finished(400);
            verify($sformatf("markers %0d", counts[i]), 8'h80);
            read_word(26'h10, t);
            expected = marker_s(last_s_arm, counts[i]) - last_s_arm;
            check(longint'(t) == expected, $sformatf("markers %0d: trigger sample %0d, marker %0d after arming at %0d",
                                                     counts[i], t, counts[i], expected));
        end
        streaming = 0;
    endtask

    // A stop with the link down, when no sample and no record follows it. The first capture is
    // stopped after its trigger, the second before any trigger.
    task automatic test_stop_idle();
        start_up();
        arm(300, 0, 1);
        wait_samples(800);
        trigger_now();
        wait_samples(400);
        link_stop();
        #5000;
        stop_capture();
        wait_finished(100);
        verify("stop idle", 8'h84);

        link_start();
        arm(300, 0, 1);
        wait_samples(700);
        link_stop();
        #5000;
        stop_capture();
        wait_finished(100);
        streaming = 0;
        verify("stop idle untriggered", -1);
    endtask

    // a pre-trigger depth close to the region, so the capture stops by itself when full
    task automatic test_full();
        logic [31:0] t, last;
        start_up();
        arm(N_TRACE - 1 - 1500, 0, 1);
        wait_samples(2500);
        trigger_now();
        wait_finished(600);
        streaming = 0;
        read_word(26'h10, t);
        verify("full", 8'h84, 0, int'(t) + 1500);
    endtask

    // a long wait before the trigger rolls the records and the configuration forward
    task automatic test_rolling();
        logic [31:0] t;
        start_up();
        event_percent = 12;
        arm(500, 0, 1);
        wait_samples(20000);
        trigger_now();
        wait_samples(800);
        stop_capture();
        wait_finished(400);
        streaming = 0;
        read_word(26'h10, t);
        verify("rolling", 8'h84, int'(t) - 500);
        check(last_first_config_changes > 0, $sformatf("rolling: %0d configuration writes folded before the first sample",
                                                       last_first_config_changes));
    endtask

    // more than a whole sample region before the trigger, so the ring wraps
    task automatic test_wrap();
        logic [31:0] t, r_last, last;
        start_up();
        marker_gap = 2048;
        event_percent = 1;
        stall_percent = 0;
        arm(1000, 0, 1);
        wait_samples(N_TRACE + 20000);
        trigger_now();
        wait_samples(1000);
        stop_capture();
        wait_finished(400);
        streaming = 0;
        read_word(26'h10, t);
        read_word(26'h18, last);
        read_word(26'h20, r_last);
        verify("wrap", 8'h84, int'(t) - 1000);
        check(last - r_last == N_TRACE, $sformatf("wrap: the ring wrapped once (last %0d at ring address %0d)", last, r_last));
    endtask

    // The deepest pre-trigger depth, where the capture ends at the trigger sample and must keep the whole
    // region before it. Only the ends of the region are read back, and markers are the only records, so the
    // event region never fills.
    task automatic test_deep();
        logic [31:0] t;
        start_up();
        marker_gap = 2048;
        event_percent = 0;
        stall_percent = 0;
        verify_span = 2000;
        arm(N_TRACE - 1, 0, 1);
        wait_samples(N_TRACE + 20000);
        trigger_now();
        wait_finished(400);
        streaming = 0;
        read_word(26'h10, t);
        verify("deep", 8'h84, int'(t) - N_TRACE + 1, int'(t));
    endtask

    // the whole sample region filled at the full input rate, then read back and compared
    task automatic test_fill();
        logic [31:0] first, last, lost;
        bit error;
        realtime start, stop;
        int offered;
        real seconds, capture_rate, used_rate, available_rate;
        start_up();
        marker_gap = 2048;
        event_percent = 1;
        stall_percent = 0;
        // A depth above N_TRACE - 257 lets a late trigger move the first sample forward, so the
        // depth leaves the margin and the 999 samples after the trigger complete the region.
        wait_samples(1000);
        arm(N_TRACE - 1000, 0, 1);
        start = $realtime;
        offered = s_next;
        measuring = 1;
        wait_samples(N_TRACE + 20000);
        trigger_now();
        wait_finished(400);
        measuring = 0;
        stop = $realtime;
        offered = s_next - offered;
        streaming = 0;

        access(0, LOST, 0, lost, error);
        check(!error && lost == 0, $sformatf("fill: lost sample count %0d", lost));
        verify("fill", 8'h84);
        read_word(26'h14, first);
        read_word(26'h18, last);
        check(last - first + 1 == N_TRACE, $sformatf("fill: %0d samples kept, the whole region of %0d", last - first + 1, N_TRACE));

        // figures over the capture, from the arm command to the stopped flag
        seconds = (stop - start) * 1.0e-9;
        capture_rate = real'(last + 1) * 96.0 / seconds;
        used_rate = real'(written_words + read_words) * 32.0 / seconds;
        available_rate = 32.0 * real'(measured_cycles - refreshes * T_RFC) / seconds;
        $display("rate: clocks core_clk %0.1f ppm, sys_clk %0.1f ppm", core_ppm, sys_ppm);
        $display("rate: capture of %0d samples (%0d offered) in %0.6f s, %0.4f Msps, %0.5f Gb/s", last + 1, offered,
                 seconds, real'(last + 1) / seconds * 1.0e-6, capture_rate * 1.0e-9);
        $display("rate: sdram %0d words written, %0d read, %0.4f Gb/s used of %0.4f Gb/s available with refresh",
                 written_words, read_words, used_rate * 1.0e-9, available_rate * 1.0e-9);
        $display("rate: sdram busy in %0d of %0d cycles (%0.2f %%), %0d activates", busy_cycles, measured_cycles,
                 100.0 * real'(busy_cycles) / real'(measured_cycles), activates);
        $display("rate: %0d auto refreshes, one per %0.3f us, longest gap %0.3f us", refreshes,
                 (stop - start) / 1000.0 / refreshes, memory.longest_refresh_gap / 1000.0);
        $display("rate: sample buffer peak %0d of 2048 words, %0d samples lost", buffer_peak, lost);
    endtask

    // core events stamped with the next sample that the unit takes, every second clock
    task automatic events_at_arming(int count);
        for (int k = 0; k < count; k++) begin
            @(negedge core_clk);
            directed_code.push_back(k % 4 == 3 ? {8'h02, 8'h01, 24'd4} : {8'h01, 8'h04, 24'(k)});
            directed_n.push_back(taken_count);
            @(negedge core_clk);
        end
    endtask

    // the test is void unless some core events apply from the first sample of the trace
    task automatic check_first_events(string what);
        int count;
        count = 0;
        foreach (events[i])
            if (longint'(events[i].s) == last_s_arm && events[i].code[39:32] < 8'h80) count++;
        check(count > 0, $sformatf("%s: %0d core events at t = 0", what, count));
    endtask

    // Core events that apply from the first sample of a trace must be recorded, whether they reach the
    // unit before or after the arming and whether a stall releases them before that sample. The first
    // capture arms with samples flowing and events in every second clock around the arming, the second
    // arms with no samples flowing and sends its events more than 64 clocks before the first sample.
    // The depth keeps t = 0 in both traces.
    task automatic test_arm_events();
        int percent;
        start_up();
        wait_samples(600);
        fork
            arm(1000, 0, 1);
            begin
                wait (dut.arm_request);
                events_at_arming(16);
            end
        join
        wait_samples(300);
        trigger_now();
        wait_samples(300);
        stop_capture();
        wait_finished(400);
        verify("arm events flowing", 8'h84, 0);
        check_first_events("arm events flowing");

        // The samples stop with the link up, once the random events have left, because an event that
        // a stall releases before the arming reaches core_clk is not recorded, and a link down is one.
        // The random events start again only when their lag cannot reach back past the stall, as the
        // core's queue is empty by then.
        percent = event_percent;
        event_percent = 0;
        while (pending_lag.size() > 0) @(posedge core_clk);
        streaming = 0;
        #5000;
        arm(1000, 0, 1);
        wait (!dut.arm_request);
        #200;
        events_at_arming(6);
        #5000;
        streaming = 1;
        wait_samples(8);
        event_percent = percent;
        wait_samples(300);
        trigger_now();
        wait_samples(300);
        stop_capture();
        wait_finished(400);
        streaming = 0;
        verify("arm events with no samples", 8'h84, 0);
        check_first_events("arm events with no samples");
    endtask

    // A link down taken before an arming belongs to the trace before it, whether the arming reaches
    // core_clk before or after the 64 clocks after which a stall releases the 0x82. The new trace holds
    // no 0x82 and fires the link trigger at the 0x81 of its first sample.
    task automatic arm_after_link_down(string what, int delay_ns);
        realtime down, seen;
        write_register(PRETRIGGER, 0);
        write_register(SELECT, 3);
        write_register(MARKERS, 1);
        wait_samples(400);
        link_stop();
        down = $realtime;
        if (delay_ns > 0) #(delay_ns);
        write_register(COMMAND, 32'h1);
        wait (dut.u_capture.wait_arm);
        seen = $realtime - down;
        if (delay_ns > 0)
            check(seen > 64 * 20.0, $sformatf("%s: arming reaches core_clk %0.0f ns after the link down", what, seen));
        else
            check(seen < 48 * 20.0, $sformatf("%s: arming reaches core_clk %0.0f ns after the link down", what, seen));
        #4000;
        link_start();
        wait_samples(500);
        stop_capture();
        wait_finished(400);
        verify(what, 8'h81, 0, -1, 0);
    endtask

    task automatic test_arm_link_down();
        start_up();
        arm_after_link_down("arm soon after a link down", 0);
        arm_after_link_down("arm long after a link down", 3000);
        streaming = 0;
    endtask

    // A link down with samples flowing fires the link trigger of the running trace within a few
    // microseconds although the link stays down, and the stop keeps its 0x82. The link goes down
    // once just after a sample is presented, so the 0x82 holds the last sample, and once a clock
    // later, so it holds the sample after the last, which the stall must release too. link_up falls
    // at a falling edge here, so the bench and the unit see it in the same clock.
    task automatic test_link_down_trigger();
        stall_percent = 0;
        start_up();
        for (int after_last = 0; after_last < 2; after_last++) begin
            string what;
            logic [31:0] data, trigger_t, last;
            bit error;
            what = after_last ? "link down after the last sample" : "link down at the last sample";
            if (after_last) begin
                link_start();
                wait_samples(100);
            end
            arm(100, 3, 1);
            wait_samples(500);
            @(negedge core_clk iff sample_valid == !after_last);
            link_up = 0;
            #5000;
            access(0, STATUS, 0, data, error);
            check(!error && data == 32'h7, $sformatf("%s: status %h 5 us after the link down", what, data));
            #5000;
            stop_capture();
            wait_finished(100);
            verify(what, 8'h82);
            read_word(26'h10, trigger_t);
            read_word(26'h18, last);
            check(trigger_t == last + 32'(after_last),
                  $sformatf("%s: trigger at t = %0d, last sample %0d", what, trigger_t, last));
        end
        streaming = 0;
    endtask

    // A register trigger acts on the trace that runs when it is given and never on one armed after it.
    // With the link down the first trace is armed, triggered and armed again 5 us apart, and the second
    // trace must not hold the 0x84 at t = 0. With samples flowing they pause for less than 64 clocks
    // while the trigger and an arming are given, so the 0x84 and the arming record can share an index.
    task automatic test_trigger_before_arming();
        int shared;
        logic [31:0] data;
        bit error;
        start_up();
        wait_samples(400);
        link_stop();
        #2000;
        arm(0, 0, 1);
        #5000;
        trigger_now();
        #5000;
        access(0, STATUS, 0, data, error);
        check(!error && data == 32'h7, $sformatf("trigger with the link down: status %h of the trace it was given to", data));
        write_register(COMMAND, 32'h1);
        #5000;
        link_start();
        wait_samples(300);
        access(0, STATUS, 0, data, error);
        check(!error && data == 32'h3, $sformatf("trigger with the link down: status %h of the trace armed after it", data));
        wait_samples(200);
        trigger_now();
        wait_samples(300);
        stop_capture();
        wait_finished(400);
        verify("trigger with the link down", 8'h84);

        write_register(COMMAND, 32'h1);
        shared = 0;
        for (int attempt = 0; attempt < 6; attempt++) begin
            realtime paused;
            wait_samples(300);
            streaming = 0;
            paused = $realtime;
            trigger_now();
            write_register(COMMAND, 32'h1);
            wait (dut.u_capture.arm_waiting);
            @(negedge core_clk);
            streaming = 1;
            check(!dut.u_capture.stalled, $sformatf("trigger with samples flowing: pause of %0.0f ns below 64 clocks",
                                                    $realtime - paused));
            if (dut.u_capture.trigger_s == dut.u_capture.s_start) shared++;
            $display("trigger with samples flowing: 0x84 at %0d, arming at %0d, after a pause of %0.0f ns",
                     dut.u_capture.trigger_s, dut.u_capture.s_start, $realtime - paused);
            wait_samples(300);
            access(0, STATUS, 0, data, error);
            check(!error && data == 32'h3, $sformatf("trigger with samples flowing: status %h of the trace armed after it", data));
        end
        check(shared > 0, $sformatf("trigger with samples flowing: %0d of 6 armings share the index of the 0x84", shared));
        trigger_now();
        wait_samples(300);
        stop_capture();
        wait_finished(400);
        streaming = 0;
        verify("trigger with samples flowing", 8'h84);
    endtask

    // each reset alone in mid-traffic, with an access in the first cycle after it ends
    task automatic test_resets();
        logic [31:0] data;
        bit error;
        longint restart_s;
        start_up();

        // core reset: the capture goes on, triggered by the core's restart with no pre-trigger depth
        arm(0, 4, 1);
        wait_samples(1200);

        // three writes leave the core's queue during the reset: one that applied before it, one that
        // was to apply from the next sample, and one that the core finished in its reset
        reset_code = '{{8'h01, 8'h04, 24'd6}, {8'h01, 8'h09, 24'd3}, {8'h01, 8'h0A, 24'd12}};
        reset_stamp = '{1, 2, 0};
        fork
            begin
                @(negedge core_clk);
                core_reset_source = 1;
                link_up <= 0;
                #300;
                core_reset_source = 0;
            end
        join
        @(negedge core_rst);
        access(0, STATUS, 0, data, error);
        check(!error && data[1], $sformatf("status read in the first cycle after core_rst: %h", data));
        access(0, SELECT, 0, data, error);
        check(!error && data == 32'd4, "settings kept through core_rst");
        #2000;
        link_start();
        wait_samples(1500);
        stop_capture();
        wait_finished(400);
        restart_s = -1;
        foreach (events[i])
            if (events[i].code[39:32] == 8'h83 && longint'(events[i].s) > restart_s) restart_s = events[i].s;
        verify("core reset", 8'h83);
        check(last_s_arm + last_first == restart_s,
              $sformatf("core reset: trace starts at the first sample after the core reset (%0d, %0d)",
                        last_s_arm + last_first, restart_s));

        // sys reset during sdram traffic
        arm(100, 0, 1);
        wait_samples(2000);
        wait (dut.u_sdram.state[dut.u_sdram.S_WRITE]);
        sys_reset_source = 1;
        link_up <= 0;
        streaming = 0;
        #1000;
        sys_reset_source = 0;
        @(negedge sys_rst);
        access(0, STATUS, 0, data, error);
        check(!error && data == 32'd0, $sformatf("status read in the first cycle after sys_rst: %h", data));
        access(0, PRETRIGGER, 0, data, error);
        check(!error && data == 32'd0, "pre-trigger depth back at its reset value");
        window(0, 26'h100000, data, error);
        check(error, "sample region refused before the sdram is initialized");
        access(1, COMMAND, 1, data, error);
        check(error, "arming refused before the sdram is initialized");
        boot_count = boot_count + 1;
        wait_ready();
        check(memory.mode_sets == 2, "sdram initialized again after sys_rst");
        link_start();
        streaming = 1;
        arm(200, 0, 1);
        wait_samples(1000);
        trigger_now();
        wait_samples(700);
        stop_capture();
        wait_finished(400);
        streaming = 0;
        verify("after sys reset", 8'h84);
    endtask

    // the link path drops link_up only once it sees core_rst, so the unit records no link down
    task automatic reset_core();
        @(negedge core_clk);
        core_reset_source = 1;
        @(posedge core_clk);
        link_up <= 0;
        #300;
        core_reset_source = 0;
        @(negedge core_rst);
    endtask

    // Sixteen re-centering switches at one index fill the sorting buffer, so its head leaves before its
    // 48 samples. With late set, a write stamped three samples earlier follows them and must be stored
    // after a record of higher index, which the header flags. The trace is written for the converter.
    task automatic test_burst(bit late);
        string path;
        int burst_n;
        event_percent = 0;
        whole_header = 1;
        start_up();
        arm(0, 4, 1);
        wait_samples(600);
        reset_core();
        #2000;
        link_start();
        wait_samples(400);

        @(negedge core_clk);
        burst_n = n_next - 2;
        for (int entry = 0; entry < 16; entry++) begin
            directed_n.push_back(burst_n);
            directed_code.push_back({8'h03, 8'(entry), 13'd0, 3'd1, 8'(40 + entry)});
        end
        if (late) begin
            directed_n.push_back(burst_n - 3);
            directed_code.push_back({8'h01, 8'h04, 24'd6});
        end

        wait_samples(600);
        stop_capture();
        wait_finished(400);
        streaming = 0;
        verify(late ? "burst" : "burst in order", 8'h83, -1, -1, -1, late);
        if ($value$plusargs("trace=%s", path)) write_trace(path);
    endtask

    // every check of the sdram model fires on a sequence made to break it
    function automatic logic [3:0] probe_code(string name);
        case (name)
            "ACT":   return 4'b0011;
            "READ":  return 4'b0101;
            "WRITE": return 4'b0100;
            "BST":   return 4'b0110;
            "PRE":   return 4'b0010;
            "REF":   return 4'b0001;
            "MRS":   return 4'b0000;
            default: return 4'b0111;
        endcase
    endfunction

    // commands on consecutive clocks
    task automatic probe_commands(string first, logic [1:0] first_bank, logic [12:0] first_address,
                                  string second = "", logic [1:0] second_bank = 0, logic [12:0] second_address = 0);
        @(negedge sys_clk);
        {probe_cs_n, probe_ras_n, probe_cas_n, probe_we_n} = probe_code(first);
        probe_ba = first_bank;
        probe_a = first_address;
        if (second != "") begin
            @(negedge sys_clk);
            {probe_cs_n, probe_ras_n, probe_cas_n, probe_we_n} = probe_code(second);
            probe_ba = second_bank;
            probe_a = second_address;
        end
        @(negedge sys_clk);
        {probe_cs_n, probe_ras_n, probe_cas_n, probe_we_n} = 4'b0111;
    endtask

    task automatic probe_idle(int cycles);
        repeat (cycles) @(negedge sys_clk);
    endtask

    task automatic probe_init(bit early = 0);
        probe_cke = 0;
        probe_idle(2);
        probe_cke = 1;
        probe_idle(early ? 100 : 12600);
        probe_commands("PRE", 0, 13'h400);
        probe_idle(3);
        probe_commands("REF", 0, 0);
        probe_idle(8);
        probe_commands("REF", 0, 0);
        probe_idle(8);
        probe_commands("MRS", 0, 13'h037);
        probe_idle(2);
    endtask

    task automatic test_model();
        string names[$] = '{"initialization", "tRCD", "tRP", "tRAS", "tRC", "tWR", "tRRD", "tMRD", "tRFC",
                            "refresh interval", "bank state", "mode", "bus contention"};

        // a legal sequence first, which must not fire
        probe_init();
        probe_commands("ACT", 0, 13'd5);
        probe_idle(2);
        probe_commands("WRITE", 0, 13'd0);
        probe_commands("BST", 0, 0);
        probe_idle(2);
        probe_commands("PRE", 0, 0);
        probe_idle(3);
        probe_commands("REF", 0, 0);
        probe_idle(8);
        check(probe.errors == 0, $sformatf("sdram model: a legal sequence passes (%0d)", probe.errors));

        // then the violations, one check at least each
        probe_commands("ACT", 1, 13'd1, "READ", 1, 0);
        probe_idle(6);
        probe_commands("PRE", 1, 0, "ACT", 1, 13'd1);
        probe_idle(6);
        probe_commands("PRE", 1, 0);
        probe_idle(3);
        probe_commands("ACT", 2, 13'd1, "PRE", 2, 0);
        probe_idle(1);
        probe_commands("ACT", 2, 13'd1);
        probe_idle(6);
        probe_commands("PRE", 2, 0);
        probe_idle(4);
        probe_commands("ACT", 3, 13'd1, "ACT", 0, 13'd1);
        probe_idle(5);
        probe_commands("WRITE", 0, 0, "PRE", 0, 0);
        probe_idle(4);
        probe_commands("PRE", 3, 0);
        probe_idle(4);
        probe_commands("REF", 0, 0, "REF", 0, 0);
        probe_idle(8);
        probe_commands("READ", 2, 0);
        probe_idle(2);
        probe_commands("MRS", 0, 13'h023);
        probe_idle(8);
        probe_commands("MRS", 0, 13'h037, "ACT", 0, 13'd1);
        probe_idle(6);
        probe_commands("READ", 0, 0);
        probe_idle(2);
        probe_drive = 32'h0;
        probe_oe = 1;
        probe_idle(4);
        probe_oe = 0;
        probe_commands("PRE", 0, 0);
        probe_idle(1100);

        // and an initialization that starts too early
        probe_init(1);
        probe_idle(4);

        foreach (names[i]) begin
            int count;
            count = probe.fired.exists(names[i]) ? probe.fired[names[i]] : 0;
            check(count > 0, $sformatf("sdram model check '%s' fires on its bad sequence (%0d)", names[i], count));
        end
    endtask

    // a short capture under the build's controller settings, reporting every check that fires
    task automatic test_settings();
        start_up();
        arm(100, 0, 1);
        wait_samples(600);
        trigger_now();
        wait_samples(600);
        stop_capture();
        wait_finished(200);
        streaming = 0;
        begin
            logic [31:0] data;
            for (int k = 0; k < 64; k++) read_word(26'(32'h100000 + 4 * k), data);
        end
        #20000;
        foreach (memory.fired[name]) $display("fired %s %0d", name, memory.fired[name]);
        if (memory.errors == 0) $display("fired none");
    endtask

    task automatic run_test(string name);
        case (name)
            "basic":    test_basic();
            "markers":  test_markers();
            "full":     test_full();
            "rolling":  test_rolling();
            "resets":   test_resets();
            "stop_idle": test_stop_idle();
            "arm_events": test_arm_events();
            "arm_link_down": test_arm_link_down();
            "link_down_trigger": test_link_down_trigger();
            "trigger_before_arming": test_trigger_before_arming();
            "burst":    test_burst(1);
            "burst_in_order": test_burst(0);
            "wrap":     test_wrap();
            "deep":     test_deep();
            "fill":     test_fill();
            "model":    test_model();
            "settings": test_settings();
            default:    check(0, $sformatf("unknown test %s", name));
        endcase
    endtask
