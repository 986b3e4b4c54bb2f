module cdc_fifo (
    input  wire        tuner_clk,
    input  wire        write_rst_n,
    input  wire        write,
    input  wire [19:0] write_data,
    output wire [4:0]  write_used,

    input  wire        clk,
    input  wire        read_clk,
    input  wire        read_open,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        enable_next,
    output wire        read_valid,
    output wire        read_valid_next,
    input  wire        read_ready,
    input  wire        read_ready_next,
    output wire [19:0] read_data,
    output wire        read_move,
    output wire        read_move_next
);

    reg  [4:0]  write_gray;
    wire [4:0]  write_bin;
    wire [4:0]  write_bin_next;
    wire [4:0]  read_gray_sync;
    wire [4:0]  read_bin_sync;

    reg  [4:0]  read_gray;
    reg  [4:0]  read_bin;
    wire [4:0]  write_bin_sync;
    wire [4:0]  read_bin_next;
    wire [4:0]  write_gray_sync;
    reg  [4:0]  write_gray_seen;
    wire [4:0]  write_gray_seen_next;
    wire [4:0]  read_gray_load;
    wire [4:0]  read_gray_next;
    wire        read_differs_next;
    wire        read_take;
    reg         sync_phase;
    wire        sync_clk;

    wire [319:0] storage;

    // write pointer
    // the pointer is kept in gray code only, to avoid a torn binary copy when a write meets a reset edge
    assign write_bin = {write_gray[4],
                        write_gray[4] ^ write_gray[3],
                        ^write_gray[4:2],
                        ^write_gray[4:1],
                        ^write_gray[4:0]};
    assign write_bin_next = write_bin + 5'd1;

    always @(posedge tuner_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_gray <= 5'd0;
        end else if (write) begin
            write_gray <= write_bin_next ^ (write_bin_next >> 1);
        end
    end

    sync_2ff #(
        .WIDTH (5)
    ) u_read_sync (
        .clk   (tuner_clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    assign read_bin_sync = {read_gray_sync[4],
                            read_gray_sync[4] ^ read_gray_sync[3],
                            ^read_gray_sync[4:2],
                            ^read_gray_sync[4:1],
                            ^read_gray_sync[4:0]};
    assign write_used = write_bin - read_bin_sync;

    // storage, one gate per word
    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : word
            wire        word_clk;
            reg  [19:0] word_data;

            clock_gate u_word_gate (
                .clk         (tuner_clk),
                .enable      (write & (write_bin[3:0] == entry)),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk or negedge write_rst_n) begin
                if (!write_rst_n) begin
                    word_data <= 20'd0;
                end else begin
                    word_data <= write_data;
                end
            end

            assign storage[entry*20 +: 20] = word_data;
        end
    endgenerate

    // read side
    // the write-pointer synchronizer is clocked every other cycle to save clock power. the pointer moves
    // at most once per tuner cycle, and each stage gets two clk periods to settle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_phase <= 1'b0;
        end else begin
            sync_phase <= ~sync_phase;
        end
    end

    clock_gate u_sync_gate (
        .clk         (clk),
        .enable      (sync_phase),
        .test_enable (scan_en),
        .gated_clk   (sync_clk)
    );

    sync_2ff #(
        .WIDTH (5)
    ) u_write_sync (
        .clk   (sync_clk),
        .rst_n (rst_n),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    // The synchronized pointer is registered once more on the same gated clock,
    // so that the read gate's registered enable can see the next pointer value
    // without using the first synchronizer stage in logic.
    always @(posedge sync_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_gray_seen <= 5'd0;
        end else begin
            write_gray_seen <= write_gray_sync;
        end
    end

    assign write_bin_sync = {write_gray_seen[4],
                             write_gray_seen[4] ^ write_gray_seen[3],
                             ^write_gray_seen[4:2],
                             ^write_gray_seen[4:1],
                             ^write_gray_seen[4:0]};
    assign read_bin_next = read_bin + 5'd1;

    assign read_valid = enable & (read_gray != write_gray_seen);
    assign read_take = read_valid & read_ready;

    // while the tuner side is down the read pointer follows the write pointer, which drops every stored word
    assign read_move = read_take | (~enable & (read_gray != write_gray_seen));

    // pointers after this edge, for the registered read enable
    assign read_gray_load = ~enable ? write_gray_seen : (read_take ? read_bin_next ^ (read_bin_next >> 1) : read_gray);
    assign read_gray_next = read_open ? read_gray_load : read_gray;
    assign write_gray_seen_next = sync_phase ? write_gray_sync : write_gray_seen;
    assign read_differs_next = (read_gray_next != write_gray_seen_next);
    assign read_valid_next = enable_next & read_differs_next;
    assign read_move_next = read_differs_next & (~enable_next | read_ready_next);

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_gray <= 5'd0;
            read_bin <= 5'd0;
        end else if (!enable) begin
            read_gray <= write_gray_seen;
            read_bin <= write_bin_sync;
        end else if (read_take) begin
            read_gray <= read_bin_next ^ (read_bin_next >> 1);
            read_bin <= read_bin_next;
        end
    end

    // the word select comes from the read pointer, which moves only after the synchronized write pointer shows the word
    assign read_data = storage[read_bin[3:0]*20 +: 20];

endmodule
