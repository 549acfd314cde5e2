module jd_solver_cmul (
    input  wire               clk,

    input  wire        [31:0] a,
    input  wire        [31:0] b,
    input  wire               conj_b,

    output reg  signed [32:0] product_re,
    output reg  signed [32:0] product_im
);

    // a b or a conj(b), three cycles
    wire signed [31:0] rr, ii, ri, ir;

    jd_solver_mul #(.A_WIDTH(16), .B_WIDTH(16)) u_rr (.clk(clk), .a(a[15:0]),  .b(b[15:0]),  .product(rr));
    jd_solver_mul #(.A_WIDTH(16), .B_WIDTH(16)) u_ii (.clk(clk), .a(a[31:16]), .b(b[31:16]), .product(ii));
    jd_solver_mul #(.A_WIDTH(16), .B_WIDTH(16)) u_ri (.clk(clk), .a(a[15:0]),  .b(b[31:16]), .product(ri));
    jd_solver_mul #(.A_WIDTH(16), .B_WIDTH(16)) u_ir (.clk(clk), .a(a[31:16]), .b(b[15:0]),  .product(ir));

    reg [1:0] conj_d;

    always @(posedge clk) begin
        conj_d <= {conj_d[0], conj_b};
        if (conj_d[1]) begin
            product_re <= {rr[31], rr} + {ii[31], ii};
            product_im <= {ir[31], ir} - {ri[31], ri};
        end else begin
            product_re <= {rr[31], rr} - {ii[31], ii};
            product_im <= {ri[31], ri} + {ir[31], ir};
        end
    end

endmodule
