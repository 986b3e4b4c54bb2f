module farrow_resampler #(
    parameter TAPS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire        in_valid_next,
    output wire        in_ready,
    output wire        in_ready_next,
    input  wire [9:0]  in_i,
    input  wire [9:0]  in_q,
    input  wire        tuner_up,
    input  wire        tuner_up_next,
    input  wire        oneseg,
    input  wire        oneseg_change,
    input  wire        oneseg_change_next,
    input  wire [23:0] ratio_offset,
    input  wire        phase_step_valid,
    input  wire        phase_step_valid_next,
    input  wire [23:0] phase_step,
    input  wire        hold,
    input  wire        hold_next,
    output reg         out_valid,
    output wire        out_valid_next,
    output wire [11:0] out_i,
    output wire [11:0] out_q
);

    // three and six taps register their branch sums in the evaluation cycle: at
    // three taps the first horner step otherwise holds the window select, the
    // branch filter, a multiply and an add in one cycle, which missed by 1.1 ns
    // after placement, and six weighted taps do not fit one cycle at all.
    // three taps also register the top branch sum and the last step's sum,
    // because the half-sum add, multiply and add of the first step still
    // missed by 0.83 ns after placement
    localparam FRONT = (TAPS == 3) ? 2 : (TAPS >= 6) ? 1 : 0;

    // cycles after the evaluation: the last horner step, then the output register
    localparam FINAL = FRONT + TAPS - 2;
    localparam LAST = FINAL + ((TAPS == 3) ? 1 : 2);

    // evaluations are at least SPACING cycles apart, because u_corr runs up to
    // seven cycles on each derotated sample and u_derot delays every sample alike
    localparam SPACING = 7;
    localparam TAIL = (LAST > SPACING - 1) ? LAST : SPACING - 1;

    reg               root_enable;
    wire              root_clk;
    wire              need_zero_next;
    wire              at_start_next;
    wire              advancing_next;
    wire [TAIL:0]     busy_next;
    wire              window_busy_next;
    wire              recent_next;
    wire              eval_next;
    wire              pop;
    wire              eval;
    wire              need_zero;
    wire              at_start;
    wire              advancing;
    wire [11:0]       mu;
    wire [11:0]       mu_late;
    wire [11:0]       mu_final;
    wire [TAIL:0]     busy;
    wire              window_busy;
    wire              recent;
    wire              busy_any;
    wire [TAPS-1:0]   entry_clk;
    wire [LAST:0]     full_clk;
    wire [LAST:0]     stage_clk;
    wire              oneseg_clk;
    reg  [TAPS-1:0]   oldest;
    reg               oneseg_copy;

    // no sample in the cycle after the position update, which keeps the position
    // adder out of the registered enables here and in u_tuner
    assign in_ready = tuner_up & ~need_zero & ~window_busy & ~busy[2];
    assign pop = in_valid & in_ready;
    assign eval = tuner_up & ~hold & need_zero & ~advancing & ~window_busy & ~recent;

    // evaluation pipeline, one flag per cycle after the evaluation
    assign busy[0] = eval;
    assign busy[1] = advancing;
    assign busy_next[0] = eval_next;
    assign busy_next[1] = advancing_next;

    genvar s;
    generate
        for (s = 2; s <= TAIL; s = s + 1) begin : flag
            reg late;

            always @(posedge root_clk or negedge rst_n) begin
                if (!rst_n) begin
                    late <= 1'b0;
                end else begin
                    late <= busy[s-1];
                end
            end

            assign busy[s] = late;
            assign busy_next[s] = root_enable ? busy[s-1] : late;
        end
    endgenerate

    // the window and the held mu must stay put until the last horner step has used them,
    // unless the datapath keeps its own copies
    generate
        if (FRONT < 2 && FINAL >= 3) begin : block
            assign window_busy = |busy[FINAL-1:2];
            assign window_busy_next = |busy_next[FINAL-1:2];
        end else begin : free
            assign window_busy = 1'b0;
            assign window_busy_next = 1'b0;
        end
    endgenerate

    assign recent = |busy[SPACING-1:2];
    assign recent_next = |busy_next[SPACING-1:2];
    assign busy_any = |busy[TAIL:1];

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= busy[LAST];
        end
    end

    // root enable, registered from the next cycle's terms
    assign in_ready_next = tuner_up_next & ~need_zero_next & ~window_busy_next & ~busy_next[2];
    assign eval_next = tuner_up_next & ~hold_next & need_zero_next & ~advancing_next & ~window_busy_next
                     & ~recent_next;
    assign out_valid_next = root_enable ? busy[LAST] : out_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_enable <= 1'b0;
        end else begin
            root_enable <= (in_valid_next & in_ready_next) | eval_next | (|busy_next[TAIL:1]) | out_valid_next
                         | phase_step_valid_next | (~tuner_up_next & ~at_start_next) | oneseg_change_next;
        end
    end

    // clock gates
    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    // copy of oneseg beside the datapath, because the register in u_cfg is placed
    // across the block and its wire came ahead of the first horner step.
    // oneseg_change is high in the first cycle of a new value, so the copy
    // follows u_cfg by one cycle
    clock_gate u_oneseg_gate (
        .clk         (root_clk),
        .enable      (oneseg_change),
        .test_enable (scan_en),
        .gated_clk   (oneseg_clk)
    );

    always @(posedge oneseg_clk or negedge rst_n) begin
        if (!rst_n) begin
            oneseg_copy <= 1'b0;
        end else begin
            oneseg_copy <= oneseg;
        end
    end

    genvar m;
    generate
        for (m = 0; m < TAPS; m = m + 1) begin : entry
            clock_gate u_entry_gate (
                .clk         (root_clk),
                .enable      (pop & oldest[m]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[m])
            );
        end
    endgenerate

    // only the branch-1 term and the stages after it are used in one-segment reception,
    // and with FRONT at 2 also the top branch register, which then loads zero
    localparam BOTH_FROM = (FRONT >= 2) ? 1 : FINAL - 1;

    generate
        for (s = 0; s <= LAST; s = s + 1) begin : stage
            if (s < BOTH_FROM) begin : full
                clock_gate u_full_gate (
                    .clk         (root_clk),
                    .enable      (busy[s] & ~oneseg_copy),
                    .test_enable (scan_en),
                    .gated_clk   (full_clk[s])
                );

                assign stage_clk[s] = 1'b0;
            end else begin : both
                clock_gate u_stage_gate (
                    .clk         (root_clk),
                    .enable      (busy[s]),
                    .test_enable (scan_en),
                    .gated_clk   (stage_clk[s])
                );

                assign full_clk[s] = 1'b0;
            end
        end
    endgenerate

    // window slot of the oldest sample, one hot to keep the select short
    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            oldest <= {{(TAPS-1){1'b0}}, 1'b1};
        end else if (pop) begin
            oldest <= {oldest[TAPS-2:0], oldest[TAPS-1]};
        end
    end

    // position
    timing_nco #(
        .TAPS (TAPS)
    ) u_nco (
        .clk              (root_clk),
        .clock_open       (root_enable),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .restart          (~tuner_up),
        .eval             (eval),
        .pop              (pop),
        .ratio_offset     (ratio_offset),
        .phase_step_valid (phase_step_valid),
        .phase_step       (phase_step),
        .mu               (mu),
        .need_zero        (need_zero),
        .at_start         (at_start),
        .advancing        (advancing),
        .need_zero_next   (need_zero_next),
        .at_start_next    (at_start_next),
        .advancing_next   (advancing_next)
    );

    // mu moves at the end of the cycle after the evaluation, so steps after that take a copy
    generate
        if (FINAL >= 2) begin : held
            wire       mu_clk;
            reg [11:0] mu_held;

            clock_gate u_mu_gate (
                .clk         (root_clk),
                .enable      (eval),
                .test_enable (scan_en),
                .gated_clk   (mu_clk)
            );

            always @(posedge mu_clk or negedge rst_n) begin
                if (!rst_n) begin
                    mu_held <= 12'd0;
                end else begin
                    mu_held <= mu;
                end
            end

            assign mu_late = mu_held;
        end else begin : direct
            assign mu_late = mu;
        end
    endgenerate

    // the last step can meet a second evaluation two cycles later, which reloads the held mu
    generate
        if (FRONT >= 2) begin : second
            reg [11:0] mu_last;

            always @(posedge stage_clk[FINAL-1] or negedge rst_n) begin
                if (!rst_n) begin
                    mu_last <= 12'd0;
                end else begin
                    mu_last <= mu_late;
                end
            end

            assign mu_final = mu_last;
        end else begin : single
            assign mu_final = mu_late;
        end
    endgenerate

    // datapaths
    farrow_datapath #(
        .TAPS  (TAPS),
        .FRONT (FRONT),
        .LAST  (LAST)
    ) u_path_i (
        .entry_clk (entry_clk),
        .full_clk  (full_clk),
        .stage_clk (stage_clk),
        .rst_n     (rst_n),
        .oneseg    (oneseg_copy),
        .oldest    (oldest),
        .sample    (in_i),
        .mu        (mu),
        .mu_late   (mu_late),
        .mu_final  (mu_final),
        .out       (out_i)
    );

    farrow_datapath #(
        .TAPS  (TAPS),
        .FRONT (FRONT),
        .LAST  (LAST)
    ) u_path_q (
        .entry_clk (entry_clk),
        .full_clk  (full_clk),
        .stage_clk (stage_clk),
        .rst_n     (rst_n),
        .oneseg    (oneseg_copy),
        .oldest    (oldest),
        .sample    (in_q),
        .mu        (mu),
        .mu_late   (mu_late),
        .mu_final  (mu_final),
        .out       (out_q)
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
            assume (in_valid == (formal_run ? $past(in_valid_next) : 1'b0));
            assume (tuner_up == (formal_run ? $past(tuner_up_next) : 1'b0));
            assume (hold == (formal_run ? $past(hold_next) : 1'b0));
            assume (phase_step_valid == (formal_run ? $past(phase_step_valid_next) : 1'b0));
            assume (oneseg_change == (formal_run ? $past(oneseg_change_next) : 1'b0));
            assert (root_enable == (pop | eval | busy_any | out_valid | phase_step_valid | (~tuner_up & ~at_start)
                                    | oneseg_change));
        end
        if (rst_n & formal_run) begin
            assert (in_ready == $past(in_ready_next));
            assert (out_valid == $past(out_valid_next));
            cover (root_enable);
        end
    end
`endif

endmodule
