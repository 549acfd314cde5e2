module jd_pivot (
    input  wire               clk,
    input  wire               rst_n,

    input  wire               start,
    input  wire signed [39:0] pivot,

    output reg                done,
    output reg         [14:0] scale,
    output reg  signed [5:0]  shift,
    output reg                singular
);

    // leading one of a positive pivot
    reg [5:0] lead;
    integer bit_index;
    always @(*) begin
        lead = 6'd0;
        for (bit_index = 0; bit_index < 39; bit_index = bit_index + 1)
            if (pivot[bit_index])
                lead = bit_index[5:0];
    end

    // even shift that puts the mantissa into [2^14, 2^16)
    wire        positive   = !pivot[39] && (pivot != 40'sd0);
    wire [5:0]  lead_even  = {lead[5:1], 1'b0};
    wire [5:0]  right      = lead_even - 6'd14;
    wire [5:0]  left       = 6'd14 - lead_even;
    wire        shift_left = (lead_even < 6'd14);
    wire [38:0] magnitude  = pivot[38:0];
    wire [38:0] shifted    = shift_left ? (magnitude << left[3:0]) : (magnitude >> right[4:0]);

    // normalisation
    reg        n_valid, n_singular;
    reg [15:0] mantissa;
    reg [5:0]  n_shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            n_valid    <= 1'b0;
            n_singular <= 1'b0;
        end else begin
            n_valid    <= start;
            n_singular <= !positive;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            mantissa <= shifted[15:0];
            n_shift  <= shift_left ? (6'd0 - left) : right;
        end
    end

    // seed
    wire [14:0] seed_value;

    jd_seed_table u_seed (
        .index (mantissa[15:8] - 8'd64),
        .value (seed_value)
    );

    reg        s_valid, s_singular;
    reg [14:0] seed;
    reg [15:0] s_mantissa;
    reg [5:0]  s_shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_valid    <= 1'b0;
            s_singular <= 1'b0;
        end else begin
            s_valid    <= n_valid;
            s_singular <= n_singular;
        end
    end

    always @(posedge clk) begin
        if (n_valid) begin
            seed       <= seed_value;
            s_mantissa <= mantissa;
            s_shift    <= n_shift;
        end
    end

    // Newton step: t = y0^2 >> 14, u = m t, w = max(0, 3 * 2^30 - u) >> 15, y = (y0 w + 2^15) >> 16
    wire signed [31:0] seed_square;
    wire signed [35:0] product_u;

    reg  [14:0] seed_d [0:4];
    reg  [15:0] mantissa_d [0:1];
    reg  [5:0]  shift_d [0:5];
    reg  [5:0]  valid_d;
    reg  [5:0]  singular_d;
    reg  [16:0] newton_w;

    jd_solver_mul #(.A_WIDTH(16), .B_WIDTH(16)) u_square (
        .clk     (clk),
        .a       ({1'b0, seed}),
        .b       ({1'b0, seed}),
        .product (seed_square)
    );

    jd_solver_mul #(.A_WIDTH(17), .B_WIDTH(19)) u_mantissa (
        .clk     (clk),
        .a       ({1'b0, mantissa_d[1]}),
        .b       ({1'b0, seed_square[31:14]}),
        .product (product_u)
    );

    integer stage;
    always @(posedge clk) begin
        seed_d[0]     <= seed;
        mantissa_d[0] <= s_mantissa;
        shift_d[0]    <= s_shift;
        for (stage = 1; stage < 5; stage = stage + 1)
            seed_d[stage] <= seed_d[stage-1];
        mantissa_d[1] <= mantissa_d[0];
        for (stage = 1; stage < 6; stage = stage + 1)
            shift_d[stage] <= shift_d[stage-1];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_d    <= 6'd0;
            singular_d <= 6'd0;
        end else begin
            valid_d    <= {valid_d[4:0], s_valid};
            singular_d <= {singular_d[4:0], s_singular};
        end
    end

    // u is below 2^32, so 3 * 2^30 - u fits 36 bits
    wire signed [35:0] remainder = 36'sd3221225472 - product_u;

    always @(posedge clk) begin
        if (remainder[35])
            newton_w <= 17'd0;
        else
            newton_w <= remainder[31:15];
    end

    // y0 w in two halves of w, the rounding folded into the second stage
    reg [23:0] step_low;
    reg [23:0] step_high;

    always @(posedge clk) begin
        step_low  <= seed_d[4] * newton_w[7:0];
        step_high <= seed_d[4] * newton_w[16:8];
    end

    wire [32:0] rounded = {1'b0, step_high, 8'd0} + {9'd0, step_low} + 33'd32768;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done     <= 1'b0;
            singular <= 1'b0;
            scale    <= 15'd0;
            shift    <= 6'sd0;
        end else begin
            done <= valid_d[5];
            if (valid_d[5]) begin
                singular <= singular_d[5];
                if (singular_d[5]) begin
                    scale <= 15'd0;
                    shift <= 6'sd0;
                end else begin
                    scale <= (rounded[32:16] > 17'd32767) ? 15'd32767 : rounded[30:16];
                    shift <= shift_d[5];
                end
            end
        end
    end

    // the reciprocal square root is ready at most ten cycles after the pivot's last update,
    // which is registered one cycle before start
    assert property (@(posedge clk) disable iff (!rst_n) $past(start, 9) |-> done);

endmodule
