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
    reg                advancing_load;
    wire        [21:0] fraction_load;
    wire        [2:0]  need_next;
    wire        [21:0] fraction_next;
    reg                step_pending;
    reg  signed [25:0] step_sum;
    wire               fraction_clk;
    wire               step_clk;
    wire               step_used;
    wire signed [25:0] step_base;
    wire signed [25:0] increment_now;
    wire signed [26:0] total;

    assign mu = fraction[21:10];
    assign need_zero = (need == 3'd0);
    assign at_start = (need == TAPS[2:0]) & (fraction == 22'd0) & ~advancing;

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

    always @(*) begin
        need_load = need;
        advancing_load = advancing;
        if (restart) begin
            need_load = TAPS[2:0];
            advancing_load = 1'b0;
        end else if (eval) begin
            advancing_load = 1'b1;
        end else if (advancing) begin
            advancing_load = 1'b0;
            if (total[26]) begin
                need_load = 3'd0;
            end else begin
                need_load = total[24:22];
            end
        end else if (pop) begin
            need_load = need - 3'd1;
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

    // state after this edge, for the registered root enable
    assign need_next = clock_open ? need_load : need;
    assign advancing_next = clock_open ? advancing_load : advancing;
    assign fraction_next = (clock_open & (advancing | restart)) ? fraction_load : fraction;
    assign need_zero_next = (need_next == 3'd0);
    assign at_start_next = (need_next == TAPS[2:0]) & (fraction_next == 22'd0) & ~advancing_next;

    // phase steps
    // steps that arrive before the next advance add up, and the sum already holds the increment
    assign step_used = advancing & step_pending & ~restart;
    assign step_base = (step_pending & ~step_used) ? step_sum : $signed(INCREMENT);

    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (phase_step_valid),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_sum <= 26'sd0;
        end else begin
            step_sum <= step_base + {{2{phase_step[23]}}, phase_step};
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
