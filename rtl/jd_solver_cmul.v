module jd_solver_cmul #(
    parameter HALF_RATE = 0
) (
    input  wire               clk,
    input  wire               scan_en,

    // at half rate an operation holds the multipliers for two cycles, and take loads its operands
    input  wire               take,
    input  wire        [31:0] a,
    input  wire        [31:0] b,

    // the pivot unit's unsigned product, on the multipliers of ar br in a cycle of share
    input  wire               share,
    input  wire        [15:0] share_a,
    input  wire        [16:0] share_b,
    output wire        [23:0] share_low,
    output wire        [24:0] share_high,

    output reg  signed [32:0] product_re,
    output reg  signed [32:0] product_im
);

    generate
        if (HALF_RATE) begin : g_half
            // a conj(b), four cycles, one operation in two
            // The multipliers of ar br and ai bi take ai br and ar bi in the second cycle, so that
            // only their a operand changes. The real part waits a cycle for the imaginary one.
            wire              operand_clk, real_clk;
            reg signed [15:0] a_re, a_im, b_re, b_im;
            reg               first, second;

            jd_clock_gate u_operand_gate (
                .clk       (clk),
                .enable    (take),
                .scan_en   (scan_en),
                .gated_clk (operand_clk)
            );

            always @(posedge operand_clk) begin
                a_re <= a[15:0];
                a_im <= a[31:16];
                b_re <= b[15:0];
                b_im <= b[31:16];
            end

            always @(posedge clk) begin
                first  <= take;
                second <= first;
            end

            wire signed [15:0] br_operand = second ? a_im : a_re;
            wire signed [15:0] bi_operand = second ? a_re : a_im;

            wire signed [16:0] first_a    = share ? {1'b0, share_a} : {br_operand[15], br_operand};
            wire signed [17:0] first_b    = share ? {1'b0, share_b} : {{2{b_re[15]}}, b_re};
            wire signed [25:0] first_low  = first_a * $signed({1'b0, first_b[7:0]});
            wire signed [26:0] first_high = first_a * $signed(first_b[17:8]);
            wire signed [24:0] br_low     = first_low[24:0];
            wire signed [23:0] br_high    = first_high[23:0];

            assign share_low  = first_low[23:0];
            assign share_high = first_high[24:0];

            // conj(b) takes an imaginary part of -32768 as -32767, since conj saturates
            wire        [15:0] b_im_c  = {b_im[15:1], b_im[0] | (b_im == 16'h8000)};
            wire signed [24:0] bi_low  = bi_operand * $signed({1'b0, b_im_c[7:0]});
            wire signed [23:0] bi_high = bi_operand * $signed(b_im_c[15:8]);

            // ar br + ai bi in the first cycle, ai br - ar bi in the second
            reg signed [25:0] part_low;
            reg signed [24:0] part_high;

            always @(posedge clk) begin
                part_low  <= second ? br_low - bi_low : br_low + bi_low;
                part_high <= second ? br_high - bi_high : br_high + bi_high;
            end

            jd_clock_gate u_real_gate (
                .clk       (clk),
                .enable    (second),
                .scan_en   (scan_en),
                .gated_clk (real_clk)
            );

            always @(posedge real_clk)
                product_re <= $signed({part_high, 8'd0}) + part_low;

            always @(posedge clk)
                product_im <= $signed({part_high, 8'd0}) + part_low;
        end else begin : g_full
            // a conj(b), three cycles
            // The operands are registered first, since they come from wide selects. Each product is
            // formed as a high and a low part of b, and the parts of each output are added as they are
            // formed, so that the last stage adds two.
            reg signed [15:0] a_re, a_im, b_re, b_im;

            always @(posedge clk) begin
                a_re <= a[15:0];
                a_im <= a[31:16];
                b_re <= b[15:0];
                b_im <= b[31:16];
            end

            // re = ar br + ai bi, im = ai br - ar bi
            // The multipliers of ar br take 17 by 18 bits, so that they also hold the pivot's operands.
            wire signed [16:0] first_a    = share ? {1'b0, share_a} : {a_re[15], a_re};
            wire signed [17:0] first_b    = share ? {1'b0, share_b} : {{2{b_re[15]}}, b_re};
            wire signed [25:0] first_low  = first_a * $signed({1'b0, first_b[7:0]});
            wire signed [26:0] first_high = first_a * $signed(first_b[17:8]);
            wire signed [24:0] rr_low     = first_low[24:0];
            wire signed [23:0] rr_high    = first_high[23:0];

            assign share_low  = first_low[23:0];
            assign share_high = first_high[24:0];

            // conj(b) takes an imaginary part of -32768 as -32767, since conj saturates
            wire        [15:0] b_im_c  = {b_im[15:1], b_im[0] | (b_im == 16'h8000)};
            wire signed [24:0] ii_low  = a_im * $signed({1'b0, b_im_c[7:0]});
            wire signed [23:0] ii_high = a_im * $signed(b_im_c[15:8]);
            wire signed [24:0] ri_low  = a_re * $signed({1'b0, b_im_c[7:0]});
            wire signed [23:0] ri_high = a_re * $signed(b_im_c[15:8]);
            wire signed [24:0] ir_low  = a_im * $signed({1'b0, b_re[7:0]});
            wire signed [23:0] ir_high = a_im * $signed(b_re[15:8]);

            reg signed [25:0] re_low, im_low;
            reg signed [24:0] re_high, im_high;

            always @(posedge clk) begin
                re_low  <= rr_low + ii_low;
                im_low  <= ir_low - ri_low;
                re_high <= rr_high + ii_high;
                im_high <= ir_high - ri_high;
            end

            always @(posedge clk) begin
                product_re <= $signed({re_high, 8'd0}) + re_low;
                product_im <= $signed({im_high, 8'd0}) + im_low;
            end
        end
    endgenerate

endmodule
