module pilot_extractor (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        pil_valid,
    input  wire        pil_valid_next,
    input  wire [3:0]  pil_entry,
    input  wire        pil_cp,
    input  wire        pil_use,
    input  wire        pil_use_next,
    input  wire [11:0] pil_new_re,
    input  wire [11:0] pil_new_im,
    input  wire [11:0] pil_old_re,
    input  wire [11:0] pil_old_im,
    input  wire        sym_start,
    input  wire        sym_start_next,
    input  wire        sym_done,
    input  wire        sym_done_next,
    output reg         err_valid,
    output wire        err_valid_next,
    output reg  [15:0] timing_err,
    output reg  [15:0] freq_err,
    output reg  [3:0]  err_entries
);

    localparam PHASE_IDLE = 3'd0;
    localparam PHASE_WAIT = 3'd1;
    localparam PHASE_FSUM = 3'd2;
    localparam PHASE_TSUM = 3'd3;
    localparam PHASE_NORM = 3'd4;
    localparam PHASE_PRE  = 3'd5;
    localparam PHASE_ROT  = 3'd6;
    localparam PHASE_DONE = 3'd7;

    // products of late pilots are still landing while the wait runs
    localparam WAIT_LAST = 5'd31;
    localparam NORM_LAST = 5'd11;

    reg  [2:0]  phase;
    reg  [2:0]  phase_next;
    reg  [4:0]  count_next;
    reg         second;
    reg  [4:0]  count;
    reg  [3:0]  sel;
    reg  [2:0]  pilot_step;
    reg  [3:0]  pilot_entry;
    reg         mac_valid;
    reg         mac_to_y;
    reg         mac_negate;
    reg         mac_high;
    reg         rotate_add;

    wire        busy;
    wire        pilot_busy;
    wire        sum_valid;
    wire        root_clk;
    wire        operand_clk;
    wire        product_clk;
    wire        term_clk;
    wire        compute_clk;
    wire        entry_operand_clk;
    wire        result_clk;
    wire        rotate_clk;
    wire        pilot_offer;
    wire        pilot_take;
    wire        flushing;
    reg  [1:0]  flush;
    wire [1:0]  flush_load;
    wire [1:0]  flush_next;
    reg  [2:0]  pilot_step_load;
    wire [2:0]  pilot_step_next;
    wire        busy_next;
    reg         root_enable;

    assign busy = (phase != PHASE_IDLE);
    assign pilot_busy = (pilot_step != 3'd0);
    assign sum_valid = (pilot_step == 3'd6);
    assign pilot_offer = pil_valid & pil_use;

    // pilots of a cut symbol
    // A carrier 0 that cuts a symbol is followed for up to 3 cycles by pilots
    // of the cut symbol, because the feed lags the carrier by 5 cycles. They are
    // dropped from sym_start to flush reaching 0, and the product in flight is
    // abandoned, so the cleared sums take only the new symbol's pilots.
    assign flushing = sym_start | (flush != 2'd0);
    assign pilot_take = pilot_offer & ~flushing;
    assign flush_load = sym_start ? 2'd3 : ((flush != 2'd0) ? flush - 2'd1 : flush);

    // root enable, registered from the next cycle's terms
    always @(*) begin
        if (sym_start) begin
            pilot_step_load = 3'd0;
        end else if (pilot_take) begin
            pilot_step_load = 3'd1;
        end else if (sum_valid) begin
            pilot_step_load = 3'd0;
        end else if (pilot_busy) begin
            pilot_step_load = pilot_step + 3'd1;
        end else begin
            pilot_step_load = pilot_step;
        end
    end

    assign pilot_step_next = root_enable ? pilot_step_load : pilot_step;
    assign flush_next = root_enable ? flush_load : flush;
    assign busy_next = root_enable ? (phase_next != PHASE_IDLE) : busy;
    assign err_valid_next = root_enable ? ((phase == PHASE_DONE) & second) : err_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_enable <= 1'b0;
        end else begin
            root_enable <= (pil_valid_next & pil_use_next) | (pilot_step_next != 3'd0) | sym_start_next
                         | (flush_next != 2'd0) | sym_done_next | busy_next | err_valid_next;
        end
    end

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    // pilot operands, held for the four products

    reg  signed [11:0] new_re;
    reg  signed [11:0] new_im;
    reg  signed [11:0] old_re;
    reg  signed [11:0] old_im;

    clock_gate u_operand_gate (
        .clk         (root_clk),
        .enable      (pilot_take),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            new_re <= 12'sd0;
            new_im <= 12'sd0;
            old_re <= 12'sd0;
            old_im <= 12'sd0;
            pilot_entry <= 4'd0;
        end else begin
            new_re <= pil_new_re;
            new_im <= pil_new_im;
            old_re <= pil_old_re;
            old_im <= pil_old_im;
            pilot_entry <= pil_entry;
        end
    end

    // shared multiplier: pilot products, then the split products of T

    reg  signed [13:0] cur_re;
    reg  signed [13:0] cur_im;
    reg  signed [13:0] prev_re;
    reg  signed [13:0] prev_im;
    reg                cur_used;
    reg                prev_used;

    // The multiplier's operands are registered from the next values of their
    // sources and selects (below), so that the multiply starts at flip-flops.
    reg                step_high;
    reg  signed [13:0] mult_a;
    reg  signed [11:0] mult_b;
    reg  signed [23:0] product;

    clock_gate u_product_gate (
        .clk         (root_clk),
        .enable      (pilot_busy | (phase == PHASE_TSUM)),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= 24'sd0;
        end else begin
            product <= mult_a * mult_b;
        end
    end

    // product terms, e times conj(latest) shifted down by 8

    reg  signed [23:0] partial;
    reg  signed [16:0] term_re;
    reg  signed [16:0] term_im;
    wire signed [24:0] term_sum;

    assign term_sum = (pilot_step == 3'd5) ? partial - product : partial + product;

    clock_gate u_term_gate (
        .clk         (root_clk),
        .enable      (pilot_busy),
        .test_enable (scan_en),
        .gated_clk   (term_clk)
    );

    always @(posedge term_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial <= 24'sd0;
            term_re <= 17'sd0;
            term_im <= 17'sd0;
        end else begin
            if ((pilot_step == 3'd2) | (pilot_step == 3'd4)) begin
                partial <= product;
            end
            if (pilot_step == 3'd3) begin
                term_re <= term_sum[24:8];
            end
            if (pilot_step == 3'd5) begin
                term_im <= term_sum[24:8];
            end
        end
    end

    // entry sums, one read-modify-write per product

    wire [24*16-1:0] sums_re;
    wire [24*16-1:0] sums_im;
    wire [15:0]      used;
    reg  [23:0]      read_re;
    reg  [23:0]      read_im;
    wire [23:0]      write_re;
    wire [23:0]      write_im;

    // 13:1 read from a one-hot copy of sel
    // sel_one_hot is loaded from sel_next with sel, so that the read starts
    // at a flop and not at a decode of sel. It is clear for sel of 13 to 15,
    // which read as zero.
    reg  [3:0]  sel_next;
    reg  [12:0] sel_one_hot;
    wire [12:0] sel_next_one_hot;
    integer     read_index;

    always @(*) begin
        read_re = 24'd0;
        read_im = 24'd0;
        for (read_index = 0; read_index < 13; read_index = read_index + 1) begin
            read_re = read_re | (sums_re[read_index*24 +: 24] & {24{sel_one_hot[read_index]}});
            read_im = read_im | (sums_im[read_index*24 +: 24] & {24{sel_one_hot[read_index]}});
        end
    end

    // registered entry read
    // The selected entry is registered a cycle ahead of its add (pilot step 5,
    // or each FSUM cycle), so the 13:1 read and the add are separate paths.
    // The last FSUM entry lands in the first NORM cycle, which the T pass
    // needs anyway. The register clears with the entries at sym_start, so
    // that a clear in step 5 is not undone by the add.

    reg  [23:0] entry_re;
    reg  [23:0] entry_im;
    reg         entry_valid;
    wire        entry_read_clk;

    clock_gate u_entry_read_gate (
        .clk         (root_clk),
        .enable      (sym_start | (pilot_step == 3'd5) | (phase == PHASE_FSUM)),
        .test_enable (scan_en),
        .gated_clk   (entry_read_clk)
    );

    always @(posedge entry_read_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_re <= 24'd0;
            entry_im <= 24'd0;
        end else if (sym_start) begin
            entry_re <= 24'd0;
            entry_im <= 24'd0;
        end else begin
            entry_re <= read_re;
            entry_im <= read_im;
        end
    end

    assign write_re = entry_re + {{7{term_re[16]}}, term_re};
    assign write_im = entry_im + {{7{term_im[16]}}, term_im};

    assign sums_re[24*16-1:24*13] = {(24*3){1'b0}};
    assign sums_im[24*16-1:24*13] = {(24*3){1'b0}};
    assign used[15:13] = 3'd0;

    genvar entry;
    generate
        for (entry = 0; entry < 13; entry = entry + 1) begin : g_entry
            reg  [23:0] sum_re;
            reg  [23:0] sum_im;
            reg         sum_used;
            wire        entry_clk;

            clock_gate u_entry_gate (
                .clk         (root_clk),
                .enable      (sym_start | (sum_valid & (sel == entry))),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    sum_re <= 24'd0;
                    sum_im <= 24'd0;
                    sum_used <= 1'b0;
                end else if (sym_start) begin
                    sum_re <= 24'd0;
                    sum_im <= 24'd0;
                    sum_used <= 1'b0;
                end else begin
                    sum_re <= write_re;
                    sum_im <= write_im;
                    sum_used <= 1'b1;
                end
            end

            assign sums_re[entry*24 +: 24] = sum_re;
            assign sums_im[entry*24 +: 24] = sum_im;
            assign used[entry] = sum_used;
        end
    endgenerate

    // pipeline strobes and sequence

    wire last_wait;
    wire last_norm;
    wire last_rot;
    wire load_step;
    wire last_step;

    assign last_wait = (count == WAIT_LAST);
    assign last_norm = (count == NORM_LAST);
    assign last_rot = (count == 5'd15);
    assign load_step = (count == 5'd0);
    assign last_step = load_step ? (sel == 4'd0) : (count == 5'd8);

    // next select
    always @(*) begin
        sel_next = sel;
        case (phase)
            PHASE_IDLE: begin
                sel_next = pilot_entry;
            end

            PHASE_WAIT: begin
                sel_next = last_wait ? 4'd0 : pilot_entry;
            end

            PHASE_FSUM: begin
                sel_next = sel + 4'd1;
            end

            PHASE_TSUM: begin
                if (last_step) begin
                    sel_next = sel + 4'd1;
                end
            end

            PHASE_NORM, PHASE_PRE, PHASE_ROT: begin
                sel_next = sel;
            end

            default: begin
                sel_next = 4'd0;
            end
        endcase
    end

    // next count and phase

    always @(*) begin
        count_next = count;
        phase_next = phase;
        case (phase)
            PHASE_IDLE: begin
                if (sym_done) begin
                    phase_next = PHASE_WAIT;
                    count_next = 5'd0;
                end
            end

            PHASE_WAIT: begin
                count_next = count + 5'd1;
                if (last_wait) begin
                    phase_next = PHASE_FSUM;
                end
            end

            PHASE_FSUM: begin
                if (sel == 4'd12) begin
                    phase_next = PHASE_NORM;
                    count_next = 5'd0;
                end
            end

            PHASE_TSUM: begin
                if (last_step) begin
                    count_next = 5'd0;
                    if (sel == 4'd12) begin
                        phase_next = PHASE_NORM;
                    end
                end else begin
                    count_next = count + 5'd1;
                end
            end

            PHASE_NORM: begin
                count_next = count + 5'd1;
                if (last_norm) begin
                    phase_next = PHASE_PRE;
                end
            end

            PHASE_PRE: begin
                phase_next = PHASE_ROT;
                count_next = 5'd0;
            end

            PHASE_ROT: begin
                if (rotate_add) begin
                    count_next = count + 5'd1;
                    if (last_rot) begin
                        phase_next = PHASE_DONE;
                    end
                end
            end

            default: begin
                count_next = 5'd0;
                phase_next = second ? PHASE_IDLE : PHASE_TSUM;
            end
        endcase
    end

    // multiplier operand selects
    // The selects are decoded from the next count, phase and pilot step. The
    // T pass uses entry sums (a from cur at counts 1, 2, 7 and 8; b from prev
    // at counts 1, 2, 5 and 6, high half at odd counts); a pilot product uses
    // new_re at steps 1 and 4 and old_re at steps 1 and 3.
    wire tsum_next;
    wire a_re_next;
    wire b_re_next;
    wire pilot_a_re_next;
    wire pilot_b_re_next;

    assign tsum_next = (phase_next == PHASE_TSUM);
    assign a_re_next = (count_next == 5'd1) | (count_next == 5'd2) | (count_next == 5'd7) | (count_next == 5'd8);
    assign b_re_next = (count_next == 5'd1) | (count_next == 5'd2) | (count_next == 5'd5) | (count_next == 5'd6);
    assign pilot_a_re_next = (pilot_step_load == 3'd1) | (pilot_step_load == 3'd4);
    assign pilot_b_re_next = (pilot_step_load == 3'd1) | (pilot_step_load == 3'd3);

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_high <= 1'b0;
        end else begin
            step_high <= count_next[0];
        end
    end

    genvar select_bit;
    generate
        for (select_bit = 0; select_bit < 13; select_bit = select_bit + 1) begin : g_select
            assign sel_next_one_hot[select_bit] = (sel_next == select_bit);
        end
    endgenerate

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_step <= 3'd0;
            flush <= 2'd0;
            sel <= 4'd0;
            phase <= PHASE_IDLE;
            second <= 1'b0;
            count <= 5'd0;
            err_valid <= 1'b0;
            rotate_add <= 1'b0;
            sel_one_hot <= 13'd1;
        end else begin
            err_valid <= 1'b0;
            rotate_add <= (phase == PHASE_ROT) & ~rotate_add;
            sel <= sel_next;
            sel_one_hot <= sel_next_one_hot;

            pilot_step <= pilot_step_load;
            flush <= flush_load;

            count <= count_next;
            phase <= phase_next;
            if (phase == PHASE_DONE) begin
                second <= ~second;
                err_valid <= second;
            end
        end
    end

    // T operands, each entry sum shifted down by 8

    clock_gate u_entry_operand_gate (
        .clk         (root_clk),
        .enable      ((phase == PHASE_TSUM) & load_step),
        .test_enable (scan_en),
        .gated_clk   (entry_operand_clk)
    );

    always @(posedge entry_operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_re <= 14'sd0;
            cur_im <= 14'sd0;
            prev_re <= 14'sd0;
            prev_im <= 14'sd0;
            cur_used <= 1'b0;
            prev_used <= 1'b0;
        end else begin
            cur_re <= read_re[21:8];
            cur_im <= read_im[21:8];
            prev_re <= cur_re;
            prev_im <= cur_im;
            cur_used <= used[sel];
            prev_used <= cur_used;
        end
    end

    // multiplier operands
    // Each operand takes, at every edge of root_clk, the value that the
    // one-hot select of its sources gives from their next values: the
    // current and previous entry operands load at a T pass load step, the
    // pilot operands at a pilot take.
    wire        [3:0]  sel_a_next;
    wire        [5:0]  sel_b_next;
    wire               entry_load;
    wire signed [13:0] cur_re_next;
    wire signed [13:0] cur_im_next;
    wire signed [13:0] prev_re_next;
    wire signed [13:0] prev_im_next;
    wire signed [11:0] new_re_next;
    wire signed [11:0] new_im_next;
    wire signed [11:0] old_re_next;
    wire signed [11:0] old_im_next;

    assign sel_a_next = {~tsum_next & ~pilot_a_re_next, ~tsum_next & pilot_a_re_next,
                         tsum_next & ~a_re_next, tsum_next & a_re_next};
    assign sel_b_next = {~tsum_next & ~pilot_b_re_next, ~tsum_next & pilot_b_re_next,
                         tsum_next & ~count_next[0] & ~b_re_next, tsum_next & ~count_next[0] & b_re_next,
                         tsum_next & count_next[0] & ~b_re_next, tsum_next & count_next[0] & b_re_next};
    assign entry_load = (phase == PHASE_TSUM) & load_step;
    assign cur_re_next = entry_load ? read_re[21:8] : cur_re;
    assign cur_im_next = entry_load ? read_im[21:8] : cur_im;
    assign prev_re_next = entry_load ? cur_re : prev_re;
    assign prev_im_next = entry_load ? cur_im : prev_im;
    assign new_re_next = pilot_take ? pil_new_re : new_re;
    assign new_im_next = pilot_take ? pil_new_im : new_im;
    assign old_re_next = pilot_take ? pil_old_re : old_re;
    assign old_im_next = pilot_take ? pil_old_im : old_im;

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            mult_a <= 14'sd0;
            mult_b <= 12'sd0;
        end else begin
            mult_a <= ({14{sel_a_next[0]}} & cur_re_next)
                    | ({14{sel_a_next[1]}} & cur_im_next)
                    | ({14{sel_a_next[2]}} & {{2{new_re_next[11]}}, new_re_next})
                    | ({14{sel_a_next[3]}} & {{2{new_im_next[11]}}, new_im_next});
            mult_b <= ({12{sel_b_next[0]}} & {{5{prev_re_next[13]}}, prev_re_next[13:7]})
                    | ({12{sel_b_next[1]}} & {{5{prev_im_next[13]}}, prev_im_next[13:7]})
                    | ({12{sel_b_next[2]}} & {5'd0, prev_re_next[6:0]})
                    | ({12{sel_b_next[3]}} & {5'd0, prev_im_next[6:0]})
                    | ({12{sel_b_next[4]}} & old_re_next)
                    | ({12{sel_b_next[5]}} & old_im_next);
        end
    end

    // serial vectoring datapath

    reg  signed [30:0] x;
    reg  signed [30:0] y;
    reg         [15:0] z;
    reg         [3:0]  entry_count;
    reg                any_pair;

    wire               in_range;
    wire signed [23:0] x_narrow;
    wire signed [23:0] y_narrow;
    wire signed [23:0] x_shifted;
    wire signed [23:0] y_shifted;
    wire signed [30:0] mac_term;
    wire        [15:0] angle_step;
    wire               rotate_up;

    assign in_range = (x[30:21] == {10{x[21]}}) & (y[30:21] == {10{y[21]}});
    assign x_narrow = x[23:0];
    assign y_narrow = y[23:0];
    assign x_shifted = x_narrow >>> count[3:0];
    assign y_shifted = y_narrow >>> count[3:0];
    assign mac_term = mac_high ? {{2{product[21]}}, product[21:0], 7'd0} : {{9{product[21]}}, product[21:0]};
    assign rotate_up = ~y[30];

    reg [13:0] angle_table;
    always @(*) begin
        case (count[3:0])
            4'd0:    angle_table = 14'd8192;
            4'd1:    angle_table = 14'd4836;
            4'd2:    angle_table = 14'd2555;
            4'd3:    angle_table = 14'd1297;
            4'd4:    angle_table = 14'd651;
            4'd5:    angle_table = 14'd326;
            4'd6:    angle_table = 14'd163;
            4'd7:    angle_table = 14'd81;
            4'd8:    angle_table = 14'd41;
            4'd9:    angle_table = 14'd20;
            4'd10:   angle_table = 14'd10;
            4'd11:   angle_table = 14'd5;
            4'd12:   angle_table = 14'd3;
            4'd13:   angle_table = 14'd1;
            4'd14:   angle_table = 14'd1;
            default: angle_table = 14'd0;
        endcase
    end
    assign angle_step = {2'd0, angle_table};

    // accumulation adds in two halves with the middle carry registered, to keep each add short
    reg  [30:0] x_operand;
    reg  [30:0] y_operand;
    reg         x_negate;
    reg         y_negate;
    reg         x_carry;
    reg         y_carry;
    wire [30:0] x_addend;
    wire [30:0] y_addend;
    wire [16:0] x_low_sum;
    wire [16:0] y_low_sum;
    wire [14:0] x_high_sum;
    wire [14:0] y_high_sum;

    always @(*) begin
        x_operand = 31'd0;
        y_operand = 31'd0;
        x_negate = 1'b0;
        y_negate = 1'b0;
        if (entry_valid) begin
            x_operand = {{7{entry_re[23]}}, entry_re};
            y_operand = {{7{entry_im[23]}}, entry_im};
        end
        if (mac_valid & ~mac_to_y) begin
            x_operand = mac_term;
            x_negate = mac_negate;
        end
        if (mac_valid & mac_to_y) begin
            y_operand = mac_term;
            y_negate = mac_negate;
        end
    end

    assign x_addend = x_operand ^ {31{x_negate}};
    assign y_addend = y_operand ^ {31{y_negate}};
    assign x_low_sum = {1'b0, x[15:0]} + {1'b0, x_addend[15:0]} + {16'd0, x_negate};
    assign y_low_sum = {1'b0, y[15:0]} + {1'b0, y_addend[15:0]} + {16'd0, y_negate};
    assign x_high_sum = x[30:16] + x_addend[30:16] + {14'd0, x_carry};
    assign y_high_sum = y[30:16] + y_addend[30:16] + {14'd0, y_carry};

    // rotation, two cycles per iteration
    // The first cycle shifts and inverts the operands and adds their low
    // halves, and the second adds the high halves with the registered carry.
    // The shift and the whole add in one cycle missed setup after routing.
    reg  [11:0] x_step;
    reg  [11:0] y_step;
    reg         x_step_carry;
    reg         y_step_carry;
    reg         step_up;

    wire [23:0] x_rotate_operand;
    wire [23:0] y_rotate_operand;
    wire [12:0] x_rotate_low;
    wire [12:0] y_rotate_low;
    wire [11:0] x_rotate_high;
    wire [11:0] y_rotate_high;

    assign x_rotate_operand = y_shifted ^ {24{~rotate_up}};
    assign y_rotate_operand = x_shifted ^ {24{rotate_up}};
    assign x_rotate_low = {1'b0, x[11:0]} + {1'b0, x_rotate_operand[11:0]} + {12'd0, ~rotate_up};
    assign y_rotate_low = {1'b0, y[11:0]} + {1'b0, y_rotate_operand[11:0]} + {12'd0, rotate_up};
    assign x_rotate_high = x[23:12] + x_step + {11'd0, x_step_carry};
    assign y_rotate_high = y[23:12] + y_step + {11'd0, y_step_carry};

    clock_gate u_rotate_gate (
        .clk         (root_clk),
        .enable      ((phase == PHASE_ROT) & ~rotate_add),
        .test_enable (scan_en),
        .gated_clk   (rotate_clk)
    );

    always @(posedge rotate_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_step <= 12'd0;
            y_step <= 12'd0;
            x_step_carry <= 1'b0;
            y_step_carry <= 1'b0;
            step_up <= 1'b0;
        end else begin
            x_step <= x_rotate_operand[23:12];
            y_step <= y_rotate_operand[23:12];
            x_step_carry <= x_rotate_low[12];
            y_step_carry <= y_rotate_low[12];
            step_up <= rotate_up;
        end
    end

    // negation on 24 bits, which hold every value after normalization
    wire [23:0] x_negated;
    wire [23:0] y_negated;

    assign x_negated = (x[23:0] ^ {24{x[30]}}) + {23'd0, x[30]};
    assign y_negated = (y[23:0] ^ {24{x[30]}}) + {23'd0, x[30]};

    clock_gate u_compute_gate (
        .clk         (root_clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (compute_clk)
    );

    always @(posedge compute_clk or negedge rst_n) begin
        if (!rst_n) begin
            x <= 31'sd0;
            y <= 31'sd0;
            z <= 16'd0;
            entry_valid <= 1'b0;
            mac_valid <= 1'b0;
            mac_to_y <= 1'b0;
            mac_negate <= 1'b0;
            mac_high <= 1'b0;
            entry_count <= 4'd0;
            any_pair <= 1'b0;
            x_carry <= 1'b0;
            y_carry <= 1'b0;
        end else begin
            entry_valid <= (phase == PHASE_FSUM) & used[sel];
            mac_valid <= (phase == PHASE_TSUM) & ~load_step & cur_used & prev_used;
            mac_to_y <= (count >= 5'd5);
            mac_negate <= (count >= 5'd7);
            mac_high <= step_high;

            case (phase)
                PHASE_WAIT: begin
                    x <= 31'sd0;
                    y <= 31'sd0;
                    x_carry <= 1'b0;
                    y_carry <= 1'b0;
                    entry_count <= 4'd0;
                end

                PHASE_NORM: begin
                    if (count <= 5'd1) begin
                        x <= {x_high_sum, x_low_sum[15:0]};
                        y <= {y_high_sum, y_low_sum[15:0]};
                        x_carry <= x_low_sum[16];
                        y_carry <= y_low_sum[16];
                    end else if (~in_range) begin
                        x <= x >>> 1;
                        y <= y >>> 1;
                    end
                end

                PHASE_PRE: begin
                    x <= {{7{x_negated[23]}}, x_negated};
                    y <= {{7{y_negated[23]}}, y_negated};
                    z <= {x[30], 15'd0};
                end

                PHASE_ROT: begin
                    if (rotate_add) begin
                        x[30:12] <= {{7{x_rotate_high[11]}}, x_rotate_high};
                        y[30:12] <= {{7{y_rotate_high[11]}}, y_rotate_high};
                        z <= step_up ? z + angle_step : z - angle_step;
                    end else begin
                        x[11:0] <= x_rotate_low[11:0];
                        y[11:0] <= y_rotate_low[11:0];
                    end
                end

                PHASE_DONE: begin
                    x <= 31'sd0;
                    y <= 31'sd0;
                    any_pair <= 1'b0;
                end

                default: begin
                    x <= {x_high_sum, x_low_sum[15:0]};
                    y <= {y_high_sum, y_low_sum[15:0]};
                    x_carry <= x_low_sum[16];
                    y_carry <= y_low_sum[16];
                    if (phase == PHASE_FSUM) begin
                        entry_count <= entry_count + {3'd0, used[sel]};
                    end
                    if ((phase == PHASE_TSUM) & ~load_step & cur_used & prev_used) begin
                        any_pair <= 1'b1;
                    end
                end
            endcase
        end
    end

    // results

    clock_gate u_result_gate (
        .clk         (root_clk),
        .enable      (phase == PHASE_DONE),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            freq_err <= 16'd0;
            timing_err <= 16'd0;
            err_entries <= 4'd0;
        end else if (second) begin
            timing_err <= any_pair ? z : 16'd0;
        end else begin
            freq_err <= (entry_count != 4'd0) ? z : 16'd0;
            err_entries <= entry_count;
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
            assume (pil_valid == (formal_run ? $past(pil_valid_next) : 1'b0));
            assume (pil_use == (formal_run ? $past(pil_use_next) : 1'b0));
            assume (sym_start == (formal_run ? $past(sym_start_next) : 1'b0));
            assume (sym_done == (formal_run ? $past(sym_done_next) : 1'b0));
            assert (root_enable == (pilot_offer | pilot_busy | sym_start | (flush != 2'd0) | sym_done | busy
                                    | err_valid));
        end
        if (rst_n & formal_run) begin
            assert (err_valid == $past(err_valid_next));
            cover (root_enable);
        end
    end
`endif

`ifndef SYNTHESIS
    // update sequencing
    // An update adds its term to the entry registered in step 5. This holds
    // only while one pilot is in flight and sel keeps its value into step 6.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (~(pilot_take & pilot_busy & ~sum_valid))
                else $error("pilot within 6 cycles of the previous one");
            assert (~((pilot_step == 3'd5) & (phase != PHASE_IDLE) & ((phase != PHASE_WAIT) | last_wait)))
                else $error("entry update runs into the final sums");
        end
    end

    // one-hot select
    // sel and sel_one_hot start at whatever the simulator gives them, so the
    // check waits until their block has run once, by a reset or a clock edge.
    reg select_loaded;

    initial begin
        select_loaded = 1'b0;
    end

    always @(posedge root_clk or negedge rst_n) begin
        select_loaded <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst_n & select_loaded) begin
            assert (sel_one_hot == ((sel < 4'd13) ? (13'd1 << sel) : 13'd0))
                else $error("sel_one_hot differs from the decode of sel");
        end
    end
`endif

endmodule
