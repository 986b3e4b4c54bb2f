module gi_correlator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        oneseg,
    input  wire        smp_valid,
    input  wire        smp_valid_next,
    input  wire [11:0] smp_i,
    input  wire [11:0] smp_q,
    input  wire [1:0]  guard,
    input  wire [11:0] threshold,
    input  wire        reacquire,
    input  wire        reacquire_next,
    input  wire        win_step_valid,
    input  wire        win_step_valid_next,
    input  wire [3:0]  win_step,
    output reg         win_load,
    output reg  [13:0] win_count,
    output reg         acq_valid,
    output wire        acq_valid_next,
    output wire [19:0] acq_freq,
    output reg         acq_done,
    output reg         pos_valid,
    output wire        pos_valid_next,
    output reg  [7:0]  pos_offset
);

    // sample sequence
    reg  [2:0]  step;
    reg  [2:0]  step_load;
    reg         word_edge;
    reg         delay_edge;
    wire        take;
    wire        sequence_end;

    // tracking duty cycle
    reg  [1:0]  duty;
    wire [1:0]  duty_next;
    wire        halted;
    wire        refill_start;

    // fill and positions
    reg  [12:0] hist_pos;
    reg  [1:0]  fill;
    reg  [10:0] guard_length;
    reg  [13:0] period;
    wire [6:0]  delay_index;
    wire        delay_last;
    wire        hist_last;
    wire        position_clear;

    // history and product delay words, one slot per sample
    reg  [63:0] hist_word;
    reg  [63:0] delay_word;
    reg  [1:0]  old_sign;
    reg  [3:0]  old_product;
    wire [1:0]  sign_pair;
    wire [3:0]  stored_product;
    wire [63:0] hist_written;
    wire [63:0] delay_written;
    wire [63:0] hist_next;
    wire [63:0] delay_next;
    wire [1:0]  product_re;
    wire [1:0]  product_im;
    wire [3:0]  product;
    wire        hist_slot_write;
    wire        delay_slot_write;
    wire        hist_reload;
    wire        delay_reload;

    // running sum, halved
    reg  [12:0] sum_re;
    reg  [12:0] sum_im;
    reg  [12:0] magnitude;
    reg         sum_full;
    wire [2:0]  sum_re_step;
    wire [2:0]  sum_im_step;
    wire [12:0] abs_re;
    wire [12:0] abs_im;

    // peak search
    reg  [13:0] index;
    reg  [13:0] index_next;
    reg         searching;
    reg         tracking;
    reg         period_end;
    reg  [12:0] peak_mag;
    reg  [12:0] peak_re;
    reg  [12:0] peak_im;
    reg  [13:0] peak_index;
    wire        counting;
    wire        advance;
    wire        new_peak;
    wire        index_wrap;
    wire        index_load;
    wire        track_start;
    wire        passed;
    wire [13:0] half_period;
    wire [14:0] offset;
    wire [13:0] count_late;
    wire [13:0] count_early;
    wire [13:0] track_early;
    wire [13:0] track_late;

    // window steps
    reg         step_pending;
    reg  [3:0]  step_value;
    wire        step_apply;
    wire        step_take;
    wire        step_pending_load;
    wire [14:0] stepped;
    wire [13:0] stepped_up;
    wire [13:0] stepped_down;

    // memory
    reg         mem_read;
    reg         mem_write;
    reg         mem_capture;
    reg  [8:0]  mem_addr;
    wire [63:0] mem_rdata;
    wire [63:0] mem_wdata;
    wire        hist_write_next;
    wire        delay_write_next;
    wire        hist_read_next;
    wire        delay_read_next;
    wire        addr_load;

    // angle
    wire        cordic_active;
    wire        cordic_active_next;
    wire        cordic_done;
    wire [15:0] angle;
    wire        cordic_start;
    reg  [10:0] freq;
    wire [15:0] angle_rounded;

    // gated clocks
    reg         root_enable;
    wire        root_clk;
    wire        control_open;
    wire        acq_valid_load;
    wire        pos_valid_load;
    wire        mem_capture_load;
    wire [2:0]  step_next;
    wire        step_pending_next;
    wire        win_load_next;
    wire        mem_capture_next;
    wire        hist_enable;
    wire        hist_clk;
    wire        delay_enable;
    wire        delay_clk;
    wire        pos_enable;
    wire        pos_clk;
    wire        word_enable;
    wire        word_clk;
    wire        sum_enable;
    wire        sum_clk;
    wire        magnitude_enable;
    wire        magnitude_clk;
    wire        index_enable;
    wire        index_clk;
    wire        index_high_enable;
    wire        index_high_clk;
    wire        control_enable;
    wire        control_clk;
    wire        peak_enable;
    wire        peak_clk;
    wire        addr_clk;
    wire        result_enable;
    wire        result_clk;
    wire        mem_clk;
    wire [7:0]  hist_group_clk;
    wire [7:0]  delay_group_clk;

    // a sample in the cycle of a reacquire belongs to the abandoned run
    assign take = smp_valid & ~reacquire;

    always @(*) begin
        case (guard)
            2'd0:    guard_length = 11'd2047;
            2'd1:    guard_length = 11'd1023;
            2'd2:    guard_length = 11'd511;
            default: guard_length = 11'd255;
        endcase
    end

    always @(*) begin
        case (guard)
            2'd0:    period = 14'd10240;
            2'd1:    period = 14'd9216;
            2'd2:    period = 14'd8704;
            default: period = 14'd8448;
        endcase
    end

    // the guard length divides 8192, so the product delay position is the
    // history position modulo G and needs no counter of its own
    assign delay_index = hist_pos[10:4] & guard_length[10:4];
    assign delay_last = ((hist_pos[10:0] & guard_length) == guard_length);
    assign hist_last = (hist_pos == 13'd8191);
    assign half_period = {1'b0, period[13:1]};

    // root enable, registered from the next cycle's terms
    assign control_open = root_enable & control_enable;
    assign step_next = root_enable ? step_load : step;
    assign step_pending_next = control_open ? step_pending_load : step_pending;
    assign win_load_next = control_open ? cordic_start : win_load;
    assign acq_valid_next = control_open ? acq_valid_load : acq_valid;
    assign pos_valid_next = control_open ? pos_valid_load : pos_valid;
    assign mem_capture_next = control_open ? mem_capture_load : mem_capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_enable <= 1'b0;
        end else begin
            root_enable <= smp_valid_next | reacquire_next | win_step_valid_next | (step_next != 3'd0)
                         | cordic_active_next | step_pending_next | win_load_next | acq_valid_next
                         | pos_valid_next | mem_capture_next;
        end
    end

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    // duty cycle: 0 search, 1 and 2 halted, 3 refill before a search
    assign halted = duty[1] ^ duty[0];
    assign duty_next = ((duty == 2'd0) & ~oneseg) ? 2'd0 : duty + 2'd1;
    assign refill_start = (step == 3'd5) & period_end & tracking & (duty == 2'd2) & ~reacquire;
    assign position_clear = reacquire | refill_start;

    // step sequence
    assign sequence_end = (step == 3'd7)
                        | ((step == 3'd6) & ~word_edge)
                        | ((step == 3'd5) & ~delay_edge)
                        | ((step == 3'd4) & ~delay_edge & ~index_wrap);

    always @(*) begin
        if (reacquire) begin
            step_load = 3'd0;
        end else if (take & halted) begin
            step_load = index_wrap ? 3'd5 : 3'd0;
        end else if (take) begin
            step_load = 3'd1;
        end else if (sequence_end) begin
            step_load = 3'd0;
        end else if (step != 3'd0) begin
            step_load = step + 3'd1;
        end else begin
            step_load = step;
        end
    end

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 3'd0;
        end else begin
            step <= step_load;
        end
    end

    // history slots
    assign sign_pair = hist_word[{hist_pos[4:0], 1'b0} +: 2];
    assign hist_slot_write = take & ~halted;
    assign hist_reload = (step == 3'd6) & word_edge & (fill != 2'd0);

    genvar slot;
    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : hist_slot
            assign hist_written[2*slot+1:2*slot] = (hist_pos[4:0] == slot) ? {smp_i[11], smp_q[11]}
                                                                          : hist_word[2*slot+1:2*slot];
        end
    endgenerate

    assign hist_next = hist_reload ? mem_rdata : hist_written;

    // halted takes close this gate once the edge flags are clear
    assign hist_enable = (take & (~halted | word_edge | delay_edge)) | hist_reload;

    clock_gate u_hist_gate (
        .clk         (root_clk),
        .enable      (hist_enable),
        .test_enable (scan_en),
        .gated_clk   (hist_clk)
    );

    always @(posedge hist_clk or negedge rst_n) begin
        if (!rst_n) begin
            old_sign <= 2'd0;
            word_edge <= 1'b0;
            delay_edge <= 1'b0;
        end else if (take) begin
            old_sign <= sign_pair;
            word_edge <= ~halted & (hist_pos[4:0] == 5'd31);
            delay_edge <= ~halted & (hist_pos[3:0] == 4'd15);
        end
    end

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : hist_group
            clock_gate u_gate (
                .clk         (hist_clk),
                .enable      ((hist_slot_write & (hist_pos[4:2] == group)) | hist_reload),
                .test_enable (scan_en),
                .gated_clk   (hist_group_clk[group])
            );

            always @(posedge hist_group_clk[group] or negedge rst_n) begin
                if (!rst_n) begin
                    hist_word[8*group+7:8*group] <= 8'd0;
                end else begin
                    hist_word[8*group+7:8*group] <= hist_next[8*group+7:8*group];
                end
            end
        end
    endgenerate

    // product of the new sign pair and the conjugate of the old one, halved
    assign product_re = (sign_pair[1] == old_sign[1]) & (sign_pair[0] == old_sign[0]) ? 2'b01
                      : (sign_pair[1] != old_sign[1]) & (sign_pair[0] != old_sign[0]) ? 2'b11
                      : 2'b00;
    assign product_im = (sign_pair[0] == old_sign[1]) & (sign_pair[1] != old_sign[0]) ? 2'b01
                      : (sign_pair[0] != old_sign[1]) & (sign_pair[1] == old_sign[0]) ? 2'b11
                      : 2'b00;
    assign product = {product_re, product_im};

    // product delay slots
    // products of the first 8192 samples are zero, so they are not stored and
    // the delay is read back only once it holds G real products
    assign stored_product = delay_word[{hist_pos[3:0], 2'b00} +: 4];
    assign delay_slot_write = (step == 3'd1) & (fill != 2'd0);
    assign delay_reload = (((step == 3'd6) & ~word_edge) | ((step == 3'd7) & word_edge))
                        & delay_edge & (fill == 2'd2);

    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : delay_slot
            assign delay_written[4*slot+3:4*slot] = (hist_pos[3:0] == slot) ? product
                                                                           : delay_word[4*slot+3:4*slot];
        end
    endgenerate

    assign delay_next = delay_reload ? mem_rdata : delay_written;
    assign delay_enable = delay_slot_write | delay_reload;

    clock_gate u_delay_gate (
        .clk         (root_clk),
        .enable      (delay_enable),
        .test_enable (scan_en),
        .gated_clk   (delay_clk)
    );

    always @(posedge delay_clk or negedge rst_n) begin
        if (!rst_n) begin
            old_product <= 4'd0;
        end else if (delay_slot_write) begin
            old_product <= (fill == 2'd2) ? stored_product : 4'd0;
        end
    end

    generate
        for (group = 0; group < 8; group = group + 1) begin : delay_group
            clock_gate u_gate (
                .clk         (delay_clk),
                .enable      ((delay_slot_write & (hist_pos[3:1] == group)) | delay_reload),
                .test_enable (scan_en),
                .gated_clk   (delay_group_clk[group])
            );

            always @(posedge delay_group_clk[group] or negedge rst_n) begin
                if (!rst_n) begin
                    delay_word[8*group+7:8*group] <= 8'd0;
                end else begin
                    delay_word[8*group+7:8*group] <= delay_next[8*group+7:8*group];
                end
            end
        end
    endgenerate

    // positions
    assign pos_enable = position_clear | (step == 3'd2);

    clock_gate u_pos_gate (
        .clk         (root_clk),
        .enable      (pos_enable),
        .test_enable (scan_en),
        .gated_clk   (pos_clk)
    );

    always @(posedge pos_clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_pos[4:0] <= 5'd0;
        end else if (position_clear) begin
            hist_pos[4:0] <= 5'd0;
        end else begin
            hist_pos[4:0] <= hist_pos[4:0] + 5'd1;
        end
    end

    // word position and fill, which only change at a history word end
    assign word_enable = position_clear | (hist_pos[4:0] == 5'd31);

    clock_gate u_word_gate (
        .clk         (pos_clk),
        .enable      (word_enable),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_pos[12:5] <= 8'd0;
            fill <= 2'd0;
            sum_full <= 1'b0;
        end else if (position_clear) begin
            hist_pos[12:5] <= 8'd0;
            fill <= 2'd0;
            sum_full <= 1'b0;
        end else begin
            hist_pos[12:5] <= hist_pos[12:5] + 8'd1;
            sum_full <= (fill == 2'd2) | ((fill == 2'd1) & delay_last);
            if ((fill == 2'd0) & hist_last) begin
                fill <= 2'd1;
            end else if ((fill == 2'd1) & delay_last) begin
                fill <= 2'd2;
            end
        end
    end

    // running sum
    assign sum_re_step = {stored_product[3], stored_product[3:2]} - {old_product[3], old_product[3:2]};
    assign sum_im_step = {stored_product[1], stored_product[1:0]} - {old_product[1], old_product[1:0]};

    assign sum_enable = position_clear
                      | ((step == 3'd2) & (fill != 2'd0) & ((sum_re_step != 3'd0) | (sum_im_step != 3'd0)));

    clock_gate u_sum_gate (
        .clk         (root_clk),
        .enable      (sum_enable),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_re <= 13'd0;
            sum_im <= 13'd0;
        end else if (position_clear) begin
            sum_re <= 13'd0;
            sum_im <= 13'd0;
        end else begin
            sum_re <= sum_re + {{10{sum_re_step[2]}}, sum_re_step};
            sum_im <= sum_im + {{10{sum_im_step[2]}}, sum_im_step};
        end
    end

    // magnitude, needed only for the peak comparison
    assign abs_re = sum_re[12] ? -sum_re : sum_re;
    assign abs_im = sum_im[12] ? -sum_im : sum_im;
    assign magnitude_enable = (step == 3'd3) & sum_full & searching;

    clock_gate u_magnitude_gate (
        .clk         (root_clk),
        .enable      (magnitude_enable),
        .test_enable (scan_en),
        .gated_clk   (magnitude_clk)
    );

    always @(posedge magnitude_clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude <= 13'd0;
        end else begin
            magnitude <= abs_re + abs_im;
        end
    end

    // search index
    // in tracking the index also counts samples without a full sum, so that
    // halted and refill periods keep the period alignment
    assign counting = sum_full | tracking;
    assign advance = ((step == 3'd4) & counting) | (take & halted);
    assign index_wrap = counting & (index == period - 14'd1);
    assign passed = ({peak_mag, 1'b0} >= {2'b00, threshold});
    assign track_start = (step == 3'd5) & period_end & ~tracking & passed;
    assign step_apply = step_pending & (step != 3'd4) & ~((step == 3'd5) & period_end) & ~(take & halted);
    assign stepped = {1'b0, index} - {{11{step_value[3]}}, step_value};
    assign stepped_up = stepped[13:0] + period;
    assign stepped_down = stepped[13:0] - period;
    assign track_early = half_period - peak_index;
    assign track_late = half_period + period - peak_index;

    assign index_load = reacquire | step_apply | track_start;
    assign index_enable = index_load | advance;
    assign index_high_enable = index_load | (advance & (index[3:0] == 4'd15));

    clock_gate u_index_gate (
        .clk         (root_clk),
        .enable      (index_enable),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    clock_gate u_index_high_gate (
        .clk         (index_clk),
        .enable      (index_high_enable),
        .test_enable (scan_en),
        .gated_clk   (index_high_clk)
    );

    always @(*) begin
        if (reacquire) begin
            index_next = 14'd0;
        end else if (advance) begin
            index_next = index_wrap ? 14'd0 : index + 14'd1;
        end else if (track_start) begin
            index_next = (peak_index <= half_period) ? track_early : track_late;
        end else if (stepped[14]) begin
            index_next = stepped_up;
        end else if (stepped >= {1'b0, period}) begin
            index_next = stepped_down;
        end else begin
            index_next = stepped[13:0];
        end
    end

    always @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            index[3:0] <= 4'd0;
        end else begin
            index[3:0] <= index_next[3:0];
        end
    end

    always @(posedge index_high_clk or negedge rst_n) begin
        if (!rst_n) begin
            index[13:4] <= 10'd0;
        end else begin
            index[13:4] <= index_next[13:4];
        end
    end

    // control gate, open for the events of a period, a window step or a macro access
    assign hist_write_next = (step == 3'd1) & word_edge;
    assign delay_write_next = (step == 3'd2) & delay_edge & (fill != 2'd0);
    assign hist_read_next = (step == 3'd3) & word_edge & (fill != 2'd0);
    assign delay_read_next = (((step == 3'd3) & ~word_edge) | ((step == 3'd4) & word_edge))
                           & delay_edge & (fill == 2'd2);
    assign addr_load = hist_write_next | delay_write_next | hist_read_next | delay_read_next;
    assign new_peak = (step == 3'd4) & sum_full & searching & (magnitude > peak_mag);

    assign control_enable = reacquire | win_step_valid | step_pending | new_peak | (advance & index_wrap)
                          | period_end | win_load | acq_valid | pos_valid | cordic_active
                          | addr_load | mem_read | mem_write | mem_capture;

    clock_gate u_control_gate (
        .clk         (root_clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // search flags
    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            searching <= 1'b1;
            tracking <= 1'b0;
            period_end <= 1'b0;
            duty <= 2'd0;
        end else if (reacquire) begin
            searching <= 1'b1;
            tracking <= 1'b0;
            period_end <= 1'b0;
            duty <= 2'd0;
        end else if (advance) begin
            period_end <= index_wrap;
        end else if ((step == 3'd5) & period_end) begin
            period_end <= 1'b0;
            if (tracking) begin
                duty <= duty_next;
                searching <= (duty_next == 2'd0);
            end else if (passed) begin
                tracking <= 1'b1;
                searching <= 1'b0;
                duty <= 2'd3;
            end
        end else if (step_apply) begin
            searching <= 1'b0;
        end
    end

    // peak
    assign peak_enable = reacquire | new_peak | ((step == 3'd5) & period_end);

    clock_gate u_peak_gate (
        .clk         (control_clk),
        .enable      (peak_enable),
        .test_enable (scan_en),
        .gated_clk   (peak_clk)
    );

    always @(posedge peak_clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_mag <= 13'd0;
            peak_re <= 13'd0;
            peak_im <= 13'd0;
            peak_index <= 14'd0;
        end else if (new_peak & ~reacquire) begin
            peak_mag <= magnitude;
            peak_re <= sum_re;
            peak_im <= sum_im;
            peak_index <= index;
        end else begin
            peak_mag <= 13'd0;
            peak_index <= 14'd0;
        end
    end

    // strobes and window step
    assign cordic_start = track_start & ~reacquire;
    assign acq_valid_load = cordic_done & ~reacquire;
    assign pos_valid_load = (step == 3'd5) & period_end & tracking & searching & ~reacquire;
    assign step_take = ~reacquire & win_step_valid & tracking;
    assign step_pending_load = step_take | (~reacquire & step_pending & ~step_apply);

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_pending <= 1'b0;
            step_value <= 4'd0;
            win_load <= 1'b0;
            acq_valid <= 1'b0;
            acq_done <= 1'b0;
            pos_valid <= 1'b0;
        end else begin
            win_load <= cordic_start;
            acq_valid <= acq_valid_load;
            pos_valid <= pos_valid_load;
            if (reacquire) begin
                acq_done <= 1'b0;
            end else if (cordic_done) begin
                acq_done <= 1'b1;
            end
            step_pending <= step_pending_load;
            if (step_take) begin
                step_value <= win_step;
            end
        end
    end

    // results
    assign angle_rounded = angle + (angle[15] ? 16'd31 : 16'd0);
    assign acq_freq = {{9{freq[10]}}, freq};
    assign offset = {1'b0, peak_index} - {1'b0, half_period};
    assign count_late = peak_index - 14'd8191;
    assign count_early = peak_index + {3'b000, guard_length} + 14'd2;

    assign result_enable = cordic_start | cordic_done | ((step == 3'd5) & period_end & tracking & searching);

    clock_gate u_result_gate (
        .clk         (control_clk),
        .enable      (result_enable),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            win_count <= 14'd0;
            freq <= 11'd0;
            pos_offset <= 8'd0;
        end else if (cordic_start) begin
            if (peak_index >= 14'd8191) begin
                win_count <= count_late;
            end else begin
                win_count <= count_early;
            end
        end else if (cordic_done) begin
            freq <= angle_rounded[15:5];
        end else if ((step == 3'd5) & period_end) begin
            if (~offset[14] & (offset[13:7] != 7'd0)) begin
                pos_offset <= 8'd127;
            end else if (offset[14] & ((offset[13:7] != 7'h7f) | (offset[6:0] == 7'd0))) begin
                pos_offset <= 8'h81;
            end else begin
                pos_offset <= offset[7:0];
            end
        end
    end

    // angle at the peak
    corr_cordic u_cordic (
        .clk         (control_clk),
        .clock_open  (control_open),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .start       (cordic_start),
        .clear       (reacquire),
        .x_in        ({peak_re, 1'b0}),
        .y_in        ({peak_im, 1'b0}),
        .active      (cordic_active),
        .active_next (cordic_active_next),
        .done        (cordic_done),
        .angle       (angle)
    );

    // memory control
    assign mem_capture_load = ~reacquire & mem_read;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_read <= 1'b0;
            mem_write <= 1'b0;
            mem_capture <= 1'b0;
        end else if (reacquire) begin
            mem_read <= 1'b0;
            mem_write <= 1'b0;
            mem_capture <= 1'b0;
        end else begin
            mem_write <= hist_write_next | delay_write_next;
            mem_read <= hist_read_next | delay_read_next;
            mem_capture <= mem_capture_load;
        end
    end

    clock_gate u_addr_gate (
        .clk         (control_clk),
        .enable      (addr_load),
        .test_enable (scan_en),
        .gated_clk   (addr_clk)
    );

    // history words at 0 to 255, product delay words at 256 to 383
    always @(posedge addr_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_addr <= 9'd0;
        end else if (hist_write_next | hist_read_next) begin
            mem_addr <= {1'b0, hist_pos[12:5]};
        end else begin
            mem_addr <= {2'b10, delay_index};
        end
    end

    assign mem_wdata = mem_addr[8] ? delay_word : hist_word;

    clock_gate u_mem_gate (
        .clk         (control_clk),
        .enable      (mem_read | mem_write | mem_capture),
        .test_enable (scan_en),
        .gated_clk   (mem_clk)
    );

    sram_512x64 u_corr_mem (
        .clk       (mem_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .read      (mem_read),
        .write     (mem_write),
        .addr      (mem_addr),
        .wdata     (mem_wdata),
        .rdata     (mem_rdata)
    );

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
            assume (smp_valid == (formal_run ? $past(smp_valid_next) : 1'b0));
            assume (reacquire == (formal_run ? $past(reacquire_next) : 1'b0));
            assume (win_step_valid == (formal_run ? $past(win_step_valid_next) : 1'b0));
            assert (root_enable == (smp_valid | reacquire | win_step_valid | (step != 3'd0) | cordic_active
                                    | step_pending | win_load | acq_valid | pos_valid | mem_capture));
        end
        if (rst_n & formal_run) begin
            assert (acq_valid == $past(acq_valid_next));
            assert (pos_valid == $past(pos_valid_next));
            cover (root_enable);
        end
    end
`endif

endmodule
