module jd_solver_scale (
    input  wire               clk,

    input  wire signed [39:0] value_re,
    input  wire signed [39:0] value_im,
    input  wire        [14:0] scale,
    input  wire signed [5:0]  shift,
    input  wire               solution,
    input  wire        [3:0]  gain,

    output reg         [31:0] result
);

    // shr(sat16(rnd(v, 14)) y, 8 + sh / 2) for the factor, rnd 7 + g and 15 + sh / 2 - g for z and d
    function automatic [15:0] round_saturate;
        input signed [39:0] value;
        input               solution_mode;
        input        [3:0]  gain_in;
        reg   signed [39:0] rounded;
        begin
            if (solution_mode)
                rounded = ((value >>> (5'd6 + {1'b0, gain_in})) + 40'sd1) >>> 1;
            else
                rounded = (value + 40'sd8192) >>> 14;
            if (rounded > 40'sd32767)
                round_saturate = 16'h7FFF;
            else if (rounded < -40'sd32768)
                round_saturate = 16'h8000;
            else
                round_saturate = rounded[15:0];
        end
    endfunction

    reg signed [15:0] u_re, u_im;
    reg        [14:0] scale_d;
    reg signed [5:0]  shift_d [0:2];
    reg               solution_d [0:2];
    reg        [3:0]  gain_d [0:2];

    always @(posedge clk) begin
        u_re          <= round_saturate(value_re, solution, gain);
        u_im          <= round_saturate(value_im, solution, gain);
        scale_d       <= scale;
        shift_d[0]    <= shift;
        shift_d[1]    <= shift_d[0];
        shift_d[2]    <= shift_d[1];
        solution_d[0] <= solution;
        solution_d[1] <= solution_d[0];
        solution_d[2] <= solution_d[1];
        gain_d[0]     <= solution ? gain : 4'd0;
        gain_d[1]     <= gain_d[0];
        gain_d[2]     <= gain_d[1];
    end

    wire signed [31:0] product_re, product_im;

    jd_solver_mul #(.A_WIDTH(16), .B_WIDTH(16)) u_re_mul (
        .clk (clk), .a (u_re), .b ({1'b0, scale_d}), .product (product_re));
    jd_solver_mul #(.A_WIDTH(16), .B_WIDTH(16)) u_im_mul (
        .clk (clk), .a (u_im), .b ({1'b0, scale_d}), .product (product_im));

    // the shift n runs from -7 to 27: n - 1 for a right shift, -n for a left shift
    wire signed [6:0] amount = (solution_d[2] ? 7'sd14 : 7'sd7) + {{2{shift_d[2][5]}}, shift_d[2][5:1]}
                               - $signed({3'd0, gain_d[2]});

    function automatic [15:0] shift_saturate;
        input signed [31:0] value;
        input signed [6:0]  amount_minus_one;
        reg   signed [39:0] partial;
        reg   signed [39:0] rounded;
        begin
            if (amount_minus_one >= 0) begin
                partial = $signed({{8{value[31]}}, value}) >>> amount_minus_one[4:0];
                rounded = (partial + 40'sd1) >>> 1;
            end else begin
                rounded = $signed({{8{value[31]}}, value}) <<< (~amount_minus_one[2:0]);
            end
            if (rounded > 40'sd32767)
                shift_saturate = 16'h7FFF;
            else if (rounded < -40'sd32768)
                shift_saturate = 16'h8000;
            else
                shift_saturate = rounded[15:0];
        end
    endfunction

    always @(posedge clk) begin
        result <= {shift_saturate(product_im, amount), shift_saturate(product_re, amount)};
    end

endmodule
