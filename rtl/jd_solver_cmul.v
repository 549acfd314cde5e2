module jd_solver_cmul (
    input  wire               clk,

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
