module jd_builder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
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

    // tap fetch: hc of one antenna for each active code, the pair's even antenna first, a
    // word (two positions) per read; reads may be refused by the input stage

    reg        f_run;
    reg [1:0]  f_pair;
    reg [4:0]  f_code;
    reg        f_side;
    reg [4:0]  f_tap;
    wire [3:0] f_window = cfg_code_window[4*f_code[3:0] +: 4];
    wire [6:0] f_base   = f_window * taps;
    wire [6:0] f_pos    = f_base + {2'd0, f_tap};
    wire [2:0] f_ant    = {f_pair, f_side};
    wire [1:0] f_bank   = f_pos[2:1] + f_ant[1:0];
    wire [8:0] f_word   = {2'd0, f_ant, 4'd0} + {5'd0, f_pos[6:3]};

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
    wire       f_got     = f_ask && smp_gnt[f_bank];

    assign smp_req   = f_ask ? (4'b0001 << f_bank) : 4'd0;
    assign smp_write = 4'd0;
    assign smp_wdata = 256'd0;
    assign smp_wmask = 256'd0;

    // constant part-selects on the left, since Verilator reads the Yosys form of a variable one as zero
    reg [35:0] f_addr;
    integer    f_target;
    always @(*) begin
        f_addr = 36'd0;
        for (f_target = 0; f_target < 4; f_target = f_target + 1) begin
            if (f_bank == f_target)
                f_addr[9*f_target +: 9] = f_word;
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
            f_side <= 1'b0;
            f_tap  <= 5'd0;
        end else if (build_start) begin
            f_run  <= (first_code != 5'd16);
            f_pair <= 2'd0;
            f_code <= first_code;
            f_side <= 1'b0;
            f_tap  <= 5'd0;
        end else if (f_got) begin
            f_tap <= f_tap + f_step;
            if (f_code_end) begin
                f_tap <= 5'd0;
                if (f_code_nx != 5'd16) begin
                    f_code <= f_code_nx;
                end else begin
                    f_code <= first_code;
                    f_side <= ~f_side;
                    if (f_side) begin
                        f_pair <= f_pair + 2'd1;
                        if (f_pair == 2'd3)
                            f_run <= 1'b0;
                    end
                end
            end
        end
    end

    // read returns, two cycles after the grant
    reg        r1_low, r2_low, r1_high, r2_high;
    reg [1:0]  r1_bank, r2_bank;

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
        r1_bank   <= f_bank;
        r2_low    <= r1_low;
        r2_high   <= r1_high;
        r2_bank   <= r1_bank;
    end

    // read queue: the antenna's words, with the positions each read delivers
    wire [63:0]  q_data [0:1];
    reg  [1:0]   q_low, q_high;
    reg          q_rd, q_wr;
    reg          q_low_taken;
    wire         pop;

    genvar qe;
    generate
        for (qe = 0; qe < 2; qe = qe + 1) begin : g_queue
            wire        queue_clk;
            reg [63:0]  value;

            jd_clock_gate u_gate (
                .clk       (clk),
                .enable    (r2_valid && (q_wr == qe)),
                .scan_en   (scan_en),
                .gated_clk (queue_clk)
            );

            always @(posedge queue_clk)
                value <= smp_rdata[64*r2_bank +: 64];

            assign q_data[qe] = value;
        end
    endgenerate

    wire [63:0]  q_head      = q_data[q_rd];
    wire         q_head_low  = q_low[q_rd] && !q_low_taken;
    wire         q_head_more = q_head_low && q_high[q_rd];
    wire [31:0]  q_tap       = q_head_low ? q_head[31:0] : q_head[63:32];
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

    // convolution steps: all 31 taps of all 16 codes, antenna by antenna and pair by pair.
    // Inactive codes and the taps past W + 14 see an empty line and give zero words, so no
    // separate zero fill is needed.

    reg        c_run;
    reg [1:0]  c_pair;
    reg        c_side;
    reg [3:0]  c_code;
    reg [4:0]  c_tap;
    wire       c_needs = cfg_code_active[c_code] && (c_tap < taps);
    wire       c_step  = c_run && (!c_needs || q_count != 2'd0);

    assign pop = c_step && c_needs;

    // chip signs of the code: sc[q] xor parity(walsh AND q)
    wire [3:0] c_walsh = cfg_code_walsh[4*c_code +: 4];
    reg [15:0] code_sign;
    integer    cq;

    always @(*) begin
        for (cq = 0; cq < 16; cq = cq + 1)
            code_sign[cq] = cfg_scramble[cq] ^ (^(c_walsh & cq[3:0]));
    end

    // tap line, newest tap in slot 0; past W the taps are zero, so the line is empty again
    // after tap W + 14 of each code and antenna
    reg [511:0] line;
    wire [31:0] tap_now = c_needs ? q_tap : 32'd0;
    wire        line_clk;

    jd_clock_gate u_line_gate (
        .clk       (clk),
        .enable    (c_step && !build_start),
        .scan_en   (scan_en),
        .gated_clk (line_clk)
    );

    always @(posedge line_clk or negedge rst_n) begin
        if (!rst_n)
            line <= 512'd0;
        else
            line <= {line[479:0], tap_now};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c_run  <= 1'b0;
            c_pair <= 2'd0;
            c_side <= 1'b0;
            c_code <= 4'd0;
            c_tap  <= 5'd0;
        end else if (build_start) begin
            c_run  <= 1'b1;
            c_pair <= 2'd0;
            c_side <= 1'b0;
            c_code <= 4'd0;
            c_tap  <= 5'd0;
        end else if (c_step) begin
            c_tap <= c_tap + 5'd1;
            if (c_tap == 5'd30) begin
                c_tap  <= 5'd0;
                c_code <= c_code + 4'd1;
                if (c_code == 4'd15) begin
                    c_side <= ~c_side;
                    if (c_side) begin
                        c_pair <= c_pair + 2'd1;
                        if (c_pair == 2'd3)
                            c_run <= 1'b0;
                    end
                end
            end
        end
    end

    // step pipeline: t holds the step of the line contents, u1 the step in the tree's second
    // stage; the step's fields are only used while its valid bit is set
    reg        t_valid, u1_valid;
    reg [15:0] t_sign;
    reg        t_first;
    reg [3:0]  t_window;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t_valid  <= 1'b0;
            u1_valid <= 1'b0;
        end else if (build_start) begin
            t_valid  <= 1'b0;
            u1_valid <= 1'b0;
        end else begin
            t_valid  <= c_step;
            u1_valid <= t_valid;
        end
    end

    always @(posedge clk) begin
        t_sign     <= code_sign;
        t_first    <= (c_tap == 5'd0);
        t_window   <= cfg_code_window[4*c_code +: 4];
    end

    // the quarter turn of chip q negates Re for q mod 4 = 1, 2 and Im for q mod 4 = 2, 3
    wire [15:0] t_re_neg = t_sign ^ 16'h6666;
    wire [15:0] t_im_neg = t_sign ^ 16'hcccc;
    reg  [4:0]  t_re_count, t_im_count;
    integer     tq;

    always @(*) begin
        t_re_count = 5'd0;
        t_im_count = 5'd0;
        for (tq = 0; tq < 16; tq = tq + 1) begin
            t_re_count = t_re_count + {4'd0, t_re_neg[tq]};
            t_im_count = t_im_count + {4'd0, t_im_neg[tq]};
        end
    end

    wire [15:0] b_re, b_im;

    jd_build_tree u_tree (
        .clk       (clk),
        .taps      (line),
        .re_negate (t_re_neg),
        .im_negate (t_im_neg),
        .re_count  (t_re_count),
        .im_count  (t_im_count),
        .b_re      (b_re),
        .b_im      (b_im)
    );

    // phase ramp, a stage ahead of the tree's output: it starts at 16 omega (31 hf + i_s - 27),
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

    wire offset_clk;

    jd_clock_gate u_offset_gate (
        .clk (clk), .enable (build_start), .scan_en (scan_en), .gated_clk (offset_clk));

    always @(posedge offset_clk or negedge rst_n) begin
        if (!rst_n)
            offset <= 7'sd0;
        else
            offset <= ref_offset;
    end

    wire signed [15:0] t_omega  = omega[16*t_window +: 16];
    wire signed [22:0] t_scaled = t_omega * offset;
    wire               unused_scaled = ^t_scaled[22:18];
    reg  [21:0]        phase;

    wire phase_clk;

    jd_clock_gate u_phase_gate (
        .clk (clk), .enable (t_valid), .scan_en (scan_en), .gated_clk (phase_clk));

    always @(posedge phase_clk)
        phase <= t_first ? {t_scaled[17:0], 4'b0000} : phase + {{6{t_omega[15]}}, t_omega};

    // the rotator looks the phase up while the tree rounds, and takes b a cycle later
    wire        rot_valid;
    wire [15:0] rot_i, rot_q;

    jd_rotator #(
        .COUNT (1)
    ) u_rotator (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (1'b1),
        .valid     (u1_valid),
        .z_i       (b_re),
        .z_q       (b_im),
        .phi       (phase),
        .out_valid (rot_valid),
        .out_i     (rot_i),
        .out_q     (rot_q)
    );

    // write order: every step gives one response at a fixed latency, so a count of the
    // writes gives the word, bank and half; the words of a half run from 0 to 495 in order
    reg        w_run;
    reg [1:0]  w_pair;
    reg        w_side;
    reg [8:0]  w_word;

    wire word_clk;

    jd_clock_gate u_word_gate (
        .clk (clk), .enable (build_start || rot_valid), .scan_en (scan_en), .gated_clk (word_clk));

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n)
            w_word <= 9'd0;
        else if (build_start || w_word == 9'd495)
            w_word <= 9'd0;
        else
            w_word <= w_word + 9'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_run  <= 1'b0;
            w_pair <= 2'd0;
            w_side <= 1'b0;
        end else if (build_start) begin
            w_run  <= 1'b1;
            w_pair <= 2'd0;
            w_side <= 1'b0;
        end else if (rot_valid) begin
            if (w_word == 9'd495) begin
                w_side <= ~w_side;
                if (w_side) begin
                    w_pair <= w_pair + 2'd1;
                    if (w_pair == 2'd3)
                        w_run <= 1'b0;
                end
            end
        end
    end

    // each response goes to its antenna's half of a word in the pair's bank
    wire [3:0]  c_req  = rot_valid ? (4'b0001 << w_pair) : 4'd0;
    wire [63:0] c_mask = w_side ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    assign rsp_req   = c_req;
    assign rsp_write = c_req;
    assign rsp_addr  = {4{w_word}};
    assign rsp_wdata = {8{rot_q, rot_i}};
    assign rsp_wmask = {4{c_mask}};

    // the builder has the highest priority on the response banks, so its writes are always taken
    always @(posedge clk)
        if (!test_mode)
            assert ((c_req & ~rsp_gnt) == 4'd0);

    // completion
    wire idle = !c_run && !w_run && !f_run && (q_count == 2'd0) && !r1_valid && !r2_valid;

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
