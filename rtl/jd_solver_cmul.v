module jd_solver_cmul (
    input  wire               clk,

    input  wire        [31:0] a,
    input  wire        [31:0] b,

    output reg  signed [32:0] product_re,
    output reg  signed [32:0] product_im
);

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
    wire signed [24:0] rr_low  = a_re * $signed({1'b0, b_re[7:0]});
    wire signed [23:0] rr_high = a_re * $signed(b_re[15:8]);
    wire signed [24:0] ii_low  = a_im * $signed({1'b0, b_im[7:0]});
    wire signed [23:0] ii_high = a_im * $signed(b_im[15:8]);
    wire signed [24:0] ri_low  = a_re * $signed({1'b0, b_im[7:0]});
    wire signed [23:0] ri_high = a_re * $signed(b_im[15:8]);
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

endmodule
