    // lock across updates outside, judged on the status words as they leave.
    // fewer than eight consecutive updates outside neither clear lock nor start
    // a new acquisition, so the next status word still shows both set.
    localparam int LOCK_OUTSIDE_LIMIT = 8;

    int   lock_outside = 0;
    int   lock_holds = 0;
    bit   lock_hold_due = 0;
    logic [63:0] lock_status_before;

    function automatic bit status_outside(logic [63:0] word);
        int freq = field16(word, 16);
        int timing = field16(word, 32);
        return freq < -4096 || freq > 4095 || timing < -4096 || timing > 4095;
    endfunction

    // a core reset or a configuration packet may clear lock on its own
    always @(posedge clk) begin
        if (!rst_n || (fft_bin_valid && fft_bin_tag && s_bin_ready)) begin
            lock_outside = 0;
            lock_hold_due = 0;
        end else if (s_eq_valid && eq_ready && s_eq_tag && core_reset_applied) begin
            if (lock_hold_due) begin
                lock_holds++;
                if (!s_eq_data[50])
                    fail($sformatf("lock fell after %0d updates outside (status %h, then %h)", lock_outside,
                                   lock_status_before, s_eq_data));
                if (!s_eq_data[51])
                    fail($sformatf("a new acquisition after %0d locked updates outside (status %h, then %h)", lock_outside,
                                   lock_status_before, s_eq_data));
            end
            if (s_eq_data[31:16] != 0 || s_eq_data[47:32] != 0)
                lock_outside = status_outside(s_eq_data) ? lock_outside + 1 : 0;
            lock_hold_due = s_eq_data[50] && s_eq_data[51] && lock_outside > 0 && lock_outside < LOCK_OUTSIDE_LIMIT;
            lock_status_before = s_eq_data;
        end
    end

    task automatic check_lock_hold(string name);
        $display("%s: lock held through %0d updates outside", name, lock_holds);
        if (lock_holds == 0) fail($sformatf("%s: no locked update outside", name));
    endtask
