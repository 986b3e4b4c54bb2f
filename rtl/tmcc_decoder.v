module tmcc_decoder (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       oneseg,
    input  wire       tm_valid,
    input  wire       tm_valid_next,
    input  wire       tm_use,
    input  wire       tm_use_next,
    input  wire [9:0] tm_new_re,
    input  wire [9:0] tm_new_im,
    input  wire [9:0] tm_old_re,
    input  wire [9:0] tm_old_im,
    input  wire       sym_start,
    input  wire       sym_start_next,
    input  wire       sym_done,
    input  wire       sym_done_next,
    output reg        tmcc_bit,
    output reg        tmcc_bit_valid,
    output reg        frame_sync,
    output reg  [7:0] frame_pos
);

    localparam [15:0] SYNC_W0 = 16'b0011010111101110;
    localparam [15:0] SYNC_W1 = 16'b1100101000010001;

    reg         take_1;
    reg         decide;
    reg         done_early;
    reg         done_delay;
    reg         evaluate;
    reg  [1:0]  flush;

    wire        root_clk;
    wire        operand_clk;
    wire        product_clk;
    wire        offer;
    wire        take;
    wire        flushing;
    wire [1:0]  flush_load;
    wire [1:0]  flush_next;
    wire        take_1_next;
    wire        decide_next;
    wire        done_early_next;
    wire        done_delay_next;
    wire        evaluate_next;
    reg         root_enable;

    assign offer = tm_valid & tm_use;

    // carriers of a cut symbol
    // The feed lags the carrier by 5 cycles, so up to 3 cycles after the
    // sym_start of a carrier 0 that cuts a symbol, TMCC carriers of the cut
    // symbol still arrive. They are dropped, and the decisions in flight are
    // dropped with the tally at sym_start.
    assign flushing = sym_start | (flush != 2'd0);
    assign take = offer & ~flushing;
    assign flush_load = sym_start ? 2'd3 : ((flush != 2'd0) ? flush - 2'd1 : flush);

    // root enable, registered from the next cycle's terms
    assign take_1_next = root_enable ? take : take_1;
    assign decide_next = root_enable ? (take_1 & ~sym_start) : decide;
    assign flush_next = root_enable ? flush_load : flush;
    assign done_early_next = root_enable ? sym_done : done_early;
    assign done_delay_next = root_enable ? done_early : done_delay;
    assign evaluate_next = root_enable ? done_delay : evaluate;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_enable <= 1'b0;
        end else begin
            root_enable <= (tm_valid_next & tm_use_next) | take_1_next | decide_next | sym_start_next
                         | (flush_next != 2'd0) | sym_done_next | done_early_next | done_delay_next
                         | evaluate_next;
        end
    end

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    // operands of the new and previous symbol
    // The operands are registered at the decoder before the multiply: the
    // interpolator's selected values and the multiply in one cycle missed
    // setup after routing (u_interp.channel_select to u_tmcc.prod_im).

    reg  [9:0]  new_re_1;
    reg  [9:0]  new_im_1;
    reg  [9:0]  old_re_1;
    reg  [9:0]  old_im_1;

    clock_gate u_operand_gate (
        .clk         (root_clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            new_re_1 <= 10'd0;
            new_im_1 <= 10'd0;
            old_re_1 <= 10'd0;
            old_im_1 <= 10'd0;
        end else begin
            new_re_1 <= tm_new_re;
            new_im_1 <= tm_new_im;
            old_re_1 <= tm_old_re;
            old_im_1 <= tm_old_im;
        end
    end

    // products of the new and previous symbol

    reg  signed [19:0] prod_re;
    reg  signed [19:0] prod_im;
    wire signed [20:0] dot;

    clock_gate u_product_gate (
        .clk         (root_clk),
        .enable      (take_1),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            prod_re <= 20'sd0;
            prod_im <= 20'sd0;
        end else begin
            prod_re <= $signed(new_re_1) * $signed(old_re_1);
            prod_im <= $signed(new_im_1) * $signed(old_im_1);
        end
    end

    assign dot = prod_re + prod_im;

    // vote across the symbol's decisions

    reg signed [6:0] tally;
    reg              seen;

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            take_1 <= 1'b0;
            decide <= 1'b0;
            done_early <= 1'b0;
            done_delay <= 1'b0;
            evaluate <= 1'b0;
            tally <= 7'sd0;
            seen <= 1'b0;
            flush <= 2'd0;
        end else begin
            take_1 <= take;
            decide <= take_1 & ~sym_start;
            done_early <= sym_done;
            done_delay <= done_early;
            evaluate <= done_delay;
            flush <= flush_load;

            if (sym_start | evaluate) begin
                tally <= 7'sd0;
                seen <= 1'b0;
            end else if (decide) begin
                tally <= dot[20] ? tally + 7'sd1 : tally - 7'sd1;
                seen <= 1'b1;
            end
        end
    end

    // sync word search and frame position

    reg  [15:0] history;
    reg         anchored;
    reg         missed;

    wire        vote;
    wire [15:0] history_next;
    wire        sync_found;
    wire [7:0]  pos_next;
    wire        expected;

    assign vote = (tally > 7'sd0);
    assign history_next = {history[14:0], vote};
    assign sync_found = (history_next == SYNC_W0) | (history_next == SYNC_W1);
    assign pos_next = (frame_pos == 8'd203) ? 8'd0 : frame_pos + 8'd1;
    assign expected = anchored & (pos_next == 8'd16);

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= 16'd0;
            anchored <= 1'b0;
            missed <= 1'b0;
            frame_sync <= 1'b0;
            frame_pos <= 8'd0;
            tmcc_bit <= 1'b0;
            tmcc_bit_valid <= 1'b0;
        end else if (evaluate) begin
            history <= history_next;
            tmcc_bit <= vote;
            tmcc_bit_valid <= seen;

            if (frame_sync) begin
                frame_pos <= pos_next;
                if (expected & sync_found) begin
                    missed <= 1'b0;
                end else if (expected) begin
                    missed <= ~missed;
                    frame_sync <= ~missed;
                end
            end else if (sync_found) begin
                frame_pos <= 8'd16;
                anchored <= 1'b1;
                frame_sync <= expected;
                missed <= 1'b0;
            end else if (anchored) begin
                frame_pos <= pos_next;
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

    // registered enable against its combinational form
    always @(posedge clk) begin
        if (rst_n) begin
            assume (tm_valid == (formal_run ? $past(tm_valid_next) : 1'b0));
            assume (tm_use == (formal_run ? $past(tm_use_next) : 1'b0));
            assume (sym_start == (formal_run ? $past(sym_start_next) : 1'b0));
            assume (sym_done == (formal_run ? $past(sym_done_next) : 1'b0));
            assert (root_enable == (offer | take_1 | decide | sym_start | (flush != 2'd0) | sym_done | done_early
                                    | done_delay | evaluate));
            cover (root_enable);
        end
    end
`endif

endmodule
