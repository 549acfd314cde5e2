module jd_est_lane (
    input  wire        clk,
    input  wire        first,
    input  wire [3:0]  re_index,
    input  wire        re_negate,
    input  wire [3:0]  im_index,
    input  wire        im_negate,
    input  wire [269:0] re_table,
    input  wire [269:0] im_table,
    output reg  [23:0] acc_re,
    output reg  [23:0] acc_im,
    output reg  [23:0] drain_re,
    output reg  [23:0] drain_im
);

    // index 15 selects zero
    wire [17:0] re_entry = (re_index == 4'd15) ? 18'd0 : re_table[re_index * 18 +: 18];
    wire [17:0] im_entry = (im_index == 4'd15) ? 18'd0 : im_table[im_index * 18 +: 18];

    wire [23:0] re_term = {{6{re_entry[17]}}, re_entry} ^ {24{re_negate}};
    wire [23:0] im_term = {{6{im_entry[17]}}, im_entry} ^ {24{im_negate}};

    wire [23:0] re_base = first ? 24'd0 : acc_re;
    wire [23:0] im_base = first ? 24'd0 : acc_im;

    always @(posedge clk) begin
        acc_re <= re_base + re_term + {23'd0, re_negate};
        acc_im <= im_base + im_term + {23'd0, im_negate};
        if (first) begin
            drain_re <= acc_re;
            drain_im <= acc_im;
        end
    end

endmodule
