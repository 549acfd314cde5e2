module jd_estimator #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         est_start,
    output reg          est_done,
    input  wire [127:0] cfg_midamble,
    input  wire [4:0]   cfg_windows,
    input  wire [4:0]   cfg_taps,
    output wire [255:0] omega,
    output wire [3:0]   smp_req,
    output wire [3:0]   smp_write,
    output wire [35:0]  smp_addr,
    output wire [255:0] smp_wdata,
    output wire [255:0] smp_wmask,
    input  wire [3:0]   smp_gnt,
    input  wire [255:0] smp_rdata
);

    // below 8 lanes of the lane array the estimator keeps 8 accumulating lanes, so its groups
    // hold 8 positions or chips and each antenna takes two tail and head passes
    localparam SUM_LANES = (LANES >= 8) ? 16 : 8;
    localparam CHUNKS    = SUM_LANES / 4;
    localparam LANE_BITS = (SUM_LANES == 16) ? 4 : 3;
    localparam GROUP_BITS = 7 - LANE_BITS;
    localparam [3:0] LAST_CONV_GROUP = 128 / SUM_LANES - 1;
    localparam [4:0] GROUP_STEP      = SUM_LANES;

    localparam ST_IDLE = 3'd0;
    localparam ST_HC   = 3'd1;
    localparam ST_CONV = 3'd2;
    localparam ST_SPEC = 3'd3;
    localparam ST_Q    = 3'd4;
    localparam ST_END  = 3'd5;
    localparam ST_POW  = 3'd6;

    // output event kinds
    localparam EV_HC   = 3'd0;
    localparam EV_CONV = 3'd1;
    localparam EV_TAIL = 3'd2;
    localparam EV_HEAD = 3'd3;
    localparam EV_Q    = 3'd4;

    // pattern orders
    localparam PM_CORR = 2'd0;
    localparam PM_CONV = 2'd1;
    localparam PM_HEAD = 2'd2;

    // sample bank regions
    localparam [8:0] HC_BASE   = 9'd0;
    localparam [8:0] ELO_BASE  = 9'd128;
    localparam [8:0] EHI_BASE  = 9'd256;
    localparam [8:0] MID_BASE  = 9'd336;
    localparam [8:0] POW_BASE  = 9'd128;
    localparam [8:0] TAIL_BASE = 9'd480;
    localparam [8:0] HEAD_BASE = 9'd495;

    // bank of quad m of an e_hi row, before the antenna skew
    function automatic [1:0] hi_bank;
        input [1:0] quad;
        begin
            case (quad)
                2'd0:    hi_bank = 2'd2;
                2'd1:    hi_bank = 2'd0;
                2'd2:    hi_bank = 2'd3;
                default: hi_bank = 2'd1;
            endcase
        end
    endfunction

    // the q1 half-passes read only the chunks of four lanes that hold a strong position, at
    // least one, since the products need q_h at strong positions alone; every step 5 pass reads
    // those chunks first, so that q0 and q1 of a lane meet at the q line's entry SUM_LANES - 1
    function automatic [3:0] read_chunks;
        input [3:0] marked;
        begin
            read_chunks = (marked == 4'd0) ? 4'b0001 : marked;
        end
    endfunction

    function automatic [2:0] chunk_count;
        input [3:0] chunks;
        begin
            chunk_count = {2'd0, chunks[0]} + {2'd0, chunks[1]} + {2'd0, chunks[2]} + {2'd0, chunks[3]};
        end
    endfunction

    function automatic [1:0] chunk_order;
        input [3:0] chunks;
        input [1:0] rank;
        integer     k;
        reg   [2:0] seen;
        begin
            chunk_order = 2'd0;
            seen        = 3'd0;
            for (k = 0; k < 4; k = k + 1)
                if (chunks[k]) begin
                    if (seen == {1'b0, rank})
                        chunk_order = k[1:0];
                    seen = seen + 3'd1;
                end
            for (k = 0; k < 4; k = k + 1)
                if (!chunks[k]) begin
                    if (seen == {1'b0, rank})
                        chunk_order = k[1:0];
                    seen = seen + 3'd1;
                end
        end
    endfunction

    wire quiet;
    wire pow_done;

    // configuration
    wire [4:0] windows = cfg_windows;
    wire [4:0] taps    = cfg_taps;
    wire [7:0] positions = windows * taps;
    wire [3:0] groups    = positions[7:4] + {3'd0, |positions[3:0]};
    wire [4:0] groups_of_8 = positions[7:3] + {4'd0, |positions[2:0]};
    wire [5:0] conv_blocks = {positions[7:3] + {4'd0, |positions[2:0]}, 1'b0};
    // command generator

    reg [2:0] step;
    reg [2:0] ant;
    reg [3:0] grp;
    reg [5:0] blk;
    reg       half;
    reg       sub;
    // tail and head passes of words 8 to 14, with 8 lanes
    wire      upper;
    wire      f_upper;
    wire      ev_upper;
    wire      rd_upper;
    reg [4:0] win;
    reg [4:0] tap0;
    reg       row_valid;
    reg [7:0] row_start;
    reg       phase;
    reg [5:0] since_event;
    reg [5:0] gap_need;
    reg [5:0] drain_hold;
    reg       flush_due;
    reg [15:0] hi_flag;
    reg [1:0] q_win;
    reg [4:0] q_tap;

    reg       pend_valid;
    reg [2:0] pend_kind;
    reg [2:0] pend_ant;
    reg [3:0] pend_grp;
    reg [3:0] pend_mask;
    reg       pend_half;
    reg [1:0] pend_win;
    reg [4:0] pend_tap;

    // stage 0 command
    reg        c_valid, c_first, c_shift, c_read, c_hirow, c_rev, c_event;
    reg [2:0]  c_off;
    reg [3:0]  c_mask;
    reg [1:0]  c_theta;
    reg        c_dir;
    reg [6:0]  c_base;
    reg [1:0]  c_pmode;
    reg [1:0]  c_lmode;
    reg [4:0]  c_t0;
    reg [8:0]  c_word;
    reg [3:0]  c_wrap;
    reg [7:0]  c_map;

    // block description for the current state of the loops
    reg        n_ok;
    reg        n_read;
    reg        n_first;
    reg        n_shift;
    reg        n_event_prev;
    reg        n_hirow;
    reg [2:0]  n_off;
    reg [3:0]  n_mask;
    reg        n_rev;
    reg [1:0]  n_theta;
    reg        n_dir;
    reg [6:0]  n_base;
    reg [1:0]  n_pmode;
    reg [1:0]  n_lmode;
    reg [7:0]  n_row;
    reg [8:0]  n_region;
    reg [4:0]  n_stride;
    reg [4:0]  n_hirow_index;
    reg [2:0]  n_kind;

    reg  [6:0] win_base;
    wire [6:0] spec_s     = win_base + {2'd0, tap0};
    wire [4:0] spec_left  = taps - tap0;
    wire [2:0] spec_count = (spec_left > 5'd4) ? 3'd4 : spec_left[2:0];
    wire [6:0] spec_end   = spec_s + {4'd0, spec_count} - 7'd1;
    wire       spec_fits  = row_valid && ({1'b0, spec_s} >= row_start)
                            && ({1'b0, spec_end} <= row_start + 8'd7);
    wire [3:0] spec_mask_fwd = {tap0 + 5'd3 < taps, tap0 + 5'd2 < taps, tap0 + 5'd1 < taps, 1'b1};
    wire [3:0] spec_mask_rev = {spec_mask_fwd[0], spec_mask_fwd[1], spec_mask_fwd[2], spec_mask_fwd[3]};
    wire       spec_last_tap = (tap0 + 5'd4 >= taps);
    wire       spec_last_win = (win == windows - 5'd1);

    // first position (steps 1 and 5) or chip (step 4) of the group, and first tail or head word
    wire [6:0] grp_first   = (SUM_LANES == 16) ? {grp[2:0], 4'b0000} : {grp[3:0], 3'b000};
    wire [6:0] upper_first = {3'd0, upper, 3'b000};
    wire [6:0] lane_span   = SUM_LANES - 1;

    // a split half takes one pass, its high part first
    wire       q_hi    = hi_flag[{ant, half}];
    wire [5:0] q_tap_wrap2 = {1'b0, q_tap} + {1'b0, GROUP_STEP} - {taps, 1'b0};

    // last group of steps 1 and 5
    wire last_grp = (SUM_LANES == 16) ? (grp == groups - 4'd1) : ({1'b0, grp} == groups_of_8 - 5'd1);

    // strong positions, decided after step 2, before the reconstruction
    reg [127:0] strong_pos;

    always @(*) begin
        n_ok         = 1'b0;
        n_read       = 1'b0;
        n_first      = 1'b0;
        n_shift      = 1'b0;
        n_event_prev = 1'b0;
        n_hirow      = 1'b0;
        n_off        = 3'd0;
        n_mask       = 4'hf;
        n_rev        = 1'b0;
        n_theta      = 2'd0;
        n_dir        = 1'b0;
        n_base       = 7'd0;
        n_pmode      = PM_CORR;
        n_lmode      = 2'd0;
        n_row        = 8'd0;
        n_region     = MID_BASE;
        n_stride     = 5'd18;
        n_hirow_index = 5'd0;
        n_kind       = EV_HC;
        case (step)
            ST_HC: begin
                n_ok         = 1'b1;
                n_read       = ~blk[0];
                n_first      = (blk == 6'd0);
                n_event_prev = n_first;
                n_off        = {blk[0], 2'b00};
                n_base       = {blk[4:0], 2'b00} - grp_first - lane_span;
                n_row        = 8'd16 + {1'b0, blk[4:1], 3'b000};
                n_region     = MID_BASE;
                n_stride     = 5'd18;
                n_kind       = EV_HC;
            end
            ST_CONV: begin
                n_ok         = 1'b1;
                n_read       = ~blk[0];
                n_first      = (blk == 6'd0);
                n_event_prev = n_first;
                n_off        = {blk[0], 2'b00};
                n_pmode      = PM_CONV;
                n_mask       = strong_pos[{blk[4:0], 2'b00} +: 4];
                n_base       = grp_first - {blk[4:0], 2'b00} - 7'd3;
                n_row        = {1'b0, blk[4:1], 3'b000};
                n_region     = HC_BASE;
                n_stride     = 5'd16;
                n_kind       = EV_CONV;
            end
            ST_SPEC: begin
                n_ok         = 1'b1;
                n_first      = (win == 5'd0) && (tap0 == 5'd0);
                n_event_prev = n_first;
                n_read       = n_first || !spec_fits;
                n_row        = {1'b0, spec_s[6:1], 1'b0};
                n_off        = n_read ? {2'b00, spec_s[0]} : spec_s[2:0] - row_start[2:0];
                n_rev        = sub;
                n_mask       = sub ? spec_mask_rev : spec_mask_fwd;
                n_pmode      = sub ? PM_HEAD : PM_CONV;
                n_base       = (sub ? 7'd125 - spec_s : 7'd109 - spec_s) + upper_first;
                n_theta      = sub ? spec_s[1:0] + 2'd3 : spec_s[1:0];
                n_dir        = sub;
                n_lmode      = sub ? 2'd2 : 2'd1;
                n_region     = HC_BASE;
                n_stride     = 5'd16;
                n_kind       = sub ? EV_HEAD : EV_TAIL;
            end
            ST_Q: begin
                n_ok         = 1'b1;
                n_hirow      = q_hi && !blk[4];
                n_first      = (blk == 6'd0);
                n_shift      = q_hi && (blk == 6'd16);
                n_event_prev = (blk == 6'd0);
                n_read       = n_hirow ? (blk[1:0] == 2'b00) : ~blk[0];
                n_off        = n_hirow ? {1'b0, blk[1:0]} : {blk[0], 2'b00};
                n_base       = {half, blk[3:0], 2'b00} - grp_first - lane_span;
                n_row        = {1'b0, half, blk[3:1], 3'b000};
                n_hirow_index = {2'd0, half, 2'b00} + {3'd0, blk[3:2]};
                n_region     = ELO_BASE;
                n_stride     = 5'd16;
                n_kind       = EV_Q;
            end
            default: begin
                n_ok = 1'b0;
            end
        endcase
    end

    // word and slot map of the row read for the next command; a bank whose slot wraps past
    // bank 3 reads the next word
    wire [8:0] n_word = n_hirow ? EHI_BASE + {3'd0, ant, 3'd0} + {4'd0, n_hirow_index}
                                : n_region + ((n_stride == 5'd18) ? {2'd0, ant, 4'd0} + {5'd0, ant, 1'b0}
                                                                  : {2'd0, ant, 4'd0})
                                  + {4'd0, n_row[7:3]};
    wire [3:0] n_wrap;
    wire [7:0] n_map;

    // bit c: positions 4 c to 4 c + 3 hold a strong position
    wire [31:0] chunk_strong;
    wire [3:0]  grp_strong = (SUM_LANES == 16) ? chunk_strong[4*grp[2:0] +: 4]
                                               : {2'b00, chunk_strong[2*grp[3:0] +: 2]};

    genvar cs;
    generate
        for (cs = 0; cs < 32; cs = cs + 1) begin : g_chunk_strong
            assign chunk_strong[cs] = |strong_pos[4*cs +: 4];
        end
    endgenerate

    genvar nb;
    generate
        for (nb = 0; nb < 4; nb = nb + 1) begin : g_next_bank
            wire [1:0] bank = nb;
            wire [1:0] slot = bank - n_row[2:1] - ant[1:0];
            assign n_wrap[nb]       = !n_hirow && ({1'b0, n_row[2:1]} + {1'b0, slot} >= 3'd4);
            assign n_map[2*nb +: 2] = n_hirow ? hi_bank(bank) + ant[1:0] : bank + n_row[2:1] + ant[1:0];
        end
    endgenerate

    // these decide the command of the next cycle, hence the one-cycle offsets
    wire even = ~phase;
    wire [6:0] since_next = {1'b0, since_event} + 7'd1;
    wire may_event = even && (since_next >= {1'b0, gap_need});
    wire may_first = (since_next >= {1'b0, drain_hold});

    wire pend_tail = (pend_kind == EV_TAIL);
    wire pend_head = (pend_kind == EV_HEAD);
    wire pend_q    = (pend_kind == EV_Q);
    wire pend_slow = pend_q && pend_half;

    // a q1 half-pass reads 8 cycles a chunk; a tail pass is always followed by its antenna's
    // head pass, which reads no bias values, so it needs no gap beyond its drain hold
    wire [2:0] pend_chunks = chunk_count(pend_mask);
    wire [5:0] slow_gap    = {pend_chunks, 3'b000};
    wire [5:0] event_gap   = pend_tail ? 6'd48 : pend_head ? 6'd36 : pend_slow ? slow_gap
                           : pend_q ? 6'd16 : 6'd24;
    wire [5:0] event_hold  = pend_tail ? 6'd48 : pend_head ? 6'd30 : pend_slow ? slow_gap + 6'd1 : 6'd17;

    // issue of the next block, flush or bubble
    reg        issue;
    reg        issue_event;
    reg        issue_flush;

    always @(*) begin
        issue         = 1'b0;
        issue_event   = 1'b0;
        issue_flush   = 1'b0;
        if (flush_due) begin
            if (!pend_valid)
                issue_flush = 1'b0;
            else if (may_event && may_first)
                issue_flush = 1'b1;
        end else if (n_ok) begin
            if ((n_read || n_first) && !even)
                issue = 1'b0;
            else if (n_first && n_event_prev && pend_valid && !may_event)
                issue = 1'b0;
            else if (n_first && !may_first)
                issue = 1'b0;
            else begin
                issue       = 1'b1;
                issue_event = n_first && n_event_prev && pend_valid;
            end
        end
    end

    // end of the pass or half-pass with this block
    wire hc_last   = (blk == 6'd31);
    wire conv_last = (blk == conv_blocks - 6'd1);
    wire spec_last = spec_last_tap && spec_last_win;
    wire q_last    = (blk == {1'b0, q_hi, 4'hf});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step        <= ST_IDLE;
            ant         <= 3'd0;
            grp         <= 4'd0;
            blk         <= 6'd0;
            half        <= 1'b0;
            sub         <= 1'b0;
            win         <= 5'd0;
            win_base    <= 7'd0;
            tap0        <= 5'd0;
            row_valid   <= 1'b0;
            row_start   <= 8'd0;
            phase       <= 1'b0;
            since_event <= 6'd63;
            gap_need    <= 6'd0;
            drain_hold  <= 6'd0;
            flush_due   <= 1'b0;
            pend_valid  <= 1'b0;
            pend_kind   <= 3'd0;
            pend_ant    <= 3'd0;
            pend_grp    <= 4'd0;
            pend_mask   <= 4'd0;
            pend_half   <= 1'b0;
            pend_win    <= 2'd0;
            pend_tap    <= 5'd0;
            q_win       <= 2'd0;
            q_tap       <= 5'd0;
            c_valid     <= 1'b0;
            c_first     <= 1'b0;
            c_shift     <= 1'b0;
            c_read      <= 1'b0;
            c_event     <= 1'b0;
            est_done    <= 1'b0;
        end else if (est_start) begin
            est_done    <= 1'b0;
            step        <= ST_HC;
            ant         <= 3'd0;
            grp         <= 4'd0;
            blk         <= 6'd0;
            half        <= 1'b0;
            sub         <= 1'b0;
            win         <= 5'd0;
            win_base    <= 7'd0;
            tap0        <= 5'd0;
            row_valid   <= 1'b0;
            phase       <= 1'b0;
            since_event <= 6'd63;
            gap_need    <= 6'd0;
            drain_hold  <= 6'd0;
            flush_due   <= 1'b0;
            pend_valid  <= 1'b0;
            q_win       <= 2'd0;
            q_tap       <= 5'd0;
            c_valid     <= 1'b0;
            c_first     <= 1'b0;
            c_shift     <= 1'b0;
            c_read      <= 1'b0;
            c_event     <= 1'b0;
        end else begin
            est_done <= 1'b0;
            phase <= ~phase;
            if (since_event != 6'd63)
                since_event <= since_event + 6'd1;

            c_valid <= 1'b0;
            c_first <= 1'b0;
            c_shift <= 1'b0;
            c_read  <= 1'b0;
            c_event <= 1'b0;

            if (issue_flush) begin
                c_valid     <= 1'b1;
                c_first     <= 1'b1;
                c_event     <= 1'b1;
                pend_valid  <= 1'b0;
                flush_due   <= 1'b0;
                since_event <= 6'd0;
                gap_need    <= event_gap;
                drain_hold  <= event_hold;
            end else if (flush_due && !pend_valid) begin
                flush_due <= 1'b0;
            end else if (issue) begin
                c_valid <= 1'b1;
                c_first <= n_first;
                c_shift <= n_shift;
                c_read  <= n_read;
                c_event <= issue_event;
                if (issue_event) begin
                    since_event <= 6'd0;
                    gap_need    <= event_gap;
                    drain_hold  <= event_hold;
                end
                if (n_read) begin
                    row_valid <= 1'b1;
                    row_start <= n_row;
                end
                if (n_first) begin
                    pend_valid <= 1'b1;
                    pend_kind  <= n_kind;
                    pend_ant   <= ant;
                    pend_grp   <= grp;
                    pend_mask  <= read_chunks(grp_strong);
                    pend_half  <= half;
                    pend_win   <= q_win;
                    pend_tap   <= q_tap;
                end

                case (step)
                    ST_HC: begin
                        blk <= blk + 6'd1;
                        if (hc_last) begin
                            blk <= 6'd0;
                            ant <= ant + 3'd1;
                            if (ant == 3'd7) begin
                                grp <= grp + 4'd1;
                                if (last_grp) begin
                                    grp       <= 4'd0;
                                    step      <= ST_POW;
                                    flush_due <= 1'b1;
                                end
                            end
                        end
                    end
                    ST_CONV: begin
                        blk <= blk + 6'd1;
                        if (conv_last) begin
                            blk <= 6'd0;
                            grp <= grp + 4'd1;
                            if (grp == LAST_CONV_GROUP) begin
                                grp <= 4'd0;
                                ant <= ant + 3'd1;
                                if (ant == 3'd7) begin
                                    step      <= ST_Q;
                                    flush_due <= 1'b1;
                                end
                            end
                        end
                    end
                    ST_SPEC: begin
                        if (spec_last_tap) begin
                            tap0     <= 5'd0;
                            win      <= win + 5'd1;
                            win_base <= win_base + {2'd0, taps};
                        end else begin
                            tap0 <= tap0 + 5'd4;
                        end
                        if (spec_last) begin
                            win      <= 5'd0;
                            win_base <= 7'd0;
                            sub      <= ~sub;
                            if (sub && (SUM_LANES == 16 || upper)) begin
                                ant <= ant + 3'd1;
                                if (ant == 3'd7) begin
                                    step      <= ST_END;
                                    flush_due <= 1'b1;
                                end
                            end
                        end
                    end
                    ST_Q: begin
                        blk <= blk + 6'd1;
                        if (q_last) begin
                            blk  <= 6'd0;
                            half <= ~half;
                            if (half) begin
                                ant <= ant + 3'd1;
                                if (ant == 3'd7) begin
                                    grp <= grp + 4'd1;
                                    if ({1'b0, q_tap} + {1'b0, GROUP_STEP} >= {taps, 1'b0}) begin
                                        q_tap <= q_tap_wrap2[4:0];
                                        q_win <= q_win + 2'd2;
                                    end else if (q_tap + GROUP_STEP >= taps) begin
                                        q_tap <= q_tap + GROUP_STEP - taps;
                                        q_win <= q_win + 2'd1;
                                    end else begin
                                        q_tap <= q_tap + GROUP_STEP;
                                    end
                                    if (last_grp) begin
                                        step      <= ST_SPEC;
                                        flush_due <= 1'b1;
                                    end
                                end
                            end
                        end
                    end
                    default: ;
                endcase
            end

            if (step == ST_POW && !flush_due && pow_done)
                step <= ST_CONV;

            if (step == ST_END && !flush_due && quiet) begin
                step     <= ST_IDLE;
                est_done <= 1'b1;
            end
        end
    end

    // command payload
    always @(posedge clk) begin
        c_hirow   <= n_hirow;
        c_off     <= n_off;
        c_mask    <= issue_flush ? 4'h0 : n_mask;
        c_rev     <= n_rev;
        c_theta   <= n_theta;
        c_dir     <= n_dir;
        c_base    <= n_base;
        c_pmode   <= n_pmode;
        c_lmode   <= issue_flush ? 2'd0 : n_lmode;
        c_t0      <= tap0;
        c_word    <= n_word;
        c_wrap    <= n_wrap;
        c_map     <= n_map;
    end
    // bank access: the stream reads on even cycles, the output unit on odd ones

    wire [3:0]   out_req;
    wire [3:0]   out_write;
    wire [35:0]  out_addr;
    wire [255:0] out_wdata;
    wire [255:0] out_wmask;

    wire [3:0] stream_req = {4{c_read}};
    wire [35:0] c_addr = {c_word + {8'd0, c_wrap[3]}, c_word + {8'd0, c_wrap[2]},
                          c_word + {8'd0, c_wrap[1]}, c_word + {8'd0, c_wrap[0]}};

    wire [3:0]  pw_req;
    wire [35:0] pw_addr;

    assign smp_req   = stream_req | out_req | pw_req;
    assign smp_write = out_write;
    assign smp_addr  = c_read ? c_addr : (|pw_req) ? pw_addr : out_addr;
    assign smp_wdata = out_wdata;
    assign smp_wmask = out_wmask;

    // read returns: stream rows and bias rows share the slot rotation
    wire       bias_read;
    wire [7:0] bias_map;

    reg        rd1_stream, rd2_stream, rd1_bias, rd2_bias;
    reg [7:0]  rd1_map, rd2_map;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd1_stream <= 1'b0;
            rd2_stream <= 1'b0;
            rd1_bias   <= 1'b0;
            rd2_bias   <= 1'b0;
        end else begin
            rd1_stream <= c_read;
            rd2_stream <= rd1_stream;
            rd1_bias   <= bias_read;
            rd2_bias   <= rd1_bias;
        end
    end

    always @(posedge clk) begin
        rd1_map <= c_read ? c_map : bias_map;
        rd2_map <= rd1_map;
    end

    // rows are kept as the banks return them, with the bank of each slot beside them
    wire [255:0] slots = smp_rdata;
    // stream pipeline: stage 1 and 2 carry the command, stage 2 loads the row

    reg        s1_valid, s1_first, s1_shift, s1_hirow, s1_rev, s1_dir, s1_event;
    reg [2:0]  s1_off;
    reg [3:0]  s1_mask;
    reg [1:0]  s1_theta, s1_pmode, s1_lmode;
    reg [6:0]  s1_base;
    reg [4:0]  s1_t0;

    reg        s2_valid, s2_first, s2_shift, s2_hirow, s2_rev, s2_dir, s2_event;
    reg [2:0]  s2_off;
    reg [3:0]  s2_mask;
    reg [1:0]  s2_theta, s2_pmode, s2_lmode;
    reg [6:0]  s2_base;
    reg [4:0]  s2_t0;


    reg [255:0] row;
    reg [7:0]   row_map;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s1_event <= 1'b0;
            s2_event <= 1'b0;
        end else if (est_start) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s1_event <= 1'b0;
            s2_event <= 1'b0;
        end else begin
            s1_valid <= c_valid;
            s2_valid <= s1_valid;
            s1_event <= c_event;
            s2_event <= s1_event;
        end
    end

    always @(posedge clk) begin
        s1_first <= c_first;
        s2_first <= s1_first;
        s1_shift <= c_shift;
        s2_shift <= s1_shift;
        s1_hirow <= c_hirow;
        s2_hirow <= s1_hirow;
        s1_rev   <= c_rev;
        s2_rev   <= s1_rev;
        s1_dir   <= c_dir;
        s2_dir   <= s1_dir;
        s1_off   <= c_off;
        s2_off   <= s1_off;
        s1_mask  <= c_mask;
        s2_mask  <= s1_mask;
        s1_theta <= c_theta;
        s2_theta <= s1_theta;
        s1_pmode <= c_pmode;
        s2_pmode <= s1_pmode;
        s1_lmode <= c_lmode;
        s2_lmode <= s1_lmode;
        s1_base  <= c_base;
        s2_base  <= s1_base;
        s1_t0    <= c_t0;
        s2_t0    <= s1_t0;
    end

    wire row_clk;

    jd_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (rd2_stream),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
    );

    always @(posedge row_clk) begin
        row     <= slots;
        row_map <= rd2_map;
    end

    // funnel stage: the row register holds the block's row from here on
    reg        f_valid, f_first, f_shift, f_hirow, f_rev, f_dir;
    reg [2:0]  f_off;
    reg [3:0]  f_mask;
    reg [1:0]  f_theta, f_pmode, f_lmode;
    reg [6:0]  f_base;
    reg [4:0]  f_t0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            f_valid <= 1'b0;
        else if (est_start)
            f_valid <= 1'b0;
        else
            f_valid <= s2_valid;
    end

    always @(posedge clk) begin
        f_first <= s2_first;
        f_shift <= s2_shift;
        f_hirow <= s2_hirow;
        f_rev   <= s2_rev;
        f_dir   <= s2_dir;
        f_off   <= s2_off;
        f_mask  <= s2_mask;
        f_theta <= s2_theta;
        f_pmode <= s2_pmode;
        f_lmode <= s2_lmode;
        f_base  <= s2_base;
        f_t0    <= s2_t0;
    end

    // block values out of the row, masked, into the tables
    wire [255:0] line = row;

    reg [15:0] v_re [0:3];
    reg [15:0] v_im [0:3];
    integer    vi;
    reg [3:0]  vk;

    always @(*) begin
        for (vi = 0; vi < 4; vi = vi + 1) begin
            if (f_hirow) begin
                vk = {row_map[2*f_off[1:0] +: 2], vi[1:0]};
                v_re[vi] = {{8{line[16*vk + 7]}},  line[16*vk +: 8]};
                v_im[vi] = {{8{line[16*vk + 15]}}, line[16*vk + 8 +: 8]};
            end else begin
                vk = {1'b0, f_rev ? f_off + 3'd3 - vi[2:0] : f_off + vi[2:0]};
                vk = {1'b0, row_map[2*vk[2:1] +: 2], vk[0]};
                v_re[vi] = line[32*vk[2:0] +: 16];
                v_im[vi] = line[32*vk[2:0] + 16 +: 16];
            end
            if (!f_mask[vi]) begin
                v_re[vi] = 16'd0;
                v_im[vi] = 16'd0;
            end
        end
    end

    // pattern window: bit k is midamble bit (base + k) mod 128
    wire [127:0] mb = cfg_midamble;
    wire [81:0]  bar6 = f_base[6] ? {mb[17:0], mb[127:64]} : mb[81:0];
    wire [49:0]  bar5 = f_base[5] ? bar6[81:32] : bar6[49:0];
    wire [33:0]  bar4 = f_base[4] ? bar5[49:16] : bar5[33:0];
    wire [25:0]  bar3 = f_base[3] ? bar4[33:8]  : bar4[25:0];
    wire [21:0]  bar2 = f_base[2] ? bar3[25:4]  : bar3[21:0];
    wire [19:0]  bar1 = f_base[1] ? bar2[21:2]  : bar2[19:0];
    wire [18:0]  bar0 = f_base[0] ? bar1[19:1]  : bar1[18:0];

    // the Re table takes I of even angles and Q of odd ones
    wire [15:0] tx0 = f_theta[0] ? v_im[0] : v_re[0];
    wire [15:0] tx1 = f_theta[0] ? v_re[1] : v_im[1];
    wire [15:0] tx2 = f_theta[0] ? v_im[2] : v_re[2];
    wire [15:0] tx3 = f_theta[0] ? v_re[3] : v_im[3];
    wire [15:0] ty0 = f_theta[0] ? v_re[0] : v_im[0];
    wire [15:0] ty1 = f_theta[0] ? v_im[1] : v_re[1];
    wire [15:0] ty2 = f_theta[0] ? v_re[2] : v_im[2];
    wire [15:0] ty3 = f_theta[0] ? v_im[3] : v_re[3];

    // stage 3: tables and lane controls
    wire [101:0] table_x;
    wire [101:0] table_y;

    jd_est_table u_table_x (
        .clk     (clk),
        .a0      (tx0),
        .a1      (tx1),
        .a2      (tx2),
        .a3      (tx3),
        .entries (table_x)
    );

    jd_est_table u_table_y (
        .clk     (clk),
        .a0      (ty0),
        .a1      (ty1),
        .a2      (ty2),
        .a3      (ty3),
        .entries (table_y)
    );

    // angle of input i, and the signs it gives the Re and Im parts
    reg [3:0] neg_re;
    reg [3:0] neg_im;
    reg [1:0] angle;
    integer   ai;

    always @(*) begin
        for (ai = 0; ai < 4; ai = ai + 1) begin
            angle      = f_dir ? f_theta - ai[1:0] : f_theta + ai[1:0];
            neg_re[ai] = angle[1];
            neg_im[ai] = angle[1] ^ angle[0];
        end
    end

    reg [3:0] ctl_re_index [0:SUM_LANES-1];
    reg [3:0] ctl_im_index [0:SUM_LANES-1];
    reg       ctl_re_neg   [0:SUM_LANES-1];
    reg       ctl_im_neg   [0:SUM_LANES-1];
    reg       s4_valid;
    reg       lane_first;
    reg       lane_shift;

    function automatic [4:0] lane_control;
        input [3:0] pattern;
        input [3:0] negs;
        input       lane_negate;
        input [2:0] length;
        reg   [3:0] u;
        reg   [2:0] e;
        begin
            u = pattern ^ negs;
            e = u[3:1] ^ {3{u[0]}};
            case (length)
                3'd4:    lane_control = {1'b0, e, u[0] ^ lane_negate};
                3'd3:    lane_control = {2'b10, e[1:0], u[0] ^ lane_negate};
                3'd2:    lane_control = {3'b110, e[0], u[0] ^ lane_negate};
                3'd1:    lane_control = {4'b1110, u[0] ^ lane_negate};
                default: lane_control = {4'b1111, 1'b0};
            endcase
        end
    endfunction

    integer   lj;
    reg [3:0] pat;
    reg [2:0] len;
    reg [5:0] span;
    reg [3:0] lane_word;
    reg [4:0] ctl_re, ctl_im;
    reg [3:0] next_re_index [0:SUM_LANES-1];
    reg [3:0] next_im_index [0:SUM_LANES-1];
    reg       next_re_neg   [0:SUM_LANES-1];
    reg       next_im_neg   [0:SUM_LANES-1];

    // lane_word is the tail or head word f of the lane
    always @(*) begin
        for (lj = 0; lj < SUM_LANES; lj = lj + 1) begin
            lane_word = lj[3:0] + {f_upper, 3'b000};
            case (f_pmode)
                PM_CORR: pat = {bar0[SUM_LANES + 2 - lj], bar0[SUM_LANES + 1 - lj], bar0[SUM_LANES - lj], bar0[SUM_LANES - 1 - lj]};
                PM_CONV: pat = {bar0[lj], bar0[lj + 1], bar0[lj + 2], bar0[lj + 3]};
                default: pat = {bar0[lj + 3], bar0[lj + 2], bar0[lj + 1], bar0[lj]};
            endcase
            len  = 3'd4;
            span = 6'd0;
            if (f_lmode == 2'd1) begin
                span = {2'd0, lane_word} + 6'd1 - {1'b0, f_t0};
                len  = (lane_word == 4'd15 || span[5]) ? 3'd0 : (span > 6'd4) ? 3'd4 : span[2:0];
            end else if (f_lmode == 2'd2) begin
                span = {1'b0, f_t0} + 6'd3 - {2'd0, lane_word};
                len  = (lane_word == 4'd15 || span[5]) ? 3'd0 : (span > 6'd4) ? 3'd4 : span[2:0];
            end
            if (lj[0]) begin
                ctl_re = lane_control(pat, neg_im, lj[1:0] == 2'd1, len);
                ctl_im = lane_control(pat, neg_re, lj[1:0] == 2'd3, len);
            end else begin
                ctl_re = lane_control(pat, neg_re, lj[1:0] == 2'd2, len);
                ctl_im = lane_control(pat, neg_im, lj[1:0] == 2'd2, len);
            end
            next_re_index[lj] = ctl_re[4:1];
            next_re_neg[lj]   = ctl_re[0];
            next_im_index[lj] = ctl_im[4:1];
            next_im_neg[lj]   = ctl_im[0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
        end else if (est_start) begin
            s4_valid <= 1'b0;
        end else begin
            s4_valid <= f_valid;
        end
    end

    // a bubble selects the zero entry and leaves the accumulators as they are
    integer lk;

    always @(posedge clk) begin
        lane_first <= f_first && f_valid;
        lane_shift <= f_shift && f_valid;
        for (lk = 0; lk < SUM_LANES; lk = lk + 1) begin
            ctl_re_index[lk] <= f_valid ? next_re_index[lk] : 4'd15;
            ctl_re_neg[lk]   <= f_valid && next_re_neg[lk];
            ctl_im_index[lk] <= f_valid ? next_im_index[lk] : 4'd15;
            ctl_im_neg[lk]   <= f_valid && next_im_neg[lk];
        end
    end

    // stage 4: lanes
    wire [24:0] drain_re [0:SUM_LANES-1];
    wire [24:0] drain_im [0:SUM_LANES-1];

    wire drain_clk;

    jd_clock_gate u_drain_gate (
        .clk       (clk),
        .enable    (lane_first),
        .scan_en   (scan_en),
        .gated_clk (drain_clk)
    );

    genvar gl;
    generate
        for (gl = 0; gl < SUM_LANES; gl = gl + 1) begin : g_lane
            jd_est_lane u_lane (
                .clk       (clk),
                .drain_clk (drain_clk),
                .test_mode (test_mode),
                .first     (lane_first),
                .shift     (lane_shift),
                .re_index  (ctl_re_index[gl]),
                .re_negate (ctl_re_neg[gl]),
                .im_index  (ctl_im_index[gl]),
                .im_negate (ctl_im_neg[gl]),
                .re_table  ((gl % 2 == 1) ? table_y : table_x),
                .im_table  ((gl % 2 == 1) ? table_x : table_y),
                .drain_re  (drain_re[gl]),
                .drain_im  (drain_im[gl])
            );
        end
    endgenerate
    // output unit

    // an event is seen at stage 2, two cycles before the lanes drain (tau = -1 there), and the
    // reads start one cycle after the drain; a step 5 event may arrive while the previous one
    // still reads its last lanes, and the description is taken at issue, when the previous
    // event is at tau 10 or later and done with its own
    reg       ev_busy;
    reg [6:0] tau;
    reg [2:0] ev_kind;
    reg [2:0] ev_ant;
    reg [3:0] ev_grp;
    reg [3:0] ev_chunks;
    reg       ev_half;
    reg [1:0] ev_win;
    reg [4:0] ev_tap;

    wire ev_tail = (ev_kind == EV_TAIL);
    wire ev_isq  = (ev_kind == EV_Q);
    wire ev_slow = ev_isq && ev_half;
    wire [2:0] ev_count  = chunk_count(ev_chunks);
    wire [6:0] ev_end    = ev_tail ? 7'd50 : (ev_kind == EV_HEAD) ? 7'd32 : ev_slow ? {1'b0, ev_count, 3'b000}
                         : ev_isq ? 7'd16 : 7'd20;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_busy <= 1'b0;
            tau     <= 7'd0;
        end else if (est_start) begin
            ev_busy <= 1'b0;
            tau     <= 7'd0;
        end else begin
            if (s2_event) begin
                ev_busy <= 1'b1;
                tau     <= 7'h7e;
            end else if (ev_busy) begin
                tau <= tau + 7'd1;
                if (tau == ev_end)
                    ev_busy <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (issue_event || issue_flush) begin
            ev_kind <= pend_kind;
            ev_ant  <= pend_ant;
            ev_grp  <= pend_grp;
            ev_chunks <= pend_mask;
            ev_half <= pend_half;
            ev_win  <= pend_win;
            ev_tap  <= pend_tap;
        end
    end

    // bias values come four at a time, for lanes 4c to 4c + 3, from half-row reads at tau = -2
    // and then every 4 cycles (8 for the q1 passes, 14 for the tail passes), in step 5 in the
    // order of chunk_order
    function automatic bias_kind;
        input [2:0] kind;
        begin
            bias_kind = (kind == EV_CONV) || (kind == EV_TAIL) || (kind == EV_Q);
        end
    endfunction

    reg  [1:0] bias_rank;
    reg  [6:0] bias_due;
    wire [6:0] bias_stride = ev_tail ? 7'd14 : ev_slow ? 7'd8 : 7'd4;
    wire [1:0] bias_last   = ev_slow ? ev_count[1:0] - 2'd1 : CHUNKS - 1;

    wire bias_first = s2_event && bias_kind(ev_kind);
    wire bias_more  = !s2_event && ev_busy && bias_kind(ev_kind) && (bias_rank != bias_last) && (tau == bias_due);
    wire [1:0] bias_next_rank = bias_first ? 2'd0 : bias_rank + 2'd1;
    wire [1:0] bias_next      = ev_isq ? chunk_order(ev_chunks, bias_next_rank) : bias_next_rank;

    always @(posedge clk) begin
        if (bias_first) begin
            bias_rank <= 2'd0;
            bias_due  <= bias_stride - 7'd3;
        end else if (bias_more) begin
            bias_rank <= bias_next_rank;
            bias_due  <= bias_due + bias_stride;
        end
    end

    wire [2:0] bias_kind_sel = ev_kind;
    wire [2:0] bias_ant      = ev_ant;
    wire [3:0] bias_grp      = ev_grp;
    wire [7:0] bias_grp_row  = (SUM_LANES == 16) ? {1'b0, bias_grp[2:0], 4'b0000} : {1'b0, bias_grp, 3'b000};

    reg [7:0]  bias_row;
    reg [8:0]  bias_region;
    reg        bias_wide;
    reg [8:0]  bias_base_n;
    reg [3:0]  bias_wrap_n;
    reg [7:0]  bias_map_n;
    integer    bb;

    always @(*) begin
        case (bias_kind_sel)
            EV_CONV: begin
                bias_region = MID_BASE;
                bias_wide = 1'b1;
                bias_row = 8'd16 + bias_grp_row;
            end
            EV_TAIL: begin
                bias_region = MID_BASE;
                bias_wide = 1'b1;
                bias_row = {4'd0, ev_upper, 3'b000};
            end
            default: begin
                bias_region = HC_BASE;
                bias_wide = 1'b0;
                bias_row = bias_grp_row;
            end
        endcase
        if (bias_next[1])
            bias_row = bias_row + 8'd8;
        bias_base_n = bias_region + (bias_wide ? {2'd0, bias_ant, 4'd0} + {5'd0, bias_ant, 1'b0}
                                               : {2'd0, bias_ant, 4'd0})
                      + {4'd0, bias_row[7:3]};
        for (bb = 0; bb < 4; bb = bb + 1) begin
            bias_wrap_n[bb]       = {1'b0, bias_row[2:1]} + {1'b0, bb[1:0] - bias_row[2:1] - bias_ant[1:0]} >= 3'd4;
            bias_map_n[2*bb +: 2] = bb[1:0] + bias_row[2:1] + bias_ant[1:0];
        end
    end

    reg        bias_req;
    reg [8:0]  bias_base;
    reg [3:0]  bias_wrap;
    reg [7:0]  bias_map_r;
    reg        bias_half_r;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bias_req <= 1'b0;
        else if (est_start)
            bias_req <= 1'b0;
        else
            bias_req <= bias_first || bias_more;
    end

    always @(posedge clk) begin
        bias_base   <= bias_base_n;
        bias_wrap   <= bias_wrap_n;
        bias_map_r  <= bias_map_n;
        bias_half_r <= bias_next[0];
    end

    wire [35:0] bias_addr = {bias_base + {8'd0, bias_wrap[3]}, bias_base + {8'd0, bias_wrap[2]},
                             bias_base + {8'd0, bias_wrap[1]}, bias_base + {8'd0, bias_wrap[0]}};

    assign bias_read = bias_req;
    assign bias_map  = bias_map_r;

    // the four values of a half row lie in two adjacent banks, one even and one odd
    reg         rd1_half, rd2_half;
    reg [63:0]  bias_even, bias_odd;
    reg         bias_first_odd;
    wire [1:0]  bias_bank = rd2_map[4*rd2_half +: 2];
    wire        bias_clk;

    always @(posedge clk) begin
        rd1_half <= bias_half_r;
        rd2_half <= rd1_half;
    end

    jd_clock_gate u_bias_gate (
        .clk       (clk),
        .enable    (rd2_bias),
        .scan_en   (scan_en),
        .gated_clk (bias_clk)
    );

    always @(posedge bias_clk) begin
        bias_even      <= (bias_bank[1] ^ bias_bank[0]) ? slots[128 +: 64] : slots[0 +: 64];
        bias_odd       <= bias_bank[1] ? slots[192 +: 64] : slots[64 +: 64];
        bias_first_odd <= bias_bank[0];
    end

    // lane reads start at tau = 1: one lane a cycle, or every other cycle for the q1 and head
    // passes, and for the tail passes in chunks 14 cycles apart, with a pause for the bias
    // values of the next chunk after the last write of each; step 5 takes its chunks in the order
    // of chunk_order, and a q1 half-pass only the marked ones
    reg       rd_busy;
    reg [5:0] rd_step;
    reg [2:0] rd_kind;
    reg [2:0] rd_ant;
    reg       rd_half;
    reg [GROUP_BITS-1:0] rd_grp;
    reg [3:0] rd_chunks;
    reg [1:0] rd_win0;
    reg [4:0] rd_tap0;

    wire rd_tail     = (rd_kind == EV_TAIL);
    wire rd_head     = (rd_kind == EV_HEAD);
    wire rd_slow     = (rd_kind == EV_Q) && rd_half;
    wire start_reads = ev_busy && (tau == 7'd0);
    wire [2:0] rd_count  = chunk_count(rd_chunks);
    wire       rd_isq    = (rd_kind == EV_Q);
    wire [1:0] rd_rank   = rd_slow ? rd_step[4:3] : rd_step[3:2];
    wire       rd_final  = (rd_rank == rd_count[1:0] - 2'd1) && (rd_step[2:1] == 2'd3);
    wire [5:0] tail_end = (SUM_LANES == 16) ? 6'd47 : 6'd21;
    wire [5:0] head_end = (SUM_LANES == 16) ? 6'd28 : 6'd14;
    wire rd_last     = rd_tail ? (rd_step == tail_end) : rd_head ? (rd_step == head_end)
                     : rd_slow ? (rd_step == {rd_count, 3'b000} - 6'd1) : (rd_step == SUM_LANES - 1);
    wire [1:0] rd_chunk  = (rd_step < 6'd14) ? 2'd0 : (rd_step < 6'd28) ? 2'd1 : (rd_step < 6'd42) ? 2'd2 : 2'd3;
    wire [5:0] rd_offset = rd_step - {rd_chunk, 4'b0000} + {2'd0, rd_chunk, 1'b0};

    // the chunk of the next lane read is chosen a cycle ahead, to keep the order out of the path
    // through the drain selection
    reg  [1:0] rd_part;
    wire [5:0] part_step   = start_reads ? 6'd0 : rd_step + 6'd1;
    wire       part_slow   = start_reads ? ev_slow : rd_slow;
    wire [3:0] part_chunks = start_reads ? ev_chunks : rd_chunks;

    always @(posedge clk)
        rd_part <= chunk_order(part_chunks, part_slow ? part_step[4:3] : part_step[3:2]);

    reg       rd_lane_valid;
    reg [3:0] rd_lane;

    // tail or head word of the lane read
    wire [3:0] rd_word = rd_lane + {rd_upper, 3'b000};

    always @(*) begin
        rd_lane_valid = 1'b0;
        rd_lane       = 4'd0;
        if (rd_busy) begin
            if (rd_slow) begin
                rd_lane_valid = ~rd_step[0];
                rd_lane       = {rd_part, rd_step[2:1]};
            end else if (rd_head) begin
                rd_lane_valid = ~rd_step[0] && (SUM_LANES == 16 || rd_word != 4'd15);
                rd_lane       = rd_step[4:1];
            end else if (rd_isq) begin
                rd_lane_valid = 1'b1;
                rd_lane       = {rd_part, rd_step[1:0]};
            end else if (!rd_tail) begin
                rd_lane_valid = 1'b1;
                rd_lane       = rd_step[3:0];
            end else begin
                rd_lane       = {rd_chunk, rd_offset[2:1]};
                rd_lane_valid = (rd_offset < 6'd8) && !rd_offset[0] && (rd_word != 4'd15);
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_busy <= 1'b0;
            rd_step <= 6'd0;
        end else if (est_start) begin
            rd_busy <= 1'b0;
            rd_step <= 6'd0;
        end else begin
            if (start_reads) begin
                rd_busy <= 1'b1;
                rd_step <= 6'd0;
            end else if (rd_busy) begin
                rd_step <= rd_step + 6'd1;
                if (rd_last)
                    rd_busy <= 1'b0;
            end
        end
    end

    generate
        if (SUM_LANES == 16) begin : g_one_part
            assign upper    = 1'b0;
            assign f_upper  = 1'b0;
            assign ev_upper = 1'b0;
            assign rd_upper = 1'b0;
        end else begin : g_two_parts
            reg upper_now, pend_upper, c_upper, s1_upper, s2_upper, f_upper_now, ev_upper_now, rd_upper_now;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    upper_now <= 1'b0;
                else if (est_start)
                    upper_now <= 1'b0;
                else if (issue && step == ST_SPEC && spec_last && sub)
                    upper_now <= ~upper_now;
            end

            always @(posedge clk) begin
                if (issue && n_first)
                    pend_upper <= upper_now;
                c_upper     <= upper_now;
                s1_upper    <= c_upper;
                s2_upper    <= s1_upper;
                f_upper_now <= s2_upper;
                if (issue_event || issue_flush)
                    ev_upper_now <= pend_upper;
                if (start_reads)
                    rd_upper_now <= ev_upper_now;
            end

            assign upper    = upper_now;
            assign f_upper  = f_upper_now;
            assign ev_upper = ev_upper_now;
            assign rd_upper = rd_upper_now;
        end
    endgenerate

    always @(posedge clk) begin
        if (start_reads) begin
            rd_kind <= ev_kind;
            rd_ant  <= ev_ant;
            rd_half <= ev_half;
            rd_grp  <= ev_grp[GROUP_BITS-1:0];
            rd_chunks <= ev_chunks;
            rd_win0 <= ev_win;
            rd_tap0 <= ev_tap;
        end
    end

    // position of the lane read and its window mod 4, from the window and tap of the group's
    // first position (a group spans at most three windows, since W >= 8)
    wire [6:0] rd_pos   = ({3'd0, rd_grp} << LANE_BITS) | {3'd0, rd_lane};
    wire [5:0] rd_reach = {1'b0, rd_tap0} + {2'd0, rd_lane};
    wire [1:0] rd_win   = rd_win0 + {1'b0, rd_reach >= {1'b0, taps}} + {1'b0, rd_reach >= {taps, 1'b0}};

    // O1: lane value plus bias
    wire [24:0] sel_drain_re = drain_re[rd_lane[LANE_BITS-1:0]];
    wire [24:0] sel_drain_im = drain_im[rd_lane[LANE_BITS-1:0]];
    wire [63:0] bias_word    = (bias_first_odd ^ rd_lane[1]) ? bias_odd : bias_even;
    wire [15:0] sel_bias_re  = bias_word[32*rd_lane[0] +: 16];
    wire [15:0] sel_bias_im  = bias_word[32*rd_lane[0] + 16 +: 16];

    // the power values of a pass arrive in lane order, so the current lane's sum is always
    // at entry SUM_LANES - 1 of the lines
    wire        power_step;
    wire [34:0] power_sum;
    wire        power_clk;

    jd_clock_gate u_power_gate (
        .clk       (clk),
        .enable    (power_step),
        .scan_en   (scan_en),
        .gated_clk (power_clk)
    );

    // top bits of the power sums, beside the q line
    reg [3*SUM_LANES-1:0] power_line;

    always @(posedge power_clk)
        power_line <= {power_line[0 +: 3*SUM_LANES-3], power_sum[34:32]};

    // every kind as one three-input sum: hc d + 64, e and tail b - d, head d, q d + 64 b + 32
    wire kind_minus = (rd_kind == EV_CONV) || (rd_kind == EV_TAIL);
    wire kind_scale = (rd_kind == EV_Q);
    wire kind_hc    = (rd_kind == EV_HC);

    function automatic [31:0] out_sum;
        input [24:0] drain;
        input [15:0] base;
        input        minus;
        input        scale;
        input        round_hc;
        reg   [31:0] lead, second, third;
        begin
            lead   = {{7{drain[24]}}, drain} ^ {32{minus}};
            second = {31'd0, minus};
            if (scale)
                third = {{10{base[15]}}, base, 6'b100000};
            else if (minus)
                third = {{16{base[15]}}, base};
            else
                third = {25'd0, round_hc, 6'd0};
            out_sum = lead + second + third;
        end
    endfunction

    wire signed [31:0] o1_re_n = out_sum(sel_drain_re, sel_bias_re, kind_minus, kind_scale, kind_hc);
    wire signed [31:0] o1_im_n = out_sum(sel_drain_im, sel_bias_im, kind_minus, kind_scale, kind_hc);

    reg               o1_valid;
    reg signed [25:0] o1_re, o1_im;
    reg [2:0]         o1_kind;
    reg [2:0]         o1_ant;
    reg [3:0]         o1_lane;
    reg [6:0]         o1_pos;
    reg               o1_half;
    reg [1:0]         o1_win;
    reg               o1_group_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            o1_valid <= 1'b0;
        else if (est_start)
            o1_valid <= 1'b0;
        else
            o1_valid <= rd_lane_valid;
    end

    always @(posedge clk) begin
        o1_re        <= o1_re_n[25:0];
        o1_im        <= o1_im_n[25:0];
        o1_kind      <= rd_kind;
        o1_ant       <= rd_ant;
        o1_lane      <= (rd_tail || rd_head) ? rd_word : rd_lane;
        o1_pos       <= rd_pos;
        o1_half      <= rd_half;
        o1_win       <= rd_win;
        o1_group_end <= (rd_kind == EV_Q) && rd_half && (rd_ant == 3'd7)
                        && rd_lane_valid && rd_final;
    end

    // O2: round, shift and saturate
    function automatic [15:0] limit16;
        input signed [31:0] v;
        begin
            if (v > 32'sd32767)
                limit16 = 16'h7fff;
            else if (v < -32'sd32768)
                limit16 = 16'h8000;
            else
                limit16 = v[15:0];
        end
    endfunction

    wire signed [31:0] o1_re_w  = {{6{o1_re[25]}}, o1_re};
    wire signed [31:0] o1_im_w  = {{6{o1_im[25]}}, o1_im};
    wire signed [31:0] o1_re_s7 = o1_re_w >>> 7;
    wire signed [31:0] o1_im_s7 = o1_im_w >>> 7;
    wire signed [31:0] o1_re_s6 = o1_re_w >>> 6;
    wire signed [31:0] o1_im_s6 = o1_im_w >>> 6;
    wire signed [31:0] o1_re_hi = (o1_re_w + 32'sd32768) >>> 16;
    wire signed [31:0] o1_im_hi = (o1_im_w + 32'sd32768) >>> 16;
    wire               o1_inside = positions[7] || (o1_pos < positions[6:0]);

    reg        o2_valid;
    reg [15:0] o2_re, o2_im;
    reg [7:0]  o2_re_hi, o2_im_hi;
    reg [2:0]  o2_kind;
    reg [2:0]  o2_ant;
    reg [3:0]  o2_lane;
    reg [6:0]  o2_pos;
    reg        o2_half;
    reg [1:0]  o2_win;
    reg        o2_group_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            o2_valid <= 1'b0;
        else if (est_start)
            o2_valid <= 1'b0;
        else
            o2_valid <= o1_valid;
    end

    always @(posedge clk) begin
        case (o1_kind)
            EV_HC: begin
                o2_re <= o1_inside ? limit16(o1_re_s7) : 16'd0;
                o2_im <= o1_inside ? limit16(o1_im_s7) : 16'd0;
            end
            EV_CONV: begin
                o2_re <= o1_re[15:0];
                o2_im <= o1_im[15:0];
            end
            EV_TAIL, EV_HEAD: begin
                o2_re <= limit16(o1_re_w);
                o2_im <= limit16(o1_im_w);
            end
            default: begin
                o2_re <= limit16(o1_re_s6);
                o2_im <= limit16(o1_im_s6);
            end
        endcase
        o2_re_hi     <= o1_re_hi[7:0];
        o2_im_hi     <= o1_im_hi[7:0];
        o2_kind      <= o1_kind;
        o2_ant       <= o1_ant;
        o2_lane      <= o1_lane;
        o2_pos       <= o1_pos;
        o2_half      <= o1_half;
        o2_win       <= o1_win;
        o2_group_end <= o1_group_end;
    end

    // a high part of e makes step 5 split that antenna's half-pass over the half that holds it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            hi_flag <= 16'd0;
        else if (est_start)
            hi_flag <= 16'd0;
        else if (o2_valid && o2_kind == EV_CONV && (o2_re_hi != 8'd0 || o2_im_hi != 8'd0))
            hi_flag[{o2_ant, o2_pos[6]}] <= 1'b1;
    end

    // hc and e go out four lanes at a time; the quad is complete one cycle after its last
    // lane, and the write a cycle later lands on an odd cycle and takes entries 1 to 4
    reg [15:0] quad_re    [0:4];
    reg [15:0] quad_im    [0:4];
    reg [7:0]  quad_re_hi [0:4];
    reg [7:0]  quad_im_hi [0:4];
    reg        quad_ready;
    reg [2:0]  quad_kind;
    reg [2:0]  quad_ant;
    reg [6:0]  quad_pos;
    integer    qi;

    wire quad_kind_ok = (o2_kind == EV_HC) || (o2_kind == EV_CONV);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            quad_ready <= 1'b0;
        else if (est_start)
            quad_ready <= 1'b0;
        else
            quad_ready <= o2_valid && quad_kind_ok && (o2_lane[1:0] == 2'd3);
    end

    // hc and e values leave the output unit on consecutive cycles, so the quad shifts freely
    always @(posedge clk) begin
        quad_re[0]    <= o2_re;
        quad_im[0]    <= o2_im;
        quad_re_hi[0] <= o2_re_hi;
        quad_im_hi[0] <= o2_im_hi;
        for (qi = 1; qi < 5; qi = qi + 1) begin
            quad_re[qi]    <= quad_re[qi - 1];
            quad_im[qi]    <= quad_im[qi - 1];
            quad_re_hi[qi] <= quad_re_hi[qi - 1];
            quad_im_hi[qi] <= quad_im_hi[qi - 1];
        end
        quad_kind <= o2_kind;
        quad_ant  <= o2_ant;
        quad_pos  <= {o2_pos[6:2], 2'b00};
    end

    wire spec_write = o2_valid && (o2_kind == EV_TAIL || o2_kind == EV_HEAD) && (o2_lane != 4'd15);

    // the power sums of step 1 rotate through the first SUM_LANES entries of the q line, their top
    // bits through the high-part line; both lines are idle until step 5, and entry 0 holds the
    // newest sum
    reg [32*SUM_LANES+31:0] q_line;
    reg         pq_ready;
    reg [6:0]   pq_pos;

    reg [3:0]   wb_banks;
    reg [8:0]   wb_word;
    reg [7:0]   wb_halves;
    reg [7:0]   wb_source;
    reg [1:0]   bk0, bk1, bk2;
    integer     wb_target;
    reg [8:0]   wd_lo, wd_hi;

    // write sources per bank
    localparam WS_LOW0 = 2'd0;
    localparam WS_LOW1 = 2'd1;
    localparam WS_HIGH = 2'd2;
    localparam WS_LINE = 2'd3;

    // constant part-selects on the left, since Verilator reads the Yosys form of a variable one as zero
    always @(*) begin
        wb_banks  = 4'd0;
        wb_halves = 8'd0;
        wb_source = {4{WS_LINE}};
        bk0       = quad_pos[2:1] + quad_ant[1:0];
        bk1       = bk0 + 2'd1;
        bk2       = hi_bank(quad_pos[3:2]) + quad_ant[1:0];
        wd_lo     = ((quad_kind == EV_HC) ? HC_BASE : ELO_BASE) + {2'd0, quad_ant, 4'd0} + {5'd0, quad_pos[6:3]};
        wd_hi     = EHI_BASE + {3'd0, quad_ant, 3'd0} + {6'd0, quad_pos[6:4]};
        wb_word   = wd_lo;
        if (quad_ready) begin
            wb_banks[bk0] = 1'b1;
            wb_banks[bk1] = 1'b1;
            for (wb_target = 0; wb_target < 4; wb_target = wb_target + 1) begin
                if (bk0 == wb_target) begin
                    wb_source[2*wb_target +: 2] = WS_LOW0;
                    wb_halves[2*wb_target +: 2] = 2'b11;
                end
                if (bk1 == wb_target) begin
                    wb_source[2*wb_target +: 2] = WS_LOW1;
                    wb_halves[2*wb_target +: 2] = 2'b11;
                end
            end
            if (quad_kind == EV_CONV) begin
                wb_banks[bk2] = 1'b1;
                for (wb_target = 0; wb_target < 4; wb_target = wb_target + 1)
                    if (bk2 == wb_target) begin
                        wb_source[2*wb_target +: 2] = WS_HIGH;
                        wb_halves[2*wb_target +: 2] = 2'b11;
                    end
            end
        end else if (pq_ready) begin
            wb_banks  = 4'hf;
            wb_word   = POW_BASE + {4'd0, pq_pos[6:2]};
            wb_halves = 8'hff;
        end else if (spec_write) begin
            wb_banks[o2_ant[2:1]] = 1'b1;
            wb_word               = ((o2_kind == EV_TAIL) ? TAIL_BASE : HEAD_BASE) + {5'd0, o2_lane};
            for (wb_target = 0; wb_target < 4; wb_target = wb_target + 1)
                if (o2_ant[2:1] == wb_target)
                    wb_halves[2*wb_target +: 2] = o2_ant[0] ? 2'b10 : 2'b01;
        end
    end

    reg         wr_req;
    reg [3:0]   wr_banks;
    reg [8:0]   wr_word;
    reg [8:0]   wr_high_word;
    reg [7:0]   wr_halves;
    reg [7:0]   wr_source;
    reg         wr_power;
    reg         power_moved;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            wr_req <= 1'b0;
        else if (est_start)
            wr_req <= 1'b0;
        else
            wr_req <= quad_ready || pq_ready || spec_write;
    end

    always @(posedge clk) begin
        wr_banks    <= wb_banks;
        wr_word      <= wb_word;
        wr_high_word <= wd_hi;
        wr_halves   <= wb_halves;
        wr_source   <= wb_source;
        wr_power    <= pq_ready;
        power_moved <= power_step;
    end

    // write data is taken from where the values wait: the quad for hc and e, the q and high-part
    // lines for the power sums (one entry further on if the next power sum has arrived), and
    // entry 0 of the quad for a tail or head word
    wire [63:0] write_low0 = {quad_im[3], quad_re[3], quad_im[4], quad_re[4]};
    wire [63:0] write_low1 = {quad_im[1], quad_re[1], quad_im[2], quad_re[2]};
    wire [63:0] write_high = {quad_im_hi[1], quad_re_hi[1], quad_im_hi[2], quad_re_hi[2],
                              quad_im_hi[3], quad_re_hi[3], quad_im_hi[4], quad_re_hi[4]};
    wire [63:0] write_spec = {quad_im[0], quad_re[0], quad_im[0], quad_re[0]};
    wire [127:0] power_low  = power_moved ? q_line[32 +: 128] : q_line[0 +: 128];
    wire [11:0]  power_high = power_moved ? power_line[3 +: 12] : power_line[0 +: 12];

    reg [255:0] wr_data;
    reg [35:0]  wr_addr;
    integer     wd;

    always @(*) begin
        for (wd = 0; wd < 4; wd = wd + 1) begin
            wr_addr[9*wd +: 9] = (wr_source[2*wd +: 2] == WS_HIGH) ? wr_high_word : wr_word;
            case (wr_source[2*wd +: 2])
                WS_LOW0: wr_data[64*wd +: 64] = write_low0;
                WS_LOW1: wr_data[64*wd +: 64] = write_low1;
                WS_HIGH: wr_data[64*wd +: 64] = write_high;
                default: wr_data[64*wd +: 64] = wr_power ? {29'd0, power_high[3*(3 - wd) +: 3], power_low[32*(3 - wd) +: 32]}
                                                         : write_spec;
            endcase
        end
    end

    assign out_req   = (bias_req ? 4'hf : 4'h0) | (wr_req ? wr_banks : 4'h0);
    assign out_write = wr_req ? wr_banks : 4'h0;
    assign out_addr  = bias_req ? bias_addr : wr_addr;
    assign out_wdata = wr_data;
    genvar gm;
    generate
        for (gm = 0; gm < 4; gm = gm + 1) begin : g_mask
            assign out_wmask[64*gm +: 64] = {{32{wr_halves[2*gm + 1]}}, {32{wr_halves[2*gm]}}};
        end
    endgenerate
    // offset sums: conj(q0) q1 per window

    // q0 waits in the q line for its q1, which arrives every other cycle; the real part of
    // conj(q0) q1 is taken when q1 leaves the output unit with q0 at entry SUM_LANES - 1, and the
    // imaginary part in the next cycle with q1 at entry 0 and q0 at entry SUM_LANES
    wire q_value = o2_valid && (o2_kind == EV_Q);
    wire q_pop   = q_value && o2_half;

    reg       q_imag;
    reg       imag_strong;
    reg       imag_end;
    reg [1:0] imag_win;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            q_imag <= 1'b0;
        else if (est_start)
            q_imag <= 1'b0;
        else
            q_imag <= q_pop;
    end

    always @(posedge clk) begin
        imag_strong <= strong_pos[o2_pos];
        imag_end    <= o2_group_end;
        imag_win    <= o2_win;
    end

    wire q_clk;

    // conj(q0) negates Q with saturation, so a Q of -32768 counts as -32767; entry SUM_LANES keeps
    // that negated Q
    wire [15:0] line_meet_re = q_line[32*(SUM_LANES-1) +: 16];
    wire [15:0] line_meet_im = q_line[32*(SUM_LANES-1) + 16 +: 16];
    wire [15:0] line_meet_neg_im = (line_meet_im == 16'h8000) ? 16'h7fff : 16'd0 - line_meet_im;

    jd_clock_gate u_q_gate (
        .clk       (clk),
        .enable    (q_value || power_step),
        .scan_en   (scan_en),
        .gated_clk (q_clk)
    );

    always @(posedge q_clk)
        q_line <= {line_meet_neg_im, line_meet_re, q_line[0 +: 32*(SUM_LANES-1)],
                   power_step ? power_sum[31:0] : {o2_im, o2_re}};

    wire [15:0] line0_re  = q_line[0 +: 16];
    wire [15:0] line0_im  = q_line[16 +: 16];
    wire [15:0] line_held_re = q_line[32*SUM_LANES +: 16];
    wire [15:0] line_held_im = q_line[32*SUM_LANES + 16 +: 16];

    // operands: hc squared for the power sums, the real part, or the imaginary part
    wire p_power   = o2_valid && (o2_kind == EV_HC);
    wire p_imag    = q_imag;
    wire p_direct  = p_power || q_pop;

    wire signed [15:0] x1 = p_power ? o2_re : q_pop ? line_meet_re : line_held_re;
    wire signed [15:0] x2 = p_power ? o2_im : q_pop ? ((line_meet_im == 16'h8000) ? 16'h8001 : line_meet_im)
                                                    : line_held_im;
    wire signed [15:0] y1 = p_direct ? o2_re : line0_im;
    wire signed [15:0] y2 = p_direct ? o2_im : line0_re;
    wire signed [8:0]  y1_high = y1[15:7];
    wire signed [8:0]  y2_high = y2[15:7];
    wire signed [8:0]  y1_low  = {2'b00, y1[6:0]};
    wire signed [8:0]  y2_low  = {2'b00, y2[6:0]};

    reg               p1_valid;
    reg               p1_end;
    reg               p1_power;
    reg               p1_imag;
    reg [2:0]         p1_ant;
    reg [3:0]         p1_lane;
    reg [6:0]         p1_pos;
    reg [1:0]         p1_win;
    reg signed [25:0] p1_high, p1_low;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
            p1_end   <= 1'b0;
        end else if (est_start) begin
            p1_valid <= 1'b0;
            p1_end   <= 1'b0;
        end else begin
            p1_valid <= p_power || (q_pop && strong_pos[o2_pos]) || (p_imag && imag_strong);
            p1_end   <= p_imag && imag_end;
        end
    end

    always @(posedge clk) begin
        p1_win   <= q_pop ? o2_win : imag_win;
        p1_power <= p_power;
        p1_imag  <= p_imag;
        p1_ant   <= o2_ant;
        p1_lane  <= o2_lane;
        p1_pos   <= o2_pos;
        p1_high  <= x1 * y1_high + x2 * y2_high;
        p1_low   <= x1 * y1_low  + x2 * y2_low;
    end

    reg               p2_valid;
    reg               p2_end;
    reg               p2_power;
    reg               p2_imag;
    reg [2:0]         p2_ant;
    reg [3:0]         p2_lane;
    reg [6:0]         p2_pos;
    reg [1:0]         p2_win;
    reg signed [39:0] p2_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p2_valid <= 1'b0;
            p2_end   <= 1'b0;
        end else if (est_start) begin
            p2_valid <= 1'b0;
            p2_end   <= 1'b0;
        end else begin
            p2_valid <= p1_valid;
            p2_end   <= p1_end;
        end
    end

    always @(posedge clk) begin
        p2_win   <= p1_win;
        p2_power <= p1_power;
        p2_imag  <= p1_imag;
        p2_ant   <= p1_ant;
        p2_lane  <= p1_lane;
        p2_pos   <= p1_pos;
        p2_value <= ({{14{p1_high[25]}}, p1_high} <<< 7) + {{14{p1_low[25]}}, p1_low};
    end

    assign power_step = p2_valid && p2_power;
    assign power_sum  = ((p2_ant == 3'd0) ? 35'd0 : {power_line[3*SUM_LANES-3 +: 3], q_line[32*(SUM_LANES-1) +: 32]})
                        + p2_value[34:0];


    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pq_ready <= 1'b0;
        else if (est_start)
            pq_ready <= 1'b0;
        else
            pq_ready <= p2_valid && p2_power && (p2_ant == 3'd7) && (p2_lane[1:0] == 2'd3);
    end

    always @(posedge clk) begin
        pq_pos <= {p2_pos[6:2], 2'b00};
    end

    // four window sums in flight, by window mod 4; a window goes to the CORDIC once the
    // group holding its last position has been summed over all antennas
    wire signed [39:0] z_re [0:3];
    wire signed [39:0] z_im [0:3];
    reg [4:0]         emit_win;
    reg [7:0]         emit_end;
    reg [7:0]         done_pos;
    reg               cordic_start;
    reg [4:0]         cordic_win;
    wire              cordic_busy;
    wire              cordic_done;
    wire [15:0]       cordic_theta;

    wire emit_ready = (emit_win < windows) && (emit_end <= done_pos) && !cordic_busy && !cordic_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit_win     <= 5'd0;
            emit_end     <= 8'd0;
            done_pos     <= 8'd0;
            cordic_start <= 1'b0;
            cordic_win   <= 5'd0;
        end else if (est_start) begin
            emit_win     <= 5'd0;
            emit_end     <= {3'd0, taps};
            done_pos     <= 8'd0;
            cordic_start <= 1'b0;
        end else begin
            cordic_start <= 1'b0;
            if (p2_end)
                done_pos <= done_pos + SUM_LANES;
            if (emit_ready) begin
                cordic_start <= 1'b1;
                cordic_win   <= emit_win;
                emit_win     <= emit_win + 5'd1;
                emit_end     <= emit_end + {3'd0, taps};
            end
        end
    end

    // window sums on one shared adder; a sum handed to the CORDIC is marked empty, and the
    // next product into it starts from zero
    reg  [3:0]         empty_re, empty_im;
    wire               add_valid = p2_valid && !p2_power;
    wire signed [39:0] add_base  = p2_imag ? (empty_im[p2_win] ? 40'sd0 : z_im[p2_win])
                                           : (empty_re[p2_win] ? 40'sd0 : z_re[p2_win]);
    wire signed [39:0] add_sum   = add_base + p2_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            empty_re <= 4'hf;
            empty_im <= 4'hf;
        end else if (est_start) begin
            empty_re <= 4'hf;
            empty_im <= 4'hf;
        end else begin
            if (add_valid && !p2_imag)
                empty_re[p2_win] <= 1'b0;
            if (add_valid && p2_imag)
                empty_im[p2_win] <= 1'b0;
            if (cordic_start) begin
                empty_re[cordic_win[1:0]] <= 1'b1;
                empty_im[cordic_win[1:0]] <= 1'b1;
            end
        end
    end

    // the real sum of slot 0 also holds the window peak of the strong-position pass, which
    // ends before the first product; the slot is marked empty until then
    wire        peak_load;
    wire [34:0] pw_value;

    genvar zw;
    generate
        for (zw = 0; zw < 4; zw = zw + 1) begin : g_window_sum
            wire              re_clk, im_clk;
            wire              re_peak = (zw == 0) && peak_load;
            reg signed [39:0] sum_re, sum_im;

            jd_clock_gate u_re_gate (
                .clk       (clk),
                .enable    ((add_valid && !p2_imag && (p2_win == zw)) || re_peak),
                .scan_en   (scan_en),
                .gated_clk (re_clk)
            );

            jd_clock_gate u_im_gate (
                .clk       (clk),
                .enable    (add_valid && p2_imag && (p2_win == zw)),
                .scan_en   (scan_en),
                .gated_clk (im_clk)
            );

            always @(posedge re_clk)
                sum_re <= re_peak ? {5'd0, pw_value} : add_sum;

            always @(posedge im_clk)
                sum_im <= add_sum;

            assign z_re[zw] = sum_re;
            assign z_im[zw] = sum_im;
        end
    endgenerate

    wire signed [39:0] cordic_re = empty_re[cordic_win[1:0]] ? 40'sd0 : z_re[cordic_win[1:0]];
    wire signed [39:0] cordic_im = empty_im[cordic_win[1:0]] ? 40'sd0 : z_im[cordic_win[1:0]];

    jd_cordic_vector u_cordic (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (cordic_start),
        .z_re   (cordic_re),
        .z_im   (cordic_im),
        .busy   (cordic_busy),
        .done   (cordic_done),
        .theta  (cordic_theta)
    );

    // one clock gate a window; every word takes the same data
    wire [15:0] omega_next = est_start ? 16'd0 : cordic_theta;

    genvar ow;
    generate
        for (ow = 0; ow < 16; ow = ow + 1) begin : g_omega
            wire       omega_clk;
            reg [15:0] word;

            jd_clock_gate u_gate (
                .clk       (clk),
                .enable    (est_start || (cordic_done && (cordic_win[3:0] == ow))),
                .scan_en   (scan_en),
                .gated_clk (omega_clk)
            );

            always @(posedge omega_clk or negedge rst_n) begin
                if (!rst_n)
                    word <= 16'd0;
                else
                    word <= omega_next;
            end

            assign omega[16*ow +: 16] = word;
        end
    endgenerate
    // strong positions: two sweeps over each window's power sums, one position a cycle

    wire out_idle = !c_valid && !s1_valid && !s2_valid && !f_valid && !s4_valid
                    && !c_event && !s1_event && !s2_event && !ev_busy && !rd_busy && !o1_valid
                    && !o2_valid && !quad_ready && !pq_ready && !wr_req && !bias_req && !p1_valid
                    && !p2_valid;

    reg        pw_run;
    reg        pw_issued;
    reg        pw_sweep;
    reg [4:0]  pw_win;
    reg [4:0]  pw_tap;
    reg [6:0]  pw_start;
    reg        pw_req_r;
    reg [6:0]  pw_pos;
    reg [2:0]  pw_wait;
    reg        pw_done_r;

    wire [6:0] pw_next = pw_start + {2'd0, pw_tap};
    wire       pw_begin = (step == ST_POW) && !flush_due && out_idle && !pw_run && !pw_done_r;

    reg        rt1_valid, rt2_valid, rt1_sweep, rt2_sweep, rt1_first, rt2_first;
    reg [6:0]  rt1_pos, rt2_pos;
    wire [34:0] peak = z_re[0][34:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pw_run    <= 1'b0;
            pw_issued <= 1'b0;
            pw_sweep  <= 1'b0;
            pw_win    <= 5'd0;
            pw_tap    <= 5'd0;
            pw_start  <= 7'd0;
            pw_pos    <= 7'd0;
            pw_req_r  <= 1'b0;
            pw_done_r <= 1'b0;
            pw_wait   <= 3'd0;
            rt1_valid <= 1'b0;
            rt2_valid <= 1'b0;
        end else if (est_start) begin
            pw_run    <= 1'b0;
            pw_req_r  <= 1'b0;
            pw_done_r <= 1'b0;
            pw_wait   <= 3'd0;
            rt1_valid <= 1'b0;
            rt2_valid <= 1'b0;
        end else begin
            rt1_valid <= pw_req_r;
            rt2_valid <= rt1_valid;
            pw_req_r  <= 1'b0;
            if (pw_begin) begin
                pw_run    <= 1'b1;
                pw_issued <= 1'b0;
                pw_sweep  <= 1'b0;
                pw_win    <= 5'd0;
                pw_tap    <= 5'd0;
                pw_start  <= 7'd0;
            end else if (pw_run && !pw_issued) begin
                pw_req_r <= 1'b1;
                pw_pos   <= pw_next;
                if (pw_tap == taps - 5'd1) begin
                    pw_tap   <= 5'd0;
                    pw_sweep <= ~pw_sweep;
                    if (pw_sweep) begin
                        pw_win   <= pw_win + 5'd1;
                        pw_start <= pw_start + {2'd0, taps};
                        if (pw_win == windows - 5'd1)
                            pw_issued <= 1'b1;
                    end
                end else begin
                    pw_tap <= pw_tap + 5'd1;
                end
            end else if (pw_run) begin
                pw_wait <= pw_wait + 3'd1;
                if (pw_wait == 3'd4) begin
                    pw_run    <= 1'b0;
                    pw_done_r <= 1'b1;
                end
            end
        end
    end

    // the request goes out one cycle after the position is chosen, so its tags lag by one
    reg        rq_sweep, rq_first;
    reg [6:0]  rq_pos;

    always @(posedge clk) begin
        rq_sweep <= pw_sweep;
        rq_first <= (pw_tap == 5'd0);
        rq_pos   <= pw_next;
    end

    always @(posedge clk) begin
        rt1_sweep <= rq_sweep;
        rt1_first <= rq_first;
        rt1_pos   <= rq_pos;
        rt2_sweep <= rt1_sweep;
        rt2_first <= rt1_first;
        rt2_pos   <= rt1_pos;
    end

    assign pw_req  = pw_req_r ? (4'b0001 << pw_pos[1:0]) : 4'b0000;
    assign pw_addr = {4{POW_BASE + {4'd0, pw_pos[6:2]}}};

    assign pw_value = smp_rdata[64*rt2_pos[1:0] +: 35];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            strong_pos <= 128'd0;
        else if (est_start)
            strong_pos <= 128'd0;
        else if (rt2_valid && rt2_sweep)
            strong_pos[rt2_pos] <= ({pw_value, 3'b000} >= {3'b000, peak}) && (peak != 35'd0);
    end

    assign peak_load = rt2_valid && !rt2_sweep && (rt2_first || pw_value > peak);

    assign pow_done = pw_done_r;

    // bits that only some of the uses need
    wire unused_bits = ^{q_tap_wrap2[5], bias_grp[3], o1_re_hi[31:8], o1_im_hi[31:8],
                         o1_re_n[31:26], o1_im_n[31:26], cordic_win[4], quad_pos[0],
                         pq_pos[1:0], p2_pos[1:0]};

    // the estimator is alone on the sample banks while it runs: the hold-off keeps the input
    // stage out and the sequencer starts the builder only after est_done
    always @(posedge clk)
        if (rst_n && !test_mode)
            assert ((smp_req & ~smp_gnt) == 4'd0);

    // the output unit's reads and writes never meet, since its address is either one or the other
    always @(posedge clk)
        if (rst_n && !test_mode)
            assert (!(bias_req && wr_req));

    // completion
    assign quiet = !c_valid && !s1_valid && !s2_valid && !f_valid && !s4_valid && !c_event
                   && !s1_event && !s2_event && !ev_busy && !rd_busy && !o1_valid && !o2_valid
                   && !quad_ready && !wr_req && !bias_req && !p1_valid && !p2_valid
                   && !q_imag && (emit_win == windows) && !cordic_start && !cordic_busy && !cordic_done;

endmodule
