module config_decoder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_valid,
    input  wire [23:0] cfg_word,
    input  wire        cfg_between,
    input  wire        cfg_valid_next,
    input  wire        cfg_between_next,
    output wire        oneseg,
    output wire [1:0]  guard,
    output wire        loops_enable,
    output wire [3:0]  timing_kp,
    output wire [3:0]  timing_ki,
    output wire [3:0]  freq_kp,
    output wire [3:0]  freq_ki,
    output wire [11:0] corr_threshold,
    output reg         reacquire,
    output reg         mask_change,
    output wire        reacquire_next,
    output wire        mask_change_next
);

    localparam [3:0]  CONTROL_RESET   = 4'b1010;
    localparam [7:0]  TIMING_RESET    = 8'h65;
    localparam [7:0]  FREQ_RESET      = 8'hAA;
    localparam [11:0] THRESHOLD_RESET = 12'd64;

    reg         in_packet;
    reg  [3:0]  word_index;
    reg  [3:0]  write_count;
    reg  [23:0] check;

    reg  [3:0]  control;
    reg  [7:0]  timing_loop;
    reg  [7:0]  freq_loop;
    reg  [11:0] threshold;

    reg  [3:0]  next_control;
    reg  [7:0]  next_timing_loop;
    reg  [7:0]  next_freq_loop;
    reg  [11:0] next_threshold;

    wire        root_clk;
    wire        register_clk;
    wire        header_ok;
    wire        take_header;
    wire        take_write;
    wire        take_check;
    wire        apply;
    wire        abort;
    wire        reacquire_set;
    wire        mask_change_set;
    wire        in_packet_next;
    reg         root_enable;

    // root enable, registered from the next cycle's terms
    assign in_packet_next = root_enable ? (take_header | (in_packet & ~take_check & ~abort)) : in_packet;
    assign reacquire_next = root_enable ? reacquire_set : reacquire;
    assign mask_change_next = root_enable ? mask_change_set : mask_change;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_enable <= 1'b0;
        end else begin
            root_enable <= cfg_valid_next | (in_packet_next & ~cfg_between_next) | reacquire_next | mask_change_next;
        end
    end

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    // packet framing

    assign header_ok = (cfg_word[23:20] == 4'hA) & (cfg_word[15:0] == 16'd0)
                     & (cfg_word[19:16] != 4'd0) & (cfg_word[19:16] <= 4'd8);
    assign abort = ~cfg_between;
    assign take_header = cfg_valid & ~abort & ~in_packet & header_ok;
    assign take_write = cfg_valid & ~abort & in_packet & (word_index <= write_count);
    assign take_check = cfg_valid & ~abort & in_packet & (word_index > write_count);
    assign apply = take_check & (cfg_word == check);
    assign reacquire_set = apply & (next_control[2:1] != control[2:1]);
    assign mask_change_set = apply & (next_control[0] != control[0]);

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_packet <= 1'b0;
            word_index <= 4'd0;
            write_count <= 4'd0;
            check <= 24'd0;
        end else begin
            if (take_header) begin
                in_packet <= 1'b1;
                word_index <= 4'd1;
                write_count <= cfg_word[19:16];
                check <= cfg_word;
            end else if (take_write) begin
                word_index <= word_index + 4'd1;
                check <= check ^ cfg_word;
            end else if (take_check | abort) begin
                in_packet <= 1'b0;
            end
        end
    end

    // pending copy, written in packet order

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_control <= CONTROL_RESET;
            next_timing_loop <= TIMING_RESET;
            next_freq_loop <= FREQ_RESET;
            next_threshold <= THRESHOLD_RESET;
        end else if (take_header) begin
            next_control <= control;
            next_timing_loop <= timing_loop;
            next_freq_loop <= freq_loop;
            next_threshold <= threshold;
        end else if (take_write) begin
            case (cfg_word[23:20])
                4'd0:    next_control <= cfg_word[3:0];
                4'd1:    next_timing_loop <= cfg_word[7:0];
                4'd2:    next_freq_loop <= cfg_word[7:0];
                4'd3:    next_threshold <= cfg_word[11:0];
                default: ;
            endcase
        end
    end

    // registers, loaded whole from a good packet

    clock_gate u_register_gate (
        .clk         (root_clk),
        .enable      (apply),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
    );

    always @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= CONTROL_RESET;
            timing_loop <= TIMING_RESET;
            freq_loop <= FREQ_RESET;
            threshold <= THRESHOLD_RESET;
        end else begin
            control <= next_control;
            timing_loop <= next_timing_loop;
            freq_loop <= next_freq_loop;
            threshold <= next_threshold;
        end
    end

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            reacquire <= 1'b0;
            mask_change <= 1'b0;
        end else begin
            reacquire <= reacquire_set;
            mask_change <= mask_change_set;
        end
    end

    assign oneseg = control[0];
    assign guard = control[2:1];
    assign loops_enable = control[3];
    assign timing_kp = timing_loop[3:0];
    assign timing_ki = timing_loop[7:4];
    assign freq_kp = freq_loop[3:0];
    assign freq_ki = freq_loop[7:4];
    assign corr_threshold = threshold;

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
            assume (cfg_valid == (formal_run ? $past(cfg_valid_next) : 1'b0));
            assume (cfg_between == (formal_run ? $past(cfg_between_next) : 1'b1));
            assert (root_enable == (cfg_valid | (in_packet & ~cfg_between) | reacquire | mask_change));
        end
        if (rst_n & formal_run) begin
            assert (reacquire == $past(reacquire_next));
            assert (mask_change == $past(mask_change_next));
            cover (root_enable);
        end
    end
`endif

endmodule
