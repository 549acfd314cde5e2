module jd_cordic_vector (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [39:0] z_re,
    input  wire [39:0] z_im,
    output wire        busy,
    output reg         done,
    output reg  [15:0] theta
);

    localparam IDLE = 2'd0;
    localparam NORM = 2'd1;
    localparam SIGN = 2'd2;
    localparam ITER = 2'd3;

    reg [1:0]         state;
    reg signed [39:0] x;
    reg signed [39:0] y;
    reg [3:0]         step;

    // round(atan(2^-i) * 2^16 / (2 pi))
    reg [15:0] angle;

    always @(*) begin
        case (step)
            4'd0:    angle = 16'd8192;
            4'd1:    angle = 16'd4836;
            4'd2:    angle = 16'd2555;
            4'd3:    angle = 16'd1297;
            4'd4:    angle = 16'd651;
            4'd5:    angle = 16'd326;
            4'd6:    angle = 16'd163;
            4'd7:    angle = 16'd81;
            4'd8:    angle = 16'd41;
            4'd9:    angle = 16'd20;
            4'd10:   angle = 16'd10;
            4'd11:   angle = 16'd5;
            4'd12:   angle = 16'd3;
            default: angle = 16'd1;
        endcase
    end

    wire x_fits = (x[39:15] == {25{x[39]}});
    wire y_fits = (y[39:15] == {25{y[39]}});

    // the iterations run on 18 bits
    wire signed [17:0] x18 = x[17:0];
    wire signed [17:0] y18 = y[17:0];
    wire signed [17:0] x_shift = x18 >>> step;
    wire signed [17:0] y_shift = y18 >>> step;
    wire               up = ~y18[17];
    wire signed [17:0] x_next = up ? x18 + y_shift : x18 - y_shift;
    wire signed [17:0] y_next = up ? y18 - x_shift : y18 + x_shift;

    assign busy = (state != IDLE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            done  <= 1'b0;
            step  <= 4'd0;
            theta <= 16'd0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        step <= 4'd0;
                        if (z_re == 40'd0 && z_im == 40'd0) begin
                            theta <= 16'd0;
                            done  <= 1'b1;
                        end else begin
                            state <= NORM;
                        end
                    end
                end
                NORM: begin
                    if (x_fits && y_fits)
                        state <= SIGN;
                end
                SIGN: begin
                    theta <= x18[17] ? 16'h8000 : 16'h0000;
                    state <= ITER;
                end
                default: begin
                    theta <= up ? theta + angle : theta - angle;
                    step  <= step + 4'd1;
                    if (step == 4'd13) begin
                        state <= IDLE;
                        done  <= 1'b1;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        case (state)
            IDLE: begin
                x <= z_re;
                y <= z_im;
            end
            NORM: begin
                if (!(x_fits && y_fits)) begin
                    x <= x >>> 1;
                    y <= y >>> 1;
                end
            end
            SIGN: begin
                if (x18[17]) begin
                    x <= {{22{1'b0}}, -x18};
                    y <= {{22{1'b0}}, -y18};
                end
            end
            default: begin
                x <= {{22{1'b0}}, x_next};
                y <= {{22{1'b0}}, y_next};
            end
        endcase
    end

endmodule
