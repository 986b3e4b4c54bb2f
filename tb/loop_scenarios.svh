    // freq_word from the phase of derotated outputs of a constant input
    localparam int LEVEL_OUTPUTS = 2500;

    task automatic measure_freq_word(output real estimate, output bit ok);
        longint first, run_start = 0, run_length = 0, best_start = 0, best_length = 0;
        real magnitude, phase, previous = 0.0, unwrapped = 0.0;
        real sum_n = 0.0, sum_p = 0.0, sum_nn = 0.0, sum_np = 0.0, slope;
        int count = 0;
        level_on = 1;
        first = outputs;
        while (outputs < first + LEVEL_OUTPUTS) @(posedge clk);
        level_on = 0;

        // longest run of outputs at the level
        for (longint n = first; n < outputs; n++) begin
            magnitude = $sqrt(real'(output_re[n]) * output_re[n] + real'(output_im[n]) * output_im[n]);
            if (magnitude > 4.0 * LEVEL - 6.0 && magnitude < 4.0 * LEVEL + 6.0) begin
                if (run_length == 0) run_start = n;
                run_length++;
                if (run_length > best_length) begin
                    best_start = run_start;
                    best_length = run_length;
                end
            end else run_length = 0;
        end
        ok = best_length >= LEVEL_OUTPUTS / 2;
        estimate = 0.0;
        if (!ok) return;

        // least-squares slope of the unwrapped phase
        for (longint n = best_start + 8; n < best_start + best_length - 8; n++) begin
            phase = $atan2(output_im[n], output_re[n]);
            if (count == 0) unwrapped = phase;
            else begin
                while (phase - previous > PI) phase -= 2.0 * PI;
                while (phase - previous < -PI) phase += 2.0 * PI;
                unwrapped += phase - previous;
            end
            previous = $atan2(output_im[n], output_re[n]);
            sum_n += count;
            sum_p += unwrapped;
            sum_nn += real'(count) * count;
            sum_np += count * unwrapped;
            count++;
        end
        slope = (count * sum_np - sum_n * sum_p) / (count * sum_nn - sum_n * sum_n);
        estimate = -slope * 16777216.0 / (2.0 * PI);
    endtask

    task automatic check_freq_word(string name, int expected);
        real estimate;
        bit ok;
        measure_freq_word(estimate, ok);
        if (!ok) begin
            fail($sformatf("%s: fewer than %0d outputs at the constant level", name, LEVEL_OUTPUTS / 2));
            return;
        end
        $display("%s: freq_word %0.2f from the derotated level, %0d expected", name, estimate, expected);
        if (estimate - expected > 0.5 || expected - estimate > 0.5)
            fail($sformatf("%s: freq_word %0.2f, the acq_freq of the delivered samples gives %0d", name, estimate, expected));
    endtask

    // after each acquisition of run_acquire: the window and acq_freq of the
    // delivered samples, exactly in status bits 15:0 (freq_word[19:4])
    int acquired_freq_word = 0;

    task automatic check_acquisition(string name, int field);
        int acq;
        bit ok;
        guard_check(name, acq, ok);
        if (!ok) return;
        acquired_freq_word = saturate(acquired_freq_word + acq, 20);
        if (field != acquired_freq_word >>> 4)
            fail($sformatf("%s: frequency correction %0d, the delivered samples give freq_word %0d", name, field,
                           acquired_freq_word));
    endtask

    // bank symbols turned by ramp_rate x (k - 2808) radians, where ramp_rate grows by
    // a step per symbol. Pilot products of symbols four apart then turn along the
    // carriers, and RAMP_STEP gives a timing error of about 6,800 per step of difference.
    localparam real RAMP_STEP = 2.6 / 4.0 / 432.0;
    real ramp_rate = 0.0;
    int  ramp_bank = 0;

    task automatic send_ramp_symbol(real step);
        logic [23:0] values [];
        real angle, re, im;
        ramp_rate += step;
        bank_bins(values, ramp_bank % 16, 0, 0, 0);
        ramp_bank++;
        for (int k = 0; k < CARRIERS; k++) begin
            angle = ramp_rate * (k - 2808);
            re = real'(signed'(values[k][23:12]));
            im = real'(signed'(values[k][11:0]));
            values[k] = {12'(round_saturate(re * $cos(angle) - im * $sin(angle), 12)),
                         12'(round_saturate(re * $sin(angle) + im * $cos(angle), 12))};
        end
        send_symbol(values);
    endtask

    task automatic wait_outputs_still(int quiet);
        longint seen = outputs;
        int still = 0;
        while (still < quiet) begin
            @(posedge clk);
            if (outputs != seen) still = 0;
            else still++;
            seen = outputs;
        end
    endtask

    // four saturated phase steps pending across a tuner pause. TIMING_LOOP kp 0 and
    // a timing error of -4,736 or less saturate every phase_step at +8,388,607
    // whatever c is, and the evaluation after the pause must add all four.
    task automatic check_pending_steps();
        longint resumed;
        int first_status, error, worst = 0, bad = 0;
        real steps = 4.0 * 8388607.0 / 4194304.0;
        real consumed, position, re, im, expected, magnitude;
        bit ok;
        source_on = 0;
        wait_outputs_still(400);
        resumed = outputs;

        // bank symbols in the scattered-pilot order that the sequencer expects,
        // until every entry holds pilots four symbols old
        job_latency = -1;
        ramp_bank = reference.index;
        ramp_rate = 0.0;
        do send_ramp_symbol(0.0); while (reference.fill < 4);
        configure('{24'h00000E, 24'h1000F0, 24'h2000FF});
        wait_queue(20000);
        first_status = status_log_timing.size();
        for (int i = 0; i < 4; i++) send_ramp_symbol(-RAMP_STEP);
        configure('{24'h000006});
        wait_queue(20000);
        if (status_log_timing.size() != first_status + 4) fail("pending steps: not four status words in the pause");
        for (int i = first_status; i < status_log_timing.size(); i++)
            if (status_log_timing[i] > -4736) fail($sformatf("pending steps: timing_err %0d does not saturate phase_step", status_log_timing[i]));
        source_on = 1;

        // the output after the first one lies four steps on
        while (outputs < resumed + 41) @(posedge clk);
        repeat (400) @(posedge clk);
        for (longint n = resumed; n <= resumed + 40; n++) begin
            consumed = (n - align_base_out + align_d) * 4095.0 / 2048.0 + align_c + (n > resumed ? steps : 0.0);
            position = consumed_to_position(consumed, align_base_acc, ok);
            if (!ok) begin
                fail($sformatf("pending steps: output %0d has no input position", n));
                return;
            end
            source_sample(position, 0, re, im);
            expected = 4.0 * $sqrt(re * re + im * im);
            magnitude = $sqrt(real'(output_re[n]) * output_re[n] + real'(output_im[n]) * output_im[n]);
            error = int'($floor(magnitude - expected + 0.5));
            if (error < 0) error = -error;
            if (error > worst) worst = error;
            if (error > 70) bad++;
        end
        $display("pending steps: 41 outputs after the pause within %0d LSB in magnitude of the position four steps on", worst);
        if (bad > 0) fail($sformatf("pending steps: %0d of 41 outputs after the pause are not four steps on (worst %0d LSB)", bad, worst));
    endtask

    // a reacquisition with ratio_offset at -2^17, where every 31st evaluation needs
    // one new sample. With ki 0 each update takes e x 2^8 from the timing integrator,
    // so symbols are sent until the timing errors, less 432 x 8 for any c, add up
    // to 2^17 and more. The tuner is then run 1/64 fast so that the delivered
    // samples keep the FFT rate. A CORR_THRESHOLD of 4095 fails the first two
    // searches, so that an error in the running sum has three periods to show,
    // and noise leaves a weak peak.
    task automatic check_ratio_reacquisition();
        real freq_before, taken;
        longint first_output, first_accepted, reacquired;
        int acq, expected, logged, error_sum = 0, symbols = 0;
        bit ok;
        configure('{24'h00000E, 24'h10000F, 24'h2000FF});
        while (error_sum < 140000 && symbols < 30) begin
            logged = status_log_timing.size();
            send_ramp_symbol(RAMP_STEP);
            wait_queue(20000);
            symbols++;
            if (status_log_timing.size() > logged && (status_log_timing[logged] != 0 || status_log_freq[logged] != 0))
                error_sum += status_log_timing[logged] - 3456;
        end
        if (error_sum < 140000) fail($sformatf("ratio_offset -2^17: timing errors add up to only %0d in %0d symbols", error_sum, symbols));
        configure('{24'h000006});
        wait_queue(20000);
        source_rate = 4095.0 * 2048.0 / (4095.0 * 2048.0 - 131072.0);

        first_output = outputs;
        first_accepted = accepted_position.size();
        measure_freq_word(freq_before, ok);
        if (!ok || freq_before - $floor(freq_before + 0.5) > 0.25 || $floor(freq_before + 0.5) - freq_before > 0.25)
            fail($sformatf("ratio_offset -2^17: freq_word %0.2f is not a whole number", freq_before));

        configure('{24'h000004, 24'h300FFF});
        reacquired = outputs;
        source_on = 0;
        load_table(2);
        source_offset = 0.27;
        source_noise = 60.0;
        source_position = 0.0;
        source_on = 1;
        guard_threshold = 4095;
        guard_start(reacquired + 1, 3, 512);
        while (outputs < reacquired + 4 * 8704 - 4352) @(posedge clk);
        guard_catch_up();
        configure('{24'h300040});
        guard_threshold = 64;
        guard_check("ratio_offset -2^17, guard 1/16", acq, ok);
        source_noise = 0.0;
        taken = real'(accepted_position.size() - first_accepted) / (outputs - first_output);
        $display("ratio_offset -2^17: %0.5f input samples per output, freq_word %0.2f before the reacquisition", taken, freq_before);
        if (taken > 1.96826 + 0.001 || taken < 1.96826 - 0.001)
            fail($sformatf("ratio_offset -2^17: %0.5f input samples per output, not 1.96826", taken));
        if (!ok) return;
        repeat (100) @(posedge clk);
        expected = saturate(int'($floor(freq_before + 0.5)) + acq, 20);
        check_freq_word("ratio_offset -2^17, guard 1/16", expected);
    endtask

    // one-segment reception set by a packet in mid-batch. The full-seg reports
    // summed so far (near +5) are dropped, the source is advanced so that the
    // one-segment reports are near -15 to -20, and the mean of the first four moves
    // the window by -8. The first report taken after the change can still come
    // from a window before the advance (near +3 at FARROW_TAPS = 6), and the mean
    // stays beyond -8 with it. A sum that kept the full-seg reports would give no
    // step, and a count that ran on would take no mean for many more periods.
    task automatic check_oneseg_change();
        int step_window;
        int moves_before = window_moves;
        int change_window;
        if (move_window.size() != 1) begin
            fail("oneseg change: the run has no single window step to count reports from");
            return;
        end
        step_window = move_window[0];
        watchdog_cycles = cycle + 3_000_000;
        position_checks = 0;
        serve_stop = 0;
        fork
            serve_jobs(1 << 30);
        join_none

        // quiet loop gains, so that c alone moves the sampling position
        hold_jobs = 1;
        while (symbol_active) @(posedge clk);
        configure('{24'h1000FF, 24'h2000FF});
        hold_jobs = 0;
        while (windows < step_window + 6) @(posedge clk);

        hold_jobs = 1;
        while (symbol_active) @(posedge clk);
        configure('{24'h00000F});
        hold_jobs = 0;
        change_window = windows;
        source_position += 21.0 / table_time;
        $display("oneseg change: CONTROL bit 0 set after window %0d, %0d windows after the last mean",
                 change_window, change_window - step_window);
        while (window_moves == moves_before && windows < change_window + 19) @(posedge clk);

        if (window_moves == moves_before)
            fail($sformatf("oneseg change: no window step in the %0d windows after the change", windows - change_window));
        else begin
            $display("oneseg change: window moved by %0d samples at window %0d", move_size[move_size.size() - 1],
                     move_window[move_window.size() - 1]);
            if (move_size[move_size.size() - 1] != -8)
                fail($sformatf("oneseg change: the window moved by %0d samples, not -8", move_size[move_size.size() - 1]));
            if (move_window[moves_before] < change_window + 8)
                fail($sformatf("oneseg change: the window moved at window %0d, before four one-segment reports",
                               move_window[moves_before]));
        end
        hold_jobs = 1;
        while (symbol_active) @(posedge clk);
        serve_stop = 1;
    endtask
