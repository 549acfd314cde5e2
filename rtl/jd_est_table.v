module jd_est_table (
    input  wire        clk,
    input  wire [15:0] a0,
    input  wire [15:0] a1,
    input  wire [15:0] a2,
    input  wire [15:0] a3,
    output reg  [269:0] entries
);

    // entry e (0 to 7): a0 + (-1)^e[0] a1 + (-1)^e[1] a2 + (-1)^e[2] a3
    // 8 + e (0 to 3): a0 + (-1)^e[0] a1 + (-1)^e[1] a2
    // 12 + e (0, 1):  a0 + (-1)^e[0] a1
    // 14:             a0
    wire signed [16:0] x0 = {a0[15], a0};
    wire signed [16:0] x1 = {a1[15], a1};
    wire signed [16:0] x2 = {a2[15], a2};
    wire signed [16:0] x3 = {a3[15], a3};

    wire signed [16:0] plus01  = x0 + x1;
    wire signed [16:0] minus01 = x0 - x1;
    wire signed [16:0] plus23  = x2 + x3;
    wire signed [16:0] minus23 = x2 - x3;

    wire signed [17:0] p01 = {plus01[16], plus01};
    wire signed [17:0] m01 = {minus01[16], minus01};
    wire signed [17:0] p23 = {plus23[16], plus23};
    wire signed [17:0] m23 = {minus23[16], minus23};
    wire signed [17:0] w2  = {x2[16], x2};

    always @(posedge clk) begin
        entries[0*18 +: 18]  <= p01 + p23;
        entries[1*18 +: 18]  <= m01 + p23;
        entries[2*18 +: 18]  <= p01 - m23;
        entries[3*18 +: 18]  <= m01 - m23;
        entries[4*18 +: 18]  <= p01 + m23;
        entries[5*18 +: 18]  <= m01 + m23;
        entries[6*18 +: 18]  <= p01 - p23;
        entries[7*18 +: 18]  <= m01 - p23;
        entries[8*18 +: 18]  <= p01 + w2;
        entries[9*18 +: 18]  <= m01 + w2;
        entries[10*18 +: 18] <= p01 - w2;
        entries[11*18 +: 18] <= m01 - w2;
        entries[12*18 +: 18] <= p01;
        entries[13*18 +: 18] <= m01;
        entries[14*18 +: 18] <= {x0[16], x0};
    end

endmodule
