    // sign-bit guard correlator on the samples taken at fft_smp. Once full, the
    // running sum of a sample does not depend on where the correlator started, so
    // one sum serves several possible starts, which differ only in their periods.
    typedef struct {
        longint start;
        longint first;
        longint last;
        longint window;
        int     best;
        int     best_offset;
        int     best_re;
        int     best_im;
        bit     done;
        int     acq;
    } guard_start_t;

    guard_start_t guard_starts [$];
    longint guard_taken = 0;
    int  guard_samples = 1024;
    int  guard_threshold = 64;
    int  guard_sum_re = 0;
    int  guard_sum_im = 0;

    function automatic void guard_product(longint index, output int re, output int im);
        int a_re, a_im, b_re, b_im;
        re = 0;
        im = 0;
        if (index < FFT_SIZE) return;
        a_re = output_re[index] >= 0 ? 1 : -1;
        a_im = output_im[index] >= 0 ? 1 : -1;
        b_re = output_re[index - FFT_SIZE] >= 0 ? 1 : -1;
        b_im = output_im[index - FFT_SIZE] >= 0 ? 1 : -1;
        re = a_re * b_re + a_im * b_im;
        im = a_im * b_re - a_re * b_im;
    endfunction

    function automatic void guard_catch_up();
        int period = FFT_SIZE + guard_samples;
        int new_re, new_im, old_re, old_im, magnitude, offset;
        while (guard_taken < output_re.size()) begin
            guard_product(guard_taken, new_re, new_im);
            guard_product(guard_taken - guard_samples, old_re, old_im);
            guard_sum_re += new_re - old_re;
            guard_sum_im += new_im - old_im;
            magnitude = (guard_sum_re < 0 ? -guard_sum_re : guard_sum_re) + (guard_sum_im < 0 ? -guard_sum_im : guard_sum_im);
            foreach (guard_starts[i]) begin
                if (guard_starts[i].done || guard_taken < guard_starts[i].first) continue;
                offset = int'((guard_taken - guard_starts[i].first) % period);
                if (offset == 0) guard_starts[i].best = -1;
                if (magnitude > guard_starts[i].best) begin
                    guard_starts[i].best = magnitude;
                    guard_starts[i].best_offset = offset;
                    guard_starts[i].best_re = guard_sum_re;
                    guard_starts[i].best_im = guard_sum_im;
                end
                if (offset == period - 1 && guard_starts[i].best >= guard_threshold) begin
                    guard_starts[i].done = 1;
                    guard_starts[i].last = guard_taken;
                    guard_starts[i].window = guard_taken + 1 + (guard_starts[i].best_offset + guard_samples + 1) % period;
                    guard_starts[i].acq = cordic_angle(guard_starts[i].best_re, guard_starts[i].best_im) / 32;
                end
            end
            guard_taken++;
        end
    endfunction

    // a start at sample first_start, or anywhere within spread of it after a
    // reacquisition, whose cycle the bench knows only to a few samples
    function automatic void guard_start(longint first_start, int spread, int guard);
        int new_re, new_im;
        guard_start_t item;
        guard_catch_up();
        guard_samples = guard;
        guard_sum_re = 0;
        guard_sum_im = 0;
        for (longint index = guard_taken - guard; index < guard_taken; index++) begin
            guard_product(index, new_re, new_im);
            guard_sum_re += new_re;
            guard_sum_im += new_im;
        end
        guard_starts.delete();
        for (longint start = first_start - spread; start <= first_start + spread; start++) begin
            if (start < 0) continue;
            item.start = start;
            item.first = start + FFT_SIZE + guard - 1;
            item.best = -1;
            item.done = 0;
            guard_starts.push_back(item);
        end
    endfunction

    function automatic longint window_after(longint index);
        foreach (window_index[i]) if (window_index[i] > index) return window_index[i];
        return -1;
    endfunction

    // the first window after the search must start at its peak plus G + 1,
    // counted in delivered samples, and acq_freq is that of the sum at the peak.
    // Without a start that gives the window seen, acq is that of the middle start.
    task automatic guard_check(string name, output int acq, output bit found);
        longint give_up = cycle + 800000;
        longint latest;
        bit all_done;
        int matched = 0;
        int chosen = 0;
        found = 0;
        acq = 0;
        do begin
            @(posedge clk);
            guard_catch_up();
            all_done = 1;
            latest = 0;
            foreach (guard_starts[i]) begin
                if (!guard_starts[i].done) all_done = 0;
                else if (guard_starts[i].window > latest) latest = guard_starts[i].window;
            end
        end while (!(all_done && outputs > latest + 1) && cycle < give_up);
        if (!all_done) begin
            fail($sformatf("%s: the reference correlator found no peak", name));
            return;
        end
        found = 1;
        foreach (guard_starts[i]) begin
            longint seen = window_after(guard_starts[i].last);
            if (verbose)
                $display("%s: start %0d, peak %0d magnitude %0d sum (%0d, %0d), window %0d (seen %0d), acq_freq %0d",
                         name, guard_starts[i].start, guard_starts[i].last - (FFT_SIZE + guard_samples - 1) + guard_starts[i].best_offset,
                         guard_starts[i].best, guard_starts[i].best_re, guard_starts[i].best_im, guard_starts[i].window, seen,
                         guard_starts[i].acq);
            if (seen != guard_starts[i].window) continue;
            if (matched > 0 && guard_starts[i].acq != acq)
                $display("%s: starts with this window differ in acq_freq (%0d, %0d)", name, acq, guard_starts[i].acq);
            if (matched == 0) begin
                acq = guard_starts[i].acq;
                chosen = i;
            end
            matched++;
        end
        if (matched == 0) begin
            chosen = guard_starts.size() / 2;
            acq = guard_starts[chosen].acq;
            fail($sformatf("%s: first window at sample %0d, the delivered samples put it at %0d (peak magnitude %0d)", name,
                           window_after(guard_starts[chosen].last), guard_starts[chosen].window, guard_starts[chosen].best));
            return;
        end
        $display("%s: window at sample %0d as the delivered samples give, acq_freq %0d, peak magnitude %0d", name,
                 guard_starts[chosen].window, acq, guard_starts[chosen].best);
    endtask
