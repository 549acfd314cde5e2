module jd_rotator #(
    parameter COUNT = 1
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  enable,
    input  wire                  valid,
    input  wire [16*COUNT-1:0]   z_i,
    input  wire [16*COUNT-1:0]   z_q,
    input  wire [21:0]           phi,
    output reg                   out_valid,
    output wire [16*COUNT-1:0]   out_i,
    output wire [16*COUNT-1:0]   out_q
);

    // angle and table lookup
    wire [10:0] index    = phi[21:11] + {10'd0, phi[10]};
    wire [1:0]  quadrant = index[10:9];
    wire [8:0]  r        = index[8:0];
    wire        unused_phase = ^phi[9:0];

    // the table covers the first octant; past it, sine and cosine swap
    wire        second_octant = r[8] && (r[7:0] != 8'd0);
    wire [8:0]  octant_index  = second_octant ? 9'd0 - r : r;
    wire [31:0] pair;

    jd_sine_pair_table u_table (
        .index (octant_index),
        .value (pair)
    );

    wire signed [15:0] low  = second_octant ? pair[31:16] : pair[15:0];
    wire signed [15:0] high = second_octant ? pair[15:0] : pair[31:16];

    reg signed [15:0] sine;
    reg signed [15:0] cosine;

    always @(*) begin
        case (quadrant)
            2'd0: begin
                sine   = low;
                cosine = high;
            end
            2'd1: begin
                sine   = high;
                cosine = -low;
            end
            2'd2: begin
                sine   = -low;
                cosine = -high;
            end
            default: begin
                sine   = -high;
                cosine = low;
            end
        endcase
    end

    // the table stage, then the products and the limit; z is taken a cycle after valid and phi
    reg               v1, v2;
    reg signed [15:0] c1, s1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v1        <= 1'b0;
            v2        <= 1'b0;
            out_valid <= 1'b0;
        end else if (enable) begin
            v1        <= valid;
            v2        <= v1;
            out_valid <= v2;
        end
    end

    always @(posedge clk) begin
        if (enable) begin
            c1 <= cosine;
            s1 <= sine;
        end
    end

    function automatic [15:0] limit16;
        input signed [18:0] v;
        begin
            if (v > 19'sd32767)
                limit16 = 16'h7fff;
            else if (v < -19'sd32768)
                limit16 = 16'h8000;
            else
                limit16 = v[15:0];
        end
    endfunction

    genvar k;
    generate
        for (k = 0; k < COUNT; k = k + 1) begin : g_value
            wire signed [15:0] i1 = z_i[16*k +: 16];
            wire signed [15:0] q1 = z_q[16*k +: 16];

            // I c - Q s and I s + Q c, rounded by 2^15; only the bits above the rounding are kept
            wire signed [33:0] re_sum = i1 * c1 - q1 * s1 + 34'sd16384;
            wire signed [33:0] im_sum = i1 * s1 + q1 * c1 + 34'sd16384;
            wire               unused_sum = ^{re_sum[14:0], im_sum[14:0]};

            reg signed [18:0] re2, im2;
            reg [15:0]        i3, q3;

            always @(posedge clk) begin
                if (enable) begin
                    re2 <= re_sum[33:15];
                    im2 <= im_sum[33:15];
                    i3  <= limit16(re2);
                    q3  <= limit16(im2);
                end
            end

            assign out_i[16*k +: 16] = i3;
            assign out_q[16*k +: 16] = q3;
        end
    endgenerate

endmodule
