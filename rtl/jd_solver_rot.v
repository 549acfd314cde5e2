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

    // table index
    reg        s1_valid, s1_conj;
    reg [31:0] s1_value;
    reg [10:0] s1_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            s1_valid <= 1'b0;
        else
            s1_valid <= in_valid;
    end

    always @(posedge clk) begin
        s1_conj  <= conj;
        s1_value <= value;
        s1_index <= phase[21:11] + {10'd0, phase[10]};
    end

    // quarter-wave lookup
    // One of r and 512 - r lies in 0 .. 255 and the other in 256 .. 511, so each table instance
    // sees only a quarter of its entries; 512 itself is needed for r = 0 only.
    wire [1:0]  quadrant = s1_index[10:9];
    wire [8:0]  step     = s1_index[8:0];
    wire [7:0]  mirror   = 8'd0 - step[7:0];
    wire [7:0]  index_a  = step[8] ? mirror : step[7:0];
    wire [7:0]  index_b  = step[8] ? step[7:0] : mirror;
    wire [15:0] table_a, table_b, table_end;

    jd_sine_table u_table_a (
        .index ({2'b00, index_a}),
        .value (table_a)
    );

    jd_sine_table u_table_b (
        .index ({2'b01, index_b}),
        .value (table_b)
    );

    jd_sine_table u_table_end (
        .index (10'd512),
        .value (table_end)
    );

    wire [14:0] low  = step[8] ? table_b[14:0] : table_a[14:0];
    wire [14:0] high = (step[7:0] == 8'd0) ? (step[8] ? table_b[14:0] : table_end[14:0])
                                           : (step[8] ? table_a[14:0] : table_b[14:0]);

    // The quadrant turns z by a multiple of 90 degrees before the products, which then take the
    // table values without sign: I' = x H - y L and Q' = x L + y H. A conjugate enters as -Q, with
    // a Q of -32768 taken as -32767 first, so that conj(z) = (I, sat16(-Q)) before the turn.
    wire        [15:0] conj_q   = {s1_value[31:17], s1_value[16] | (s1_conj && s1_value[31:16] == 16'h8000)};
    wire signed [16:0] value_re = {s1_value[15], s1_value[15:0]};
    wire signed [16:0] value_im = {conj_q[15], conj_q};
    wire signed [16:0] pick_x   = quadrant[0] ? value_im : value_re;
    wire signed [16:0] pick_y   = quadrant[0] ? value_re : value_im;
    wire               negate_x = quadrant[0] ? !(quadrant[1] ^ s1_conj) : quadrant[1];
    wire               negate_y = quadrant[0] ? quadrant[1] : (quadrant[1] ^ s1_conj);

    reg               s2_valid;
    reg signed [16:0] s2_x, s2_y;
    reg [14:0]        s2_low, s2_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
    end

    always @(posedge clk) begin
        s2_x    <= negate_x ? -pick_x : pick_x;
        s2_y    <= negate_y ? -pick_y : pick_y;
        s2_low  <= low;
        s2_high <= high;
    end

    // three products: k1 = H (x + y), k2 = x (L - H), k3 = y (L + H); I' = k1 - k3, Q' = k1 + k2
    // each split on the low byte of its table operand for the two stages
    wire signed [17:0] sum_xy   = s2_x + s2_y;
    wire signed [15:0] diff_lh  = {1'b0, s2_low} - {1'b0, s2_high};
    wire        [15:0] total_lh = {1'b0, s2_low} + {1'b0, s2_high};

    wire signed [26:0] k1_low  = sum_xy * $signed({1'b0, s2_high[7:0]});
    wire signed [25:0] k1_high = sum_xy * $signed({1'b0, s2_high[14:8]});
    wire signed [25:0] k2_low  = s2_x * $signed({1'b0, diff_lh[7:0]});
    wire signed [24:0] k2_high = s2_x * $signed(diff_lh[15:8]);
    wire signed [25:0] k3_low  = s2_y * $signed({1'b0, total_lh[7:0]});
    wire signed [25:0] k3_high = s2_y * $signed({1'b0, total_lh[15:8]});

    reg               s3_valid;
    reg signed [26:0] re_low, im_low;
    reg signed [25:0] re_high, im_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid;
    end

    always @(posedge clk) begin
        re_low  <= k1_low - k3_low;
        im_low  <= k1_low + k2_low;
        re_high <= k1_high - k3_high;
        im_high <= k1_high + k2_high;
    end

    // round by 2^15 and saturate
    wire signed [34:0] sum_re = ({{9{re_high[25]}}, re_high} <<< 8) + {{8{re_low[26]}}, re_low} + 35'sd16384;
    wire signed [34:0] sum_im = ({{9{im_high[25]}}, im_high} <<< 8) + {{8{im_low[26]}}, im_low} + 35'sd16384;

    function automatic [15:0] saturate;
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
            out_valid <= s3_valid;
    end

    always @(posedge clk) begin
        rotated <= {saturate(sum_im[33:15]), saturate(sum_re[33:15])};
    end

endmodule
