module jd_est_table (
    input  wire         clk,
    input  wire [15:0]  a0,
    input  wire [15:0]  a1,
    input  wire [15:0]  a2,
    input  wire [15:0]  a3,
    output reg  [101:0] entries
);

    // a0 + a1, a0 - a1, a2 + a3, a2 - a3, a0, a2; the lanes combine the two pairs
    wire signed [16:0] x0 = {a0[15], a0};
    wire signed [16:0] x1 = {a1[15], a1};
    wire signed [16:0] x2 = {a2[15], a2};
    wire signed [16:0] x3 = {a3[15], a3};

    always @(posedge clk) begin
        entries[0 +: 17]  <= x0 + x1;
        entries[17 +: 17] <= x0 - x1;
        entries[34 +: 17] <= x2 + x3;
        entries[51 +: 17] <= x2 - x3;
        entries[68 +: 17] <= x0;
        entries[85 +: 17] <= x2;
    end

endmodule
