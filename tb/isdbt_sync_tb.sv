// the reference class is declared outside the module, because Verilator does
// not inline a module that declares a class and the design runs slower below it
`include "carrier_reference.svh"

module isdbt_sync_tb;

`include "signal_source.svh"

    // every delay in the bench is a constant. A delay computed at run time moves
    // most of the design into Verilator's active region, where it is evaluated
    // on every pass of a time step.
    localparam real CLK_PERIOD = 8.695;
    localparam real TUNER_PERIOD = 61.538;

    logic        clk = 0;
    logic        rst_n = 1;
    logic        tuner_clk = 0;
    logic        tuner_rst_n = 1;
    logic        tuner_valid = 0;
    wire         tuner_ready;
    logic [9:0]  tuner_i = 0;
    logic [9:0]  tuner_q = 0;
    wire         fft_smp_valid;
    logic        fft_smp_ready = 1;
    wire  [11:0] fft_smp_i;
    wire  [11:0] fft_smp_q;
    wire         fft_window;
    logic        fft_bin_valid = 0;
    wire         fft_bin_ready;
    logic [11:0] fft_bin_re = 0;
    logic [11:0] fft_bin_im = 0;
    logic        fft_bin_first = 0;
    logic        fft_bin_tag = 0;
    wire         eq_valid;
    logic        eq_ready = 1;
    wire  [63:0] eq_data;
    wire         eq_tag;
    logic        scan_en = 0;
    logic        test_mode = 0;
    logic [15:0] scan_in = 0;
    wire  [15:0] scan_out;

    isdbt_sync dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .tuner_clk     (tuner_clk),
        .tuner_rst_n   (tuner_rst_n),
        .tuner_valid   (tuner_valid),
        .tuner_ready   (tuner_ready),
        .tuner_i       (tuner_i),
        .tuner_q       (tuner_q),
        .fft_smp_valid (fft_smp_valid),
        .fft_smp_ready (fft_smp_ready),
        .fft_smp_i     (fft_smp_i),
        .fft_smp_q     (fft_smp_q),
        .fft_window    (fft_window),
        .fft_bin_valid (fft_bin_valid),
        .fft_bin_ready (fft_bin_ready),
        .fft_bin_re    (fft_bin_re),
        .fft_bin_im    (fft_bin_im),
        .fft_bin_first (fft_bin_first),
        .fft_bin_tag   (fft_bin_tag),
        .eq_valid      (eq_valid),
        .eq_ready      (eq_ready),
        .eq_data       (eq_data),
        .eq_tag        (eq_tag),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    string test;
    int errors = 0;
    bit verbose = 0;
    longint cycle = 0;
    longint watchdog_cycles = 400000;
    carrier_reference reference;

    function automatic void fail(string message);
        $display("BENCH FAIL at %0.1f us, cycle %0d: %s", $realtime / 1000.0, cycle, message);
        errors++;
        if (errors >= 20) begin
            $display("BENCH FAIL too many errors");
            $finish;
        end
    endfunction

    task automatic finish_run();
        if (reference.expected.size() != 0)
            fail($sformatf("%0d expected equalizer words never came", reference.expected.size()));
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    endtask

    // clocks; the tuner clock starts at an odd phase to the core clock
    real period_asked = CLK_PERIOD;

    initial begin
        if ($value$plusargs("period_ns=%f", period_asked) &&
            (period_asked > CLK_PERIOD * 1.001 || period_asked < CLK_PERIOD * 0.999))
            fail($sformatf("the bench runs clk at %0.3f ns only, not %0.3f ns", CLK_PERIOD, period_asked));
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    // runs without samples stop the tuner clock after reset to save time steps
    bit tuner_clock_on = 1;

    initial begin
        #13.71;
        forever begin
            if (!tuner_clock_on && !tuner_clk) wait (tuner_clock_on);
            #(TUNER_PERIOD / 2.0) tuner_clk = ~tuner_clk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: run %s still going after %0d cycles", test, cycle));
            finish_run();
        end
    end

    // outputs are sampled at the falling edge, where each is a settled flop.
    // inputs are decided at the rising edge and applied at the falling edge,
    // because flops behind clock gates take their edge later in the same time
    // step and would see an input changed at the rising edge. no other time
    // steps are used, since each costs a full evaluation of the gated clocks.
    logic        bin_valid_next = 0, bin_first_next = 0, bin_tag_next = 0, smp_ready_next = 1, eq_ready_next = 1;
    logic [11:0] bin_re_next = 0, bin_im_next = 0;
    logic        tuner_valid_next = 0;
    logic [9:0]  tuner_i_next = 0, tuner_q_next = 0;
    logic        s_bin_ready, s_smp_valid, s_window, s_eq_valid, s_eq_tag, s_tuner_ready;
    logic [11:0] s_smp_i, s_smp_q;
    logic [63:0] s_eq_data;
    int edges_after_reset = 4;
    bit tuner_was_reset = 0;
    bit tuner_reset_seen = 0;

    always @(negedge rst_n) tuner_reset_seen = 1;

    // Outputs are judged only once the first core reset has been applied,
    // because a netlist starts from random or all-ones state.
    bit core_reset_applied = 0;

    always @(negedge rst_n) core_reset_applied = 1;

    // the core leaves reset at the second clk edge after rst_n rises, and
    // fft_bin_ready is low for one more cycle, so it rises at the third edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) edges_after_reset = 0;
        else if (edges_after_reset < 4) edges_after_reset++;
    end

    always @(negedge tuner_rst_n) tuner_reset_seen = 1;

    always @(negedge clk) begin
        fft_bin_valid = bin_valid_next;
        fft_bin_first = bin_first_next;
        fft_bin_tag = bin_tag_next;
        fft_bin_re = bin_re_next;
        fft_bin_im = bin_im_next;
        fft_smp_ready = smp_ready_next;
        eq_ready = eq_ready_next;
        s_bin_ready = fft_bin_ready;
        s_smp_valid = fft_smp_valid;
        s_window = fft_window;
        s_smp_i = fft_smp_i;
        s_smp_q = fft_smp_q;
        s_eq_valid = eq_valid;
        s_eq_tag = eq_tag;
        s_eq_data = eq_data;
        if (core_reset_applied && (!rst_n || edges_after_reset < 3) && (s_bin_ready || s_smp_valid || s_window || s_eq_valid))
            fail($sformatf("core reset, %0d edges after release: fft_bin_ready %b fft_smp_valid %b fft_window %b eq_valid %b",
                           edges_after_reset, s_bin_ready, s_smp_valid, s_window, s_eq_valid));
        if (core_reset_applied && rst_n && edges_after_reset == 3 && !s_bin_ready)
            fail("fft_bin_ready did not rise at the third clk edge after the core reset");
    end

    always @(negedge tuner_clk) begin
        tuner_valid = tuner_valid_next;
        tuner_i = tuner_i_next;
        tuner_q = tuner_q_next;
        s_tuner_ready = tuner_ready;
        if (core_reset_applied && (!rst_n || !tuner_rst_n || tuner_was_reset || tuner_reset_seen) && s_tuner_ready)
            fail("tuner_ready high while a reset is asserted");
        tuner_was_reset = !rst_n || !tuner_rst_n;
        tuner_reset_seen = 0;
    end

    // tuner (west)
    bit  source_on = 0;
    bit  tuner_random = 0;
    real source_rate = 1.0;
    real source_position = 0.0;
    real source_offset = 0.0;
    real source_noise = 0.0;
    real accepted_position [$];

    // derotator burst: plateaus of BURST_PLATEAU tuner samples that alternate
    // between a reference on the I axis and a full-scale corner
    localparam int BURST_PLATEAU = 48;
    localparam int BURST_PLATEAUS = 9;
    bit  burst_on = 0;
    real burst_start = 0.0;

    function automatic bit burst_value(real position, output real re, output real im);
        int plateau;
        if (!burst_on || position < burst_start || position >= burst_start + BURST_PLATEAUS * BURST_PLATEAU) return 0;
        plateau = int'($floor((position - burst_start) / BURST_PLATEAU));
        if (plateau % 2 == 0) begin
            re = (plateau % 4 == 0) ? 511.0 : -511.0;
            im = 0.0;
        end else begin
            re = (plateau == 1 || plateau == 7) ? 511.0 : -511.0;
            im = (plateau == 1 || plateau == 3) ? 511.0 : -511.0;
        end
        return 1;
    endfunction

    function automatic void source_sample(real position, bit with_noise, output real re, output real im);
        real angle = 2.0 * PI * source_offset * position * table_time / FFT_SIZE;
        real plain_re, plain_im;
        if (burst_value(position, re, im)) return;
        if (level_value(re, im)) return;
        table_value(position, plain_re, plain_im);
        re = plain_re * $cos(angle) - plain_im * $sin(angle);
        im = plain_re * $sin(angle) + plain_im * $cos(angle);
        if (with_noise && source_noise > 0.0) begin
            re += source_noise * gaussian();
            im += source_noise * gaussian();
        end
    endfunction

    bit offered = 0;

    always @(posedge tuner_clk) begin
        real re, im;
        if (tuner_valid && s_tuner_ready && rst_n && tuner_rst_n && !tuner_reset_seen) begin
            accepted_position.push_back(source_position);
            source_position += source_rate;
            offered = 0;
        end
        if (source_on && !offered && (!tuner_random || $urandom_range(0, 3) != 0)) begin
            source_sample(source_position, 1, re, im);
            tuner_i_next = 10'(round_saturate(re, 10));
            tuner_q_next = 10'(round_saturate(im, 10));
            offered = 1;
        end
        if (!source_on) offered = 0;
        tuner_valid_next = offered;
    end

    // time-domain checks on the FFT sample port (north)
    bit  smp_random = 0;
    int  smp_stall = 0;
    int  burst_stalls = 0;
    int  burst_length = 0;
    int  burst_growth = 0;
    bit  smp_valid_before = 0;
    bit  window_stalls = 0;
    int  stalled_window = -1;
    int  ideal [4001][4][2];
    int  check_mode = 0;
    int  check_start = 8;
    int  check_end = 4000;
    int  check_tolerance = RESAMPLER_TOLERANCE;
    bit  aligned = 0;
    bit  check_paused = 0;
    int  align_c, align_d, align_base_out, align_base_acc;
    bit  searching = 1;
    int  restart_out = 0, restart_acc = 0;
    int  search_start = 8;
    int  worst_error = 0;
    int  checked_samples = 0;
    int  output_re [$];
    int  output_im [$];
    longint outputs = 0;
    int  guard_length = 1024;
    bit  window_checks = 0;
    bit  position_checks = 0;
    int  windows = 0;
    longint last_window = -1;
    int  window_moves = 0;
    int  window_error_worst = 0;
    bit  capture_on = 0;
    bit  capturing = 0;
    int  capture_count = 0;
    bit  window_moved_flag = 0;
    bit  moved_queue [$];
    int  last_period = 0;
    longint first_window = -1;
    int  window_bias = 0;
    int  jump_samples = 0;
    int  move_size [$];
    int  move_window [$];
    bit  smp_pending = 0;
    logic [23:0] smp_pending_value;
    longint stall_until = -1;
    int  stall_gap = 0;
    longint window_index [$];

    // output n of the resampler lies at (n - base_out + d) * 4095/2048 + c
    // input samples after accepted sample base_acc; a tuner reset restarts it
    function automatic real consumed_to_position(real consumed, int base_acc, output bit ok);
        real accepted = consumed + base_acc;
        int whole = $floor(accepted);
        ok = whole >= 0 && whole + 1 < accepted_position.size();
        if (!ok) return 0.0;
        return accepted_position[whole] + (accepted - whole) * (accepted_position[whole + 1] - accepted_position[whole]);
    endfunction

    function automatic int sample_error(int index, int c, int d, int base_out, int base_acc, output bit ok);
        real consumed = (index - base_out + d) * 4095.0 / 2048.0 + c;
        real position, re, im;
        int error_re, error_im;
        ok = 1;
        if (check_mode == 1) begin
            if (base_out != 0 || base_acc != 0 || index + d > 4000) begin
                ok = 0;
                return 0;
            end
            error_re = output_re[index] - ideal[index + d][c][0];
            error_im = output_im[index] - ideal[index + d][c][1];
        end else begin
            position = consumed_to_position(consumed, base_acc, ok);
            if (!ok) return 0;
            source_sample(position, 0, re, im);
            error_re = output_re[index] - round_saturate(4.0 * re, 14);
            error_im = output_im[index] - round_saturate(4.0 * im, 14);
        end
        if (error_re < 0) error_re = -error_re;
        if (error_im < 0) error_im = -error_im;
        return error_re > error_im ? error_re : error_im;
    endfunction

    function automatic int candidate_error(int c, int d, int base_out, int base_acc);
        int worst = 0;
        int error;
        bit ok;
        for (int index = search_start; index < search_start + 32; index++) begin
            error = sample_error(index, c, d, base_out, base_acc, ok);
            if (!ok) error = 1 << 20;
            if (error > worst) worst = error;
        end
        return worst;
    endfunction

    function automatic void try_alignment();
        int best = 1 << 30;
        int best_c = 0, best_d = 0, best_out = 0, best_acc = 0;
        int error;
        for (int c = 0; c < 4; c++)
            for (int d = 0; d < 2; d++) begin
                if (!aligned) begin
                    // (n + 1) * 4095/2048 + c and n * 4095/2048 + c + 2 lie 1/2048 of a
                    // sample apart and can match equally well; a tie goes to d = 0
                    error = candidate_error(c, d, 0, 0);
                    if (error < best || (error == best && d == 0 && best_d != 0))
                        {best, best_c, best_d, best_out, best_acc} = {error, c, d, 0, 0};
                    continue;
                end
                // after a tuner reset the position restarts at the first sample taken
                for (int first = restart_out - 4; first <= restart_out + 40; first++) begin
                    error = candidate_error(c, d, first, restart_acc);
                    if (error < best) {best, best_c, best_d, best_out, best_acc} = {error, c, d, first, restart_acc};
                end
            end
        searching = 0;
        if (best > check_tolerance) begin
            fail($sformatf("resampler output matches no start position from output %0d (best error %0d LSB)",
                           search_start, best));
            check_mode = 0;
            return;
        end
        if (aligned)
            $display("resampler restarted at output %0d", best_out);
        else
            $display("resampler aligned at output %0d: position (n + %0d) * 4095/2048 + %0d", search_start, best_d, best_c);

        // after a core reset output 0 is 4 times the base sample of the first window
        if (!aligned && (best_c != FARROW_TAPS / 2 - 1 || best_d != 0))
            fail($sformatf("resampler output 0 lies at input position %0d * 4095/2048 + %0d, not at the base sample %0d",
                           best_d, best_c, FARROW_TAPS / 2 - 1));
        aligned = 1;
        align_c = best_c;
        align_d = best_d;
        align_base_out = best_out;
        align_base_acc = best_acc;
    endfunction

    function automatic real output_time(longint index, output bit ok);
        real consumed = (index - align_base_out + align_d) * 4095.0 / 2048.0 + align_c;
        return consumed_to_position(consumed, align_base_acc, ok) * table_time;
    endfunction

    function automatic void check_window_position(longint index);
        bit ok;
        real time_now = output_time(index, ok);
        int period = FFT_SIZE + guard_length;
        real offset;
        int error;
        if (!ok || !aligned) return;
        offset = time_now - guard_length - window_bias;
        offset = offset - $floor(offset / period) * period;
        if (offset >= period / 2) offset -= period;
        error = int'($floor(offset + 0.5));
        if (error < -WINDOW_EARLY || error > WINDOW_LATE)
            fail($sformatf("window at output %0d is %0d samples from the symbol start (allowed -%0d..%0d)",
                           index, error, WINDOW_EARLY, WINDOW_LATE));
        if (error < 0 ? -error > window_error_worst : error > window_error_worst)
            window_error_worst = error < 0 ? -error : error;
    endfunction

    // symbols waiting for the bin source, made from windows
    typedef struct {
        bit use_bank;
        int bank_index;
        longint release_window;
        int fft_symbol;
    } job_t;
    job_t jobs [$];
    logic [23:0] fft_bins [$][];
    int  job_latency = -1;
    int  job_bank_next = 0;
    real fft_gain = 0.0;

    function automatic void make_fft_job();
        logic [23:0] values [] = new[CARRIERS];
        job_t job;
        for (int k = 0; k < CARRIERS; k++) begin
            int bin = ((k - 2808) % FFT_SIZE + FFT_SIZE) % FFT_SIZE;
            values[k] = {12'(round_saturate(fft_re[bin] * fft_gain, 12)), 12'(round_saturate(fft_im[bin] * fft_gain, 12))};
        end
        fft_bins.push_back(values);
        job.use_bank = 0;
        job.release_window = windows;
        job.fft_symbol = fft_bins.size() - 1;
        jobs.push_back(job);
    endfunction

    always @(posedge clk) begin
        bit ok;
        int error;
        if (s_smp_valid && fft_smp_ready && rst_n && core_reset_applied) begin
            output_re.push_back(int'(signed'(s_smp_i)));
            output_im.push_back(int'(signed'(s_smp_q)));
            if (s_window) begin
                windows++;
                window_index.push_back(outputs);
                window_moved_flag = last_window < 0;
                if (last_window < 0 && first_window < 0) first_window = outputs;
                if (last_window >= 0 && outputs - last_window != last_period) begin
                    int moved_by;
                    moved_by = int'(outputs - last_window) - last_period;
                    window_moves++;
                    window_moved_flag = 1;
                    // a window step moves the expected error, a new acquisition does not
                    if (moved_by >= -8 && moved_by <= 7) window_bias += moved_by;
                    move_size.push_back(moved_by);
                    move_window.push_back(windows);
                    $display("window moved at output %0d: %0d samples after the last", outputs, outputs - last_window);
                end
                if (moved_queue.size() < 4) moved_queue.push_back(window_moved_flag);
                reference.acquired = 1;
                last_window = outputs;
                last_period = FFT_SIZE + (2048 >> reference.guard);
                if (position_checks) check_window_position(outputs);

                // the signal is delayed once, at the first window, so that the held window starts early
                if (windows == 1 && jump_samples != 0) begin
                    source_position -= jump_samples / table_time;
                    window_bias -= jump_samples;
                end
                if (check_mode != 0 && outputs < check_end) check_end = int'(outputs);
                if (capture_on) begin
                    capturing = 1;
                    capture_count = 0;
                end
                if (job_latency >= 0) begin
                    job_t job;
                    job.use_bank = 1;
                    job.bank_index = job_bank_next % 16;
                    job.release_window = windows + job_latency;
                    job_bank_next++;
                    jobs.push_back(job);
                end
            end
            if (capturing) begin
                fft_re[capture_count] = int'(signed'(s_smp_i));
                fft_im[capture_count] = int'(signed'(s_smp_q));
                capture_count++;
                if (capture_count == FFT_SIZE) begin
                    capturing = 0;
                    fft_run();
                    make_fft_job();
                end
            end
            if (check_mode != 0 && !check_paused) begin
                if (!aligned || outputs >= search_start) begin
                    if (outputs == search_start + 31 && searching) try_alignment();
                    else if (aligned && !searching && outputs >= search_start + 32 && outputs < check_end) begin
                        error = sample_error(int'(outputs), align_c, align_d, align_base_out, align_base_acc, ok);
                        if (ok) begin
                            checked_samples++;
                            if (error > worst_error) worst_error = error;
                            if (error > check_tolerance)
                                fail($sformatf("resampler output %0d is %0d LSB from the ideal (allowed %0d)",
                                               outputs, error, check_tolerance));
                        end
                    end
                end
            end
            outputs++;
        end
        if (smp_pending && rst_n && core_reset_applied && !(s_smp_valid && {s_smp_i, s_smp_q} == smp_pending_value))
            fail("fft_smp_valid or its sample changed before it was taken");
        smp_pending = s_smp_valid && !fft_smp_ready && rst_n && core_reset_applied;
        smp_pending_value = {s_smp_i, s_smp_q};
        // random stalls, and now and then a long one that fills the skid buffer and the FIFO.
        // the FIFO then offers its backlog in bursts, and a stall that starts as the skid
        // buffer runs empty lets a burst fill its lower three entries.
        if (smp_random && smp_stall == 0 && burst_stalls == 0 && $urandom_range(0, 2999) == 0) begin
            smp_stall = 300;
            burst_stalls = 6;
            burst_length = 20;
            burst_growth = 2;
        end

        // runs with windows stall just before a window start, so that the marked sample
        // arrives in a burst. shorter stalls of varied length end while the burst is
        // still arriving, and the head then moves in the cycle of a write.
        if (window_stalls && smp_stall == 0 && burst_stalls == 0 && windows >= 2 && stalled_window != windows &&
            outputs == last_window + last_period - 6) begin
            smp_stall = 150;
            burst_stalls = 6;
            burst_length = 9 + windows % 5;
            burst_growth = 1;
            stalled_window = windows;
        end

        // stalls of varied length through a search. most fill the skid buffer, and
        // the resampler then restarts on the FIFO's backlog.
        if (outputs < stall_until && smp_stall == 0 && burst_stalls == 0) begin
            if (stall_gap > 0) stall_gap--;
            else begin
                smp_stall = $urandom_range(20, 400);
                stall_gap = $urandom_range(1500, 4000);
            end
        end

        if (smp_stall > 0) smp_stall--;
        else if (burst_stalls > 0 && !s_smp_valid && !smp_valid_before) begin
            smp_stall = burst_length + burst_growth * burst_stalls;
            burst_stalls--;
        end
        smp_valid_before = s_smp_valid;
        smp_ready_next = smp_stall == 0 && (!smp_random || burst_stalls > 0 || $urandom_range(0, 2) != 0);
    end

    // equalizer (east)
    bit  eq_random = 0;
    bit  status_acquired_seen = 0;
    int  freq_field_mode = 0;
    int  expected_freq_field = 0;
    bit  acquired_mode = 0;
    int  status_log_freq [$];
    int  status_log_timing [$];
    int  status_log_field [$];
    bit  status_log_lock [$];
    bit  status_log_acquired [$];
    int  status_log_symbol [$];
    bit  loops_used = 0;
    bit  eq_pending = 0;
    logic [64:0] eq_pending_value;

    function automatic int field16(logic [63:0] word, int low);
        return int'(signed'(word[low +: 16]));
    endfunction

    function automatic void check_equalizer(logic [63:0] data, logic tag);
        expected_word_t item;
        logic [63:0] mask, difference;
        if (reference.expected.size() == 0) begin
            fail($sformatf("unexpected equalizer word %h tag %b", data, tag));
            return;
        end
        item = reference.expected.pop_front();
        if (tag != item.tag) begin
            fail($sformatf("symbol %0d carrier %0d: eq_tag %b, expected %b (word %h, expected %h)",
                           item.symbol, item.carrier, tag, item.tag, data, item.value));
            return;
        end
        mask = item.mask;
        if (tag) begin
            if (!acquired_mode) mask[51] = 1;
            else mask[51] = 0;
        end
        difference = (data ^ item.value) & (data ^ item.alternative) & mask;
        if (!tag && ((data ^ item.value) & mask) != 0 && ((data ^ item.alternative) & mask) != 0)
            difference = (data ^ item.value) & mask;
        if (difference != 0)
            fail($sformatf("symbol %0d %s: word %h, expected %h (differs in %h)", item.symbol,
                           tag ? "status" : $sformatf("carrier %0d", item.carrier), data, item.value, difference));
        if (!tag) return;
        if (verbose)
            $display("status %0d at cycle %0d: %h (reference %h) freq_err %0d timing_err %0d lock %b entries %0d",
                     item.symbol, cycle, data, item.value, field16(data, 16), field16(data, 32), data[50], item.entries);
        if (data[31:16] != item.value[31:16])
            fail($sformatf("symbol %0d: freq_err %0d, reference %0d", item.symbol, field16(data, 16), field16(item.value, 16)));
        if (data[47:32] != item.value[47:32])
            fail($sformatf("symbol %0d: timing_err %0d, reference %0d", item.symbol, field16(data, 32), field16(item.value, 32)));
        if (item.loops) loops_used = 1;
        if (freq_field_mode == 1 && !loops_used && data[15:0] != 0)
            fail($sformatf("symbol %0d: frequency correction %h with the loops off and no samples", item.symbol, data[15:0]));
        if (acquired_mode && status_acquired_seen && !data[51] && freq_field_mode != 2 && reference.reacquires == 0)
            fail($sformatf("symbol %0d: acquired fell", item.symbol));
        if (data[51]) status_acquired_seen = 1;
        status_log_freq.push_back(field16(data, 16));
        status_log_timing.push_back(field16(data, 32));
        status_log_field.push_back(field16(data, 0));
        status_log_lock.push_back(data[50]);
        status_log_acquired.push_back(data[51]);
        status_log_symbol.push_back(item.symbol);
    endfunction

    always @(posedge clk) begin
        if (s_eq_valid && eq_ready && rst_n && core_reset_applied) check_equalizer(s_eq_data, s_eq_tag);
        if (eq_pending && rst_n && core_reset_applied && !(s_eq_valid && {s_eq_tag, s_eq_data} == eq_pending_value))
            fail("eq_valid or its word changed before it was taken");
        eq_pending = s_eq_valid && !eq_ready && rst_n && core_reset_applied;
        eq_pending_value = {s_eq_tag, s_eq_data};
        eq_ready_next = !eq_random || $urandom_range(0, 3) != 0;
    end

    // FFT neighbor, bin side (north)
    bit  bin_random = 0;
    logic [24:0] bank [16 * CARRIERS + 1];
    logic [32:0] commands [1024];
    logic [272:0] expectation [256];
    int  expectation_lines = 0;
    int  expectation_next = 0;
    bit  use_expectation = 0;
    longint first_taken;
    int  symbol_cycles_worst = 0;
    int  symbols_sent = 0;
    bit  bins_idle = 1;
    bit  serve_stop = 0;
    bit  hold_jobs = 0;
    bit  symbol_active = 0;
    int  reset_after = -1;
    int  cut_after = -1;
    int  reset_cycles = 0;
    logic [23:0] inserted [$];

    task automatic send_word(bit tag, bit first, logic [23:0] value);
        if (bin_random)
            while ($urandom_range(0, 2) == 0) begin
                bin_valid_next = 0;
                @(posedge clk);
            end
        bin_valid_next = 1;
        bin_tag_next = tag;
        bin_first_next = first;
        bin_re_next = value[23:12];
        bin_im_next = value[11:0];
        do @(posedge clk); while (!(fft_bin_valid && s_bin_ready && rst_n));
        if (verbose && tag) $display("tagged word %h taken at cycle %0d", value, cycle);
        bin_valid_next = 0;
        bin_first_next = 0;
        bin_tag_next = 0;
    endtask

    task automatic send_tagged(logic [23:0] value);
        send_word(1, 0, value);
        reference.take_tagged(value);
    endtask

    task automatic core_reset_pulse(int length);
        if (length == 0) begin
            @(posedge tuner_clk);
            #10.0;
            reference.reset();
            rst_n = 0;
            #40.0;
            rst_n = 1;
        end else begin
            #2;
            reference.reset();
            rst_n = 0;
            repeat (length) @(posedge clk);
            #2;
            rst_n = 1;
        end
        restart_time_domain();
    endtask

    // a cut symbol has no status word, and its line holds zeros in its place
    task automatic compare_expectation(bit cut = 0);
        expected_word_t item;
        logic [272:0] line;
        logic [191:0] status = 0;
        if (!use_expectation) return;
        if (!cut) begin
            item = reference.expected[reference.expected.size() - 1];
            status = {item.value, item.mask, item.alternative};
        end
        if (expectation_next >= expectation_lines) begin
            fail("more symbols than the model expects");
            return;
        end
        line = expectation[expectation_next];
        if (line[271:256] != reference.words || line[255:192] != reference.digest || line[191:0] != status)
            fail($sformatf("reference and model differ at symbol %0d: words %0d/%0d status %h/%h",
                           expectation_next, reference.words, line[271:256], status[191:128], line[191:128]));
        expectation_next++;
    endtask

    task automatic send_symbol(ref logic [23:0] values []);
        bit moved = 0;
        symbol_active = 1;
        for (int k = 0; k < CARRIERS; k++) begin
            send_word(0, k == 0, values[k]);
            if (k == 0) begin
                first_taken = cycle;
                if (moved_queue.size() > 0) moved = moved_queue.pop_front();
                if (moved && verbose) $display("symbol %0d is marked moved", reference.symbols);
            end
            if (!reference.carrier(k, int'(signed'(values[k][23:12])), int'(signed'(values[k][11:0])), moved))
                fail("bench sent carriers out of order");
            if (k == CARRIERS - 1) begin
                if (cycle - first_taken > symbol_cycles_worst) symbol_cycles_worst = int'(cycle - first_taken);
                compare_expectation();
            end
            if (k == 100)
                while (inserted.size() > 0) send_tagged(inserted.pop_front());
            if (k == reset_after) begin
                core_reset_pulse(reset_cycles);
                reset_after = -1;
                symbol_active = 0;
                return;
            end
            if (k == cut_after) begin
                compare_expectation(1);
                cut_after = -1;
                symbol_active = 0;
                return;
            end
        end
        symbols_sent++;
        symbol_active = 0;
    endtask

    function automatic void bank_bins(ref logic [23:0] values [], input int index, bit negate, bit disturb, int disturb_index);
        values = new[CARRIERS];
        for (int k = 0; k < CARRIERS; k++) values[k] = bank[index * CARRIERS + k][23:0];
        if (negate)
            foreach (TMCC_CARRIERS[i]) begin
                logic [23:0] value = values[TMCC_CARRIERS[i]];
                values[TMCC_CARRIERS[i]] = {-value[23:12], -value[11:0]};
            end
        if (disturb) begin
            logic [23:0] value = values[TMCC_CARRIERS[disturb_index]];
            values[TMCC_CARRIERS[disturb_index]] = {-value[23:12], -value[11:0]};
        end
    endfunction

    // a tied vote: TMCC carriers of even list index a quarter turn from their value in
    // the previous symbol (a zero dot product, so a 0 decision), the others negated.
    // the quarter turn leaves the real part positive.
    function automatic void tie_bins(ref logic [23:0] values []);
        foreach (TMCC_CARRIERS[i]) begin
            int k = TMCC_CARRIERS[i];
            int old_re = reference.data_re[k][0];
            int old_im = reference.data_im[k][0];
            int new_re = -old_re, new_im = -old_im;
            if (i % 2 == 0) begin
                new_re = old_im < 0 ? -old_im : old_im;
                new_im = old_im < 0 ? old_re : -old_re;
            end
            values[k] = {12'(saturate(4 * new_re, 12)), 12'(saturate(4 * new_im, 12))};
        end
    endfunction

    task automatic play_program();
        int pc = 0;
        longint period = 0;
        longint last_start = -1;
        int windows_used = 0;
        logic [23:0] values [];
        logic [31:0] command;
        bins_idle = 0;
        forever begin
            if (commands[pc][32]) begin
                fail($sformatf("commands ends without its end command at line %0d", pc));
                break;
            end
            command = commands[pc][31:0];
            pc++;
            case (command[31:28])
                4'h0: break;
                4'h1: begin
                    bank_bins(values, command[3:0], command[4], command[5], command[11:6]);
                    shape_bins(values, command);
                    if (command[12]) tie_bins(values);
                    if (period > 0 && last_start >= 0)
                        while (cycle < last_start + period) @(posedge clk);
                    if (period < 0) begin
                        while (windows == windows_used) @(posedge clk);
                        windows_used = windows;
                    end
                    last_start = cycle;
                    send_symbol(values);
                    if (command[12] && (reference.ones != 26 || reference.zeros != 26))
                        fail($sformatf("tied TMCC symbol voted %0d to %0d", reference.ones, reference.zeros));
                end
                4'h2: send_tagged(command[23:0]);
                4'h3: inserted.push_back(command[23:0]);
                4'h4: repeat (command[23:0]) @(posedge clk);
                4'h5: period = command[23:0];
                4'h6: begin
                    period = -1;
                    windows_used = windows;
                end
                4'h7: begin
                    if (command[12:0] == 8191) begin
                        wait_queue(20000);
                        @(posedge clk);
                        core_reset_pulse(command[23:13]);
                    end else begin
                        reset_after = command[12:0];
                        reset_cycles = command[23:13];
                    end
                end
                4'h8: cut_after = command[12:0];
                default: fail($sformatf("unknown commands command %h", command));
            endcase
        end
        bins_idle = 1;
    endtask

    task automatic serve_jobs(int count);
        logic [23:0] values [];
        job_t job;
        bins_idle = 0;
        while (symbols_sent < count && !serve_stop) begin
            if (jobs.size() == 0 || jobs[0].release_window > windows || hold_jobs) begin
                @(posedge clk);
                continue;
            end
            job = jobs.pop_front();
            if (job.use_bank) bank_bins(values, job.bank_index, 0, 0, 0);
            else values = fft_bins[job.fft_symbol];
            send_symbol(values);
        end
        bins_idle = 1;
    endtask

    // files
    task automatic load_bank();
        for (int i = 0; i <= 16 * CARRIERS; i++) bank[i] = 25'h1000000;
        require_file("tests/cases/bank.hex");
        $readmemh("tests/cases/bank.hex", bank);
        if (bank[16 * CARRIERS - 1][24] || !bank[16 * CARRIERS][24]) fail("tests/cases/bank.hex is not 16 symbols long");
    endtask

    task automatic require_file(string name);
        int handle = $fopen(name, "r");
        if (handle == 0) begin
            fail($sformatf("cannot read %s", name));
            finish_run();
        end
        $fclose(handle);
    endtask

    task automatic load_program(string name);
        string file = {"tests/cases/program_", name, ".hex"};
        foreach (commands[i]) commands[i] = 33'h1_0000_0000;
        require_file(file);
        $readmemh(file, commands);
        file = {"tests/cases/expect_", name, ".hex"};
        foreach (expectation[i]) expectation[i] = {1'b1, 272'h0};
        require_file(file);
        $readmemh(file, expectation);
        expectation_lines = 0;
        while (expectation_lines < 256 && !expectation[expectation_lines][272]) expectation_lines++;
        if (expectation_lines == 0) fail({file, " holds no symbol"});
        expectation_next = 0;
        use_expectation = 1;
    endtask

    logic [20:0] raw_table [135136];
    logic [32:0] raw_narrow [33793];

    task automatic load_table(int guard_code);
        string file = $sformatf("tests/cases/tuner_g%0d.hex", guard_code);
        int lengths [4] = '{20475, 36855, 69615, 135135};
        foreach (raw_table[i]) raw_table[i] = 21'h100000;
        require_file(file);
        $readmemh(file, raw_table);
        if (raw_table[lengths[guard_code] - 1][20] || !raw_table[lengths[guard_code]][20]) fail({file, " has the wrong length"});
        table_length = lengths[guard_code];
        table_re = new[table_length];
        table_im = new[table_length];
        for (int i = 0; i < table_length; i++) begin
            table_re[i] = int'(signed'(raw_table[i][19:10]));
            table_im[i] = int'(signed'(raw_table[i][9:0]));
        end
        table_time = 2048.0 / 4095.0;
    endtask

    task automatic load_narrow();
        foreach (raw_narrow[i]) raw_narrow[i] = 33'h1_0000_0000;
        require_file("tests/cases/narrow.hex");
        $readmemh("tests/cases/narrow.hex", raw_narrow);
        if (raw_narrow[33791][32] || !raw_narrow[33792][32]) fail("tests/cases/narrow.hex has the wrong length");
        table_length = 33792;
        table_re = new[table_length];
        table_im = new[table_length];
        for (int i = 0; i < table_length; i++) begin
            table_re[i] = $itor($signed(raw_narrow[i][31:16])) / 16.0;
            table_im[i] = $itor($signed(raw_narrow[i][15:0])) / 16.0;
        end
        table_time = 1.0;
    endtask

    task automatic load_ideal();
        logic [96:0] raw [4002];
        foreach (raw[i]) raw[i] = {1'b1, 96'h0};
        require_file("tests/cases/ideal_g3.hex");
        $readmemh("tests/cases/ideal_g3.hex", raw);
        if (raw[4000][96] || !raw[4001][96]) fail("tests/cases/ideal_g3.hex has the wrong length");
        for (int q = 0; q <= 4000; q++)
            for (int c = 0; c < 4; c++) begin
                ideal[q][c][0] = int'(signed'(raw[q][24 * c + 12 +: 12]));
                ideal[q][c][1] = int'(signed'(raw[q][24 * c +: 12]));
            end
    endtask

    function automatic void restart_time_domain();
        moved_queue.delete();
        accepted_position.delete();
        output_re.delete();
        output_im.delete();
        window_index.delete();
        outputs = 0;
        last_window = -1;
        capturing = 0;
        aligned = 0;
        searching = 1;
        search_start = 8;
        check_paused = 0;
    endfunction

    // both resets start high and fall only after a few cycles of each clock.
    // registers start at zero, so the reset synchronizers need those cycles to
    // rise before their fall can reach flops behind closed clock gates.
    task automatic start_clocks_and_reset();
        repeat (4) @(posedge tuner_clk);
        #7.1;
        rst_n = 0;
        tuner_rst_n = 0;

        // tuner_ready can start high, so samples taken before the reset are
        // forgotten and the source starts again from its first sample
        source_position = 0.0;
        offered = 0;
        repeat (4) @(posedge tuner_clk);
        #2;
        tuner_rst_n = 1;
        #3.3;
        rst_n = 1;
        restart_time_domain();
    endtask

    task automatic wait_queue(int limit);
        longint start = cycle;
        while (reference.expected.size() != 0 && cycle < start + limit) @(posedge clk);
    endtask

    task automatic wait_drain(int limit);
        longint start = cycle;
        while ((reference.expected.size() != 0 || !bins_idle) && cycle < start + limit) @(posedge clk);
        repeat (200) @(posedge clk);
    endtask

    task automatic wait_windows(int count);
        int target = windows + count;
        while (windows < target) @(posedge clk);
    endtask

    // runs
    task automatic run_workload();
        watchdog_cycles = 1_950_000;
        load_table(3);
        load_ideal();
        load_program("workload");
        check_mode = 1;
        check_end = 4000;
        guard_length = 256;
        window_checks = 1;
        position_checks = 1;
        acquired_mode = 1;
        start_clocks_and_reset();
        source_on = 1;
        play_program();
        wait_drain(60000);
        if (windows < 10) fail($sformatf("only %0d FFT windows in the workload", windows));
        if (window_moves != 0) fail("the window moved in the workload");
        check_lock_hold("workload");
        if (expectation_next != expectation_lines) fail("fewer symbols than the model expects");
        for (int i = 0; i < status_log_acquired.size(); i++)
            if (status_log_acquired[i] && i < 4) begin
                int expected_field = workload_acq_freq >>> 4;
                if (status_log_field[i] - expected_field > ACQ_FREQ_TOLERANCE / 16 ||
                    expected_field - status_log_field[i] > ACQ_FREQ_TOLERANCE / 16)
                    fail($sformatf("frequency correction %0d after acquisition, model %0d", status_log_field[i], expected_field));
                break;
            end
        $display("resampler: %0d outputs checked, worst error %0d LSB; window error at most %0d samples",
                 checked_samples, worst_error, window_error_worst);
        $display("FIGURE symbol_cycles %0d", symbol_cycles_worst);
        if (symbol_cycles_worst > 11300) fail($sformatf("a symbol took %0d cycles", symbol_cycles_worst));
    endtask

    int acq_freq [5];
    int workload_acq_freq;

    task automatic load_acquire();
        logic [20:0] raw [6];
        foreach (raw[i]) raw[i] = 21'h100000;
        require_file("tests/cases/acquire.hex");
        $readmemh("tests/cases/acquire.hex", raw);
        if (raw[4][20] || !raw[5][20]) fail("tests/cases/acquire.hex has the wrong length");
        for (int i = 0; i < 5; i++) acq_freq[i] = int'(signed'(raw[i][19:0]));
        workload_acq_freq = acq_freq[4];
    endtask

    task automatic run_idle();
        logic [20:0] first_state, state;
        int ready_cycles = 0;
        watchdog_cycles = 40000;
        start_clocks_and_reset();
        repeat (100) @(posedge clk);
        first_state = {tuner_ready, 1'b0, fft_smp_valid, fft_window, eq_valid, scan_out};
        for (int i = 0; i < 20000; i++) begin
            @(posedge clk);
            state = {tuner_ready, 1'b0, fft_smp_valid, fft_window, eq_valid, scan_out};
            if (s_bin_ready) ready_cycles++;
            if (state != first_state) begin
                fail($sformatf("an output moved while idle: %h, then %h", first_state, state));
                break;
            end
        end
        if (fft_smp_valid || eq_valid || fft_window) fail("output valid while idle");
        if (!tuner_ready) fail("tuner_ready low while idle");
        if (ready_cycles < 10000) fail($sformatf("fft_bin_ready high in only %0d of 20000 idle cycles", ready_cycles));
    endtask

    task automatic run_bank_program(string name);
        load_program(name);
        start_clocks_and_reset();
        if (!source_on) tuner_clock_on = 0;
        play_program();
        wait_drain(40000);
        if (expectation_next != expectation_lines) fail("fewer symbols than the model expects");
    endtask

    task automatic run_stalls();
        watchdog_cycles = 450000;
        load_table(3);
        load_ideal();
        check_mode = 1;
        check_end = 4000;
        acquired_mode = 1;
        tuner_random = 1;
        smp_random = 1;
        bin_random = 1;
        eq_random = 1;
        source_on = 1;
        run_bank_program("stalls");
        if (checked_samples < 3000) fail($sformatf("only %0d resampler outputs checked", checked_samples));
        $display("resampler: %0d outputs checked, worst error %0d LSB", checked_samples, worst_error);
    endtask

    task automatic run_core_reset();
        watchdog_cycles = 300000;
        load_narrow();
        source_rate = 2048.0 / 4095.0;
        check_mode = 2;
        check_end = 1 << 30;
        check_tolerance = RESAMPLER_TOLERANCE + INTERPOLATION_MARGIN;
        acquired_mode = 1;
        source_on = 1;
        run_bank_program("reset");
        if (checked_samples < 3000) fail($sformatf("only %0d resampler outputs checked", checked_samples));
        $display("resampler: %0d outputs checked, worst error %0d LSB", checked_samples, worst_error);
    endtask

    // a short pulse falls between two tuner edges, a long one lasts five tuner cycles
    task automatic tuner_reset_pulse(bit short_pulse);
        @(posedge tuner_clk);
        #(TUNER_PERIOD * 0.37);
        tuner_rst_n = 0;
        check_paused = 1;
        if (short_pulse) #25.0;
        else #(TUNER_PERIOD * 5.0);
        tuner_rst_n = 1;
        restart_out = int'(outputs);
        restart_acc = accepted_position.size();
        repeat (400) @(posedge clk);
        search_start = int'(outputs) + 40;
        searching = 1;
        check_paused = 0;
    endtask

    task automatic run_tuner_reset();
        watchdog_cycles = 300000;
        load_narrow();
        source_rate = 2048.0 / 4095.0;
        check_mode = 2;
        check_end = 1 << 30;
        check_tolerance = RESAMPLER_TOLERANCE + INTERPOLATION_MARGIN;
        acquired_mode = 1;
        source_on = 1;
        load_program("stalls");
        start_clocks_and_reset();
        fork
            play_program();
            begin
                repeat (40000) @(posedge clk);
                tuner_reset_pulse(0);
                repeat (60000) @(posedge clk);
                tuner_reset_pulse(1);
            end
        join
        wait_drain(40000);
        if (expectation_next != expectation_lines) fail("fewer symbols than the model expects");
        if (checked_samples < 4000) fail($sformatf("only %0d resampler outputs checked", checked_samples));
        $display("resampler: %0d outputs checked, worst error %0d LSB", checked_samples, worst_error);
    endtask

    // one packet of register writes, {address, value} each
    task automatic configure(logic [23:0] writes [$]);
        logic [23:0] words [$];
        logic [23:0] check;
        words.push_back({8'hA0 | 8'(writes.size()), 16'h0});
        foreach (writes[i]) words.push_back(writes[i]);
        check = 0;
        foreach (words[i]) check ^= words[i];
        words.push_back(check);
        foreach (words[i]) send_tagged(words[i]);
    endtask

    task automatic run_acquire();
        int order [4] = '{1, 0, 2, 3};
        real offsets [4] = '{-0.37, 0.21, 0.43, -0.12};
        int moves_before;
        longint reacquired = 0;
        watchdog_cycles = 3_000_000;
        load_acquire();
        acquired_mode = 1;
        freq_field_mode = 2;
        window_checks = 1;
        start_clocks_and_reset();
        configure('{24'h000002, 24'h100065});
        job_latency = 0;
        fork
            serve_jobs(1 << 30);
        join_none
        for (int step = 0; step < 4; step++) begin
            int code = order[step];
            int seen;
            int expected_field;
            int field;
            if (step > 0) begin
                hold_jobs = 1;
                while (symbol_active) @(posedge clk);
                configure('{{4'h0, 17'h0, 2'(code), 1'b0}, 24'h100065});
                reacquired = outputs;
                hold_jobs = 0;
            end
            // the first reacquisition goes through an FFT three windows deep, so
            // bins of older windows still arrive after the newly placed window
            if (step == 1) begin
                job_latency = 3;
                moves_before = reference.visible_moves;
            end
            source_on = 0;
            load_table(code);
            source_offset = offsets[code];
            source_position = 0.0;
            guard_length = code == 0 ? 2048 : code == 1 ? 1024 : code == 2 ? 512 : 256;
            source_on = 1;
            guard_start(step == 0 ? 0 : reacquired + 1, step == 0 ? 0 : 3, guard_length);
            stall_until = outputs + 2 * (FFT_SIZE + guard_length);
            if (step == 0) begin
                check_mode = 2;
                check_end = 3000;
                check_tolerance = RESAMPLER_TOLERANCE + INTERPOLATION_MARGIN;
            end
            seen = symbols_sent;
            while (!(status_log_acquired.size() > 0 && status_log_symbol[status_log_symbol.size() - 1] >= seen &&
                     status_log_acquired[status_log_acquired.size() - 1])) @(posedge clk);
            expected_field = acq_freq[step] >>> 4;
            field = status_log_field[status_log_field.size() - 1];
            if (field - expected_field > ACQ_FREQ_TOLERANCE / 16 || expected_field - field > ACQ_FREQ_TOLERANCE / 16)
                fail($sformatf("guard %0d: frequency correction %0d after acquisition, model %0d", guard_length, field, expected_field));
            check_acquisition($sformatf("guard %0d", guard_length), field);
            position_checks = 1;
            wait_windows(1);
            position_checks = 0;
            if (step == 1) begin
                while (reference.visible_moves == moves_before && reference.symbols < seen + 8) @(posedge clk);
                if (reference.visible_moves == moves_before)
                    fail("no symbol with carrier words flowing was marked moved after the reacquisition");
                job_latency = 0;
                foreach (jobs[i]) jobs[i].release_window = 0;
            end
            $display("guard %0d acquired: frequency correction %0d (model %0d), window error at most %0d",
                     guard_length, field, expected_field, window_error_worst);
        end
        check_derotator_burst();
        check_freq_word("four acquisitions", acquired_freq_word);
        hold_jobs = 1;
        while (symbol_active) @(posedge clk);
        serve_stop = 1;
        repeat (2) @(posedge clk);
        check_loops_off();
        check_pending_steps();
        check_ratio_reacquisition();
        bins_idle = 1;
        wait_drain(40000);
    endtask

    // CONTROL has held the loops off since the start, so bank symbols sent back to back
    // after the last acquisition carry pilot errors that must neither update the loops
    // nor raise lock. ten symbols cover the fill of four and four updates inside.
    task automatic check_loops_off();
        logic [23:0] values [];
        int first;
        wait_queue(20000);
        first = status_log_field.size();
        for (int i = 0; i < 10; i++) begin
            bank_bins(values, job_bank_next % 16, 0, 0, 0);
            job_bank_next++;
            send_symbol(values);
        end
        wait_queue(20000);
        if (status_log_field.size() < first + 10) begin
            fail($sformatf("loops off: %0d status words of 10", status_log_field.size() - first));
            return;
        end
        for (int i = first; i < status_log_field.size(); i++) begin
            if (status_log_lock[i]) fail($sformatf("loops off: lock high in status word %0d", i));
            if (status_log_field[i] != status_log_field[first])
                fail($sformatf("loops off: frequency correction moved from %0d to %0d", status_log_field[first], status_log_field[i]));
        end
        $display("loops off: %0d symbols checked, frequency correction %0d", status_log_field.size() - first,
                 status_log_field[first]);
    endtask

    // the NCO phase is fitted to the reference plateaus, whose rotation never
    // saturates, and every corner output must lie within 2 LSB of the exact
    // rotation of the measured input, rounded and saturated
    task automatic check_derotator_burst();
        real burst_end, position, phase, first_phase, phase_now;
        real sum_n = 0.0, sum_p = 0.0, sum_nn = 0.0, sum_np = 0.0, slope, origin;
        real magnitude_sum [2] = '{0.0, 0.0};
        int  magnitude_count [2] = '{0, 0};
        int  level [2];
        int  references = 0, corners = 0, worst = 0;
        int  plateau, sign_re, sign_im, expected_re, expected_im, error;
        real in_re, in_im, exact_re, exact_im;
        bit  ok;
        bit  rails [4] = '{0, 0, 0, 0};
        longint first_index, n;
        if (!aligned) begin
            fail("derotator burst: the resampler output is not aligned");
            return;
        end
        burst_start = $floor(source_position) + 64.0;
        burst_end = burst_start + BURST_PLATEAUS * BURST_PLATEAU;
        burst_on = 1;
        do begin
            @(posedge clk);
            position = output_time(outputs - 1, ok) / table_time;
        end while (!ok || position < burst_end + 8.0);
        burst_on = 0;
        first_index = outputs - 1;
        while (first_index > 0 && output_time(first_index, ok) / table_time >= burst_start - 8.0) first_index--;

        // phase fit and input levels on the reference plateaus
        for (int pass = 0; pass < 2; pass++) begin
            if (pass == 1) begin
                if (references < 60) break;
                slope = (references * sum_np - sum_n * sum_p) / (references * sum_nn - sum_n * sum_n);
                origin = (sum_p - slope * sum_n) / references;
                for (int i = 0; i < 2; i++) level[i] = int'($floor(magnitude_sum[i] / magnitude_count[i] + 0.5));
            end
            for (n = first_index; n < outputs; n++) begin
                position = output_time(n, ok) / table_time - burst_start;
                plateau = int'($floor(position / BURST_PLATEAU));
                if (!ok || plateau < 0 || plateau >= BURST_PLATEAUS) continue;
                if (position - plateau * BURST_PLATEAU < 4.0 || position - plateau * BURST_PLATEAU > BURST_PLATEAU - 4.0) continue;
                if (pass == 0 && plateau % 2 == 0) begin
                    phase = ((plateau % 4 == 0) ? 0.0 : PI) - $atan2(output_im[n], output_re[n]);
                    if (references == 0) first_phase = phase;
                    while (phase > first_phase + PI) phase -= 2.0 * PI;
                    while (phase <= first_phase - PI) phase += 2.0 * PI;
                    sum_n += n - first_index;
                    sum_p += phase;
                    sum_nn += real'(n - first_index) * (n - first_index);
                    sum_np += (n - first_index) * phase;
                    magnitude_sum[(plateau % 4) / 2] += $sqrt(real'(output_re[n]) * output_re[n] + real'(output_im[n]) * output_im[n]);
                    magnitude_count[(plateau % 4) / 2]++;
                    references++;
                end
                if (pass == 1 && plateau % 2 == 1) begin
                    sign_re = (plateau == 1 || plateau == 7) ? 0 : 1;
                    sign_im = (plateau == 1 || plateau == 3) ? 0 : 1;
                    in_re = sign_re ? -level[1] : level[0];
                    in_im = sign_im ? -level[1] : level[0];
                    phase_now = origin + slope * (n - first_index);
                    exact_re = in_re * $cos(phase_now) + in_im * $sin(phase_now);
                    exact_im = in_im * $cos(phase_now) - in_re * $sin(phase_now);
                    expected_re = round_saturate(exact_re, 12);
                    expected_im = round_saturate(exact_im, 12);
                    error = output_re[n] - expected_re;
                    if (error < 0) error = -error;
                    if (error > worst) worst = error;
                    if (error > 2) fail($sformatf("derotator output %0d: I %0d, exact rotation %0d", n, output_re[n], expected_re));
                    error = output_im[n] - expected_im;
                    if (error < 0) error = -error;
                    if (error > worst) worst = error;
                    if (error > 2) fail($sformatf("derotator output %0d: Q %0d, exact rotation %0d", n, output_im[n], expected_im));
                    if (expected_re == 2047) rails[0] = 1;
                    if (expected_re == -2048) rails[1] = 1;
                    if (expected_im == 2047) rails[2] = 1;
                    if (expected_im == -2048) rails[3] = 1;
                    corners++;
                end
            end
        end
        $display("derotator burst: %0d corner outputs within %0d LSB, input levels %0d and -%0d, phase step %0.6f rad, rails %b%b%b%b",
                 corners, worst, level[0], level[1], slope, rails[0], rails[1], rails[2], rails[3]);
        if (references < 60 || corners < 60) fail($sformatf("derotator burst: only %0d reference and %0d corner outputs", references, corners));
        if (slope == 0.0) fail("derotator burst: freq_word is zero");
        if (!(rails[0] && rails[1] && rails[2] && rails[3])) fail("derotator burst: not every saturation arm was reached");
    endtask

    function automatic int mean_magnitude(ref int values [$], input int first, int count);
        int total = 0;
        for (int i = first; i < first + count; i++) total += values[i] < 0 ? -values[i] : values[i];
        return total / count;
    endfunction

    int  moves_allowed = 0;

    task automatic check_tracking(string name);
        int last = status_log_lock.size();
        bit risen = 0;
        if (last < 10) begin
            fail($sformatf("%s: only %0d status words", name, last));
            return;
        end
        for (int i = 0; i < last; i++) begin
            if (status_log_lock[i]) risen = 1;
            else if (risen) fail($sformatf("%s: lock fell at status word %0d", name, i));
        end
        if (!status_log_lock[last - 1]) fail($sformatf("%s: no lock at the end", name));
        if (window_moves != moves_allowed) fail($sformatf("%s: %0d window moves", name, window_moves));
        $display("%s: freq_err, timing_err and correction per symbol:", name);
        for (int i = 0; i < last; i++)
            $display("  %3d %6d %6d %6d lock %b acquired %b", i, status_log_freq[i], status_log_timing[i],
                     status_log_field[i], status_log_lock[i], status_log_acquired[i]);
    endtask

    // after pull-in the frequency error is small on average, and the timing error
    // stays small in every symbol, because a biased timing loop settles into a
    // limit cycle whose mean can be small
    task automatic check_settled(string name, int last);
        int first = 0;
        int freq_mean;
        int timing_worst = 0;
        while (first < last && status_log_freq[first] == 0) first++;
        if (last - first < 6) begin
            fail($sformatf("%s: only %0d loop updates", name, last - first));
            return;
        end
        freq_mean = mean_magnitude(status_log_freq, last - 3, 3);
        for (int i = last - 4; i < last; i++)
            if (status_log_timing[i] > timing_worst || -status_log_timing[i] > timing_worst)
                timing_worst = status_log_timing[i] < 0 ? -status_log_timing[i] : status_log_timing[i];
        $display("%s: mean |freq_err| %0d over the last 3 symbols, |timing_err| at most %0d over the last 4",
                 name, freq_mean, timing_worst);
        if (freq_mean > 300) fail($sformatf("%s: freq_err has not settled", name));
        if (timing_worst > 250) fail($sformatf("%s: timing_err has not settled", name));
        if (status_log_field[last - 1] == status_log_field[first])
            fail($sformatf("%s: the frequency correction stayed at %0d", name, status_log_field[first]));
    endtask

    // one-segment reception reports the position in every fourth period and averages
    // four reports. the 12 sample delay puts the mean beyond 8, so the window steps by
    // 7 after the report of tracking period 13, which ends after window 14.
    localparam int ONESEG_STEP_AT = 15;

    task automatic run_oneseg();
        int early, late;
        watchdog_cycles = 3_000_000;
        load_narrow();
        source_rate = 2048.0 / 4095.0 * (1.0 + 20.0e-6);
        source_offset = 0.05;
        check_mode = 2;
        check_end = 3000;
        check_tolerance = RESAMPLER_TOLERANCE + INTERPOLATION_MARGIN;
        acquired_mode = 1;
        window_checks = 1;
        guard_length = 256;
        capture_on = 1;
        fft_gain = BIN_SCALE / (FFT_SIZE * 4.0 * NARROW_AMPLITUDE);
        jump_samples = 12;
        moves_allowed = 1;
        start_clocks_and_reset();
        source_on = 1;
        configure('{24'h00000F, 24'h100065});
        serve_jobs(16);
        wait_drain(40000);
        check_tracking("oneseg");
        if (status_log_timing.size() >= 12) begin
            early = mean_magnitude(status_log_timing, 4, 4);
            late = mean_magnitude(status_log_timing, 8, 4);
            $display("oneseg: mean |timing_err| %0d over symbols 4 to 7, %0d over symbols 8 to 11", early, late);
            if (late > 30 && late > early / 2) fail("oneseg: the timing loop does not pull in");
        end
        if (move_window.size() == 1) begin
            $display("oneseg: window %0d moved by %0d samples", move_window[0], move_size[0]);
            if (move_window[0] < ONESEG_STEP_AT || move_window[0] > ONESEG_STEP_AT + 1)
                fail($sformatf("oneseg: the window moved at window %0d, not after the fourth position report", move_window[0]));
            if (move_size[0] != 7) fail($sformatf("oneseg: the window moved by %0d samples, not 7", move_size[0]));
        end
        if (checked_samples < 2900) fail($sformatf("only %0d resampler outputs checked", checked_samples));
    endtask

    // guard 1/32: a search that starts with the first sample ends at sample
    // 2 (8192 + 256) - 1, and the 16th position report after acquisition comes
    // no earlier than the period that ends after window 17
    localparam int FIRST_SEARCH_END = 16895;
    localparam int WINDOW_STEP_AT = 17;

    task automatic run_tracking();
        watchdog_cycles = 3_300_000;
        load_table(3);
        source_rate = 1.0 + 10.0e-6;
        jump_samples = 12;
        moves_allowed = 1;
        window_stalls = 1;
        source_offset = 0.05;
        source_noise = 3.0;
        acquired_mode = 1;
        window_checks = 1;
        position_checks = 1;
        guard_length = 256;
        capture_on = 1;
        fft_gain = BIN_SCALE / (FFT_SIZE * 4.0 * FULL_AMPLITUDE);
        start_clocks_and_reset();
        source_on = 1;

        // twice the reset gains, so that both loops settle before the window step.
        // a CORR_THRESHOLD of 4095 fails the first search, and 64 written during
        // the second one lets that one pass.
        configure('{24'h00000E, 24'h100054, 24'h200099, 24'h300FFF});
        check_mode = 2;
        check_end = 0;
        while (outputs < FIRST_SEARCH_END + 300) @(posedge clk);
        if (windows != 0) fail("tracking: a window before CORR_THRESHOLD was lowered");
        configure('{24'h300040});
        serve_jobs(21);
        wait_drain(40000);
        if (first_window < FIRST_SEARCH_END + 8448 + 1 || first_window > FIRST_SEARCH_END + 2 * 8448)
            fail($sformatf("tracking: first window at output %0d, expected one search period after the first", first_window));
        check_tracking("tracking");
        if (move_window.size() == 1) begin
            if (move_window[0] < WINDOW_STEP_AT) fail($sformatf("tracking: the window moved at window %0d, before the position average", move_window[0]));
            if (move_size[0] != 7) fail($sformatf("tracking: the window moved by %0d samples, not 7", move_size[0]));
            if (reference.visible_moves != 1) fail("tracking: the moved window did not restart the carrier words");
            check_settled("tracking", move_window[0] - 1);
        end
        $display("tracking: window error at most %0d samples", window_error_worst);
        check_oneseg_change();
        wait_drain(40000);
    endtask

`include "carrier_cases.svh"
`include "guard_reference.svh"
`include "loop_scenarios.svh"
`include "carrier_checks.svh"
`include "time_checks.svh"

    initial begin
        reference = new();
        fft_prepare();
        if (!$value$plusargs("test=%s", test)) test = "workload";
        verbose = $test$plusargs("verbose");
        load_bank();
        case (test)
            "workload": begin
                load_acquire();
                run_workload();
            end
            "idle": run_idle();
            "acquire": run_acquire();
            "tmcc": begin
                watchdog_cycles = 2_800_000;
                run_bank_program("tmcc");
            end
            "config": begin
                watchdog_cycles = 400000;
                freq_field_mode = 0;
                run_bank_program("config");
            end
            "phase": run_phase();
            "cuts": run_cuts();
            "stalls": run_stalls();
            "oneseg": run_oneseg();
            "tracking": run_tracking();
            "core_reset": run_core_reset();
            "tuner_reset": run_tuner_reset();
            default: fail({"unknown test ", test});
        endcase
        carrier_checks_end();
        finish_run();
    end

endmodule
