module jd_solver_mul #(
    parameter A_WIDTH = 16,
    parameter B_WIDTH = 16
) (
    input  wire                               clk,
    input  wire signed [A_WIDTH-1:0]          a,
    input  wire signed [B_WIDTH-1:0]          b,
    output reg  signed [A_WIDTH+B_WIDTH-1:0]  product
);

    // two stages: b splits into an unsigned low byte and a signed high part
    localparam HIGH = B_WIDTH - 8;

    reg signed [A_WIDTH+8:0]      part_low;
    reg signed [A_WIDTH+HIGH-1:0] part_high;

    always @(posedge clk) begin
        part_low  <= a * $signed({1'b0, b[7:0]});
        part_high <= a * $signed(b[B_WIDTH-1:8]);
        product   <= $signed({part_high, 8'd0}) + $signed({{(HIGH-1){part_low[A_WIDTH+8]}}, part_low});
    end

endmodule
