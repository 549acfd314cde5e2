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

    // angle and quarter-wave lookup
    wire [10:0] index    = phi[21:11] + {10'd0, phi[10]};
    wire [1:0]  quadrant = index[10:9];
    wire [8:0]  r        = index[8:0];
    wire [9:0]  r_up     = 10'd512 - {1'b0, r};
    wire        unused_phase = ^phi[9:0];

    wire [15:0] low;
    wire [15:0] high;

    jd_sine_table u_low (
        .index ({1'b0, r}),
        .value (low)
    );

    jd_sine_table u_high (
        .index (r_up),
        .value (high)
    );

    wire signed [15:0] low_s  = low;
    wire signed [15:0] high_s = high;

    reg signed [15:0] sine;
    reg signed [15:0] cosine;

    always @(*) begin
        case (quadrant)
            2'd0:    begin sine = low_s;   cosine = high_s;  end
            2'd1:    begin sine = high_s;  cosine = -low_s;  end
            2'd2:    begin sine = -low_s;  cosine = -high_s; end
            default: begin sine = -high_s; cosine = low_s;   end
        endcase
    end

    // three products a value: c (I + Q), I (s - c) and Q (s + c)
    reg               v1;
    reg signed [16:0] c1, d1, e1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            v1 <= 1'b0;
        else if (enable)
            v1 <= valid;
    end

    always @(posedge clk) begin
        if (enable) begin
            c1 <= {cosine[15], cosine};
            d1 <= {sine[15], sine} - {cosine[15], cosine};
            e1 <= {sine[15], sine} + {cosine[15], cosine};
        end
    end

    // each table operand is split on its byte boundary for the two multiplier stages
    wire signed [8:0] c_high = c1[16:8];
    wire signed [8:0] d_high = d1[16:8];
    wire signed [8:0] e_high = e1[16:8];
    wire signed [8:0] c_low  = {1'b0, c1[7:0]};
    wire signed [8:0] d_low  = {1'b0, d1[7:0]};
    wire signed [8:0] e_low  = {1'b0, e1[7:0]};

    reg v2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v2        <= 1'b0;
            out_valid <= 1'b0;
        end else if (enable) begin
            v2        <= v1;
            out_valid <= v2;
        end
    end

    function [15:0] limit16;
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
            reg signed [15:0] i1, q1;
            reg signed [16:0] sum1;

            always @(posedge clk) begin
                if (enable) begin
                    i1   <= z_i[16*k +: 16];
                    q1   <= z_q[16*k +: 16];
                    sum1 <= {z_i[16*k+15], z_i[16*k +: 16]} + {z_q[16*k+15], z_q[16*k +: 16]};
                end
            end

            reg signed [25:0] k1_high, k1_low, k2_high, k2_low, k3_high, k3_low;

            always @(posedge clk) begin
                if (enable) begin
                    k1_high <= sum1 * c_high;
                    k1_low  <= sum1 * c_low;
                    k2_high <= i1 * d_high;
                    k2_low  <= i1 * d_low;
                    k3_high <= q1 * e_high;
                    k3_low  <= q1 * e_low;
                end
            end

            // I' = k1 - k3, Q' = k1 + k2, rounded by 2^15 and saturated
            wire signed [34:0] re_sum = ({{9{k1_high[25]}}, k1_high} <<< 8)
                                      - ({{9{k3_high[25]}}, k3_high} <<< 8)
                                      + {{9{k1_low[25]}}, k1_low} - {{9{k3_low[25]}}, k3_low}
                                      + 35'sd16384;
            wire signed [34:0] im_sum = ({{9{k1_high[25]}}, k1_high} <<< 8)
                                      + ({{9{k2_high[25]}}, k2_high} <<< 8)
                                      + {{9{k1_low[25]}}, k1_low} + {{9{k2_low[25]}}, k2_low}
                                      + 35'sd16384;

            reg [15:0] i3, q3;
            wire       unused_sum = ^{re_sum[34], re_sum[14:0], im_sum[34], im_sum[14:0]};

            always @(posedge clk) begin
                if (enable) begin
                    i3 <= limit16(re_sum[33:15]);
                    q3 <= limit16(im_sum[33:15]);
                end
            end

            assign out_i[16*k +: 16] = i3;
            assign out_q[16*k +: 16] = q3;
        end
    endgenerate

endmodule
