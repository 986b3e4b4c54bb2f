module sp_interpolator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        car_valid,
    input  wire [12:0] car_k,
    input  wire [3:0]  car_entry,
    input  wire [2:0]  car_class,
    input  wire [1:0]  car_sym,
    input  wire        car_wi,
    input  wire [11:0] car_re,
    input  wire [11:0] car_im,
    input  wire [3:0]  car_fill,
    output wire        carrier_room,
    output wire        pil_valid,
    output wire        pil_valid_next,
    output wire [3:0]  pil_entry,
    output wire        pil_cp,
    output wire        pil_use,
    output wire        pil_use_next,
    output wire [11:0] pil_new_re,
    output wire [11:0] pil_new_im,
    output wire [11:0] pil_old_re,
    output wire [11:0] pil_old_im,
    output wire        tm_valid,
    output wire        tm_valid_next,
    output wire        tm_use,
    output wire        tm_use_next,
    output wire [9:0]  tm_new_re,
    output wire [9:0]  tm_new_im,
    output wire [9:0]  tm_old_re,
    output wire [9:0]  tm_old_im,
    input  wire        stat_valid,
    input  wire [63:0] stat_word,
    output reg         stat_done,
    output wire        eq_valid,
    input  wire        eq_ready,
    output wire [63:0] eq_data,
    output wire        eq_tag
);

    localparam [2:0] CLASS_SP = 3'd1;
    localparam [2:0] CLASS_CP = 3'd2;
    localparam [2:0] CLASS_TMCC = 3'd3;

    // a take needs room for every word in flight, three more upstream of car_valid and the status word
    localparam [3:0] ROOM_LIMIT = 4'd3;

    function [12:0] divide_by_three;
        input [12:0] value;
        reg   [12:0] quotient;
        reg   [1:0]  rest;
        reg   [2:0]  trial;
        integer      bit_index;
        begin
            rest = 2'd0;
            for (bit_index = 12; bit_index >= 0; bit_index = bit_index - 1) begin
                trial = {rest, value[bit_index]};
                quotient[bit_index] = (trial >= 3'd3);
                rest = (trial >= 3'd3) ? trial[1:0] - 2'd3 : trial[1:0];
            end
            divide_by_three = {quotient[10:0], rest};
        end
    endfunction

    function [9:0] scale_sample;
        input [11:0] value;
        reg   [12:0] rounded;
        begin
            rounded = {value[11], value} + 13'd2;
            if (!rounded[12] & (rounded[11:2] == 10'h200)) begin
                scale_sample = 10'h1ff;
            end else begin
                scale_sample = rounded[11:2];
            end
        end
    endfunction

    function [11:0] remove_reference;
        input [11:0] value;
        input        flip;
        begin
            if (!flip) begin
                remove_reference = value;
            end else if (value == 12'h800) begin
                remove_reference = 12'h7ff;
            end else begin
                remove_reference = ~value + 12'd1;
            end
        end
    endfunction

    function [11:0] blend;
        input [11:0] lower;
        input [11:0] upper;
        input [1:0]  weight_m1;
        reg   [14:0] lower_wide;
        reg   [14:0] upper_wide;
        reg   [14:0] term_a;
        reg   [14:0] term_b;
        reg   [14:0] term_c;
        reg   [14:0] total;
        begin
            lower_wide = {{3{lower[11]}}, lower};
            upper_wide = {{3{upper[11]}}, upper};
            case (weight_m1)
                2'd0: begin
                    term_a = lower_wide << 1;
                    term_b = upper_wide;
                    term_c = lower_wide;
                end
                2'd1: begin
                    term_a = lower_wide << 1;
                    term_b = upper_wide << 1;
                    term_c = 15'd0;
                end
                2'd2: begin
                    term_a = lower_wide;
                    term_b = upper_wide << 1;
                    term_c = upper_wide;
                end
                default: begin
                    term_a = 15'd0;
                    term_b = upper_wide << 2;
                    term_c = 15'd0;
                end
            endcase
            total = term_a + term_b + term_c + 15'd2;
            blend = total[13:2];
        end
    endfunction

    wire root_clk;

    reg         valid_1;
    reg         valid_2;
    reg         valid_3;
    reg         valid_4;
    reg         write_wait;
    reg  [8:0]  data_addr;
    reg  [10:0] data_read;
    reg  [10:0] data_write;
    reg  [8:0]  pilot_addr;
    reg  [3:0]  pilot_read;
    reg  [3:0]  pilot_write;

    wire        queue_push;
    wire        queue_pop;
    wire        queue_valid;
    wire [64:0] queue_word;
    wire [64:0] queue_head;
    wire [3:0]  queue_level;
    wire [2:0]  in_flight;
    wire        root_enable;

    assign queue_pop = queue_valid & eq_ready;
    // the root gate follows the queue's own valid, not eq_ready, because the
    // root gate is clocked ahead of the registers and the east input arrives late
    assign root_enable = car_valid | valid_1 | valid_2 | valid_3 | valid_4 | write_wait
                       | (|data_write) | (|pilot_write) | stat_valid | stat_done | queue_valid;

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    // carrier decode
    wire [12:0] division;
    wire [10:0] pilot_index;
    wire        is_pilot;
    wire [1:0]  pilot_phase;
    wire [1:0]  weight_m1;
    wire [1:0]  out_sym;
    wire [2:0]  out_class;
    wire        sp_now;

    assign division = divide_by_three(car_k);
    assign pilot_index = division[12:2];
    assign is_pilot = (division[1:0] == 2'd0);
    assign pilot_phase = 2'd0 - car_k[1:0];
    assign weight_m1 = car_sym - pilot_phase;
    assign sp_now = is_pilot & (weight_m1 == 2'd0);
    assign out_sym = car_sym + 2'd1;
    assign out_class = (car_class[2] | car_class[1]) ? car_class : ((is_pilot & (pilot_phase == out_sym)) ? CLASS_SP : 3'd0);

    // read of a word whose write is pending
    // A carrier 0 that cuts a symbol right after the cut symbol's own carrier
    // 0 reads the data and pilot words of address 0 before their write. Its
    // read is replaced in stage 3 by the pending write word, formed again from
    // the registers that the write takes. Carriers ascend within a symbol, so
    // no other carrier is read again within 3 cycles, and carrier 0 carries
    // no TMCC value.
    wire        repeat_0;
    wire        forward_data;
    wire        forward_pilot;

    // carrier pipeline, one register group per stage
    localparam STAGE_WIDTH = 70;

    wire [STAGE_WIDTH-1:0] stage_0;
    reg  [STAGE_WIDTH-1:0] stage_1;
    reg  [STAGE_WIDTH-1:0] stage_2;
    reg  [STAGE_WIDTH-1:0] stage_3;
    reg  [42:0]            stage_4;
    wire [3:0]             stage_clk;

    assign repeat_0 = (car_k == 13'd0);
    assign forward_data = repeat_0 & ((valid_2 & (stage_2[12:0] == 13'd0)) | (valid_3 & (stage_3[12:0] == 13'd0)));
    assign forward_pilot = repeat_0 & ((valid_2 & (stage_2[12:0] == 13'd0) & stage_2[25])
                                     | (valid_3 & (stage_3[12:0] == 13'd0) & stage_3[25]));

    assign stage_0 = {forward_pilot, forward_data, car_wi, car_im, car_re, car_entry,
                      car_class == CLASS_CP, car_class == CLASS_TMCC, car_fill != 4'd0,
                      car_fill[3] & is_pilot, car_fill >= 4'd4, car_fill >= 4'd3,
                      out_class, out_sym, weight_m1, sp_now, is_pilot, pilot_index, car_k};

    clock_gate u_stage_gate_1 (
        .clk         (root_clk),
        .enable      (car_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[0])
    );

    clock_gate u_stage_gate_2 (
        .clk         (root_clk),
        .enable      (valid_1),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[1])
    );

    clock_gate u_stage_gate_3 (
        .clk         (root_clk),
        .enable      (valid_2),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[2])
    );

    clock_gate u_stage_gate_4 (
        .clk         (root_clk),
        .enable      (valid_3),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[3])
    );

    always @(posedge stage_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            stage_1 <= {STAGE_WIDTH{1'b0}};
        end else begin
            stage_1 <= stage_0;
        end
    end

    always @(posedge stage_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            stage_2 <= {STAGE_WIDTH{1'b0}};
        end else begin
            stage_2 <= stage_1;
        end
    end

    always @(posedge stage_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            stage_3 <= {STAGE_WIDTH{1'b0}};
        end else begin
            stage_3 <= stage_2;
        end
    end

    always @(posedge stage_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            stage_4 <= 43'd0;
        end else begin
            stage_4 <= stage_3[42:0];
        end
    end

    // stage fields
    wire [3:0]  data_macro_2;
    wire        pilot_2;
    wire [1:0]  pilot_macro_2;
    wire [12:0] k_3;
    wire [10:0] pilot_index_3;
    wire        pilot_3;
    wire        sp_now_3;
    wire        tmcc_3;
    wire [11:0] re_3;
    wire [11:0] im_3;
    wire        wi_3;
    wire        forward_data_3;
    wire        forward_pilot_3;
    wire [12:0] k_4;
    wire [10:0] pilot_index_4;
    wire        sp_now_4;
    wire [1:0]  weight_m1_4;
    wire [1:0]  out_sym_4;
    wire [2:0]  out_class_4;
    wire        send_4;
    wire        pil_use_4;
    wire        est_ok_4;

    assign data_macro_2 = stage_2[12:9];
    assign pilot_macro_2 = stage_2[23:22];
    assign pilot_2 = stage_2[24];
    assign k_3 = stage_3[12:0];
    assign pilot_index_3 = stage_3[23:13];
    assign pilot_3 = stage_3[24];
    assign sp_now_3 = stage_3[25];
    assign tmcc_3 = stage_3[37];
    assign re_3 = stage_3[54:43];
    assign im_3 = stage_3[66:55];
    assign wi_3 = stage_3[67];
    assign forward_data_3 = stage_3[68];
    assign forward_pilot_3 = stage_3[69];
    assign k_4 = stage_4[12:0];
    assign pilot_index_4 = stage_4[23:13];
    assign sp_now_4 = stage_4[25];
    assign weight_m1_4 = stage_4[27:26];
    assign out_sym_4 = stage_4[29:28];
    assign out_class_4 = stage_4[32:30];
    assign send_4 = stage_4[33];
    assign pil_use_4 = stage_4[34];
    assign est_ok_4 = stage_4[35];
    assign tm_use = stage_4[36];
    assign pil_cp = stage_4[38];
    assign pil_entry = stage_4[42:39];

    // macro commands, a read in the slot of an arriving carrier and a write in the next free one
    wire [10:0] data_select_0;
    wire [10:0] data_select_2;
    wire [10:0] data_select_3;
    wire [10:0] data_select_4;
    wire [3:0]  pilot_select_0;
    wire [3:0]  pilot_select_2;
    wire [3:0]  pilot_select_3;
    wire [3:0]  pilot_select_4;

    assign data_select_0 = 11'd1 << car_k[12:9];
    assign data_select_2 = 11'd1 << data_macro_2;
    assign data_select_3 = 11'd1 << k_3[12:9];
    assign data_select_4 = 11'd1 << k_4[12:9];
    assign pilot_select_0 = 4'd1 << pilot_index[10:9];
    assign pilot_select_2 = 4'd1 << pilot_macro_2;
    assign pilot_select_3 = 4'd1 << pilot_index_3[10:9];
    assign pilot_select_4 = 4'd1 << pilot_index_4[10:9];

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            write_wait <= 1'b0;
            data_addr <= 9'd0;
            data_read <= 11'd0;
            data_write <= 11'd0;
            pilot_addr <= 9'd0;
            pilot_read <= 4'd0;
            pilot_write <= 4'd0;
            stat_done <= 1'b0;
        end else begin
            valid_1 <= car_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            write_wait <= car_valid & valid_3;
            stat_done <= stat_valid;

            if (car_valid) begin
                data_addr <= car_k[8:0];
                data_read <= data_select_0;
                data_write <= 11'd0;
                pilot_addr <= pilot_index[8:0];
                pilot_read <= is_pilot ? pilot_select_0 : 4'd0;
                pilot_write <= 4'd0;
            end else if (valid_3) begin
                data_addr <= k_3[8:0];
                data_read <= 11'd0;
                data_write <= data_select_3;
                pilot_addr <= pilot_index_3[8:0];
                pilot_read <= 4'd0;
                pilot_write <= sp_now_3 ? pilot_select_3 : 4'd0;
            end else if (write_wait) begin
                data_addr <= k_4[8:0];
                data_read <= 11'd0;
                data_write <= data_select_4;
                pilot_addr <= pilot_index_4[8:0];
                pilot_read <= 4'd0;
                pilot_write <= sp_now_4 ? pilot_select_4 : 4'd0;
            end else begin
                data_read <= 11'd0;
                data_write <= 11'd0;
                pilot_read <= 4'd0;
                pilot_write <= 4'd0;
            end
        end
    end

    // macro clocks stay open for the read, the capture and the write
    wire [10:0] data_access;
    wire [10:0] data_form;
    wire [3:0]  pilot_access;
    wire [3:0]  pilot_form;
    wire [3:0]  pilot_take;

    assign data_access = data_read | data_write | (valid_2 ? data_select_2 : 11'd0);
    assign data_form = valid_3 ? data_select_3 : 11'd0;
    assign pilot_access = pilot_read | pilot_write | ((valid_2 & pilot_2) ? pilot_select_2 : 4'd0);
    assign pilot_take = (valid_3 & pilot_3) ? pilot_select_3 : 4'd0;
    assign pilot_form = sp_now_3 ? pilot_take : 4'd0;

    // new values, broadcast to every macro of their kind
    wire        value_clk;
    wire        estimate_clk;
    reg  [19:0] new_value;
    reg  [23:0] new_estimate;

    clock_gate u_value_gate (
        .clk         (root_clk),
        .enable      (valid_3),
        .test_enable (scan_en),
        .gated_clk   (value_clk)
    );

    clock_gate u_estimate_gate (
        .clk         (root_clk),
        .enable      (valid_3 & pilot_3),
        .test_enable (scan_en),
        .gated_clk   (estimate_clk)
    );

    always @(posedge value_clk or negedge rst_n) begin
        if (!rst_n) begin
            new_value <= 20'd0;
        end else begin
            new_value <= {scale_sample(re_3), scale_sample(im_3)};
        end
    end

    always @(posedge estimate_clk or negedge rst_n) begin
        if (!rst_n) begin
            new_estimate <= 24'd0;
        end else begin
            new_estimate <= {remove_reference(re_3, wi_3), remove_reference(im_3, wi_3)};
        end
    end

    // data macros
    wire [10:0]  data_clk;
    wire [439:0] data_keep;
    wire [703:0] data_rdata;

    interp_macro_slice #(
        .WIDTH (40)
    ) u_data_slice_0 (
        .clk       (root_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .access    (data_access[0]),
        .load      (data_form[0]),
        .din       (forward_data_3 ? {data_keep[19:0], new_value} : data_rdata[39:0]),
        .macro_clk (data_clk[0]),
        .word      (data_keep[39:0])
    );

    sram_512x64 u_data_mem_0 (
        .clk       (data_clk[0]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .read      (data_read[0]),
        .write     (data_write[0]),
        .addr      (data_addr),
        .wdata     ({4'd0, data_keep[39:0], new_value}),
        .rdata     (data_rdata[63:0])
    );

    interp_macro_slice #(
        .WIDTH (40)
    ) u_data_slice_1 (
        .clk       (root_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .access    (data_access[1]),
        .load      (data_form[1]),
        .din       (data_rdata[103:64]),
        .macro_clk (data_clk[1]),
        .word      (data_keep[79:40])
    );

    sram_512x64 u_data_mem_1 (
        .clk       (data_clk[1]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .read      (data_read[1]),
        .write     (data_write[1]),
        .addr      (data_addr),
        .wdata     ({4'd0, data_keep[79:40], new_value}),
        .rdata     (data_rdata[127:64])
    );

    interp_macro_slice #(
        .WIDTH (40)
    ) u_data_slice_2 (
        .clk       (root_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .access    (data_access[2]),
        .load      (data_form[2]),
        .din       (data_rdata[167:128]),
        .macro_clk (data_clk[2]),
        .word      (data_keep[119:80])
    );

    sram_512x64 u_data_mem_2 (
        .clk       (data_clk[2]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .read      (data_read[2]),
        .write     (data_write[2]),
        .addr      (data_addr),
        .wdata     ({4'd0, data_keep[119:80], new_value}),
        .rdata     (data_rdata[191:128])
    );

    interp_macro_slice #(
        .WIDTH (40)
    ) u_data_slice_3 (
        .clk       (root_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .access    (data_access[3]),
        .load      (data_form[3]),
        .din       (data_rdata[231:192]),
        .macro_clk (data_clk[3]),
        .word      (data_keep[159:120])
    );

    sram_512x64 u_data_mem_3 (
        .clk       (data_clk[3]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .read      (data_read[3]),
        .write     (data_write[3]),
        .addr      (data_addr),
        .wdata     ({4'd0, data_keep[159:120], new_value}),
        .rdata     (data_rdata[255:192])
    );

    interp_macro_slice #(
        .WIDTH (40)
    ) u_data_slice_4 (
        .clk       (root_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .access    (data_access[4]),
        .load      (data_form[4]),
        .din       (data_rdata[295:256]),
        .macro_clk (data_clk[4]),
        .word      (data_keep[199:160])
    );

    sram_512x64 u_data_mem_4 (
        .clk       (data_clk[4]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .read      (data_read[4]),
        .write     (data_write[4]),
        .addr      (data_addr),
        .wdata     ({4'd0, data_keep[199:160], new_value}),
        .rdata     (data_rdata[319:256])
    );

    interp_macro_slice #(
        .WIDTH (40)
    ) u_data_slice_5 (
        .clk       (root_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .access    (data_access[5]),
        .load      (data_form[5]),
        .din       (data_rdata[359:320]),
        .macro_clk (data_clk[5]),
        .word      (data_keep[239:200])
    );

    sram_512x64 u_data_mem_5 (
        .clk       (data_clk[5]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .read      (data_read[5]),
        .write     (data_write[5]),
        .addr      (data_addr),
        .wdata     ({4'd0, data_keep[239:200], new_value}),
        .rdata     (data_rdata[383:320])
    );

    interp_macro_slice #(
        .WIDTH (40)
    ) u_data_slice_6 (
        .clk       (root_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .access    (data_access[6]),
        .load      (data_form[6]),
        .din       (data_rdata[423:384]),
        .macro_clk (data_clk[6]),
        .word      (data_keep[279:240])
    );

    sram_512x64 u_data_mem_6 (
        .clk       (data_clk[6]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .read      (data_read[6]),
        .write     (data_write[6]),
        .addr      (data_addr),
        .wdata     ({4'd0, data_keep[279:240], new_value}),
        .rdata     (data_rdata[447:384])
    );

    interp_macro_slice #(
        .WIDTH (40)
    ) u_data_slice_7 (
        .clk       (root_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .access    (data_access[7]),
        .load      (data_form[7]),
        .din       (data_rdata[487:448]),
        .macro_clk (data_clk[7]),
        .word      (data_keep[319:280])
    );

    sram_512x64 u_data_mem_7 (
        .clk       (data_clk[7]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .read      (data_read[7]),
        .write     (data_write[7]),
        .addr      (data_addr),
        .wdata     ({4'd0, data_keep[319:280], new_value}),
        .rdata     (data_rdata[511:448])
    );

    interp_macro_slice #(
        .WIDTH (40)
    ) u_data_slice_8 (
        .clk       (root_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .access    (data_access[8]),
        .load      (data_form[8]),
        .din       (data_rdata[551:512]),
        .macro_clk (data_clk[8]),
        .word      (data_keep[359:320])
    );

    sram_512x64 u_data_mem_8 (
        .clk       (data_clk[8]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .read      (data_read[8]),
        .write     (data_write[8]),
        .addr      (data_addr),
        .wdata     ({4'd0, data_keep[359:320], new_value}),
        .rdata     (data_rdata[575:512])
    );

    interp_macro_slice #(
        .WIDTH (40)
    ) u_data_slice_9 (
        .clk       (root_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .access    (data_access[9]),
        .load      (data_form[9]),
        .din       (data_rdata[615:576]),
        .macro_clk (data_clk[9]),
        .word      (data_keep[399:360])
    );

    sram_512x64 u_data_mem_9 (
        .clk       (data_clk[9]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .read      (data_read[9]),
        .write     (data_write[9]),
        .addr      (data_addr),
        .wdata     ({4'd0, data_keep[399:360], new_value}),
        .rdata     (data_rdata[639:576])
    );

    interp_macro_slice #(
        .WIDTH (40)
    ) u_data_slice_10 (
        .clk       (root_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .access    (data_access[10]),
        .load      (data_form[10]),
        .din       (data_rdata[679:640]),
        .macro_clk (data_clk[10]),
        .word      (data_keep[439:400])
    );

    sram_512x64 u_data_mem_10 (
        .clk       (data_clk[10]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .read      (data_read[10]),
        .write     (data_write[10]),
        .addr      (data_addr),
        .wdata     ({4'd0, data_keep[439:400], new_value}),
        .rdata     (data_rdata[703:640])
    );

    // pilot macros
    wire [3:0]   pilot_clk;
    wire [95:0]  pilot_keep;
    wire [255:0] pilot_rdata;

    interp_macro_slice #(
        .WIDTH (24)
    ) u_pilot_slice_0 (
        .clk       (root_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .access    (pilot_access[0]),
        .load      (pilot_form[0]),
        .din       (forward_pilot_3 ? new_estimate : pilot_rdata[23:0]),
        .macro_clk (pilot_clk[0]),
        .word      (pilot_keep[23:0])
    );

    sram_512x64 u_pilot_mem_0 (
        .clk       (pilot_clk[0]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .read      (pilot_read[0]),
        .write     (pilot_write[0]),
        .addr      (pilot_addr),
        .wdata     ({16'd0, pilot_keep[23:0], new_estimate}),
        .rdata     (pilot_rdata[63:0])
    );

    interp_macro_slice #(
        .WIDTH (24)
    ) u_pilot_slice_1 (
        .clk       (root_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .access    (pilot_access[1]),
        .load      (pilot_form[1]),
        .din       (pilot_rdata[87:64]),
        .macro_clk (pilot_clk[1]),
        .word      (pilot_keep[47:24])
    );

    sram_512x64 u_pilot_mem_1 (
        .clk       (pilot_clk[1]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .read      (pilot_read[1]),
        .write     (pilot_write[1]),
        .addr      (pilot_addr),
        .wdata     ({16'd0, pilot_keep[47:24], new_estimate}),
        .rdata     (pilot_rdata[127:64])
    );

    interp_macro_slice #(
        .WIDTH (24)
    ) u_pilot_slice_2 (
        .clk       (root_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .access    (pilot_access[2]),
        .load      (pilot_form[2]),
        .din       (pilot_rdata[151:128]),
        .macro_clk (pilot_clk[2]),
        .word      (pilot_keep[71:48])
    );

    sram_512x64 u_pilot_mem_2 (
        .clk       (pilot_clk[2]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .read      (pilot_read[2]),
        .write     (pilot_write[2]),
        .addr      (pilot_addr),
        .wdata     ({16'd0, pilot_keep[71:48], new_estimate}),
        .rdata     (pilot_rdata[191:128])
    );

    interp_macro_slice #(
        .WIDTH (24)
    ) u_pilot_slice_3 (
        .clk       (root_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .access    (pilot_access[3]),
        .load      (pilot_form[3]),
        .din       (pilot_rdata[215:192]),
        .macro_clk (pilot_clk[3]),
        .word      (pilot_keep[95:72])
    );

    sram_512x64 u_pilot_mem_3 (
        .clk       (pilot_clk[3]),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .read      (pilot_read[3]),
        .write     (pilot_write[3]),
        .addr      (pilot_addr),
        .wdata     ({16'd0, pilot_keep[95:72], new_estimate}),
        .rdata     (pilot_rdata[255:192])
    );

    // read words back to the datapath, gathered per channel beside the macros
    // so that only 40 bits of each channel cross to the datapath in channel B:
    // channel A holds data macros 0, 1, 2 and 9, channel B macro 6, channel C
    // macros 3, 4, 5, 7, 8 and 10
    localparam [10:0] CHANNEL_A = 11'b010_0000_0111;
    localparam [10:0] CHANNEL_B = 11'b000_0100_0000;
    localparam [10:0] CHANNEL_C = 11'b101_1011_1000;

    reg  [63:0] word_a;
    reg  [63:0] word_b;
    reg  [63:0] word_c;
    reg  [47:0] pilot_word;
    integer     slot;

    always @(*) begin
        word_a = 64'd0;
        word_b = 64'd0;
        word_c = 64'd0;
        for (slot = 0; slot < 11; slot = slot + 1) begin
            if (CHANNEL_A[slot]) begin
                word_a = word_a | (data_rdata[64*slot +: 64] & {64{data_form[slot]}});
            end
            if (CHANNEL_B[slot]) begin
                word_b = word_b | (data_rdata[64*slot +: 64] & {64{data_form[slot]}});
            end
            if (CHANNEL_C[slot]) begin
                word_c = word_c | (data_rdata[64*slot +: 64] & {64{data_form[slot]}});
            end
        end
    end

    always @(*) begin
        pilot_word = 48'd0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            pilot_word = pilot_word | (pilot_rdata[64*slot +: 48] & {48{pilot_take[slot]}});
        end
    end

    wire        load_a;
    wire        load_b;
    wire        load_c;
    wire        oldest_a_clk;
    wire        oldest_b_clk;
    wire        oldest_c_clk;
    wire        tmcc_a_clk;
    wire        tmcc_b_clk;
    wire        tmcc_c_clk;
    wire        select_clk;
    wire        pilot_word_clk;
    reg  [19:0] oldest_a;
    reg  [19:0] oldest_b;
    reg  [19:0] oldest_c;
    reg  [19:0] tm_old_a;
    reg  [19:0] tm_old_b;
    reg  [19:0] tm_old_c;
    reg  [2:0]  channel_select;
    wire [19:0] oldest;
    wire [19:0] tm_old;
    reg  [23:0] latest;
    reg  [23:0] previous;

    assign load_a = |(data_form & CHANNEL_A);
    assign load_b = |(data_form & CHANNEL_B);
    assign load_c = |(data_form & CHANNEL_C);

    clock_gate u_oldest_a_gate (
        .clk         (root_clk),
        .enable      (load_a),
        .test_enable (scan_en),
        .gated_clk   (oldest_a_clk)
    );

    clock_gate u_oldest_b_gate (
        .clk         (root_clk),
        .enable      (load_b),
        .test_enable (scan_en),
        .gated_clk   (oldest_b_clk)
    );

    clock_gate u_oldest_c_gate (
        .clk         (root_clk),
        .enable      (load_c),
        .test_enable (scan_en),
        .gated_clk   (oldest_c_clk)
    );

    clock_gate u_tmcc_a_gate (
        .clk         (root_clk),
        .enable      (load_a & tmcc_3),
        .test_enable (scan_en),
        .gated_clk   (tmcc_a_clk)
    );

    clock_gate u_tmcc_b_gate (
        .clk         (root_clk),
        .enable      (load_b & tmcc_3),
        .test_enable (scan_en),
        .gated_clk   (tmcc_b_clk)
    );

    clock_gate u_tmcc_c_gate (
        .clk         (root_clk),
        .enable      (load_c & tmcc_3),
        .test_enable (scan_en),
        .gated_clk   (tmcc_c_clk)
    );

    clock_gate u_select_gate (
        .clk         (root_clk),
        .enable      (valid_3),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    clock_gate u_pilot_word_gate (
        .clk         (root_clk),
        .enable      (valid_3 & pilot_3),
        .test_enable (scan_en),
        .gated_clk   (pilot_word_clk)
    );

    always @(posedge oldest_a_clk or negedge rst_n) begin
        if (!rst_n) begin
            oldest_a <= 20'd0;
        end else begin
            oldest_a <= forward_data_3 ? data_keep[39:20] : word_a[59:40];
        end
    end

    always @(posedge oldest_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            oldest_b <= 20'd0;
        end else begin
            oldest_b <= word_b[59:40];
        end
    end

    always @(posedge oldest_c_clk or negedge rst_n) begin
        if (!rst_n) begin
            oldest_c <= 20'd0;
        end else begin
            oldest_c <= word_c[59:40];
        end
    end

    always @(posedge tmcc_a_clk or negedge rst_n) begin
        if (!rst_n) begin
            tm_old_a <= 20'd0;
        end else begin
            tm_old_a <= word_a[19:0];
        end
    end

    always @(posedge tmcc_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            tm_old_b <= 20'd0;
        end else begin
            tm_old_b <= word_b[19:0];
        end
    end

    always @(posedge tmcc_c_clk or negedge rst_n) begin
        if (!rst_n) begin
            tm_old_c <= 20'd0;
        end else begin
            tm_old_c <= word_c[19:0];
        end
    end

    always @(posedge select_clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_select <= 3'd0;
        end else begin
            channel_select <= {load_c, load_b, load_a};
        end
    end

    assign oldest = (oldest_a & {20{channel_select[0]}}) | (oldest_b & {20{channel_select[1]}}) | (oldest_c & {20{channel_select[2]}});
    assign tm_old = (tm_old_a & {20{channel_select[0]}}) | (tm_old_b & {20{channel_select[1]}}) | (tm_old_c & {20{channel_select[2]}});

    always @(posedge pilot_word_clk or negedge rst_n) begin
        if (!rst_n) begin
            latest <= 24'd0;
            previous <= 24'd0;
        end else begin
            latest <= forward_pilot_3 ? new_estimate : pilot_word[23:0];
            previous <= forward_pilot_3 ? pilot_keep[23:0] : pilot_word[47:24];
        end
    end

    // feeds
    assign pil_valid = valid_4 & sp_now_4;
    assign pil_use = pil_use_4;
    assign pil_new_re = new_estimate[23:12];
    assign pil_new_im = new_estimate[11:0];
    assign pil_old_re = latest[23:12];
    assign pil_old_im = latest[11:0];
    assign tm_valid = valid_4 & stage_4[37];
    assign tm_new_re = new_value[19:10];
    assign tm_new_im = new_value[9:0];
    assign tm_old_re = tm_old[19:10];
    assign tm_old_im = tm_old[9:0];

    // the registered root enables of u_pilot and u_tmcc take the feeds a cycle ahead
    wire        valid_4_next;
    wire [42:0] stage_4_next;

    assign valid_4_next = root_enable ? valid_3 : valid_4;
    assign stage_4_next = (root_enable & valid_3) ? stage_3[42:0] : stage_4;
    assign pil_valid_next = valid_4_next & stage_4_next[25];
    assign pil_use_next = stage_4_next[34];
    assign tm_valid_next = valid_4_next & stage_4_next[37];
    assign tm_use_next = stage_4_next[36];

    // time interpolation for symbol n-3
    wire [23:0] lower;
    wire [23:0] upper;
    wire [23:0] estimate;
    wire [63:0] carrier_word;

    assign lower = sp_now_4 ? latest : previous;
    assign upper = sp_now_4 ? new_estimate : latest;
    assign estimate = est_ok_4 ? {blend(lower[23:12], upper[23:12], weight_m1_4), blend(lower[11:0], upper[11:0], weight_m1_4)} : 24'd0;
    assign carrier_word = {est_ok_4, 1'b0, out_class_4, out_sym_4, k_4, estimate, oldest};

    // output queue
    assign queue_push = stat_valid | (valid_4 & send_4);
    assign queue_word = stat_valid ? {1'b1, stat_word} : {1'b0, carrier_word};

    interp_queue #(
        .WIDTH (65),
        .DEPTH (8)
    ) u_queue (
        .clk        (root_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (queue_push),
        .push_word  (queue_word),
        .pop        (queue_pop),
        .head       (queue_head),
        .head_valid (queue_valid),
        .level      (queue_level)
    );

    assign eq_valid = queue_valid;
    assign eq_data = queue_head[63:0];
    assign eq_tag = queue_head[64];

    assign in_flight = {2'd0, car_valid} + {2'd0, valid_1} + {2'd0, valid_2} + {2'd0, valid_3} + {2'd0, valid_4};
    assign carrier_room = ({1'b0, queue_level} + {2'd0, in_flight}) <= {1'b0, ROOM_LIMIT};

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
            assert (pil_valid == $past(pil_valid_next));
            assert (pil_use == $past(pil_use_next));
            assert (tm_valid == $past(tm_valid_next));
            assert (tm_use == $past(tm_use_next));
            cover (pil_valid);
        end
    end
`endif

endmodule
