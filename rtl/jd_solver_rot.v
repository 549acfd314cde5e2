module jd_solver_rot (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire        conj,
    input  wire [31:0] value,
    input  wire [21:0] phase,

    output reg         out_valid,
    output reg  [31:0] rotated
);

    // table index and quadrant
    wire [21:0] biased   = phase + 22'd1024;
    wire [10:0] index    = biased[21:11];
    wire [1:0]  quadrant = index[10:9];
    wire [8:0]  step     = index[8:0];

    wire [15:0] sine_low, sine_high;

    jd_sine_table u_low (
        .index ({1'b0, step}),
        .value (sine_low)
    );

    jd_sine_table u_high (
        .index (10'd512 - {1'b0, step}),
        .value (sine_high)
    );

    reg signed [16:0] sine, cosine;
    reg signed [15:0] re, im;
    reg               t_valid, t_conj;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t_valid <= 1'b0;
            t_conj  <= 1'b0;
        end else begin
            t_valid <= in_valid;
            t_conj  <= conj;
        end
    end

    always @(posedge clk) begin
        re <= value[15:0];
        im <= value[31:16];
        case (quadrant)
            2'd0: begin sine <=  {1'b0, sine_low};  cosine <=  {1'b0, sine_high}; end
            2'd1: begin sine <=  {1'b0, sine_high}; cosine <= -{1'b0, sine_low};  end
            2'd2: begin sine <= -{1'b0, sine_low};  cosine <= -{1'b0, sine_high}; end
            default: begin sine <= -{1'b0, sine_high}; cosine <= {1'b0, sine_low}; end
        endcase
    end

    // four products in two stages
    wire signed [32:0] re_cos, im_sin, re_sin, im_cos;

    jd_solver_mul #(.A_WIDTH(16), .B_WIDTH(17)) u_re_cos (.clk(clk), .a(re), .b(cosine), .product(re_cos));
    jd_solver_mul #(.A_WIDTH(16), .B_WIDTH(17)) u_im_sin (.clk(clk), .a(im), .b(sine),   .product(im_sin));
    jd_solver_mul #(.A_WIDTH(16), .B_WIDTH(17)) u_re_sin (.clk(clk), .a(re), .b(sine),   .product(re_sin));
    jd_solver_mul #(.A_WIDTH(16), .B_WIDTH(17)) u_im_cos (.clk(clk), .a(im), .b(cosine), .product(im_cos));

    reg [1:0] p_valid, p_conj;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_valid <= 2'd0;
            p_conj  <= 2'd0;
        end else begin
            p_valid <= {p_valid[0], t_valid};
            p_conj  <= {p_conj[0], t_conj};
        end
    end

    // conj(z) rotates as I' = I c + Q s and Q' = I s - Q c, so a Q of -32768 needs no negation
    wire signed [33:0] sum_re = p_conj[1] ? ({re_cos[32], re_cos} + {im_sin[32], im_sin})
                                          : ({re_cos[32], re_cos} - {im_sin[32], im_sin});
    wire signed [33:0] sum_im = p_conj[1] ? ({re_sin[32], re_sin} - {im_cos[32], im_cos})
                                          : ({re_sin[32], re_sin} + {im_cos[32], im_cos});

    wire signed [33:0] round_re = sum_re + 34'sd16384;
    wire signed [33:0] round_im = sum_im + 34'sd16384;
    wire signed [18:0] short_re = round_re[33:15];
    wire signed [18:0] short_im = round_im[33:15];

    function [15:0] saturate;
        input signed [18:0] x;
        begin
            if (x > 19'sd32767)
                saturate = 16'h7FFF;
            else if (x < -19'sd32768)
                saturate = 16'h8000;
            else
                saturate = x[15:0];
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= p_valid[1];
    end

    always @(posedge clk) begin
        rotated <= {saturate(short_im), saturate(short_re)};
    end

endmodule
