module carrier_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        bin_valid,
    input  wire        bin_valid_next,
    input  wire        bin_first,
    input  wire        bin_moved,
    input  wire [12:0] bin_k,
    input  wire [11:0] bin_re,
    input  wire [11:0] bin_im,
    input  wire        sym_start,
    input  wire        sym_start_next,
    input  wire        sym_end,
    input  wire        sym_end_next,
    input  wire        oneseg,
    input  wire        restart,
    input  wire        restart_next,
    output reg         car_valid,
    output reg  [12:0] car_k,
    output reg  [3:0]  car_entry,
    output reg  [2:0]  car_class,
    output reg  [1:0]  car_sym,
    output reg         car_wi,
    output reg  [11:0] car_re,
    output reg  [11:0] car_im,
    output reg  [3:0]  car_fill,
    output reg         sym_done,
    output wire        sym_done_next,
    output reg         idx_known,
    output reg  [1:0]  sym_index
);

    localparam [12:0] SEG0_FIRST = 13'd2592;
    localparam [12:0] CP_CARRIER = 13'd5616;
    localparam [10:0] PRBS_FIRST = 11'h7ff;
    localparam [10:0] PRBS_SEG0 = 11'h10b;
    localparam [7:0]  TABLE_SEG0 = 8'd72;
    localparam [2:0]  CLASS_DATA = 3'd0;
    localparam [2:0]  CLASS_SP = 3'd1;
    localparam [2:0]  CLASS_CP = 3'd2;
    localparam [2:0]  CLASS_TMCC = 3'd3;
    localparam [2:0]  CLASS_AC = 3'd4;
    localparam [2:0]  DONE_STEP = 3'd6;

    // tmcc and ac positions in ascending order by their low seven bits, bit 7 set for ac
    function [7:0] position;
        input [7:0] index;
        begin
            case (index)
            8'd0: position = {1'b1, 7'd10};
            8'd1: position = {1'b1, 7'd28};
            8'd2: position = {1'b0, 7'd70};
            8'd3: position = {1'b0, 7'd5};
            8'd4: position = {1'b1, 7'd33};
            8'd5: position = {1'b1, 7'd63};
            8'd6: position = {1'b0, 7'd105};
            8'd7: position = {1'b1, 7'd21};
            8'd8: position = {1'b1, 7'd60};
            8'd9: position = {1'b1, 7'd79};
            8'd10: position = {1'b0, 7'd26};
            8'd11: position = {1'b1, 7'd41};
            8'd12: position = {1'b1, 7'd68};
            8'd13: position = {1'b1, 7'd88};
            8'd14: position = {1'b0, 7'd92};
            8'd15: position = {1'b0, 7'd75};
            8'd16: position = {1'b1, 7'd102};
            8'd17: position = {1'b1, 7'd0};
            8'd18: position = {1'b1, 7'd43};
            8'd19: position = {1'b0, 7'd57};
            8'd20: position = {1'b1, 7'd87};
            8'd21: position = {1'b0, 7'd19};
            8'd22: position = {1'b1, 7'd64};
            8'd23: position = {1'b1, 7'd85};
            8'd24: position = {1'b1, 7'd100};
            8'd25: position = {1'b0, 7'd51};
            8'd26: position = {1'b1, 7'd57};
            8'd27: position = {1'b1, 7'd116};
            8'd28: position = {1'b0, 7'd9};
            8'd29: position = {1'b1, 7'd37};
            8'd30: position = {1'b1, 7'd64};
            8'd31: position = {1'b1, 7'd120};
            8'd32: position = {1'b0, 7'd13};
            8'd33: position = {1'b1, 7'd43};
            8'd34: position = {1'b1, 7'd125};
            8'd35: position = {1'b0, 7'd9};
            8'd36: position = {1'b0, 7'd39};
            8'd37: position = {1'b1, 7'd114};
            8'd38: position = {1'b1, 7'd117};
            8'd39: position = {1'b1, 7'd6};
            8'd40: position = {1'b1, 7'd24};
            8'd41: position = {1'b0, 7'd66};
            8'd42: position = {1'b0, 7'd1};
            8'd43: position = {1'b1, 7'd29};
            8'd44: position = {1'b1, 7'd59};
            8'd45: position = {1'b0, 7'd101};
            8'd46: position = {1'b1, 7'd17};
            8'd47: position = {1'b1, 7'd56};
            8'd48: position = {1'b1, 7'd75};
            8'd49: position = {1'b0, 7'd22};
            8'd50: position = {1'b1, 7'd37};
            8'd51: position = {1'b1, 7'd64};
            8'd52: position = {1'b1, 7'd84};
            8'd53: position = {1'b0, 7'd88};
            8'd54: position = {1'b0, 7'd71};
            8'd55: position = {1'b1, 7'd98};
            8'd56: position = {1'b1, 7'd124};
            8'd57: position = {1'b1, 7'd39};
            8'd58: position = {1'b0, 7'd53};
            8'd59: position = {1'b1, 7'd83};
            8'd60: position = {1'b0, 7'd15};
            8'd61: position = {1'b1, 7'd60};
            8'd62: position = {1'b1, 7'd81};
            8'd63: position = {1'b1, 7'd96};
            8'd64: position = {1'b0, 7'd47};
            8'd65: position = {1'b1, 7'd53};
            8'd66: position = {1'b1, 7'd112};
            8'd67: position = {1'b0, 7'd5};
            8'd68: position = {1'b1, 7'd33};
            8'd69: position = {1'b1, 7'd60};
            8'd70: position = {1'b1, 7'd116};
            8'd71: position = {1'b0, 7'd9};
            8'd72: position = {1'b1, 7'd39};
            8'd73: position = {1'b1, 7'd121};
            8'd74: position = {1'b0, 7'd5};
            8'd75: position = {1'b0, 7'd35};
            8'd76: position = {1'b1, 7'd110};
            8'd77: position = {1'b1, 7'd113};
            8'd78: position = {1'b1, 7'd2};
            8'd79: position = {1'b1, 7'd20};
            8'd80: position = {1'b0, 7'd62};
            8'd81: position = {1'b0, 7'd125};
            8'd82: position = {1'b1, 7'd25};
            8'd83: position = {1'b1, 7'd55};
            8'd84: position = {1'b0, 7'd97};
            8'd85: position = {1'b1, 7'd13};
            8'd86: position = {1'b1, 7'd52};
            8'd87: position = {1'b1, 7'd71};
            8'd88: position = {1'b0, 7'd18};
            8'd89: position = {1'b1, 7'd33};
            8'd90: position = {1'b1, 7'd60};
            8'd91: position = {1'b1, 7'd80};
            8'd92: position = {1'b0, 7'd84};
            8'd93: position = {1'b0, 7'd67};
            8'd94: position = {1'b1, 7'd94};
            8'd95: position = {1'b1, 7'd120};
            8'd96: position = {1'b1, 7'd35};
            8'd97: position = {1'b0, 7'd49};
            8'd98: position = {1'b1, 7'd79};
            8'd99: position = {1'b0, 7'd11};
            8'd100: position = {1'b1, 7'd56};
            8'd101: position = {1'b1, 7'd77};
            8'd102: position = {1'b1, 7'd92};
            8'd103: position = {1'b0, 7'd43};
            8'd104: position = {1'b1, 7'd49};
            8'd105: position = {1'b1, 7'd108};
            8'd106: position = {1'b0, 7'd1};
            8'd107: position = {1'b1, 7'd29};
            8'd108: position = {1'b1, 7'd56};
            8'd109: position = {1'b1, 7'd112};
            8'd110: position = {1'b0, 7'd5};
            8'd111: position = {1'b1, 7'd35};
            8'd112: position = {1'b1, 7'd117};
            8'd113: position = {1'b0, 7'd1};
            8'd114: position = {1'b0, 7'd31};
            8'd115: position = {1'b1, 7'd106};
            8'd116: position = {1'b1, 7'd109};
            8'd117: position = {1'b1, 7'd126};
            8'd118: position = {1'b1, 7'd16};
            8'd119: position = {1'b0, 7'd58};
            8'd120: position = {1'b0, 7'd121};
            8'd121: position = {1'b1, 7'd21};
            8'd122: position = {1'b1, 7'd51};
            8'd123: position = {1'b0, 7'd93};
            8'd124: position = {1'b1, 7'd9};
            8'd125: position = {1'b1, 7'd48};
            8'd126: position = {1'b1, 7'd67};
            8'd127: position = {1'b0, 7'd14};
            8'd128: position = {1'b1, 7'd29};
            8'd129: position = {1'b1, 7'd56};
            8'd130: position = {1'b1, 7'd76};
            8'd131: position = {1'b0, 7'd80};
            8'd132: position = {1'b0, 7'd63};
            8'd133: position = {1'b1, 7'd90};
            8'd134: position = {1'b1, 7'd116};
            8'd135: position = {1'b1, 7'd31};
            8'd136: position = {1'b0, 7'd45};
            8'd137: position = {1'b1, 7'd75};
            8'd138: position = {1'b0, 7'd7};
            8'd139: position = {1'b1, 7'd52};
            8'd140: position = {1'b1, 7'd73};
            8'd141: position = {1'b1, 7'd88};
            8'd142: position = {1'b0, 7'd39};
            8'd143: position = {1'b1, 7'd45};
            8'd144: position = {1'b1, 7'd104};
            8'd145: position = {1'b0, 7'd125};
            8'd146: position = {1'b1, 7'd25};
            8'd147: position = {1'b1, 7'd52};
            8'd148: position = {1'b1, 7'd108};
            8'd149: position = {1'b0, 7'd1};
            8'd150: position = {1'b1, 7'd31};
            8'd151: position = {1'b1, 7'd113};
            8'd152: position = {1'b0, 7'd125};
            8'd153: position = {1'b0, 7'd27};
            8'd154: position = {1'b1, 7'd102};
            8'd155: position = {1'b1, 7'd105};
            default: position = 8'd0;
            endcase
        end
    endfunction

    wire        root_clk;
    wire        carrier_clk;
    wire        magnitude_clk;
    wire        best_clk;

    reg  [10:0] prbs;
    reg  [7:0]  table_index;
    reg  [3:0]  mod12;
    reg  [3:0]  entry;
    reg  [8:0]  offset;
    reg  [1:0]  cur_sym;
    reg  [1:0]  next_sym;
    reg  [3:0]  fill;
    reg         match_seen;
    reg         in_symbol;

    reg         search_valid;
    reg  [1:0]  search_phase;
    reg         magnitude_valid;
    reg         high_valid;
    reg  [1:0]  magnitude_phase;
    reg  [22:0] square_re;
    reg  [22:0] square_im;
    reg  [1:0]  low_carry;
    reg  [31:0] phase_sum_0;
    reg  [31:0] phase_sum_1;
    reg  [31:0] phase_sum_2;
    reg  [31:0] phase_sum_3;
    reg  [2:0]  step;
    reg  [31:0] best_sum;
    reg  [1:0]  best_phase;

    wire        step_busy;
    wire [2:0]  step_load;
    wire [2:0]  step_next;
    wire        search_load;
    wire        car_valid_next;
    wire        search_valid_next;
    wire        magnitude_valid_next;
    wire        high_valid_next;
    wire        cut;
    reg         root_enable;

    assign step_busy = (step != 3'd0);

    // root enable, registered from the next cycle's terms
    assign step_load = step_busy ? step + 3'd1 : (sym_end ? 3'd1 : step);
    assign step_next = root_enable ? step_load : step;
    assign car_valid_next = root_enable ? bin_valid : car_valid;
    assign search_valid_next = root_enable ? search_load : search_valid;
    assign magnitude_valid_next = root_enable ? search_valid : magnitude_valid;
    assign high_valid_next = root_enable ? (magnitude_valid & ~sym_start) : high_valid;
    assign sym_done_next = root_enable ? (step == DONE_STEP) : sym_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_enable <= 1'b0;
        end else begin
            root_enable <= bin_valid_next | car_valid_next | search_valid_next | magnitude_valid_next
                         | high_valid_next | sym_start_next | sym_end_next | restart_next | (step_next != 3'd0);
        end
    end

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    clock_gate u_carrier_gate (
        .clk         (root_clk),
        .enable      (bin_valid),
        .test_enable (scan_en),
        .gated_clk   (carrier_clk)
    );

    // running carrier state, loaded at carrier 0 and at the first carrier of segment 0
    wire        at_first;
    wire        at_seg0;
    wire        at_load;
    wire [10:0] prbs_now;
    wire [7:0]  table_now;
    wire [3:0]  mod12_now;
    wire [3:0]  entry_now;
    wire [8:0]  offset_now;
    wire [8:0]  offset_last;
    wire        entry_wrap;
    wire [1:0]  sym_now;

    assign at_first = (bin_k == 13'd0);
    assign at_seg0 = (bin_k == SEG0_FIRST);
    assign at_load = at_first | at_seg0;
    assign prbs_now = at_first ? PRBS_FIRST : (at_seg0 ? PRBS_SEG0 : prbs);
    assign table_now = at_first ? 8'd0 : (at_seg0 ? TABLE_SEG0 : table_index);
    assign mod12_now = at_load ? 4'd0 : mod12;
    assign entry_now = at_first ? 4'd0 : (at_seg0 ? (oneseg ? 4'd0 : 4'd6) : entry);
    assign offset_now = at_load ? 9'd0 : offset;
    assign sym_now = sym_start ? next_sym : cur_sym;

    // one-segment sub-bands are 34 carriers in entries 0 to 2 and 33 above
    assign offset_last = oneseg ? ((entry_now < 4'd3) ? 9'd33 : 9'd32) : 9'd431;
    assign entry_wrap = (offset_now == offset_last) & (entry_now != 4'd12);

    // class
    wire [7:0]  table_entry;
    wire        table_hit;
    wire        is_cp;
    wire        pilot_position;
    reg  [1:0]  pilot_phase;
    reg  [2:0]  class_now;

    assign table_entry = position(table_now);
    // carriers arrive without gaps and no two listed positions are 128 apart, so seven bits decide
    assign table_hit = (table_entry[6:0] == bin_k[6:0]);
    assign is_cp = (bin_k == CP_CARRIER);
    assign pilot_position = (mod12_now == 4'd0) | (mod12_now == 4'd3) | (mod12_now == 4'd6) | (mod12_now == 4'd9);
    assign search_load = bin_valid & pilot_position & ~is_cp;

    always @(*) begin
        case (mod12_now)
            4'd3:    pilot_phase = 2'd1;
            4'd6:    pilot_phase = 2'd2;
            4'd9:    pilot_phase = 2'd3;
            default: pilot_phase = 2'd0;
        endcase
    end

    always @(*) begin
        if (is_cp) begin
            class_now = CLASS_CP;
        end else if (table_hit) begin
            class_now = table_entry[7] ? CLASS_AC : CLASS_TMCC;
        end else if (pilot_position & (pilot_phase == sym_now)) begin
            class_now = CLASS_SP;
        end else begin
            class_now = CLASS_DATA;
        end
    end

    // carrier registers
    always @(posedge carrier_clk or negedge rst_n) begin
        if (!rst_n) begin
            car_k <= 13'd0;
            car_entry <= 4'd0;
            car_class <= CLASS_DATA;
            car_sym <= 2'd0;
            car_wi <= 1'b0;
            car_re <= 12'd0;
            car_im <= 12'd0;
            car_fill <= 4'd0;
            search_phase <= 2'd0;
            prbs <= PRBS_FIRST;
            table_index <= 8'd0;
            mod12 <= 4'd0;
            entry <= 4'd0;
            offset <= 9'd0;
        end else begin
            car_k <= bin_k;
            car_entry <= entry_now;
            car_class <= class_now;
            car_sym <= sym_now;
            car_wi <= prbs_now[0];
            car_re <= bin_re;
            car_im <= bin_im;
            car_fill <= (bin_moved | restart | cut) ? 4'd0 : fill;
            search_phase <= pilot_phase;
            prbs <= {prbs_now[0] ^ prbs_now[2], prbs_now[10:1]};
            table_index <= table_now + {7'd0, table_hit};
            mod12 <= (mod12_now == 4'd11) ? 4'd0 : mod12_now + 4'd1;
            entry <= entry_wrap ? entry_now + 4'd1 : entry_now;
            offset <= entry_wrap ? 9'd0 : offset_now + 9'd1;
        end
    end

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            car_valid <= 1'b0;
            search_valid <= 1'b0;
            magnitude_valid <= 1'b0;
            high_valid <= 1'b0;
        end else begin
            car_valid <= bin_valid;
            search_valid <= search_load;
            magnitude_valid <= search_valid;
            high_valid <= magnitude_valid & ~sym_start;
        end
    end

    // pilot phase search
    wire [22:0] square_full_re;
    wire [22:0] square_full_im;

    assign square_full_re = $signed(car_re) * $signed(car_re);
    assign square_full_im = $signed(car_im) * $signed(car_im);

    clock_gate u_magnitude_gate (
        .clk         (root_clk),
        .enable      (search_valid),
        .test_enable (scan_en),
        .gated_clk   (magnitude_clk)
    );

    always @(posedge magnitude_clk or negedge rst_n) begin
        if (!rst_n) begin
            square_re <= 23'd0;
            square_im <= 23'd0;
            magnitude_phase <= 2'd0;
        end else begin
            square_re <= square_full_re;
            square_im <= square_full_im;
            magnitude_phase <= search_phase;
        end
    end

    // four sums of re^2 + im^2, each added in two 16-bit halves
    // The low half is added in the cycle after the squares and the high half
    // with the registered carry in the next. A phase takes one carrier in 24
    // cycles, so the halves of two carriers never meet.
    reg  [31:0] sum_selected;
    wire [17:0] low_next;
    wire [15:0] high_next;
    wire [3:0]  low_load;
    wire [3:0]  high_load;
    wire [3:0]  low_clk;
    wire [3:0]  high_clk;
    wire [127:0] phase_sums;

    always @(*) begin
        case (magnitude_phase)
            2'd0:    sum_selected = phase_sum_0;
            2'd1:    sum_selected = phase_sum_1;
            2'd2:    sum_selected = phase_sum_2;
            default: sum_selected = phase_sum_3;
        endcase
    end

    assign low_next = {2'd0, sum_selected[15:0]} + {2'd0, square_re[15:0]} + {2'd0, square_im[15:0]};
    assign high_next = sum_selected[31:16] + {9'd0, square_re[22:16]} + {9'd0, square_im[22:16]} + {14'd0, low_carry};

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            low_carry <= 2'd0;
        end else if (magnitude_valid) begin
            low_carry <= low_next[17:16];
        end
    end

    genvar phase;
    generate
        for (phase = 0; phase < 4; phase = phase + 1) begin : g_phase
            reg [15:0] sum_low;
            reg [15:0] sum_high;

            assign low_load[phase] = sym_start | (magnitude_valid & (magnitude_phase == phase));
            assign high_load[phase] = sym_start | (high_valid & (magnitude_phase == phase));

            clock_gate u_low_gate (
                .clk         (root_clk),
                .enable      (low_load[phase]),
                .test_enable (scan_en),
                .gated_clk   (low_clk[phase])
            );

            clock_gate u_high_gate (
                .clk         (root_clk),
                .enable      (high_load[phase]),
                .test_enable (scan_en),
                .gated_clk   (high_clk[phase])
            );

            // sums restart with each symbol, and the pilot of carrier 0 adds two cycles later
            always @(posedge low_clk[phase] or negedge rst_n) begin
                if (!rst_n) begin
                    sum_low <= 16'd0;
                end else begin
                    sum_low <= sym_start ? 16'd0 : low_next[15:0];
                end
            end

            always @(posedge high_clk[phase] or negedge rst_n) begin
                if (!rst_n) begin
                    sum_high <= 16'd0;
                end else begin
                    sum_high <= sym_start ? 16'd0 : high_next;
                end
            end

            assign phase_sums[32*phase +: 32] = {sum_high, sum_low};
        end
    endgenerate

    always @(*) begin
        phase_sum_0 = phase_sums[31:0];
        phase_sum_1 = phase_sums[63:32];
        phase_sum_2 = phase_sums[95:64];
        phase_sum_3 = phase_sums[127:96];
    end

    // largest sum, one comparison per step, lowest phase on a tie
    reg  [31:0] candidate;
    wire        high_greater;
    wire        high_equal;
    wire        low_greater;
    wire        candidate_wins;
    wire        best_load;

    always @(*) begin
        case (step)
            3'd1:    candidate = phase_sum_1;
            3'd2:    candidate = phase_sum_2;
            default: candidate = phase_sum_3;
        endcase
    end

    assign high_greater = (candidate[31:16] > best_sum[31:16]);
    assign high_equal = (candidate[31:16] == best_sum[31:16]);
    assign low_greater = (candidate[15:0] > best_sum[15:0]);
    assign candidate_wins = high_greater | (high_equal & low_greater);
    assign best_load = (sym_end & ~step_busy) | (step == 3'd1) | (step == 3'd2) | (step == 3'd3);

    clock_gate u_best_gate (
        .clk         (root_clk),
        .enable      (best_load),
        .test_enable (scan_en),
        .gated_clk   (best_clk)
    );

    always @(posedge best_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_sum <= 32'd0;
            best_phase <= 2'd0;
        end else if (~step_busy) begin
            best_sum <= phase_sum_0;
            best_phase <= 2'd0;
        end else if (candidate_wins) begin
            best_sum <= candidate;
            best_phase <= step[1:0];
        end
    end
    // symbol index, fill count and end of symbol
    wire       apply;
    wire       index_match;
    wire [3:0] fill_step;

    assign apply = (step == 3'd4);
    assign cut = sym_start & in_symbol;
    assign index_match = (best_phase == cur_sym);
    assign fill_step = (fill == 4'd8) ? 4'd8 : fill + 4'd1;

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 3'd0;
            sym_done <= 1'b0;
            cur_sym <= 2'd0;
            next_sym <= 2'd0;
            fill <= 4'd0;
            match_seen <= 1'b0;
            idx_known <= 1'b0;
            sym_index <= 2'd0;
            in_symbol <= 1'b0;
        end else begin
            step <= step_load;
            sym_done <= (step == DONE_STEP);

            if (sym_start) begin
                cur_sym <= next_sym;
                next_sym <= next_sym + 2'd1;
            end else if (apply & ~index_match) begin
                next_sym <= best_phase + 2'd1;
            end

            // a carrier 0 inside a symbol starts a new fill, as a moved window does
            if (sym_start) begin
                in_symbol <= 1'b1;
            end else if (sym_end) begin
                in_symbol <= 1'b0;
            end

            if (restart | cut | (bin_moved & (sym_start | bin_valid))) begin
                fill <= 4'd0;
            end else if (apply) begin
                fill <= index_match ? fill_step : 4'd0;
            end

            if (apply) begin
                match_seen <= index_match;
                idx_known <= index_match & (match_seen | idx_known);
                sym_index <= best_phase;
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
            assume (bin_valid == (formal_run ? $past(bin_valid_next) : 1'b0));
            assume (sym_start == (formal_run ? $past(sym_start_next) : 1'b0));
            assume (sym_end == (formal_run ? $past(sym_end_next) : 1'b0));
            assume (restart == (formal_run ? $past(restart_next) : 1'b0));
            assert (root_enable == (bin_valid | car_valid | search_valid | magnitude_valid | high_valid | sym_start
                                    | sym_end | restart | step_busy));
        end
        if (rst_n & formal_run) begin
            assert (sym_done == $past(sym_done_next));
            cover (root_enable);
        end
    end
`endif

endmodule
