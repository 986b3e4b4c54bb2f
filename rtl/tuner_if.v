module tuner_if (
    input  wire       tuner_clk,
    input  wire       tuner_rst_n,
    input  wire       clk,
    input  wire       rst_n,
    input  wire       core_rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire       tuner_valid,
    output reg        tuner_ready,
    input  wire [9:0] tuner_i,
    input  wire [9:0] tuner_q,
    output wire       out_valid,
    output wire       out_valid_next,
    input  wire       out_ready,
    input  wire       out_ready_next,
    output wire [9:0] out_i,
    output wire [9:0] out_q,
    output reg        tuner_up,
    output wire       tuner_up_next
);

    wire        side_rst_n;
    wire        write_rst_n;
    reg         tuner_run;
    wire        take;
    reg         capture_valid;
    reg  [19:0] capture;
    wire        capture_clk;
    wire [4:0]  write_used;
    wire [5:0]  used_next;
    wire        read_move;
    wire        read_move_next;
    reg         root_enable;
    wire        read_clk;
    wire [19:0] read_data;

    // tuner-side resets
    reset_sync u_side_rst (
        .clk       (tuner_clk),
        .arst_n    (tuner_rst_n & rst_n),
        .test_mode (test_mode),
        .rst_n     (side_rst_n)
    );

    reset_sync u_write_rst (
        .clk       (tuner_clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n     (write_rst_n)
    );

    // tuner_up source
    // it rises one tuner cycle after the reset release, so a write still pending from before the reset
    // has reached the read side before the read side leaves its discard state
    always @(posedge tuner_clk or negedge side_rst_n) begin
        if (!side_rst_n) begin
            tuner_run <= 1'b0;
        end else begin
            tuner_run <= 1'b1;
        end
    end

    sync_2ff u_up_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (tuner_run),
        .q     (tuner_up_next)
    );

    // one register past the synchronizer, so that its output is known a cycle ahead
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tuner_up <= 1'b0;
        end else begin
            tuner_up <= tuner_up_next;
        end
    end

    // ready and capture
    assign take = tuner_valid & tuner_ready;
    assign used_next = write_used + capture_valid + take;

    always @(posedge tuner_clk or negedge side_rst_n) begin
        if (!side_rst_n) begin
            tuner_ready <= 1'b0;
        end else begin
            tuner_ready <= (used_next <= 6'd14);
        end
    end

    // the capture register is reset with the write path, because a tuner reset must not cut a word being written
    always @(posedge tuner_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= take;
        end
    end

    clock_gate u_capture_gate (
        .clk         (tuner_clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            capture <= 20'd0;
        end else begin
            capture <= {tuner_i, tuner_q};
        end
    end

    // fifo
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            root_enable <= 1'b0;
        end else begin
            root_enable <= read_move_next;
        end
    end

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    cdc_fifo u_fifo (
        .tuner_clk       (tuner_clk),
        .write_rst_n     (write_rst_n),
        .write           (capture_valid),
        .write_data      (capture),
        .write_used      (write_used),
        .clk             (clk),
        .read_clk        (read_clk),
        .read_open       (root_enable),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .enable          (tuner_up),
        .enable_next     (tuner_up_next),
        .read_valid      (out_valid),
        .read_valid_next (out_valid_next),
        .read_ready      (out_ready),
        .read_ready_next (out_ready_next),
        .read_data       (read_data),
        .read_move       (read_move),
        .read_move_next  (read_move_next)
    );

    assign out_i = read_data[19:10];
    assign out_q = read_data[9:0];

`ifdef FORMAL
    // formal_run is low in reset and in the first cycle after it, when the inputs
    // from other units still hold their reset values
    reg formal_run;

    initial formal_run = 1'b0;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            formal_run <= 1'b0;
        end else begin
            formal_run <= 1'b1;
        end
    end

    // registered enable against its combinational form, and values sent a cycle ahead
    always @(posedge clk) begin
        if (core_rst_n) begin
            assume (out_ready == (formal_run ? $past(out_ready_next) : 1'b0));
            assert (root_enable == read_move);
        end
        if (core_rst_n & formal_run) begin
            assert (out_valid == $past(out_valid_next));
            assert (tuner_up == $past(tuner_up_next));
            cover (root_enable);
        end
    end
`endif

endmodule
