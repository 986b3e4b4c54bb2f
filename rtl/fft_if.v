module fft_if (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        in_valid,
    input  wire [11:0] in_i,
    input  wire [11:0] in_q,
    output reg         hold,
    output wire        hold_next,
    input  wire [1:0]  guard,
    input  wire        win_load,
    input  wire [13:0] win_count,
    input  wire        win_step_valid,
    input  wire [3:0]  win_step,
    output reg         fft_smp_valid,
    input  wire        fft_smp_ready,
    output wire [11:0] fft_smp_i,
    output wire [11:0] fft_smp_q,
    output reg         fft_window,
    input  wire        fft_bin_valid,
    output reg         fft_bin_ready,
    input  wire [11:0] fft_bin_re,
    input  wire [11:0] fft_bin_im,
    input  wire        fft_bin_first,
    input  wire        fft_bin_tag,
    input  wire        oneseg,
    input  wire        carrier_room,
    input  wire        status_done,
    output reg         bin_valid,
    output wire        bin_valid_next,
    output reg         bin_first,
    output reg         bin_moved,
    output reg  [12:0] bin_k,
    output wire [11:0] bin_re,
    output wire [11:0] bin_im,
    output reg         sym_start,
    output wire        sym_start_next,
    output reg         sym_end,
    output wire        sym_end_next,
    output reg         cfg_valid,
    output wire        cfg_valid_next,
    output wire [23:0] cfg_word,
    output reg         cfg_between,
    output wire        cfg_between_next
);

    // skid buffer
    wire [199:0] entries;
    reg  [3:0]  count;
    reg         smp_taken;
    wire        pop;
    wire [3:0]  base;
    wire        push;
    wire [3:0]  count_next;
    wire        offer_next;
    wire [24:0] new_entry;
    wire [7:0]  entry_load;
    wire        head_window;

    // window counter
    reg  [13:0] remain;
    reg         armed;
    reg         moved_pending;
    reg         step_pending;
    reg  [3:0]  step_value;
    reg  [13:0] period_last;
    wire        mark;
    wire        step_apply;
    wire [14:0] stepped;
    wire [13:0] stepped_wrapped;
    wire        remain_enable;
    wire        remain_clk;

    // moved flags, one per window sent
    reg  [3:0]  moved_queue;
    reg  [2:0]  moved_count;
    wire        moved_pop;
    wire        moved_push;
    wire [2:0]  moved_base;

    // bin capture
    reg  [11:0] capture_re;
    reg  [11:0] capture_im;
    reg         capture_first;
    reg         capture_tag;
    reg         bin_take;
    reg         in_symbol;
    reg         between;
    reg         wait_status;
    reg         ending;
    wire        bin_transfer;
    wire        carrier_take;
    wire        last_take;
    wire        in_segment;
    wire        capture_clk;
    wire        data_clk;
    wire        count_enable;
    wire        count_clk;

    // root gate and the side gates below it
    wire        root_enable;
    wire        root_clk;
    wire        sample_enable;
    wire        sample_clk;
    wire        bin_enable;
    wire        bin_clk;
    wire        moved_clk;
    wire        sample_open;
    wire        bin_open;
    wire        bin_valid_load;
    wire        sym_start_load;
    wire        cfg_valid_load;

    assign bin_transfer = fft_bin_valid & fft_bin_ready & ~test_mode;

    // the north inputs open only the capture gates, which hang from clk directly:
    // the root gate is clocked well ahead of the registers, and the 65% input
    // budget would leave its enable no time
    assign root_enable = in_valid | hold | smp_taken | step_pending | win_load | win_step_valid
                       | bin_take | bin_valid | sym_start | sym_end | ending
                       | cfg_valid | status_done;

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    assign sample_enable = in_valid | hold | smp_taken | step_pending | win_load | win_step_valid;

    clock_gate u_sample_gate (
        .clk         (root_clk),
        .enable      (sample_enable),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    assign bin_enable = bin_take | bin_valid | sym_start | sym_end | ending | cfg_valid | status_done;

    clock_gate u_bin_gate (
        .clk         (root_clk),
        .enable      (bin_enable),
        .test_enable (scan_en),
        .gated_clk   (bin_clk)
    );

    // window counter
    always @(*) begin
        case (guard)
            2'd0:    period_last = 14'd10239;
            2'd1:    period_last = 14'd9215;
            2'd2:    period_last = 14'd8703;
            default: period_last = 14'd8447;
        endcase
    end

    assign mark = in_valid & armed & (remain == 14'd0);
    assign step_apply = step_pending & ~in_valid & ~win_load;
    assign stepped = {1'b0, remain} + {{11{step_value[3]}}, step_value};
    assign stepped_wrapped = stepped[13:0] + period_last + 14'd1;

    assign remain_enable = (in_valid & armed) | win_load | step_apply;

    clock_gate u_remain_gate (
        .clk         (root_clk),
        .enable      (remain_enable),
        .test_enable (scan_en),
        .gated_clk   (remain_clk)
    );

    always @(posedge remain_clk or negedge rst_n) begin
        if (!rst_n) begin
            remain <= 14'd0;
        end else if (win_load) begin
            remain <= win_count;
        end else if (in_valid) begin
            if (remain == 14'd0) begin
                remain <= period_last;
            end else begin
                remain <= remain - 14'd1;
            end
        end else if (stepped[14]) begin
            remain <= stepped_wrapped;
        end else begin
            remain <= stepped[13:0];
        end
    end

    // a step that would put the next start before the next sample moves the start after it
    always @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            moved_pending <= 1'b0;
            step_pending <= 1'b0;
            step_value <= 4'd0;
        end else begin
            if (win_load) begin
                armed <= 1'b1;
            end
            if (win_load | step_apply) begin
                moved_pending <= 1'b1;
            end else if (mark) begin
                moved_pending <= 1'b0;
            end
            if (win_load) begin
                step_pending <= 1'b0;
            end else if (win_step_valid & armed) begin
                step_pending <= 1'b1;
                step_value <= win_step;
            end else if (step_apply) begin
                step_pending <= 1'b0;
            end
        end
    end

    // skid buffer, entry 0 drives the port
    assign pop = smp_taken;
    assign base = count - {3'b000, pop};
    assign push = in_valid & (base != 4'd8);
    assign count_next = base + {3'b000, push};
    assign offer_next = (count_next != 4'd0) & ~(fft_smp_valid & fft_smp_ready);
    assign new_entry = {mark, in_i, in_q};

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_entry
            reg  [24:0] value;
            wire [24:0] shift_in;
            wire        write_here;
            wire        entry_clk;

            if (slot == 7) begin : g_top
                assign shift_in = new_entry;
            end else begin : g_below
                assign shift_in = entries[(slot + 1) * 25 +: 25];
            end

            assign write_here = push & (base == slot);
            assign entry_load[slot] = write_here | (pop & (count > slot + 1));
            assign entries[slot * 25 +: 25] = value;

            clock_gate u_entry_gate (
                .clk         (root_clk),
                .enable      (entry_load[slot]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 25'd0;
                end else if (write_here) begin
                    value <= new_entry;
                end else begin
                    value <= shift_in;
                end
            end
        end
    endgenerate

    assign head_window = entry_load[0] ? ((push & (base == 4'd0)) ? mark : entries[49]) : entries[24];
    assign fft_smp_i = entries[23:12];
    assign fft_smp_q = entries[11:0];

    // the registered root enables downstream take these a cycle ahead
    assign sample_open = root_enable & sample_enable;
    assign hold_next = sample_open ? (count_next != 4'd0) : hold;

    // valid stays up until the word is taken, then drops for the one cycle in which the head moves
    always @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 4'd0;
            hold <= 1'b0;
            fft_smp_valid <= 1'b0;
            fft_window <= 1'b0;
            smp_taken <= 1'b0;
        end else begin
            count <= count_next;
            hold <= (count_next != 4'd0);
            fft_smp_valid <= offer_next;
            fft_window <= offer_next & head_window;
            smp_taken <= fft_smp_valid & fft_smp_ready;
        end
    end

    // moved flags
    assign moved_pop = bin_take & ~capture_tag & capture_first;
    assign moved_push = mark;
    assign moved_base = moved_count - {2'b00, moved_pop & (moved_count != 3'd0)};

    clock_gate u_moved_gate (
        .clk         (root_clk),
        .enable      (moved_pop | moved_push),
        .test_enable (scan_en),
        .gated_clk   (moved_clk)
    );

    always @(posedge moved_clk or negedge rst_n) begin
        if (!rst_n) begin
            moved_queue <= 4'd0;
            moved_count <= 3'd0;
        end else begin
            if (moved_pop) begin
                moved_queue <= {1'b0, moved_queue[3:1]};
            end
            if (moved_push & (moved_base != 3'd4)) begin
                moved_queue[moved_base[1:0]] <= moved_pending;
                moved_count <= moved_base + 3'd1;
            end else begin
                moved_count <= moved_base;
            end
        end
    end

    // ready is clocked every cycle and falls after a take, so takes are at least two cycles apart
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_bin_ready <= 1'b0;
            bin_take <= 1'b0;
        end else begin
            fft_bin_ready <= ~(fft_bin_valid & fft_bin_ready) & carrier_room & ~wait_status & ~last_take;
            bin_take <= bin_transfer;
        end
    end

    // north capture, held in test mode
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (bin_transfer),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_first <= 1'b0;
            capture_tag <= 1'b0;
        end else if (~test_mode) begin
            capture_first <= fft_bin_first;
            capture_tag <= fft_bin_tag;
        end
    end

    // in one-segment reception only configuration words, carrier 0 and carriers of segment 0 load the bin value.
    // carrier 0 always loads, because a packet that ends one-segment reception can take effect at the edge of its take
    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (bin_transfer & (~oneseg | fft_bin_tag | fft_bin_first | in_segment)),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_re <= 12'd0;
            capture_im <= 12'd0;
        end else if (~test_mode) begin
            capture_re <= fft_bin_re;
            capture_im <= fft_bin_im;
        end
    end

    assign bin_re = capture_re;
    assign bin_im = capture_im;
    assign cfg_word = {capture_re, capture_im};

    // carrier count
    assign carrier_take = bin_take & ~capture_tag & (capture_first | in_symbol);
    assign last_take = bin_take & ~capture_tag & ~capture_first & in_symbol & (bin_k == 13'd5615);
    assign in_segment = (bin_k >= 13'd2591) & (bin_k <= 13'd3022);
    assign bin_valid_load = carrier_take & (capture_first ? ~oneseg : (~oneseg | in_segment));
    assign sym_start_load = carrier_take & capture_first;
    assign cfg_valid_load = bin_take & capture_tag;

    assign bin_open = root_enable & bin_enable;
    assign bin_valid_next = bin_open ? bin_valid_load : bin_valid;
    assign sym_start_next = bin_open ? sym_start_load : sym_start;
    assign sym_end_next = bin_open ? ending : sym_end;
    assign cfg_valid_next = bin_open ? cfg_valid_load : cfg_valid;
    assign cfg_between_next = bin_open ? between : cfg_between;

    assign count_enable = carrier_take;

    clock_gate u_count_gate (
        .clk         (root_clk),
        .enable      (count_enable),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_k <= 13'd0;
        end else if (capture_first) begin
            bin_k <= 13'd0;
        end else begin
            bin_k <= bin_k + 13'd1;
        end
    end

    always @(posedge bin_clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_valid <= 1'b0;
            bin_first <= 1'b0;
            bin_moved <= 1'b0;
            sym_start <= 1'b0;
            sym_end <= 1'b0;
            ending <= 1'b0;
            in_symbol <= 1'b0;
            between <= 1'b1;
            wait_status <= 1'b0;
            cfg_valid <= 1'b0;
            cfg_between <= 1'b1;
        end else begin
            bin_valid <= bin_valid_load;
            bin_first <= carrier_take & capture_first & ~oneseg;
            sym_start <= sym_start_load;
            ending <= last_take;
            sym_end <= ending;
            cfg_valid <= cfg_valid_load;
            if (moved_pop) begin
                bin_moved <= moved_queue[0] & (moved_count != 3'd0);
            end
            cfg_between <= between;
            if (carrier_take & capture_first) begin
                in_symbol <= 1'b1;
                between <= 1'b0;
            end else if (last_take) begin
                in_symbol <= 1'b0;
                between <= 1'b1;
            end
            if (last_take) begin
                wait_status <= 1'b1;
            end else if (status_done) begin
                wait_status <= 1'b0;
            end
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

    // values sent a cycle ahead
    always @(posedge clk) begin
        if (rst_n & formal_run) begin
            assert (hold == $past(hold_next));
            assert (bin_valid == $past(bin_valid_next));
            assert (sym_start == $past(sym_start_next));
            assert (sym_end == $past(sym_end_next));
            assert (cfg_valid == $past(cfg_valid_next));
            assert (cfg_between == $past(cfg_between_next));
            cover (bin_valid);
        end
    end
`endif

endmodule
