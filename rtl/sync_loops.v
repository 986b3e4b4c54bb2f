module sync_loops (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        loops_enable,
    input  wire        oneseg,
    input  wire [3:0]  timing_kp,
    input  wire [3:0]  timing_ki,
    input  wire [3:0]  freq_kp,
    input  wire [3:0]  freq_ki,
    input  wire        err_valid,
    input  wire        err_valid_next,
    input  wire [15:0] timing_err,
    input  wire [15:0] freq_err,
    input  wire [3:0]  err_entries,
    input  wire        acq_valid,
    input  wire        acq_valid_next,
    input  wire [19:0] acq_freq,
    input  wire        acq_done,
    input  wire        pos_valid,
    input  wire        pos_valid_next,
    input  wire [7:0]  pos_offset,
    output reg  [23:0] ratio_offset,
    output reg         phase_step_valid,
    output wire        phase_step_valid_next,
    output reg  [23:0] phase_step,
    output reg  [19:0] freq_word,
    output reg         win_step_valid,
    output wire        win_step_valid_next,
    output reg  [3:0]  win_step,
    output reg         lock,
    output reg         restart,
    output wire        restart_next,
    output reg         reacquire,
    output wire        reacquire_next
);

    reg         update_a;
    reg         update_b;
    reg         update_c;

    wire        update;
    wire        pos_take;
    wire        win_step_set;
    wire        lock_lost;
    wire        update_a_next;
    wire        update_b_next;
    wire        update_c_next;
    reg         root_enable;
    wire        root_clk;
    wire        error_clk;
    wire        filter_clk;
    wire        output_clk;

    assign update = err_valid & loops_enable & acq_done & (err_entries >= 4'd2) & ~acq_valid;
    assign pos_take = pos_valid & acq_done & ~acq_valid;

    // root enable, registered from the next cycle's terms
    assign update_a_next = root_enable ? update : update_a;
    assign update_b_next = root_enable ? (update_a & ~acq_valid) : update_b;
    assign update_c_next = root_enable ? (update_b & ~acq_valid) : update_c;
    assign phase_step_valid_next = root_enable ? (update_c & ~acq_valid) : phase_step_valid;
    assign win_step_valid_next = root_enable ? win_step_set : win_step_valid;
    assign restart_next = root_enable ? (lock_lost & ~acq_valid) : restart;
    assign reacquire_next = root_enable ? (lock_lost & ~acq_valid) : reacquire;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_enable <= 1'b0;
        end else begin
            root_enable <= err_valid_next | acq_valid_next | pos_valid_next | update_a_next | update_b_next
                         | update_c_next | phase_step_valid_next | win_step_valid_next | restart_next
                         | reacquire_next;
        end
    end

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    // correlator position, averaged over 16 peaks, or 4 in one-segment reception
    // where the correlator reports only every fourth period

    reg  signed [11:0] pos_sum;
    reg         [3:0]  pos_count;
    reg                pos_mode;
    reg  signed [4:0]  pos_average;

    wire signed [11:0] pos_total;
    wire signed [7:0]  pos_mean;
    wire               pos_far;
    wire               pos_last;
    wire               pos_same;

    // a report in the other mode starts a new sum. The mode check only gates the
    // result, so the sum adder stays the only long path to win_step_valid_next
    assign pos_same = (pos_mode == oneseg);
    assign pos_total = pos_sum + {{4{pos_offset[7]}}, pos_offset};
    assign pos_mean = oneseg ? {{2{pos_total[9]}}, pos_total[9:2]} : pos_total[11:4];
    assign pos_last = pos_same & (oneseg ? (pos_count == 4'd3) : (pos_count == 4'd15));
    assign pos_far = (pos_mean > 8'sd8) | (pos_mean < -8'sd8);
    assign win_step_set = ~acq_valid & pos_take & pos_last & pos_far & loops_enable;

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            pos_sum <= 12'sd0;
            pos_count <= 4'd0;
            pos_mode <= 1'b0;
            pos_average <= 5'sd0;
            win_step_valid <= 1'b0;
            win_step <= 4'd0;
        end else begin
            win_step_valid <= win_step_set;
            if (acq_valid) begin
                pos_sum <= 12'sd0;
                pos_count <= 4'd0;
                pos_average <= 5'sd0;
            end else if (pos_take) begin
                pos_mode <= oneseg;
                if (~pos_same) begin
                    pos_count <= 4'd1;
                    pos_sum <= {{4{pos_offset[7]}}, pos_offset};
                end else if (pos_last) begin
                    pos_count <= 4'd0;
                    pos_sum <= 12'sd0;
                    pos_average <= pos_far ? 5'sd0 : pos_mean[4:0];
                    if (pos_far & loops_enable) begin
                        win_step <= pos_mean[7] ? 4'b1000 : 4'b0111;
                    end
                end else begin
                    pos_count <= pos_count + 4'd1;
                    pos_sum <= pos_total;
                end
            end
        end
    end

    // lock on consecutive updates

    reg  [2:0] lock_count;
    wire       error_small;

    assign error_small = (timing_err[15:13] == {3{timing_err[12]}}) & (freq_err[15:13] == {3{freq_err[12]}});
    assign lock_lost = update & lock & ~error_small & (lock_count == 3'd7);

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            lock <= 1'b0;
            lock_count <= 3'd0;
            restart <= 1'b0;
            reacquire <= 1'b0;
        end else begin
            restart <= lock_lost & ~acq_valid;
            reacquire <= lock_lost & ~acq_valid;
            if (acq_valid) begin
                lock <= 1'b0;
                lock_count <= 3'd0;
            end else if (update) begin
                if (lock == error_small) begin
                    lock_count <= 3'd0;
                end else if (~lock & (lock_count == 3'd3)) begin
                    lock <= 1'b1;
                    lock_count <= 3'd0;
                end else if (lock & (lock_count == 3'd7)) begin
                    lock <= 1'b0;
                    lock_count <= 3'd0;
                end else begin
                    lock_count <= lock_count + 3'd1;
                end
            end
        end
    end

    // error terms, slow correction taken out of the timing error

    reg  signed [19:0] timing_scaled;
    reg  signed [15:0] freq_error;
    reg  signed [13:0] expected_error;
    reg  signed [4:0]  pos_applied;
    reg  signed [28:0] timing_step;
    reg  signed [33:0] timing_prop;
    reg  signed [23:0] freq_step;
    reg  signed [23:0] freq_prop;

    wire signed [13:0] pos_wide;
    wire signed [20:0] timing_error;
    wire signed [28:0] timing_error_wide;
    wire signed [33:0] timing_error_prop;
    wire signed [23:0] freq_error_wide;

    assign pos_wide = {{9{pos_average[4]}}, pos_average};
    assign timing_error = timing_scaled - expected_error;
    assign timing_error_wide = {timing_error, 8'd0};
    assign timing_error_prop = {timing_error, 13'd0};
    assign freq_error_wide = {freq_error, 8'd0};

    clock_gate u_error_gate (
        .clk         (root_clk),
        .enable      (update | update_a),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    always @(posedge error_clk or negedge rst_n) begin
        if (!rst_n) begin
            timing_scaled <= 20'sd0;
            freq_error <= 16'sd0;
            expected_error <= 14'sd0;
            pos_applied <= 5'sd0;
            timing_step <= 29'sd0;
            timing_prop <= 34'sd0;
            freq_step <= 24'sd0;
            freq_prop <= 24'sd0;
        end else if (update_a) begin
            timing_step <= timing_error_wide >>> timing_ki;
            timing_prop <= timing_error_prop >>> timing_kp;
            freq_step <= freq_error_wide >>> freq_ki;
            freq_prop <= freq_error_wide >>> freq_kp;
        end else begin
            timing_scaled <= oneseg ? {timing_err, 4'd0} : {{4{timing_err[15]}}, timing_err};
            freq_error <= freq_err;
            pos_applied <= pos_average;
            if (oneseg) begin
                expected_error <= (pos_wide <<< 9) + (pos_wide <<< 4) + (pos_wide <<< 2);
            end else begin
                expected_error <= (pos_wide <<< 8) + (pos_wide <<< 7) + (pos_wide <<< 5) + (pos_wide <<< 4);
            end
        end
    end

    // integrators, the timing one limited to 18 integer bits

    reg  signed [25:0] timing_integral;
    reg  signed [27:0] freq_integral;

    wire signed [29:0] timing_sum;
    wire signed [28:0] freq_sum;
    wire signed [28:0] freq_reacquired;
    wire        [27:0] freq_tracked;
    wire        [27:0] freq_residual;

    assign timing_sum = timing_integral - timing_step;

    // Both frequency sums are formed and saturated, and acq_valid picks one
    // at the register. acq_valid comes from u_corr, too far away to start
    // the carry chain.
    assign freq_sum = {freq_integral[27], freq_integral} + {{5{freq_step[23]}}, freq_step};
    assign freq_tracked = (freq_sum[28] != freq_sum[27]) ? {freq_sum[28], {27{~freq_sum[28]}}} : freq_sum[27:0];

    // a reacquisition measures the residual of samples already derotated, so it adds
    assign freq_reacquired = {freq_integral[27], freq_integral} + {acq_freq[19], acq_freq, 8'd0};
    assign freq_residual = (freq_reacquired[28] != freq_reacquired[27])
                         ? {freq_reacquired[28], {27{~freq_reacquired[28]}}} : freq_reacquired[27:0];

    clock_gate u_filter_gate (
        .clk         (root_clk),
        .enable      (update_b | acq_valid),
        .test_enable (scan_en),
        .gated_clk   (filter_clk)
    );

    always @(posedge filter_clk or negedge rst_n) begin
        if (!rst_n) begin
            timing_integral <= 26'sd0;
            freq_integral <= 28'sd0;
        end else begin
            if (acq_valid) begin
                timing_integral <= timing_integral;
            end else if (timing_sum[29:25] != {5{timing_sum[25]}}) begin
                timing_integral <= timing_sum[29] ? {1'b1, 25'd0} : {1'b0, {25{1'b1}}};
            end else begin
                timing_integral <= timing_sum[25:0];
            end
            freq_integral <= acq_valid ? freq_residual : freq_tracked;
        end
    end

    // loop outputs
    // The phase step's difference and its saturation test are registered a
    // cycle ahead, at update_b, from timing_prop (loaded at update_a) and
    // pos_applied (loaded at the update), so that neither the 35-bit carry
    // chain nor the saturation select has to reach phase_step in one cycle.

    wire signed [34:0] step_total;
    reg         [23:0] step_low;
    reg                step_saturated;
    reg                step_negative;
    wire signed [28:0] freq_total;
    wire        [20:0] freq_acquired;

    assign step_total = {{12{pos_applied[4]}}, pos_applied, 18'd0} - {timing_prop[33], timing_prop};
    assign freq_total = {freq_integral[27], freq_integral} + {{5{freq_prop[23]}}, freq_prop};
    assign freq_acquired = {freq_word[19], freq_word} + {acq_freq[19], acq_freq};

    always @(posedge filter_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_low <= 24'd0;
            step_saturated <= 1'b0;
            step_negative <= 1'b0;
        end else begin
            step_low <= step_total[23:0];
            step_saturated <= (step_total[34:23] != {12{step_total[23]}});
            step_negative <= step_total[34];
        end
    end

    clock_gate u_output_gate (
        .clk         (root_clk),
        .enable      (update_c | acq_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            ratio_offset <= 24'd0;
            phase_step <= 24'd0;
            freq_word <= 20'd0;
        end else if (acq_valid) begin
            if (freq_acquired[20] != freq_acquired[19]) begin
                freq_word <= freq_acquired[20] ? {1'b1, 19'd0} : {1'b0, {19{1'b1}}};
            end else begin
                freq_word <= freq_acquired[19:0];
            end
        end else begin
            ratio_offset <= {{6{timing_integral[25]}}, timing_integral[25:8]};
            if (step_saturated) begin
                phase_step <= step_negative ? {1'b1, 23'd0} : {1'b0, {23{1'b1}}};
            end else begin
                phase_step <= step_low;
            end
            if (freq_total[28:27] != {2{freq_total[27]}}) begin
                freq_word <= freq_total[28] ? {1'b1, 19'd0} : {1'b0, {19{1'b1}}};
            end else begin
                freq_word <= freq_total[27:8];
            end
        end
    end

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_a <= 1'b0;
            update_b <= 1'b0;
            update_c <= 1'b0;
            phase_step_valid <= 1'b0;
        end else begin
            update_a <= update;
            update_b <= update_a & ~acq_valid;
            update_c <= update_b & ~acq_valid;
            phase_step_valid <= update_c & ~acq_valid;
        end
    end

`ifdef FORMAL
    // formal_run is low in reset and in the first cycle after it, when the inputs
    // from other units still hold their reset values
    reg formal_run;

    initial formal_run = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            formal_run <= 1'b0;
        end else begin
            formal_run <= 1'b1;
        end
    end

    // registered enable against its combinational form, and values sent a cycle ahead
    always @(posedge clk) begin
        if (rst_n) begin
            assume (err_valid == (formal_run ? $past(err_valid_next) : 1'b0));
            assume (acq_valid == (formal_run ? $past(acq_valid_next) : 1'b0));
            assume (pos_valid == (formal_run ? $past(pos_valid_next) : 1'b0));
            assert (root_enable == (err_valid | acq_valid | pos_valid | update_a | update_b | update_c
                                    | phase_step_valid | win_step_valid | restart | reacquire));
        end
        if (rst_n & formal_run) begin
            assert (phase_step_valid == $past(phase_step_valid_next));
            assert (win_step_valid == $past(win_step_valid_next));
            assert (restart == $past(restart_next));
            assert (reacquire == $past(reacquire_next));
            cover (root_enable);
        end
    end
`endif

endmodule
