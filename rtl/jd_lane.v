module jd_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        in_valid,
    input  wire        in_first,
    input  wire        in_last,
    input  wire        conj_row,
    input  wire        conj_column,
    input  wire [31:0] row_operand,
    input  wire [31:0] column_operand,

    output reg         drain_valid,
    output reg  [39:0] drain_re,
    output reg  [39:0] drain_im
);

    // control pipeline
    reg [3:0] clear_pipe, dump_pipe;
    reg [2:0] valid_pipe, conj_a_pipe;
    reg       conj_b_0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pipe  <= 4'd0;
            dump_pipe   <= 4'd0;
            valid_pipe  <= 3'd0;
            conj_a_pipe <= 3'd0;
            conj_b_0    <= 1'b0;
            drain_valid <= 1'b0;
        end else begin
            clear_pipe  <= {clear_pipe[2:0], in_valid & in_first};
            dump_pipe   <= {dump_pipe[2:0], in_valid & in_last};
            valid_pipe  <= {valid_pipe[1:0], in_valid};
            conj_a_pipe <= {conj_a_pipe[1:0], conj_row};
            conj_b_0    <= conj_column & ~conj_row;
            drain_valid <= dump_pipe[3];
        end
    end

    // operands
    reg [15:0] a_re_0, a_im_0, b_re_0, b_im_0;

    always @(posedge clk) begin
        a_re_0 <= row_operand[15:0];
        a_im_0 <= row_operand[31:16];
        b_re_0 <= column_operand[15:0];
        b_im_0 <= column_operand[31:16];
    end

    // three products for one complex product. With a' = conj(a) under conj_row and
    // b' = conj(b) under conj_column alone (a_im' = -a_im, b_im' = -b_im):
    //   k1 = b_re (a_re + a_im'), k2 = a_re (b_re - b_im'), k3 = a_im (b_re + b_im')
    //   re = k1 - k3 (k1 + k3 under conj_row), im = k1 - k2
    // the signs stay in the final sums, so that every factor fits 17 bits
    // a conjugated operand takes an imaginary part of -32768 as -32767, since conj saturates
    wire        conj_a = conj_a_pipe[0];
    wire [15:0] a_im_c = {a_im_0[15:1], a_im_0[0] | (conj_a && a_im_0 == 16'h8000)};
    wire [15:0] b_im_c = {b_im_0[15:1], b_im_0[0] | (conj_b_0 && b_im_0 == 16'h8000)};
    wire [15:0] a_im_x = a_im_c ^ {16{conj_a}};
    wire [15:0] b_im_x = b_im_c ^ {16{conj_b_0}};

    reg  [15:0] a_re_1, a_im_1, b_re_1;
    reg  [16:0] sum_a_1, sum_b_1, diff_b_1;

    always @(posedge clk) begin
        a_re_1   <= a_re_0;
        a_im_1   <= a_im_c;
        b_re_1   <= b_re_0;
        sum_a_1  <= $signed(a_re_0) + $signed(a_im_x) + $signed({16'd0, conj_a});
        sum_b_1  <= $signed(b_re_0) + $signed(b_im_x) + $signed({16'd0, conj_b_0});
        diff_b_1 <= $signed(b_re_0) + $signed(~b_im_x) + $signed({16'd0, ~conj_b_0});
    end

    // products, as a high and a low partial product that the complex sum adds up
    reg  [24:0] k1_high_2, k1_low_2, k2_high_2, k2_low_2, k3_high_2, k3_low_2;

    always @(posedge clk) begin
        k1_high_2 <= $signed(b_re_1) * $signed(sum_a_1[16:8]);
        k1_low_2  <= $signed(b_re_1) * $signed({1'b0, sum_a_1[7:0]});
        k2_high_2 <= $signed(a_re_1) * $signed(diff_b_1[16:8]);
        k2_low_2  <= $signed(a_re_1) * $signed({1'b0, diff_b_1[7:0]});
        k3_high_2 <= $signed(a_im_1) * $signed(sum_b_1[16:8]);
        k3_low_2  <= $signed(a_im_1) * $signed({1'b0, sum_b_1[7:0]});
    end

    wire [32:0] k1_2 = {k1_high_2, 8'd0} + {{8{k1_low_2[24]}}, k1_low_2};
    wire [32:0] k2_2 = {k2_high_2, 8'd0} + {{8{k2_low_2[24]}}, k2_low_2};
    wire [32:0] k3_2 = {k3_high_2, 8'd0} + {{8{k3_low_2[24]}}, k3_low_2};

    // complex sum; an idle cycle adds zero, so the accumulator needs no hold
    reg  [32:0] sum_re, sum_im;

    always @(posedge clk) begin
        sum_re <= valid_pipe[2] ? (conj_a_pipe[2] ? k1_2 + k3_2 : k1_2 - k3_2) : 33'd0;
        sum_im <= valid_pipe[2] ? k1_2 - k2_2 : 33'd0;
    end

    // accumulator and drain
    reg  [39:0] acc_re, acc_im;
    wire [39:0] next_re = (clear_pipe[3] ? 40'd0 : acc_re) + {{7{sum_re[32]}}, sum_re};
    wire [39:0] next_im = (clear_pipe[3] ? 40'd0 : acc_im) + {{7{sum_im[32]}}, sum_im};

    always @(posedge clk) begin
        acc_re <= next_re;
        acc_im <= next_im;
    end

    wire drain_clk;

    jd_clock_gate u_drain_gate (
        .clk       (clk),
        .enable    (dump_pipe[3]),
        .scan_en   (scan_en),
        .gated_clk (drain_clk)
    );

    always @(posedge drain_clk) begin
        drain_re <= next_re;
        drain_im <= next_im;
    end

endmodule
