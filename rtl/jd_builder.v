module jd_builder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         build_start,
    input  wire         build_half,
    input  wire [1:0]   build_sub,
    output reg          build_done,
    input  wire [4:0]   cfg_windows,
    input  wire [4:0]   cfg_taps,
    input  wire [15:0]  cfg_scramble,
    input  wire [15:0]  cfg_code_active,
    input  wire [63:0]  cfg_code_window,
    input  wire [63:0]  cfg_code_walsh,
    input  wire [255:0] omega,
    output wire [3:0]   smp_req,
    output wire [3:0]   smp_write,
    output wire [35:0]  smp_addr,
    output wire [255:0] smp_wdata,
    output wire [255:0] smp_wmask,
    input  wire [3:0]   smp_gnt,
    input  wire [255:0] smp_rdata,
    output wire [3:0]   rsp_req,
    output wire [3:0]   rsp_write,
    output wire [35:0]  rsp_addr,
    output wire [255:0] rsp_wdata,
    output wire [255:0] rsp_wmask,
    input  wire [3:0]   rsp_gnt,
    input  wire [255:0] rsp_rdata
);

    wire [4:0] taps = cfg_taps;

    // the window count and the response read port are not needed here
    wire unused_inputs = ^{cfg_windows, rsp_rdata};

    // first code at or after code k that is active
    function automatic [4:0] next_code;
        input [15:0] active;
        input [4:0]  from;
        integer      i;
        reg          found;
        begin
            next_code = 5'd16;
            found     = 1'b0;
            for (i = 0; i < 16; i = i + 1) begin
                if (!found && i >= from && active[i]) begin
                    next_code = i[4:0];
                    found     = 1'b1;
                end
            end
        end
    endfunction

    wire [4:0] first_code = next_code(cfg_code_active, 5'd0);

    reg busy;

    // tap fetch: hc of the pair's two antennas for each active code, a word (two
    // positions) of each antenna per read; reads may be refused by the input stage

    reg        f_run;
    reg [1:0]  f_pair;
    reg [4:0]  f_code;
    reg [4:0]  f_tap;
    wire [3:0] f_window = cfg_code_window[4*f_code[3:0] +: 4];
    wire [6:0] f_base   = f_window * taps;
    wire [6:0] f_pos    = f_base + {2'd0, f_tap};
    wire [2:0] f_ant_a  = {f_pair, 1'b0};
    wire [2:0] f_ant_b  = {f_pair, 1'b1};
    wire [1:0] f_bank_a = f_pos[2:1] + f_ant_a[1:0];
    wire [1:0] f_bank_b = f_pos[2:1] + f_ant_b[1:0];
    wire [8:0] f_word_a = {2'd0, f_ant_a, 4'd0} + {5'd0, f_pos[6:3]};
    wire [8:0] f_word_b = {2'd0, f_ant_b, 4'd0} + {5'd0, f_pos[6:3]};

    // positions this read delivers: the even half only if it is inside the window
    wire       f_take_low  = ~f_pos[0];
    wire       f_take_high = f_pos[0] || (f_tap + 5'd1 < taps);
    wire [4:0] f_step      = {3'd0, f_take_low} + {3'd0, f_take_high};

    // the queue holds two reads; a read is asked for only when an entry will be free at its
    // return, counting the entry whose last position is taken in this cycle as free
    reg        r1_valid, r2_valid;
    reg [1:0]  q_count;
    wire       q_free;
    wire [2:0] q_claimed = {1'b0, q_count} + {2'd0, r1_valid} + {2'd0, r2_valid} - {2'd0, q_free};
    wire       f_ask     = f_run && (q_claimed < 3'd2);
    wire       f_got     = f_ask && smp_gnt[f_bank_a] && smp_gnt[f_bank_b];

    assign smp_req   = f_ask ? ((4'b0001 << f_bank_a) | (4'b0001 << f_bank_b)) : 4'd0;
    assign smp_write = 4'd0;
    assign smp_wdata = 256'd0;
    assign smp_wmask = 256'd0;

    // constant part-selects on the left, since Verilator reads the Yosys form of a variable one as zero
    reg [35:0] f_addr;
    integer    f_target;
    always @(*) begin
        f_addr = 36'd0;
        for (f_target = 0; f_target < 4; f_target = f_target + 1) begin
            if (f_bank_a == f_target)
                f_addr[9*f_target +: 9] = f_word_a;
            if (f_bank_b == f_target)
                f_addr[9*f_target +: 9] = f_word_b;
        end
    end
    assign smp_addr = f_addr;

    wire       f_code_end = (f_tap + f_step >= taps);
    wire [4:0] f_code_nx  = next_code(cfg_code_active, f_code + 5'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_run  <= 1'b0;
            f_pair <= 2'd0;
            f_code <= 5'd0;
            f_tap  <= 5'd0;
        end else if (build_start) begin
            f_run  <= (first_code != 5'd16);
            f_pair <= 2'd0;
            f_code <= first_code;
            f_tap  <= 5'd0;
        end else if (f_got) begin
            f_tap <= f_tap + f_step;
            if (f_code_end) begin
                f_tap <= 5'd0;
                if (f_code_nx != 5'd16) begin
                    f_code <= f_code_nx;
                end else begin
                    f_code <= first_code;
                    f_pair <= f_pair + 2'd1;
                    if (f_pair == 2'd3)
                        f_run <= 1'b0;
                end
            end
        end
    end

    // read returns, two cycles after the grant
    reg        r1_low, r2_low, r1_high, r2_high;
    reg [1:0]  r1_bank_a, r2_bank_a, r1_bank_b, r2_bank_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r1_valid <= 1'b0;
            r2_valid <= 1'b0;
        end else begin
            r1_valid <= f_got;
            r2_valid <= r1_valid;
        end
    end

    always @(posedge clk) begin
        r1_low    <= f_take_low;
        r1_high   <= f_take_high;
        r1_bank_a <= f_bank_a;
        r1_bank_b <= f_bank_b;
        r2_low    <= r1_low;
        r2_high   <= r1_high;
        r2_bank_a <= r1_bank_a;
        r2_bank_b <= r1_bank_b;
    end

    // read queue: both antennas' words, with the positions each read delivers
    wire [127:0] q_data [0:1];
    reg  [1:0]   q_low, q_high;
    reg          q_rd, q_wr;
    reg          q_low_taken;
    wire         pop;

    genvar qe;
    generate
        for (qe = 0; qe < 2; qe = qe + 1) begin : g_queue
            wire        queue_clk;
            reg [127:0] value;

            jd_clock_gate u_gate (
                .clk       (clk),
                .enable    (r2_valid && (q_wr == qe)),
                .scan_en   (scan_en),
                .gated_clk (queue_clk)
            );

            always @(posedge queue_clk)
                value <= {smp_rdata[64*r2_bank_b +: 64], smp_rdata[64*r2_bank_a +: 64]};

            assign q_data[qe] = value;
        end
    endgenerate

    wire [127:0] q_head      = q_data[q_rd];
    wire         q_head_low  = q_low[q_rd] && !q_low_taken;
    wire         q_head_more = q_head_low && q_high[q_rd];
    wire [63:0]  q_tap       = q_head_low ? {q_head[95:64], q_head[31:0]} : {q_head[127:96], q_head[63:32]};
    assign       q_free      = pop && !q_head_more;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q_rd        <= 1'b0;
            q_wr        <= 1'b0;
            q_count     <= 2'd0;
            q_low_taken <= 1'b0;
            q_low       <= 2'd0;
            q_high      <= 2'd0;
        end else if (build_start) begin
            q_rd        <= 1'b0;
            q_wr        <= 1'b0;
            q_count     <= 2'd0;
            q_low_taken <= 1'b0;
        end else begin
            if (r2_valid) begin
                q_low[q_wr]  <= r2_low;
                q_high[q_wr] <= r2_high;
                q_wr         <= ~q_wr;
            end
            if (pop) begin
                q_low_taken <= q_head_more;
                if (!q_head_more)
                    q_rd <= ~q_rd;
            end
            q_count <= q_count + {1'b0, r2_valid} - {1'b0, q_free};
        end
    end

    // convolution steps: taps n = 0 to W + 14 of each active code, pair by pair

    reg        c_run;
    reg [1:0]  c_pair;
    reg [4:0]  c_code;
    reg [4:0]  c_tap;
    wire [4:0] c_last    = taps + 5'd14;
    wire       c_needs   = (c_tap < taps);
    wire       c_step    = c_run && (!c_needs || q_count != 2'd0);
    wire [4:0] c_code_nx = next_code(cfg_code_active, c_code + 5'd1);

    assign pop = c_step && c_needs;

    // chip signs of the code: sc[q] xor parity(walsh AND q), with the quarter-turn of chip q
    wire [3:0] c_walsh = cfg_code_walsh[4*c_code[3:0] +: 4];
    reg [15:0] code_re_neg, code_im_neg;
    reg [4:0]  code_re_count, code_im_count;
    integer    cq;
    reg        sgn;

    always @(*) begin
        code_re_count = 5'd0;
        code_im_count = 5'd0;
        for (cq = 0; cq < 16; cq = cq + 1) begin
            sgn = cfg_scramble[cq] ^ (^(c_walsh & cq[3:0]));
            code_re_neg[cq] = sgn ^ (cq[1:0] == 2'd1 || cq[1:0] == 2'd2);
            code_im_neg[cq] = sgn ^ (cq[1:0] == 2'd2 || cq[1:0] == 2'd3);
            code_re_count = code_re_count + {4'd0, code_re_neg[cq]};
            code_im_count = code_im_count + {4'd0, code_im_neg[cq]};
        end
    end

    // tap lines of the two antennas, newest tap in slot 0; past W the taps are zero, so
    // the lines are empty again after the last tap of each code
    reg [511:0] line_a, line_b;
    wire [63:0] tap_now = c_needs ? q_tap : 64'd0;
    wire        line_clk;

    jd_clock_gate u_line_gate (
        .clk       (clk),
        .enable    (c_step && !build_start),
        .scan_en   (scan_en),
        .gated_clk (line_clk)
    );

    always @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_a <= 512'd0;
            line_b <= 512'd0;
        end else begin
            line_a <= {line_a[479:0], tap_now[31:0]};
            line_b <= {line_b[479:0], tap_now[63:32]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c_run  <= 1'b0;
            c_pair <= 2'd0;
            c_code <= 5'd0;
            c_tap  <= 5'd0;
        end else if (build_start) begin
            c_run  <= (first_code != 5'd16);
            c_pair <= 2'd0;
            c_code <= first_code;
            c_tap  <= 5'd0;
        end else if (c_step) begin
            c_tap  <= c_tap + 5'd1;
            if (c_tap == c_last) begin
                c_tap <= 5'd0;
                if (c_code_nx != 5'd16) begin
                    c_code <= c_code_nx;
                end else begin
                    c_code <= first_code;
                    c_pair <= c_pair + 2'd1;
                    if (c_pair == 2'd3)
                        c_run <= 1'b0;
                end
            end
        end
    end

    // step pipeline: t holds the step of the line contents, u1 the step in the tree's second
    // stage; the step's fields are only used while its valid bit is set
    reg        t_valid, u1_valid, u2_valid;
    reg [15:0] t_re_neg, t_im_neg;
    reg [4:0]  t_re_count, t_im_count;
    reg [8:0]  t_word, u1_word, u2_word;
    reg [1:0]  t_pair, u1_pair, u2_pair;
    reg        t_first, u1_first;
    reg [3:0]  t_window, u1_window;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t_valid  <= 1'b0;
            u1_valid <= 1'b0;
            u2_valid <= 1'b0;
        end else if (build_start) begin
            t_valid  <= 1'b0;
            u1_valid <= 1'b0;
            u2_valid <= 1'b0;
        end else begin
            t_valid  <= c_step;
            u1_valid <= t_valid;
            u2_valid <= u1_valid;
        end
    end

    always @(posedge clk) begin
        t_re_neg   <= code_re_neg;
        t_im_neg   <= code_im_neg;
        t_re_count <= code_re_count;
        t_im_count <= code_im_count;
        t_word     <= {c_code[3:0], 5'd0} - {5'd0, c_code[3:0]} + {4'd0, c_tap};
        t_pair     <= c_pair;
        t_first    <= (c_tap == 5'd0);
        t_window   <= cfg_code_window[4*c_code[3:0] +: 4];
        u1_word    <= t_word;
        u1_pair    <= t_pair;
        u1_first   <= t_first;
        u1_window  <= t_window;
        u2_word    <= u1_word;
        u2_pair    <= u1_pair;
    end

    wire [15:0] b_re_a, b_im_a, b_re_b, b_im_b;

    jd_build_tree u_tree_a (
        .clk       (clk),
        .taps      (line_a),
        .re_negate (t_re_neg),
        .im_negate (t_im_neg),
        .re_count  (t_re_count),
        .im_count  (t_im_count),
        .b_re      (b_re_a),
        .b_im      (b_im_a)
    );

    jd_build_tree u_tree_b (
        .clk       (clk),
        .taps      (line_b),
        .re_negate (t_re_neg),
        .im_negate (t_im_neg),
        .re_count  (t_re_count),
        .im_count  (t_im_count),
        .b_re      (b_re_b),
        .b_im      (b_im_b)
    );

    // phase ramp, level with the tree's output: it starts at 16 omega (31 hf + i_s - 27),
    // which is omega (P(hf, i_s) - 432), and grows by omega a tap
    reg  [4:0]        ref_symbol;
    wire signed [6:0] ref_offset = (build_half ? 7'sd31 : 7'sd0) + {2'b00, ref_symbol} - 7'sd27;
    reg  signed [6:0] offset;

    always @(*) begin
        case (build_sub)
            2'd0:    ref_symbol = 5'd0;
            2'd1:    ref_symbol = 5'd8;
            default: ref_symbol = 5'd15;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            offset <= 7'sd0;
        else if (build_start)
            offset <= ref_offset;
    end

    wire signed [15:0] u1_omega  = omega[16*u1_window +: 16];
    wire signed [22:0] u1_scaled = u1_omega * offset;
    wire               unused_scaled = ^u1_scaled[22:18];
    reg  [21:0]        phase;

    always @(posedge clk) begin
        if (u1_valid)
            phase <= u1_first ? {u1_scaled[17:0], 4'b0000}
                              : phase + {{6{u1_omega[15]}}, u1_omega};
    end

    wire        rot_valid;
    wire [31:0] rot_i, rot_q;

    jd_rotator #(
        .COUNT (2)
    ) u_rotator (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (1'b1),
        .valid     (u2_valid),
        .z_i       ({b_re_b, b_re_a}),
        .z_q       ({b_im_b, b_im_a}),
        .phi       (phase),
        .out_valid (rot_valid),
        .out_i     (rot_i),
        .out_q     (rot_q)
    );

    reg        v1_valid, v2_valid;
    reg [8:0]  v1_word, v2_word, v3_word;
    reg [1:0]  v1_pair, v2_pair, v3_pair;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v1_valid <= 1'b0;
            v2_valid <= 1'b0;
        end else if (build_start) begin
            v1_valid <= 1'b0;
            v2_valid <= 1'b0;
        end else begin
            v1_valid <= u2_valid;
            v2_valid <= v1_valid;
        end
    end

    always @(posedge clk) begin
        v1_word <= u2_word;
        v2_word <= v1_word;
        v3_word <= v2_word;
        v1_pair <= u2_pair;
        v2_pair <= v1_pair;
        v3_pair <= v2_pair;
    end

    // computed responses go to the pair's bank; zeros go to every other bank meanwhile
    wire       c_write = rot_valid;
    wire [1:0] c_bank  = v3_pair;

    // zero fill: per bank, the inactive codes and the taps past W + 14
    reg [4:0]  z_code [0:3];
    reg [4:0]  z_tap  [0:3];
    reg [3:0]  z_done;
    reg [3:0]  z_req;
    reg [35:0] z_addr;
    integer    zb;

    wire [4:0] fill_from = taps + 5'd15;

    always @(*) begin
        z_req  = 4'd0;
        z_addr = 36'd0;
        for (zb = 0; zb < 4; zb = zb + 1) begin
            z_addr[9*zb +: 9] = {z_code[zb][3:0], 5'd0} - {5'd0, z_code[zb][3:0]} + {4'd0, z_tap[zb]};
            if (busy && !z_done[zb] && z_tap[zb] != 5'd31 && !(c_write && c_bank == zb[1:0]))
                z_req[zb] = 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            z_done <= 4'hf;
            for (zb = 0; zb < 4; zb = zb + 1) begin
                z_code[zb] <= 5'd0;
                z_tap[zb]  <= 5'd0;
            end
        end else if (build_start) begin
            z_done <= 4'h0;
            for (zb = 0; zb < 4; zb = zb + 1) begin
                z_code[zb] <= 5'd0;
                z_tap[zb]  <= cfg_code_active[0] ? ((fill_from > 5'd30) ? 5'd31 : fill_from) : 5'd0;
            end
        end else begin
            for (zb = 0; zb < 4; zb = zb + 1) begin
                if (!z_done[zb] && (z_tap[zb] == 5'd31 || (z_req[zb] && rsp_gnt[zb]))) begin
                    if (z_tap[zb] == 5'd30 || z_tap[zb] == 5'd31) begin
                        if (z_code[zb] == 5'd15) begin
                            z_done[zb] <= 1'b1;
                        end else begin
                            z_code[zb] <= z_code[zb] + 5'd1;
                            z_tap[zb]  <= cfg_code_active[z_code[zb][3:0] + 4'd1]
                                          ? ((fill_from > 5'd30) ? 5'd31 : fill_from) : 5'd0;
                        end
                    end else begin
                        z_tap[zb] <= z_tap[zb] + 5'd1;
                    end
                end
            end
        end
    end

    reg [35:0]  w_addr;
    reg [255:0] w_data;
    integer     w_target;
    always @(*) begin
        w_addr = z_addr;
        w_data = 256'd0;
        if (c_write)
            for (w_target = 0; w_target < 4; w_target = w_target + 1)
                if (c_bank == w_target) begin
                    w_addr[9*w_target +: 9]   = v3_word;
                    w_data[64*w_target +: 64] = {rot_q[31:16], rot_i[31:16], rot_q[15:0], rot_i[15:0]};
                end
    end

    wire [3:0] c_req = c_write ? (4'b0001 << c_bank) : 4'd0;

    assign rsp_req   = c_req | z_req;
    assign rsp_write = c_req | z_req;
    assign rsp_addr  = w_addr;
    assign rsp_wdata = w_data;
    assign rsp_wmask = {256{1'b1}};

    // the builder has the highest priority on the response banks, so computed responses are
    // always taken; only the zero fill waits for a grant
    always @(posedge clk)
        assert ((c_req & ~rsp_gnt) == 4'd0);

    // completion
    wire idle = !c_run && !t_valid && !u1_valid && !u2_valid && !v1_valid && !v2_valid && !c_write
                && (z_done == 4'hf) && !f_run && (q_count == 2'd0) && !r1_valid && !r2_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            build_done <= 1'b0;
        end else begin
            build_done <= 1'b0;
            if (build_start)
                busy <= 1'b1;
            else if (busy && idle) begin
                busy       <= 1'b0;
                build_done <= 1'b1;
            end
        end
    end

endmodule
