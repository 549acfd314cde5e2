module jd_lane (
    input  wire        clk,
    input  wire        rst_n,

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

    // operand registers
    reg               s0_valid, s0_first, s0_last, s0_conj_row, s0_conj_column;
    reg signed [15:0] a_re, a_im, b_re, b_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_valid       <= 1'b0;
            s0_first       <= 1'b0;
            s0_last        <= 1'b0;
            s0_conj_row    <= 1'b0;
            s0_conj_column <= 1'b0;
        end else begin
            s0_valid       <= in_valid;
            s0_first       <= in_first;
            s0_last        <= in_last;
            s0_conj_row    <= conj_row;
            s0_conj_column <= conj_column;
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            a_re <= row_operand[15:0];
            a_im <= row_operand[31:16];
            b_re <= column_operand[15:0];
            b_im <= column_operand[31:16];
        end
    end

    // multiplier stage 1: each 16 x 16 product as two 16 x 8 halves
    reg               s1_valid, s1_first, s1_last, s1_conj_row, s1_conj_column;
    reg signed [24:0] rr_low, ii_low, ri_low, ir_low;
    reg signed [23:0] rr_high, ii_high, ri_high, ir_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid       <= 1'b0;
            s1_first       <= 1'b0;
            s1_last        <= 1'b0;
            s1_conj_row    <= 1'b0;
            s1_conj_column <= 1'b0;
        end else begin
            s1_valid       <= s0_valid;
            s1_first       <= s0_first;
            s1_last        <= s0_last;
            s1_conj_row    <= s0_conj_row;
            s1_conj_column <= s0_conj_column;
        end
    end

    always @(posedge clk) begin
        if (s0_valid) begin
            rr_low  <= a_re * $signed({1'b0, b_re[7:0]});
            ii_low  <= a_im * $signed({1'b0, b_im[7:0]});
            ri_low  <= a_re * $signed({1'b0, b_im[7:0]});
            ir_low  <= a_im * $signed({1'b0, b_re[7:0]});
            rr_high <= a_re * $signed(b_re[15:8]);
            ii_high <= a_im * $signed(b_im[15:8]);
            ri_high <= a_re * $signed(b_im[15:8]);
            ir_high <= a_im * $signed(b_re[15:8]);
        end
    end

    // multiplier stage 2
    reg               s2_valid, s2_first, s2_last, s2_conj_row, s2_conj_column;
    reg signed [31:0] rr, ii, ri, ir;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid       <= 1'b0;
            s2_first       <= 1'b0;
            s2_last        <= 1'b0;
            s2_conj_row    <= 1'b0;
            s2_conj_column <= 1'b0;
        end else begin
            s2_valid       <= s1_valid;
            s2_first       <= s1_first;
            s2_last        <= s1_last;
            s2_conj_row    <= s1_conj_row;
            s2_conj_column <= s1_conj_column;
        end
    end

    always @(posedge clk) begin
        if (s1_valid) begin
            rr <= {rr_high, 8'd0} + {{7{rr_low[24]}}, rr_low};
            ii <= {ii_high, 8'd0} + {{7{ii_low[24]}}, ii_low};
            ri <= {ri_high, 8'd0} + {{7{ri_low[24]}}, ri_low};
            ir <= {ir_high, 8'd0} + {{7{ir_low[24]}}, ir_low};
        end
    end

    // complex sum: conj_row gives conj(a) b, conj_column gives a conj(b)
    reg               s3_valid, s3_first, s3_last;
    reg signed [32:0] sum_re, sum_im;

    wire signed [32:0] rr_x = {rr[31], rr};
    wire signed [32:0] ii_x = {ii[31], ii};
    wire signed [32:0] ri_x = {ri[31], ri};
    wire signed [32:0] ir_x = {ir[31], ir};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s3_first <= 1'b0;
            s3_last  <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            s3_first <= s2_first;
            s3_last  <= s2_last;
        end
    end

    always @(posedge clk) begin
        if (s2_valid) begin
            if (s2_conj_row || s2_conj_column)
                sum_re <= rr_x + ii_x;
            else
                sum_re <= rr_x - ii_x;
            if (s2_conj_row)
                sum_im <= ri_x - ir_x;
            else if (s2_conj_column)
                sum_im <= ir_x - ri_x;
            else
                sum_im <= ri_x + ir_x;
        end
    end

    // accumulator and drain
    reg  signed [39:0] acc_re, acc_im;
    wire signed [39:0] next_re = (s3_first ? 40'sd0 : acc_re) + {{7{sum_re[32]}}, sum_re};
    wire signed [39:0] next_im = (s3_first ? 40'sd0 : acc_im) + {{7{sum_im[32]}}, sum_im};

    always @(posedge clk) begin
        if (s3_valid) begin
            acc_re <= next_re;
            acc_im <= next_im;
        end
        if (s3_valid && s3_last) begin
            drain_re <= next_re;
            drain_im <= next_im;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drain_valid <= 1'b0;
        else
            drain_valid <= s3_valid && s3_last;
    end

endmodule
