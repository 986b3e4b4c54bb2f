module corr_cordic (
    input  wire        clk,
    input  wire        clock_open,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire        clear,
    input  wire [13:0] x_in,
    input  wire [13:0] y_in,
    output wire        active,
    output wire        active_next,
    output reg         done,
    output wire [15:0] angle
);

    reg         busy;
    reg  [3:0]  iteration;
    reg  [14:0] x;
    reg  [14:0] y;
    reg  [15:0] z;
    reg  [15:0] step_angle;
    wire [14:0] x_shifted;
    wire [14:0] y_shifted;
    wire        x_negative;
    wire        gate_enable;
    wire        cordic_clk;
    wire        busy_load;
    wire        done_load;

    assign active = busy | done;
    assign angle = z;

    assign gate_enable = start | busy | done;

    // busy and done after this edge, for the correlator's registered root enable
    assign busy_load = ~clear & (start | (busy & (iteration != 4'd14)));
    assign done_load = ~clear & ~start & busy & ((iteration == 4'd14) | done);
    assign active_next = (clock_open & gate_enable) ? (busy_load | done_load) : active;

    clock_gate u_cordic_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (cordic_clk)
    );

    assign x_negative = x_in[13];
    assign x_shifted = $signed(x) >>> iteration;
    assign y_shifted = $signed(y) >>> iteration;

    // atan(2^-i) in units of 2 pi / 2^16
    always @(*) begin
        case (iteration)
            4'd0:    step_angle = 16'd8192;
            4'd1:    step_angle = 16'd4836;
            4'd2:    step_angle = 16'd2555;
            4'd3:    step_angle = 16'd1297;
            4'd4:    step_angle = 16'd651;
            4'd5:    step_angle = 16'd326;
            4'd6:    step_angle = 16'd163;
            4'd7:    step_angle = 16'd81;
            4'd8:    step_angle = 16'd41;
            4'd9:    step_angle = 16'd20;
            4'd10:   step_angle = 16'd10;
            4'd11:   step_angle = 16'd5;
            4'd12:   step_angle = 16'd3;
            4'd13:   step_angle = 16'd1;
            4'd14:   step_angle = 16'd1;
            default: step_angle = 16'd0;
        endcase
    end

    always @(posedge cordic_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            busy <= busy_load;
            done <= done_load;
        end
    end

    // the final iteration (i = 15) is left out because its angle step is zero and x, y are not used
    always @(posedge cordic_clk or negedge rst_n) begin
        if (!rst_n) begin
            iteration <= 4'd0;
            x <= 15'd0;
            y <= 15'd0;
            z <= 16'd0;
        end else if (start & ~clear) begin
            iteration <= 4'd0;
            if (x_negative) begin
                x <= -{x_in[13], x_in};
                y <= -{y_in[13], y_in};
                z <= 16'h8000;
            end else begin
                x <= {x_in[13], x_in};
                y <= {y_in[13], y_in};
                z <= 16'd0;
            end
        end else if (busy & ~clear) begin
            iteration <= iteration + 4'd1;
            if (!y[14]) begin
                x <= x + y_shifted;
                y <= y - x_shifted;
                z <= z + step_angle;
            end else begin
                x <= x - y_shifted;
                y <= y + x_shifted;
                z <= z - step_angle;
            end
        end
    end

endmodule
