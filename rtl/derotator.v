module derotator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire        in_valid_next,
    input  wire [11:0] in_i,
    input  wire [11:0] in_q,
    input  wire [19:0] freq_word,
    output reg         out_valid,
    output wire        out_valid_next,
    output reg  [11:0] out_i,
    output reg  [11:0] out_q
);

    reg                root_enable;
    wire               second_next;
    wire               summing_next;
    wire               root_clk;
    wire               sample_clk;
    wire               second_clk;
    wire               result_clk;
    reg                second;
    reg                summing;
    wire [23:0]        phase;
    wire [14:0]        cos_base;
    wire [13:0]        sin_base;
    wire [8:0]         cos_slope;
    wire [8:0]         sin_slope;
    wire [9:0]         residual;
    wire [18:0]        cos_rows [0:4];
    wire [18:0]        sin_rows [0:4];
    wire [4:0]         negated;
    wire [3:0]         completion;
    wire [18:0]        cos_fine;
    wire [18:0]        sin_fine;
    reg  [12:0]        octant_cos;
    reg  [12:0]        octant_sin;
    reg                swapped;
    wire [12:0]        cos_mag;
    wire [12:0]        sin_mag;
    reg                cos_negative;
    reg                sin_negative;
    reg  [11:0]        held_q;
    wire [11:0]        factor;
    wire signed [25:0] cos_full;
    wire signed [25:0] sin_full;
    reg  signed [15:0] i_cos;
    reg  signed [15:0] i_sin;
    reg  signed [15:0] q_cos;
    reg  signed [15:0] q_sin;
    reg                sum_cos_negative;
    reg                sum_sin_negative;
    wire [17:0]        i_cos_term;
    wire [17:0]        q_sin_term;
    wire [17:0]        q_cos_term;
    wire [17:0]        i_sin_term;
    wire [17:0]        i_sum;
    wire [17:0]        q_sum;

    // root enable, registered from the next cycle's terms
    assign second_next = root_enable ? in_valid : second;
    assign summing_next = root_enable ? second : summing;
    assign out_valid_next = root_enable ? summing : out_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_enable <= 1'b0;
        end else begin
            root_enable <= in_valid_next | second_next | summing_next | out_valid_next;
        end
    end

    // clock gates
    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    clock_gate u_sample_gate (
        .clk         (root_clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    clock_gate u_second_gate (
        .clk         (root_clk),
        .enable      (second),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    clock_gate u_result_gate (
        .clk         (root_clk),
        .enable      (summing),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            second <= 1'b0;
            summing <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            second <= in_valid;
            summing <= second;
            out_valid <= summing;
        end
    end

    // phase
    freq_nco u_nco (
        .clk       (sample_clk),
        .rst_n     (rst_n),
        .freq_word (freq_word),
        .phase     (phase)
    );

    // coefficients of the next sample
    // they load in the cycle after a strobe, from the phase that the strobe advanced, so two strobes
    // must never fall in consecutive cycles
    sincos_table u_table (
        .index     (phase[21:15]),
        .cos_base  (cos_base),
        .sin_base  (sin_base),
        .cos_slope (cos_slope),
        .sin_slope (sin_slope)
    );

    // first-order step from the entry centre
    // the residual is 2 r + 1 in units of 64 phase steps, so that it is centred on the entry. The Booth
    // partial products drop their five lowest columns, which moves a coefficient by less than 0.09 of its LSB.
    assign residual = {~phase[14], ~phase[14], phase[13:7], 1'b1};

    genvar digit;
    generate
        for (digit = 0; digit < 5; digit = digit + 1) begin : g_booth
            wire [2:0]  bits;
            wire        one;
            wire        two;
            wire        negative;
            wire [9:0]  cos_pick;
            wire [9:0]  sin_pick;
            wire [23:0] cos_row;
            wire [23:0] sin_row;

            if (digit == 0) begin : g_low
                assign bits = {residual[1:0], 1'b0};
            end else begin : g_high
                assign bits = residual[2 * digit + 1 : 2 * digit - 1];
            end

            assign one = bits[1] ^ bits[0];
            assign two = (bits == 3'b100) | (bits == 3'b011);
            assign negative = bits[2];
            assign cos_pick = two ? {cos_slope, 1'b0} : (one ? {cos_slope[8], cos_slope} : 10'd0);
            assign sin_pick = two ? {sin_slope, 1'b0} : (one ? {sin_slope[8], sin_slope} : 10'd0);
            assign cos_row = {{14{cos_pick[9] ^ negative}}, cos_pick ^ {10{negative}}} << (2 * digit);
            assign sin_row = {{14{sin_pick[9] ^ negative}}, sin_pick ^ {10{negative}}} << (2 * digit);
            assign cos_rows[digit] = cos_row[23:5];
            assign sin_rows[digit] = sin_row[23:5];
            assign negated[digit] = negative;
        end
    endgenerate

    // the ones that complete each negation fill the zero bits below the base
    assign completion = {negated[4], 1'b0, negated[3], 1'b0};
    assign cos_fine = {cos_base, completion} + cos_rows[0] + cos_rows[1] + cos_rows[2] + cos_rows[3] + cos_rows[4];
    assign sin_fine = {1'b0, sin_base, completion} + sin_rows[0] + sin_rows[1] + sin_rows[2] + sin_rows[3] + sin_rows[4];

    always @(posedge second_clk or negedge rst_n) begin
        if (!rst_n) begin
            octant_cos <= 13'd4096;
            octant_sin <= 13'd0;
            swapped <= 1'b0;
            cos_negative <= 1'b0;
            sin_negative <= 1'b0;
        end else begin
            octant_cos <= cos_fine[18:6];
            octant_sin <= sin_fine[18:6];
            swapped <= phase[22] ^ phase[21];
            cos_negative <= phase[23] ^ phase[22];
            sin_negative <= phase[23];
        end
    end

    // products, I in the strobe cycle and Q in the next
    assign cos_mag = swapped ? octant_sin : octant_cos;
    assign sin_mag = swapped ? octant_cos : octant_sin;
    assign factor = second ? held_q : in_i;
    assign cos_full = $signed(factor) * $signed({1'b0, cos_mag});
    assign sin_full = $signed(factor) * $signed({1'b0, sin_mag});

    always @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_q <= 12'd0;
            i_cos <= 16'sd0;
            i_sin <= 16'sd0;
        end else begin
            held_q <= in_q;
            i_cos <= cos_full[23:8];
            i_sin <= sin_full[23:8];
        end
    end

    always @(posedge second_clk or negedge rst_n) begin
        if (!rst_n) begin
            q_cos <= 16'sd0;
            q_sin <= 16'sd0;
            sum_cos_negative <= 1'b0;
            sum_sin_negative <= 1'b0;
        end else begin
            q_cos <= cos_full[23:8];
            q_sin <= sin_full[23:8];
            sum_cos_negative <= cos_negative;
            sum_sin_negative <= sin_negative;
        end
    end

    // signed sums
    // a negated term is its complement plus one, and the ones are added with the rounding constant
    assign i_cos_term = {{2{i_cos[15]}}, i_cos} ^ {18{sum_cos_negative}};
    assign q_sin_term = {{2{q_sin[15]}}, q_sin} ^ {18{sum_sin_negative}};
    assign q_cos_term = {{2{q_cos[15]}}, q_cos} ^ {18{sum_cos_negative}};
    assign i_sin_term = {{2{i_sin[15]}}, i_sin} ^ {18{~sum_sin_negative}};
    assign i_sum = i_cos_term + q_sin_term + {17'd0, sum_cos_negative} + {17'd0, sum_sin_negative} + 18'd8;
    assign q_sum = q_cos_term + i_sin_term + {17'd0, sum_cos_negative} + {17'd0, ~sum_sin_negative} + 18'd8;

    // round and saturate
    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_i <= 12'd0;
            out_q <= 12'd0;
        end else begin
            if (i_sum[17:15] == {3{i_sum[17]}}) begin
                out_i <= i_sum[15:4];
            end else begin
                out_i <= {i_sum[17], {11{~i_sum[17]}}};
            end
            if (q_sum[17:15] == {3{q_sum[17]}}) begin
                out_q <= q_sum[15:4];
            end else begin
                out_q <= {q_sum[17], {11{~q_sum[17]}}};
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

    // registered enable against its combinational form, and values sent a cycle ahead
    always @(posedge clk) begin
        if (rst_n) begin
            assume (in_valid == (formal_run ? $past(in_valid_next) : 1'b0));
            assert (root_enable == (in_valid | second | summing | out_valid));
        end
        if (rst_n & formal_run) begin
            assert (out_valid == $past(out_valid_next));
            cover (root_enable);
        end
    end
`endif

endmodule
