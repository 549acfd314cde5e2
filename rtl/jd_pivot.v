module jd_pivot (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_mode,

    input  wire               start,
    input  wire signed [37:0] pivot,

    // the three products are formed on the chain's update multiplier
    output wire               claim,
    output wire               share,
    output reg         [15:0] factor_a,
    output reg         [16:0] factor_b,
    input  wire        [23:0] share_low,
    input  wire        [24:0] share_high,

    output reg                done,
    output reg         [14:0] scale,
    output wire signed [5:0]  shift,
    output reg                singular
);

    // The pivot is read in the cycle after the start, from the chain's diagonal entry, which no
    // update writes once its pivot has issued. The chain's issue logic stays off the normaliser.
    wire signed [37:0] taken = pivot;

    // leading one of a positive pivot
    reg [5:0] lead;
    integer bit_index;
    always @(*) begin
        lead = 6'd0;
        for (bit_index = 0; bit_index < 37; bit_index = bit_index + 1)
            if (taken[bit_index])
                lead = bit_index[5:0];
    end

    // even shift that puts the mantissa into [2^14, 2^16)
    wire        positive   = !taken[37] && (taken != 38'sd0);
    wire [5:0]  lead_even  = {lead[5:1], 1'b0};
    wire [5:0]  right      = lead_even - 6'd14;
    wire [5:0]  left       = 6'd14 - lead_even;
    wire        shift_left = (lead_even < 6'd14);
    wire [36:0] magnitude  = taken[36:0];
    wire [36:0] shifted    = shift_left ? (magnitude << left[3:0]) : (magnitude >> right[4:0]);

    // stages: 1 pivot, 2 mantissa and seed, 2 to 4 y0^2, 4 to 6 m t, 7 w, 7 to 9 y0 w and rounding
    reg [7:0] stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage <= 8'd0;
        else
            stage <= {stage[6:0], start};
    end

    // One pivot runs at a time, so every value below stays put until the next start. The three
    // products take the update multiplier in the cycles of stage 1, 3 and 6; claim tells the
    // chain two cycles ahead, so that no scale or update is in the multiplier then.
    reg        negative;
    reg [15:0] mantissa;
    // sh = lead_even - 14 on both sides of 2^14, and always even
    reg [4:0]  exponent_half;
    reg [14:0] seed;

    always @(posedge clk) begin
        if (stage[0]) begin
            negative      <= !positive;
            mantissa      <= shifted[15:0];
            exponent_half <= right[5:1];
        end
    end

    // seed
    wire [14:0] seed_value;

    jd_seed_table u_seed (
        .index (shifted[15:8] - 8'd64),
        .value (seed_value)
    );

    always @(posedge clk) begin
        if (stage[0])
            seed <= seed_value;
    end

    // Newton step: t = y0^2 >> 14, u = m t, w = max(0, 3 * 2^30 - u) >> 15, y = (y0 w + 2^15) >> 16
    reg  [23:0] part_low;
    reg  [24:0] part_high;
    reg  [32:0] product;
    reg  [16:0] newton_w;
    wire [32:0] product_sum = {part_high, 8'd0} + {9'd0, part_low};

    always @(*) begin
        factor_a = {1'b0, seed};
        factor_b = {2'd0, seed};
        if (stage[3]) begin
            factor_a = mantissa;
            factor_b = {1'b0, product[29:14]};
        end else if (stage[6]) begin
            factor_b = newton_w;
        end
    end

    assign claim = start || stage[1] || stage[4];
    assign share = stage[1] || stage[3] || stage[6];

    always @(posedge clk) begin
        part_low  <= share_low;
        part_high <= share_high;
        product   <= product_sum;
    end

    // u is below 2^32, so 3 * 2^30 - u fits 34 bits
    wire signed [33:0] remainder = 34'sd3221225472 - $signed({1'b0, product});

    always @(posedge clk) begin
        if (stage[5])
            newton_w <= remainder[33] ? 17'd0 : remainder[31:15];
    end

    wire [32:0] rounded = product_sum + 33'd32768;
    reg  [4:0]  shift_half;

    assign shift = {shift_half, 1'b0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done     <= 1'b0;
            singular <= 1'b0;
            scale      <= 15'd0;
            shift_half <= 5'd0;
        end else begin
            done <= stage[7];
            if (stage[7]) begin
                singular <= negative;
                if (negative) begin
                    scale      <= 15'd0;
                    shift_half <= 5'd0;
                end else begin
                    scale      <= (rounded[32:16] > 17'd32767) ? 15'd32767 : rounded[30:16];
                    shift_half <= exponent_half;
                end
            end
        end
    end

    // the reciprocal square root is ready at most ten cycles after the pivot's last update,
    // which is registered one cycle before start
    assert property (@(posedge clk) disable iff (!rst_n || test_mode) $past(start, 9) |-> done);
    assert property (@(posedge clk) disable iff (!rst_n || test_mode) start |-> !(|stage[7:1]));

endmodule
