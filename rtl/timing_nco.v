module timing_nco #(
    parameter TAPS = 4
) (
    input  wire        clk,
    input  wire        clock_open,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        restart,
    input  wire        eval,
    input  wire        pop,
    input  wire [23:0] ratio_offset,
    input  wire        phase_step_valid,
    input  wire [23:0] phase_step,
    output wire [11:0] mu,
    output wire        need_zero,
    output wire        at_start,
    output reg         advancing,
    output wire        need_zero_next,
    output wire        at_start_next,
    output wire        advancing_next
);

    // nominal increment 4095 x 2^11 in units of 2^-22 input samples
    localparam [25:0] INCREMENT = 26'd8386560;

    reg         [21:0] fraction;
    reg         [2:0]  need;
    reg         [2:0]  need_load;
    reg         [11:0] extra;
    reg         [11:0] extra_load;
    reg                advancing_load;
    wire        [21:0] fraction_load;
    wire        [2:0]  need_next;
    wire               extra_zero;
    wire               extra_zero_next;
    wire               extra_enable;
    wire               fraction_zero_next;
    reg                step_pending;
    reg  signed [25:0] step_sum;
    reg  signed [11:0] step_whole;
    reg  signed [25:0] step_sum_load;
    reg  signed [11:0] step_whole_load;
    wire               fraction_clk;
    wire               extra_clk;
    wire               step_clk;
    wire               step_used;
    wire signed [25:0] step_base;
    wire signed [11:0] whole_base;
    wire               whole_negative;
    wire               whole_positive;
    wire               whole_top;
    wire               whole_bottom;
    wire signed [26:0] step_added;
    wire signed [4:0]  step_whole_part;
    wire               step_carry;
    wire               step_borrow;
    wire signed [25:0] increment_now;
    wire signed [26:0] total;

    assign mu = fraction[21:10];
    assign extra_zero = (extra == 12'd0);
    assign need_zero = (need == 3'd0) & extra_zero;
    assign at_start = (need == TAPS[2:0]) & extra_zero & (fraction == 22'd0) & ~advancing;

    // position update in the cycle after the evaluation, clamped so the position never falls below its sample
    assign increment_now = step_pending ? step_sum : $signed(INCREMENT);
    assign total = $signed({5'd0, fraction}) + {{3{ratio_offset[23]}}, ratio_offset} + {increment_now[25], increment_now};

    // the fraction holds mu, so it is clocked only by an update or a restart
    clock_gate u_fraction_gate (
        .clk         (clk),
        .enable      (advancing | restart),
        .test_enable (scan_en),
        .gated_clk   (fraction_clk)
    );

    assign fraction_load = (restart | total[26]) ? 22'd0 : total[21:0];

    always @(posedge fraction_clk or negedge rst_n) begin
        if (!rst_n) begin
            fraction <= 22'd0;
        end else begin
            fraction <= fraction_load;
        end
    end

    // samples to take before the next evaluation: need first, then the whole samples of the steps
    always @(*) begin
        need_load = need;
        extra_load = extra;
        advancing_load = advancing;
        if (restart) begin
            need_load = TAPS[2:0];
            extra_load = 12'd0;
            advancing_load = 1'b0;
        end else if (eval) begin
            advancing_load = 1'b1;
        end else if (advancing) begin
            advancing_load = 1'b0;
            extra_load = (step_pending & ~step_whole[11]) ? {step_whole[10:0], 1'b0} : 12'd0;
            if (total[26]) begin
                need_load = 3'd0;
            end else begin
                need_load = total[24:22];
            end
        end else if (pop & (need != 3'd0)) begin
            need_load = need - 3'd1;
        end else if (pop) begin
            extra_load = extra - 12'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            need <= TAPS[2:0];
            advancing <= 1'b0;
        end else begin
            need <= need_load;
            advancing <= advancing_load;
        end
    end

    assign extra_enable = restart | advancing | (pop & (need == 3'd0));

    clock_gate u_extra_gate (
        .clk         (clk),
        .enable      (extra_enable),
        .test_enable (scan_en),
        .gated_clk   (extra_clk)
    );

    always @(posedge extra_clk or negedge rst_n) begin
        if (!rst_n) begin
            extra <= 12'd0;
        end else begin
            extra <= extra_load;
        end
    end

    // state after this edge, for the registered root enable. The position update is
    // left out, so the adder does not reach the enable: the cycle after the update
    // takes no sample and makes no evaluation, and the evaluation flags open the gate
    assign need_next = ~clock_open ? need
                     : restart ? TAPS[2:0]
                     : (pop & (need != 3'd0)) ? need - 3'd1
                     : need;
    assign extra_zero_next = ~clock_open ? extra_zero
                           : restart ? 1'b1
                           : (pop & (need == 3'd0)) ? (extra == 12'd1)
                           : extra_zero;
    assign fraction_zero_next = (clock_open & restart) | (fraction == 22'd0);
    assign advancing_next = clock_open ? advancing_load : advancing;
    assign need_zero_next = (need_next == 3'd0) & extra_zero_next;
    assign at_start_next = (need_next == TAPS[2:0]) & extra_zero_next & fraction_zero_next & ~advancing_next;

    // phase steps
    // steps that arrive before the next advance add up. The sum already holds the
    // increment, and pairs of whole samples beyond its range are counted in
    // step_whole, so that the position adder keeps its width and a step adds only
    // a carry or a borrow of two samples there. The sum lies in 2 to 5 samples
    // while step_whole is positive and in -6 to -3 while it is negative, where
    // every position update is clamped.
    assign step_used = advancing & step_pending & ~restart;
    assign step_base = (step_pending & ~step_used) ? step_sum : $signed(INCREMENT);
    assign whole_base = (step_pending & ~step_used) ? step_whole : 12'sd0;
    assign whole_negative = whole_base[11];
    assign whole_positive = ~whole_base[11] & (whole_base != 12'sd0);
    assign whole_top = (whole_base == 12'sd2047);
    assign whole_bottom = (whole_base == -12'sd2047);
    assign step_added = {step_base[25], step_base} + {{3{phase_step[23]}}, phase_step};
    assign step_whole_part = step_added[26:22];
    assign step_carry = whole_negative ? (step_whole_part >= -5'sd3) : (step_whole_part >= 5'sd5);
    assign step_borrow = whole_positive ? (step_whole_part < 5'sd2) : (step_whole_part < -5'sd6);

    // at the limits the sum is held at 4098 or -4100 samples plus its fraction
    always @(*) begin
        if (step_carry & whole_top) begin
            step_whole_load = whole_base;
            step_sum_load = {4'b0100, step_added[21:0]};
        end else if (step_carry) begin
            step_whole_load = whole_base + 12'sd1;
            step_sum_load = {step_whole_part[3:0] - 4'd2, step_added[21:0]};
        end else if (step_borrow & whole_bottom) begin
            step_whole_load = whole_base;
            step_sum_load = {4'b1010, step_added[21:0]};
        end else if (step_borrow) begin
            step_whole_load = whole_base - 12'sd1;
            step_sum_load = {step_whole_part[3:0] + 4'd2, step_added[21:0]};
        end else begin
            step_whole_load = whole_base;
            step_sum_load = step_added[25:0];
        end
    end

    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (phase_step_valid),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_sum <= 26'sd0;
            step_whole <= 12'sd0;
        end else begin
            step_sum <= step_sum_load;
            step_whole <= step_whole_load;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_pending <= 1'b0;
        end else if (phase_step_valid) begin
            step_pending <= 1'b1;
        end else if (step_used) begin
            step_pending <= 1'b0;
        end
    end

endmodule
