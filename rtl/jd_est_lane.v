module jd_est_lane (
    input  wire         clk,
    input  wire         drain_clk,
    input  wire         test_mode,
    input  wire         first,
    input  wire         shift,
    input  wire [3:0]   re_index,
    input  wire         re_negate,
    input  wire [3:0]   im_index,
    input  wire         im_negate,
    input  wire [101:0] re_table,
    input  wire [101:0] im_table,
    output reg  [24:0]  drain_re,
    output reg  [24:0]  drain_im
);

    // the index names a signed sum of the block's first one to four inputs (15 is zero); it is
    // formed as a first-pair part plus a second-pair part, each with its own sign
    function automatic [35:0] operands;
        input [3:0]   index;
        input         negate;
        input [101:0] words;
        reg   [16:0]  head;
        reg   [16:0]  tail;
        reg           tail_sign;
        begin
            head      = index[0] ? words[17 +: 17] : words[0 +: 17];
            tail      = 17'd0;
            tail_sign = index[1];
            if (index[3] == 1'b0)
                tail = (index[1] ^ index[2]) ? words[51 +: 17] : words[34 +: 17];
            else if (index[2] == 1'b0)
                tail = words[85 +: 17];
            if (index[3:1] == 3'b111)
                head = index[0] ? 17'd0 : words[68 +: 17];
            operands = {head ^ {17{negate}}, negate, tail ^ {17{negate ^ tail_sign}}, negate ^ tail_sign};
        end
    endfunction

    reg  [24:0] acc_re;
    reg  [24:0] acc_im;

    wire [35:0] re_ops = operands(re_index, re_negate, re_table);
    wire [35:0] im_ops = operands(im_index, im_negate, im_table);

    // shift moves the high sum of a split half up by 16 bits before its low part is added. The sum
    // is clamped to -96 to 96 there, because 96 or more in magnitude saturates q whatever the low
    // part and the bias, and the clamped sum keeps 2^16 h + d within 25 bits
    function automatic [8:0] clamp_high;
        input [24:0] sum;
        begin
            if (!sum[24] && sum[23:0] > 24'd96)
                clamp_high = 9'd96;
            else if (sum[24] && sum[23:0] < 24'hffffa0)
                clamp_high = 9'h1a0;
            else
                clamp_high = sum[8:0];
        end
    endfunction

    wire        clear   = first || shift;
    wire [24:0] re_base = {first ? 9'd0 : shift ? clamp_high(acc_re) : acc_re[24:16], clear ? 16'd0 : acc_re[15:0]};
    wire [24:0] im_base = {first ? 9'd0 : shift ? clamp_high(acc_im) : acc_im[24:16], clear ? 16'd0 : acc_im[15:0]};

    // a negated part is its complement plus one, so zero parts may carry any sign
    wire [1:0] re_ones = {1'b0, re_ops[18]} + {1'b0, re_ops[0]};
    wire [1:0] im_ones = {1'b0, im_ops[18]} + {1'b0, im_ops[0]};

    always @(posedge clk) begin
        acc_re <= re_base + {{8{re_ops[35]}}, re_ops[35:19]} + {{8{re_ops[17]}}, re_ops[17:1]} + {23'd0, re_ones};
        acc_im <= im_base + {{8{im_ops[35]}}, im_ops[35:19]} + {{8{im_ops[17]}}, im_ops[17:1]} + {23'd0, im_ones};
    end

    // a high sum takes 64 high parts, each within -64 to 64
    always @(posedge clk)
        if (shift && !test_mode)
            assert ($signed(acc_re) >= -25'sd4096 && $signed(acc_re) <= 25'sd4096
                    && $signed(acc_im) >= -25'sd4096 && $signed(acc_im) <= 25'sd4096);

    // drain_clk ticks only with first
    always @(posedge drain_clk) begin
        drain_re <= acc_re;
        drain_im <= acc_im;
    end

endmodule
