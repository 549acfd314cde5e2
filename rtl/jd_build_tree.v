module jd_build_tree (
    input  wire         clk,
    input  wire [511:0] taps,
    input  wire [15:0]  re_negate,
    input  wire [15:0]  im_negate,
    input  wire [4:0]   re_count,
    input  wire [4:0]   im_count,
    output reg  [15:0]  b_re,
    output reg  [15:0]  b_im
);

    // tap q holds hc[n - q]; code chip q turns I into Re for even q and Q into Re for odd q.
    // A negated term is inverted here, and the count of negated terms adds the missing ones.
    reg [20:0] re_term [0:15];
    reg [20:0] im_term [0:15];
    integer    q;

    always @(*) begin
        for (q = 0; q < 16; q = q + 1) begin
            if (q % 2 == 0) begin
                re_term[q] = {{5{taps[32*q + 15]}}, taps[32*q +: 16]} ^ {21{re_negate[q]}};
                im_term[q] = {{5{taps[32*q + 31]}}, taps[32*q + 16 +: 16]} ^ {21{im_negate[q]}};
            end else begin
                re_term[q] = {{5{taps[32*q + 31]}}, taps[32*q + 16 +: 16]} ^ {21{re_negate[q]}};
                im_term[q] = {{5{taps[32*q + 15]}}, taps[32*q +: 16]} ^ {21{im_negate[q]}};
            end
        end
    end

    // conv + 2, the rounding constant of rnd(conv, 2)
    reg [20:0] conv_re, conv_im;

    always @(posedge clk) begin
        conv_re <= re_term[0] + re_term[1] + re_term[2] + re_term[3] + re_term[4] + re_term[5]
                 + re_term[6] + re_term[7] + re_term[8] + re_term[9] + re_term[10] + re_term[11]
                 + re_term[12] + re_term[13] + re_term[14] + re_term[15] + {16'd0, re_count} + 21'd2;
        conv_im <= im_term[0] + im_term[1] + im_term[2] + im_term[3] + im_term[4] + im_term[5]
                 + im_term[6] + im_term[7] + im_term[8] + im_term[9] + im_term[10] + im_term[11]
                 + im_term[12] + im_term[13] + im_term[14] + im_term[15] + {16'd0, im_count} + 21'd2;
    end

    // b = sat16(rnd(conv, 2))
    wire unused_low = ^{conv_re[1:0], conv_im[1:0]};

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

    always @(posedge clk) begin
        b_re <= limit16(conv_re[20:2]);
        b_im <= limit16(conv_im[20:2]);
    end

endmodule
