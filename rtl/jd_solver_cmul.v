module jd_solver_cmul (
    input  wire               clk,

    input  wire        [31:0] a,
    input  wire        [31:0] b,
    input  wire               conj_b,

    output reg  signed [32:0] product_re,
    output reg  signed [32:0] product_im
);

    // a b or a conj(b), three cycles
    // The operands are registered first, since they come from wide selects. Each product is
    // formed as a high and a low part of b, and the last stage adds the four parts of each output
    // at once.
    reg signed [15:0] a_re, a_im, b_re, b_im;
    reg        [1:0]  conj_d;

    always @(posedge clk) begin
        a_re   <= a[15:0];
        a_im   <= a[31:16];
        b_re   <= b[15:0];
        b_im   <= b[31:16];
        conj_d <= {conj_d[0], conj_b};
    end

    reg signed [24:0] rr_low, ii_low, ri_low, ir_low;
    reg signed [23:0] rr_high, ii_high, ri_high, ir_high;

    always @(posedge clk) begin
        rr_low  <= a_re * $signed({1'b0, b_re[7:0]});
        rr_high <= a_re * $signed(b_re[15:8]);
        ii_low  <= a_im * $signed({1'b0, b_im[7:0]});
        ii_high <= a_im * $signed(b_im[15:8]);
        ri_low  <= a_re * $signed({1'b0, b_im[7:0]});
        ri_high <= a_re * $signed(b_im[15:8]);
        ir_low  <= a_im * $signed({1'b0, b_re[7:0]});
        ir_high <= a_im * $signed(b_re[15:8]);
    end

    wire signed [32:0] rr = $signed({rr_high[23], rr_high, 8'd0}) + $signed({{8{rr_low[24]}}, rr_low});
    wire signed [32:0] ii = $signed({ii_high[23], ii_high, 8'd0}) + $signed({{8{ii_low[24]}}, ii_low});
    wire signed [32:0] ri = $signed({ri_high[23], ri_high, 8'd0}) + $signed({{8{ri_low[24]}}, ri_low});
    wire signed [32:0] ir = $signed({ir_high[23], ir_high, 8'd0}) + $signed({{8{ir_low[24]}}, ir_low});

    always @(posedge clk) begin
        if (conj_d[1]) begin
            product_re <= rr + ii;
            product_im <= ir - ri;
        end else begin
            product_re <= rr - ii;
            product_im <= ri + ir;
        end
    end

endmodule
