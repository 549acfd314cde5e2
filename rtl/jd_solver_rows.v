module jd_solver_rows #(
    parameter ROWS = 3
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                test_mode,
    input  wire                scan_en,

    input  wire                start,
    input  wire                slot,
    input  wire [3:0]          gain,
    output wire                idle,

    // rows ahead in dispatch order, for the reference Gram fetch and rotation
    input  wire                ahead_valid,
    input  wire [5:0]          ahead_group,
    input  wire [5:0]          ahead_row,
    output wire                ahead_ready,

    // reference Gram reads, at most one a bank
    output reg  [3:0]          read_req,
    output reg  [35:0]         read_addr,
    input  wire [3:0]          read_gnt,
    input  wire [255:0]        fac_rdata,

    output reg                 vec_req,
    output reg                 vec_write,
    output reg  [7:0]          vec_addr,
    output reg  [31:0]         vec_wdata,
    input  wire                vec_gnt,
    input  wire [31:0]         vec_rdata,

    output reg                 rot_req,
    output reg  [31:0]         rot_value,
    output reg  [3:0]          rot_column_code,
    output reg  [3:0]          rot_row_code,
    output reg  [2:0]          rot_column_block,
    output reg  [2:0]          rot_row_block,
    output reg  [4:0]          rot_tag,
    input  wire                rot_gnt,
    input  wire                rot_done,
    input  wire [4:0]          rot_done_tag,
    input  wire [31:0]         rot_result,

    // a row starts with the partial sums of its four columns
    input  wire                row_valid,
    input  wire [159:0]        row_re,
    input  wire [159:0]        row_im,
    output wire                row_ready,

    input  wire [1:0]          set_valid,
    input  wire [11:0]         set_group,
    input  wire [383:0]        set_factor,
    input  wire [119:0]        set_scale,
    input  wire [47:0]         set_shift,
    input  wire [5:0]          publish_group,
    output wire                publish_ok,

    output wire                write_urgent,
    output wire                write_req,
    output wire [1:0]          write_bank,
    output wire [8:0]          write_addr,
    output wire [63:0]         write_data,
    output wire [63:0]         write_mask,
    input  wire                write_gnt,

    output reg                 done_j,
    output reg  [5:0]          done_j_group,
    output reg                 done_b,
    output reg  [5:0]          done_b_group,
    output reg  [3:0]          done_row,
    output reg                 done_z,
    output reg  [5:0]          done_z_group
);

    localparam [1:0] KIND_NEXT = 2'd1;
    localparam [1:0] KIND_Z    = 2'd2;

    // operand fetch
    // Rows ahead take one of four slots, or two for the slow engine. A slot holds four values for
    // columns c0 .. c0 + 3: reference Gram halves to rotate, then 2^14 A, or y for z rows. Entry
    // states: 0 empty, 1 read back, 2 final, 3 in the rotator. The two words of a slot come from
    // banks of either parity, so a word is kept by the parity of its bank: value index 4 slot +
    // 2 parity + half, and entry n of a slot lies at n ^ 2 when its word 0 comes from an odd bank.
    localparam SLOTS = (ROWS >= 2) ? 4 : 2;

    wire [31:0] value [0:SLOTS*4-1];
    reg [1:0]  state [0:SLOTS*4-1];
    wire [4:0] slot_group [0:SLOTS-1];
    wire [5:0] slot_row [0:SLOTS-1];
    reg [SLOTS-1:0] slot_used;
    reg [1:0]  slot_issued [0:SLOTS-1];
    reg [2:0]  y_count [0:SLOTS-1];
    reg [2:0]  fill, head;
    reg [2:0]  used;

    assign ahead_ready = (used != SLOTS);

    // row of each slot
    genvar f;
    generate
        for (f = 0; f < SLOTS; f = f + 1) begin : g_slot
            wire      slot_clk;
            reg [4:0] group;
            reg [5:0] row;

            jd_clock_gate u_gate (
                .clk       (clk),
                .enable    (!start && ahead_valid && ahead_ready && fill == f),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                group <= ahead_group[4:0];
                row   <= ahead_row;
            end

            assign slot_group[f] = group;
            assign slot_row[f]   = row;
        end
    endgenerate

    // word 0 of the slot comes from an odd bank

    function automatic [2:0] slot_after;
        input [2:0] base;
        input [2:0] offset;
        reg   [3:0] sum;
        begin
            sum = {1'b0, base} + {1'b0, offset};
            slot_after = (sum >= SLOTS) ? sum[2:0] - SLOTS : sum[2:0];
        end
    endfunction

    // the oldest of the slots marked in a set: first at or after the head, else first of all
    function automatic [2:0] oldest;
        input [SLOTS-1:0] set;
        input [2:0]       first;
        reg   [SLOTS-1:0] late;
        integer           b;
        begin
            oldest = 3'd0;
            for (b = SLOTS - 1; b >= 0; b = b - 1)
                if (set[b])
                    oldest = b[2:0];
            late = 0;
            for (b = 0; b < SLOTS; b = b + 1)
                late[b] = set[b] && (b >= first);
            for (b = SLOTS - 1; b >= 0; b = b - 1)
                if (late[b])
                    oldest = b[2:0];
        end
    endfunction

    // reads of T0 (J rows) or T1 (rows of the next block), column k, pairs 2q and 2q + 1; word 1
    // lies in the bank after word 0
    reg [3:0]       want;
    reg [2:0]       want_slot [0:3];
    reg             want_word [0:3];
    reg [8:0]       want_addr [0:3];
    reg [SLOTS-1:0] asks;
    reg [1:0]       first_bank, second_bank;
    reg [2:0]       t_pair;
    integer         o, h;

    always @(*) begin
        for (h = 0; h < 4; h = h + 1) begin
            for (o = 0; o < SLOTS; o = o + 1) begin
                first_bank  = slot_row[o][1:0] + {slot_group[o][0], 1'b0};
                second_bank = first_bank + 2'd1;
                asks[o] = slot_used[o] && slot_row[o][5:4] != KIND_Z &&
                          ((first_bank == h[1:0] && !slot_issued[o][0]) ||
                           (second_bank == h[1:0] && !slot_issued[o][1]));
            end
            want[h]      = (asks != 0);
            want_slot[h] = oldest(asks, head);
            first_bank   = slot_row[want_slot[h]][1:0] + {slot_group[want_slot[h]][0], 1'b0};
            want_word[h] = (first_bank != h[1:0]);
            t_pair       = {slot_group[want_slot[h]][1:0], want_word[h]};
            if (slot_row[want_slot[h]][5:4] == KIND_NEXT)
                want_addr[h] = 9'd24 + {4'd0, slot_row[want_slot[h]][3:0], 1'b0} + {8'd0, t_pair[2]};
            else
                want_addr[h] = t_pair[2] ? (9'd8 + {5'd0, slot_row[want_slot[h]][3:0]})
                                         : {5'd0, slot_row[want_slot[h]][3:0]};
        end
    end

    always @(*) begin
        read_req  = want;
        read_addr = {want_addr[3], want_addr[2], want_addr[1], want_addr[0]};
    end

    // reads in flight, per bank
    reg [3:0] flight [0:1];
    // a vector a stage rather than a second unpacked dimension, whose bits some readers number in reverse
    reg [11:0] flight_slot [0:1];
    reg [3:0]  flight_word [0:1];

    // y reads of z rows: the oldest z slot with reads left
    reg [SLOTS-1:0] y_asks;
    always @(*)
        for (o = 0; o < SLOTS; o = o + 1)
            y_asks[o] = slot_used[o] && slot_row[o][5:4] == KIND_Z && (y_count[o] != 3'd4);

    wire       y_want  = (y_asks != 0);
    wire [2:0] y_slot  = oldest(y_asks, head);
    wire [1:0] y_index = y_count[y_slot][1:0];

    // the vector bank also takes the z writes, which go first
    wire z_write_pending = (vw_count != 3'd0);
    wire y_read = y_want && !z_write_pending;
    reg  [1:0] y_flight;
    reg  [2:0] y_flight_slot [0:1];
    reg  [1:0] y_flight_index [0:1];
    wire [6:0] y_c0 = {slot_group[y_slot], 2'd0};

    // rotations: the oldest entry read back
    reg [SLOTS-1:0] r_asks;
    integer         n;
    always @(*)
        for (o = 0; o < SLOTS; o = o + 1) begin
            r_asks[o] = 1'b0;
            for (n = 0; n < 4; n = n + 1)
                if (slot_used[o] && state[o*4 + n] == 2'd1)
                    r_asks[o] = 1'b1;
        end

    wire       r_want = (r_asks != 0);
    wire [2:0] r_slot = oldest(r_asks, head);
    reg  [1:0] r_entry;
    always @(*) begin
        r_entry = 2'd0;
        for (n = 3; n >= 0; n = n - 1)
            if (state[r_slot*4 + n] == 2'd1)
                r_entry = n[1:0];
    end

    always @(*) begin
        rot_req          = r_want;
        rot_value        = value[r_slot*4 + {r_entry[1] ^ slot_row[r_slot][0], r_entry[0]}];
        rot_column_code  = {slot_group[r_slot][1:0], r_entry};
        rot_row_code     = slot_row[r_slot][3:0];
        rot_column_block = slot_group[r_slot][4:2];
        rot_row_block    = slot_group[r_slot][4:2] + {2'd0, slot_row[r_slot][5:4] == KIND_NEXT};
        rot_tag          = {r_slot, r_entry};
    end

    // A running sum is limited to 2^33 in magnitude, so that its three updates of less than 2^31
    // each never leave the 35 bits of x_new and y_new. A limited sum still ends beyond 2^31 with its
    // true sign, where the rounded L or z saturates alike.
    function automatic signed [34:0] clamp;
        input signed [39:0] x;
        begin
            if (x[39:33] == 7'h00 || x[39:33] == 7'h7F)
                clamp = x[34:0];
            else if (!x[39])
                clamp = {2'b00, {33{1'b1}}};
            else
                clamp = {2'b11, 33'd0};
        end
    endfunction

    function automatic is_z;
        input [5:0] row_code;
        begin
            is_z = (row_code[5:4] == KIND_Z);
        end
    endfunction

    // triangle pipeline
    // The fast engine starts a row every four cycles. Below 8 lanes a tile has one row, so the
    // slow engine starts a row every eight cycles with X taking the products of Y.
    wire        grid_start;
    wire        e11, e25;
    wire [5:0]  early_row, late_row;
    wire [4:0]  early_group, late_group;
    wire [31:0] early_low, late_low;
    wire [31:0] scale_out;
    wire        pipe_busy, pipe_blocked;
    wire [5:0]  blocked_group = publish_group - 6'd2;

    // start of a row: its values fetched, its group's constants published, phase 0
    wire [4:0] start_group  = slot_group[head];
    wire [5:0] start_row    = slot_row[head];
    wire       start_parity = start_group[0];
    wire       constants_ok = set_valid[start_parity] && (set_group[start_parity*6 +: 6] == {1'b0, start_group});
    wire       head_final   = (state[head*4] == 2'd2) && (state[head*4+1] == 2'd2) &&
                              (state[head*4+2] == 2'd2) && (state[head*4+3] == 2'd2);
    wire       start_go     = row_valid && (used != 3'd0) && head_final && constants_ok && grid_start;
    assign row_ready = start_go;

    generate
        if (ROWS >= 2) begin : g_fast
            // A row starts in phase 0 of a four-cycle grid and moves one stage on after every phase 3,
            // so stage k holds the row started k slots ago. The scaler takes w0 in cycle 0, w1 in 7,
            // w2 in 14 and w3 in 21, so column j passes it in phase -j. X takes L0 t10 in 5, L0 t30 in 6,
            // L1 t21 in 12 and L2 t32 in 19, and forms a + b of all but L0 t30 from the scaler's result a
            // cycle earlier. Y spends two cycles on each product, L0 t20 in 6 and 7, L1 t31 in 12 and 13.
            reg [1:0] phase;
            // step copies phase for the scaler's operands, which keeps the large load of phase off that path
            reg [1:0] step;
            reg       running_now;
            reg [5:0] running;

            reg [4:0]         started_group;
            reg [5:0]         started_row;
            reg [4:0]         group_line [1:6];
            reg [5:0]         row_line [1:6];
            wire [4:0]        job_group [0:6];
            wire [5:0]        job_row [0:6];
            reg [2:0]         job_slot;
            reg               job_odd;
            reg signed [39:0] w1_re_0, w1_im_0, w2_re_0, w2_im_0, w3_re_0, w3_im_0;
            reg signed [34:0] w1_re_1, w1_im_1;
            reg signed [34:0] w2_re_1, w2_re_2, w2_re_3;
            reg signed [34:0] w2_im_1, w2_im_2, w2_im_3;
            reg signed [34:0] w3_re_1, w3_re_2, w3_re_3, w3_re_4, w3_re_5;
            reg signed [34:0] w3_im_1, w3_im_2, w3_im_3, w3_im_4, w3_im_5;
            reg [31:0]        l0_keep_1, l0_keep_2;
            reg [31:0]        l1_keep;
            reg [31:0]        l2_keep_1, l2_keep_2;
            wire signed [34:0] x_new_re, x_new_im, y_new;

            assign grid_start  = (phase == 2'd0);
            assign e11         = (phase == 2'd3) && running[1];
            assign e25         = (phase == 2'd1) && running[5];
            assign early_row   = job_row[2];
            assign early_group = job_group[2];
            assign early_low   = l0_keep_2;
            assign late_row    = job_row[6];
            assign late_group  = job_group[6];
            assign late_low    = l2_keep_2;

            // constants of the group's parity

            // w_j = 2^14 A_j - S_j, or 2^(7 + gain) y_j - S_j for z, column j in phase j. Column 0 goes
            // straight to the scaler; S of the others waits in stage 0. A_2 and A_3 of the started slot are
            // read after the start: a slot taken again gets its first data four cycles later at the earliest.

            // A_j is read and scaled by 2^(7 + shift) a cycle before it is used, in one path: A_0 of the
            // head slot in phase 3 for the start in phase 0, A_1 of the head slot in phase 0, then A_2 and
            // A_3 of the started slot in phases 1 and 2. A_0 is taken with the value that lands in that
            // cycle; the others are final by the start.
            reg  [2:0]  a_slot;
            reg  [1:0]  a_position;
            reg  [31:0] a_value;
            reg         head_z, a_z;
            // 2^(7 + shift) A has its low 7 bits clear and fits in 38 bits, so bits 37 to 7 are kept
            reg  [30:0] a_scaled_re, a_scaled_im;
            reg  signed [39:0] a_wide_re, a_wide_im;

            always @(*) begin
                case (step)
                    2'd3: begin
                        a_slot     = head;
                        a_position = {slot_row[head][0], 1'b0};
                    end
                    2'd0: begin
                        a_slot     = head;
                        a_position = {slot_row[head][0], 1'b1};
                    end
                    2'd1: begin
                        a_slot     = job_slot;
                        a_position = {!job_odd, 1'b0};
                    end
                    default: begin
                        a_slot     = job_slot;
                        a_position = {!job_odd, 1'b1};
                    end
                endcase
                if (step == 2'd3 && rot_done && rot_done_tag == {head, 2'd0})
                    a_value = rot_result;
                else if (step == 2'd3 && y_flight[1] && y_flight_slot[1] == head && y_flight_index[1] == 2'd0)
                    a_value = vec_rdata;
                else
                    a_value = value[a_slot*4 + a_position];
                if (!start && ahead_valid && ahead_ready && fill == head)
                    head_z = is_z(ahead_row);
                else
                    head_z = is_z(slot_row[head]);
                a_z = (step == 2'd1 || step == 2'd2) ? is_z(job_row[0]) : head_z;
            end

            always @(*) begin
                a_wide_re = $signed({{17{a_value[15]}}, a_value[15:0], 7'd0}) <<< (a_z ? gain : 4'd7);
                a_wide_im = $signed({{17{a_value[31]}}, a_value[31:16], 7'd0}) <<< (a_z ? gain : 4'd7);
            end

            always @(posedge clk) begin
                a_scaled_re <= a_wide_re[37:7];
                a_scaled_im <= a_wide_im[37:7];
            end

            wire signed [39:0] a_term_re = $signed({{2{a_scaled_re[30]}}, a_scaled_re, 7'd0});
            wire signed [39:0] a_term_im = $signed({{2{a_scaled_im[30]}}, a_scaled_im, 7'd0});
            reg signed [39:0] w_sum_re, w_sum_im;
            always @(*) begin
                case (step)
                    2'd1: begin
                        w_sum_re = w1_re_0;
                        w_sum_im = w1_im_0;
                    end
                    2'd2: begin
                        w_sum_re = w2_re_0;
                        w_sum_im = w2_im_0;
                    end
                    default: begin
                        w_sum_re = w3_re_0;
                        w_sum_im = w3_im_0;
                    end
                endcase
            end
            wire signed [39:0] w_new_re = a_term_re - w_sum_re;
            wire signed [39:0] w_new_im = a_term_im - w_sum_im;
            wire signed [34:0] w_clamp_re = clamp(w_new_re);
            wire signed [34:0] w_clamp_im = clamp(w_new_im);
            wire signed [39:0] w0_new_re  = a_term_re - $signed(row_re[39:0]);
            wire signed [39:0] w0_new_im  = a_term_im - $signed(row_im[39:0]);

            // scaler: column j in phase -j. The operands of columns 1 to 3 are final a cycle ahead, as
            // their last X update, and wait in scale_next, so that only column 0 is formed in the cycle it
            // is scaled.
            reg signed [34:0] scale_next_re, scale_next_im;
            reg               scale_next_z;
            reg               scale_next_parity;
            always @(posedge clk) begin
                case (step)
                    2'd0: begin
                        scale_next_z      <= is_z(job_row[5]);
                        scale_next_parity <= job_group[5][0];
                    end
                    2'd1: begin
                        scale_next_z      <= is_z(job_row[3]);
                        scale_next_parity <= job_group[3][0];
                    end
                    2'd2: begin
                        scale_next_z      <= is_z(job_row[1]);
                        scale_next_parity <= job_group[1][0];
                    end
                    default: begin
                        scale_next_z      <= head_z;
                    end
                endcase
            end

            wire scale_next_clk;

            jd_clock_gate u_scale_next_gate (
                .clk (clk), .enable (step != 2'd3), .scan_en (scan_en), .gated_clk (scale_next_clk));

            always @(posedge scale_next_clk) begin
                scale_next_re <= x_new_re;
                scale_next_im <= x_new_im;
            end

            // the select is kept in three copies to spread its load
            reg  step_zero, step_zero_re, step_zero_im;
            wire signed [39:0] scale_re     = step_zero_re ? w0_new_re : {{5{scale_next_re[34]}}, scale_next_re};
            wire signed [39:0] scale_im     = step_zero_im ? w0_new_im : {{5{scale_next_im[34]}}, scale_next_im};
            wire               scale_parity = step_zero ? start_group[0] : scale_next_parity;

            wire [1:0]  scale_column = 2'd0 - phase;

            jd_solver_scale u_scale (
                .clk      (clk),
                .value_re (scale_re),
                .value_im (scale_im),
                .scale    (set_scale[scale_parity*60 + scale_column*15 +: 15]),
                .shift    (set_shift[scale_parity*24 + scale_column*6 +: 6]),
                .solution (scale_next_z),
                .gain     (gain),
                .result   (scale_out)
            );

            // X: one product a cycle, t are L[c0 + j][c0 + j'] with j' < j: L10 L20 L30 L21 L31 L32 at 0 to 5.
            // The t of the next cycle are taken one cycle ahead, from the stage its row will be in.
            reg [31:0] x_t_next;
            reg [5:0]  x_row_next;
            always @(*) begin
                case (phase)
                    2'd0: begin
                        x_t_next   = set_factor[job_group[1][0]*192 + 3'd0*32 +: 32];
                        x_row_next = job_row[1];
                    end
                    2'd1: begin
                        x_t_next   = set_factor[job_group[1][0]*192 + 3'd2*32 +: 32];
                        x_row_next = job_row[1];
                    end
                    2'd3: begin
                        x_t_next   = set_factor[job_group[2][0]*192 + 3'd3*32 +: 32];
                        x_row_next = job_row[2];
                    end
                    default: begin
                        x_t_next   = set_factor[job_group[4][0]*192 + 3'd5*32 +: 32];
                        x_row_next = job_row[4];
                    end
                endcase
            end

            // three products: (a + ib) conj(c + id) = c (a + b) - b (c - d) + i (c (a + b) - a (c + d)),
            // and d changes sign for the plain product of z rows. The conjugate takes a d of -32768
            // as -32767, since conj saturates
            wire        [15:0] x_d    = {x_t_next[31:17], x_t_next[16] | (!is_z(x_row_next) && x_t_next[31:16] == 16'h8000)};
            wire signed [16:0] x_plus = $signed(x_t_next[15:0]) + $signed(x_d);
            wire signed [16:0] x_less = $signed(x_t_next[15:0]) - $signed(x_d);
            reg  signed [15:0] x_c;
            reg  signed [16:0] x_for_re, x_for_im;
            always @(posedge clk) begin
                x_c      <= x_t_next[15:0];
                x_for_im <= is_z(x_row_next) ? x_less : x_plus;
                x_for_re <= is_z(x_row_next) ? x_plus : x_less;
            end

            // a copy of phase for the operand selects of X and Y, off the load of phase
            reg [1:0] product_phase;
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    product_phase <= 2'd0;
                else
                    product_phase <= phase + 2'd1;
            end

            reg [31:0] x_a;
            always @(*) begin
                case (product_phase)
                    2'd1:    x_a = l0_keep_1;
                    2'd2:    x_a = l0_keep_1;
                    2'd0:    x_a = l1_keep;
                    default: x_a = l2_keep_1;
                endcase
            end

            // a + b is formed a cycle ahead, from the scaler's result or, for L0 t30, from the register
            // that keeps L0
            wire [31:0] x_a_ahead = (phase == 2'd1) ? l0_keep_1 : scale_out;

            reg signed [16:0] x_sum;
            always @(posedge clk)
                x_sum <= $signed(x_a_ahead[15:0]) + $signed(x_a_ahead[31:16]);

            reg signed [32:0] k1, k2, k3;
            always @(posedge clk) begin
                k1 <= x_sum * x_c;
                k2 <= x_for_im * $signed(x_a[15:0]);
                k3 <= x_for_re * $signed(x_a[31:16]);
            end

            // Y: the real part in the first cycle, the imaginary part in the second
            reg [31:0] y_t;
            reg        y_conj;
            wire       y_clk;

            jd_clock_gate u_y_gate (
                .clk (clk), .enable (phase[0]), .scan_en (scan_en), .gated_clk (y_clk));

            always @(posedge y_clk) begin
                if (phase[1]) begin
                    y_t    <= set_factor[job_group[2][0]*192 + 3'd4*32 +: 32];
                    y_conj <= !is_z(job_row[2]);
                end else begin
                    y_t    <= set_factor[job_group[1][0]*192 + 3'd1*32 +: 32];
                    y_conj <= !is_z(job_row[1]);
                end
            end

            reg y_real;
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    y_real <= 1'b1;
                else
                    y_real <= phase[0];
            end

            wire [31:0] y_a      = product_phase[1] ? l0_keep_1 : l1_keep;
            wire [15:0] y_d      = {y_t[31:17], y_t[16] | (y_conj && y_t[31:16] == 16'h8000)};
            wire [15:0] y_first  = y_real ? y_t[15:0] : y_d;
            wire [15:0] y_second = y_real ? y_d : y_t[15:0];

            reg  signed [31:0] y_first_product, y_second_product;
            reg                y_real_d, y_conj_d;
            always @(posedge clk) begin
                y_first_product  <= $signed(y_a[15:0]) * $signed(y_first);
                y_second_product <= $signed(y_a[31:16]) * $signed(y_second);
                y_real_d         <= y_real;
                y_conj_d         <= y_conj;
            end

            // y_new = y_old - y, with y = first + second except for the real part of a z row (first -
            // second) and the imaginary part of an L row (second - first). A product added to y_old is
            // taken as is, a subtracted one is inverted and its one goes in as a carry.
            wire               y_add_first   = !y_real_d && y_conj_d;
            wire               y_add_second  = y_real_d && !y_conj_d;
            wire signed [34:0] y_first_wide  = {{3{y_first_product[31]}}, y_first_product};
            wire signed [34:0] y_second_wide = {{3{y_second_product[31]}}, y_second_product};
            wire signed [34:0] y_first_term  = y_add_first ? y_first_wide : ~y_first_wide;
            wire signed [34:0] y_second_term = y_add_second ? y_second_wide : ~y_second_wide;
            wire        [34:0] y_carry       = {33'd0, !y_add_first && !y_add_second, y_add_first ^ y_add_second};

            // updates: X results in 6 7 13 20 (phases 2 3 1 0), Y in 7 and 8 for w2, 13 and 14 for w3
            reg signed [34:0] x_old_re, x_old_im, y_old;
            always @(*) begin
                case (phase)
                    2'd0: begin
                        x_old_re = w3_re_5;
                        x_old_im = w3_im_5;
                        y_old    = w2_im_2;
                    end
                    2'd1: begin
                        x_old_re = w2_re_3;
                        x_old_im = w2_im_3;
                        y_old    = w3_re_3;
                    end
                    2'd2: begin
                        x_old_re = w1_re_1;
                        x_old_im = w1_im_1;
                        y_old    = w3_im_3;
                    end
                    default: begin
                        x_old_re = w3_re_1;
                        x_old_im = w3_im_1;
                        y_old    = w2_re_1;
                    end
                endcase
            end

            assign x_new_re = x_old_re - {{2{k1[32]}}, k1} + {{2{k3[32]}}, k3};
            assign x_new_im = x_old_im - {{2{k1[32]}}, k1} + {{2{k2[32]}}, k2};
            assign y_new    = y_old + y_first_term + y_second_term + $signed(y_carry);

            // update sums of rows in flight fit 35 bits
            wire signed [36:0] x_full_re = {{2{x_old_re[34]}}, x_old_re} - {{4{k1[32]}}, k1} + {{4{k3[32]}}, k3};
            wire signed [36:0] x_full_im = {{2{x_old_im[34]}}, x_old_im} - {{4{k1[32]}}, k1} + {{4{k2[32]}}, k2};
            wire signed [36:0] y_full    = {{2{y_old[34]}}, y_old}
                                           + (y_add_first ? {{5{y_first_product[31]}}, y_first_product}
                                                          : -{{5{y_first_product[31]}}, y_first_product})
                                           + (y_add_second ? {{5{y_second_product[31]}}, y_second_product}
                                                           : -{{5{y_second_product[31]}}, y_second_product});
            wire x_live = (phase == 2'd0) ? running[4] : (phase == 2'd1) ? running[2] : running[0];
            wire y_live = (phase == 2'd0) ? running[1] : (phase == 2'd3) ? running[0] : running[2];

            assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                             x_live |-> x_full_re == {{2{x_new_re[34]}}, x_new_re} &&
                                        x_full_im == {{2{x_new_im[34]}}, x_new_im});
            assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                             y_live |-> y_full == {{2{y_new[34]}}, y_new});

            // pipeline clocks
            // Each group of registers runs on a gated clock that ticks only in the phases in which the
            // group loads, so that no register needs a hold path.
            wire start_clk, w1_clk, w2_clk, shift_clk, keep0_clk, keep2_clk;
            wire shift_or_0_clk, shift_or_1_clk, shift_or_2_clk;

            jd_clock_gate u_start_gate (
                .clk (clk), .enable (start_go), .scan_en (scan_en), .gated_clk (start_clk));
            jd_clock_gate u_w1_gate (
                .clk (clk), .enable (start_go || phase == 2'd1), .scan_en (scan_en), .gated_clk (w1_clk));
            jd_clock_gate u_w2_gate (
                .clk (clk), .enable (start_go || phase == 2'd2), .scan_en (scan_en), .gated_clk (w2_clk));
            jd_clock_gate u_shift_gate (
                .clk (clk), .enable (phase == 2'd3), .scan_en (scan_en), .gated_clk (shift_clk));
            jd_clock_gate u_shift_or_0_gate (
                .clk (clk), .enable (phase == 2'd3 || phase == 2'd0), .scan_en (scan_en), .gated_clk (shift_or_0_clk));
            jd_clock_gate u_shift_or_1_gate (
                .clk (clk), .enable (phase == 2'd3 || phase == 2'd1), .scan_en (scan_en), .gated_clk (shift_or_1_clk));
            jd_clock_gate u_shift_or_2_gate (
                .clk (clk), .enable (phase == 2'd3 || phase == 2'd2), .scan_en (scan_en), .gated_clk (shift_or_2_clk));
            jd_clock_gate u_keep0_gate (
                .clk (clk), .enable (phase == 2'd0), .scan_en (scan_en), .gated_clk (keep0_clk));
            jd_clock_gate u_keep2_gate (
                .clk (clk), .enable (phase == 2'd2), .scan_en (scan_en), .gated_clk (keep2_clk));

            assign job_group[0] = started_group;
            assign job_row[0]   = started_row;

            genvar j;
            for (j = 1; j < 7; j = j + 1) begin : g_job
                assign job_group[j] = group_line[j];
                assign job_row[j]   = row_line[j];
            end

            // start of a row
            always @(posedge start_clk) begin
                started_group <= start_group;
                started_row   <= start_row;
                job_slot      <= head;
                job_odd       <= slot_row[head][0];
                w3_re_0       <= $signed(row_re[159:120]);
                w3_im_0       <= $signed(row_im[159:120]);
            end

            // w1 and w2 are loaded at the start and take A in phases 1 and 2
            always @(posedge w1_clk) begin
                if (phase == 2'd1) begin
                    w1_re_0[34:0] <= w_clamp_re;
                    w1_im_0[34:0] <= w_clamp_im;
                end else begin
                    w1_re_0 <= $signed(row_re[79:40]);
                    w1_im_0 <= $signed(row_im[79:40]);
                end
            end

            always @(posedge w2_clk) begin
                if (phase == 2'd2) begin
                    w2_re_0[34:0] <= w_clamp_re;
                    w2_im_0[34:0] <= w_clamp_im;
                end else begin
                    w2_re_0 <= $signed(row_re[119:80]);
                    w2_im_0 <= $signed(row_im[119:80]);
                end
            end

            // stages
            // w3 takes A in stage 1 and its L0 t30 update on the way into stage 2.
            integer k;
            always @(posedge shift_clk) begin
                group_line[1] <= started_group;
                row_line[1]   <= started_row;
                for (k = 2; k < 7; k = k + 1) begin
                    group_line[k] <= group_line[k-1];
                    row_line[k]   <= row_line[k-1];
                end
                l0_keep_2 <= l0_keep_1;
                l1_keep   <= scale_out;
                w1_re_1   <= w1_re_0[34:0];
                w1_im_1   <= w1_im_0[34:0];
                w2_re_1   <= w2_re_0[34:0];
                w2_im_1   <= w2_im_0[34:0];
                w2_re_2   <= y_new;
                w2_re_3   <= w2_re_2;
                w2_im_3   <= w2_im_2;
                w3_re_1   <= w_clamp_re;
                w3_im_1   <= w_clamp_im;
                w3_re_2   <= x_new_re;
                w3_im_2   <= x_new_im;
                w3_re_4   <= w3_re_3;
                w3_im_4   <= w3_im_3;
                w3_re_5   <= w3_re_4;
                w3_im_5   <= w3_im_4;
            end

            // stages that also take a Y update
            always @(posedge shift_or_0_clk) begin
                if (phase == 2'd0)
                    w2_im_2 <= y_new;
                else
                    w2_im_2 <= w2_im_1;
            end

            always @(posedge shift_or_1_clk) begin
                if (phase == 2'd1)
                    w3_re_3 <= y_new;
                else
                    w3_re_3 <= w3_re_2;
            end

            always @(posedge shift_or_2_clk) begin
                if (phase == 2'd2)
                    w3_im_3 <= y_new;
                else
                    w3_im_3 <= w3_im_2;
            end

            // L0 and L2 from the scaler, L1 is kept with the stages
            always @(posedge keep0_clk)
                l0_keep_1 <= scale_out;

            always @(posedge keep2_clk) begin
                l2_keep_1 <= scale_out;
                l2_keep_2 <= l2_keep_1;
            end

            // four-cycle grid
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    phase        <= 2'd0;
                    step         <= 2'd0;
                    step_zero    <= 1'b1;
                    step_zero_re <= 1'b1;
                    step_zero_im <= 1'b1;
                    running      <= 6'd0;
                end else begin
                    phase        <= phase + 2'd1;
                    step         <= step + 2'd1;
                    step_zero    <= (step == 2'd3);
                    step_zero_re <= (step == 2'd3);
                    step_zero_im <= (step == 2'd3);
                    if (phase == 2'd3)
                        running <= {running[4:0], running_now};
                end
            end

            // a job started in this slot
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    running_now <= 1'b0;
                else if (phase == 2'd3)
                    running_now <= 1'b0;
                else if (start_go)
                    running_now <= 1'b1;
            end

            assign pipe_busy = (running != 6'd0) || running_now;

            reg blocked;
            integer p;
            always @(*) begin
                blocked = running_now && ({1'b0, job_group[0]} == blocked_group);
                for (p = 0; p < 6; p = p + 1)
                    if (running[p] && {1'b0, job_group[p+1]} == blocked_group)
                        blocked = 1'b1;
            end
            assign pipe_blocked = blocked;
        end else begin : g_slow
            // A row starts in phase 0 of an eight-cycle grid and moves one stage on after every
            // phase 7. The scaler keeps the cycles of the fast engine (0, 7, 14 and 21), so L_j is
            // out in 4 + 7 j. X takes all six products, one a cycle: L0 t10 in 5, L0 t20 in 6, L0 t30
            // in 7, L1 t21 in 12, L1 t31 in 16 and L2 t32 in 19, which fall in distinct phases, and
            // each update follows its product a cycle later.
            reg [2:0] phase;
            reg [2:0] step;
            reg       step_zero, step_zero_re, step_zero_im;
            reg       running_now;
            reg [2:0] running;

            reg [4:0]         started_group;
            reg [5:0]         started_row;
            reg [4:0]         group_line [1:3];
            reg [5:0]         row_line [1:3];
            wire [4:0]        job_group [0:3];
            wire [5:0]        job_row [0:3];
            reg [2:0]         job_slot;
            reg               job_odd;
            reg signed [39:0] w1_re_0, w1_im_0, w2_re_0, w2_im_0, w3_re_0, w3_im_0;
            reg signed [34:0] w2_re_1, w2_im_1;
            reg signed [34:0] w3_re_1, w3_im_1, w3_re_2, w3_im_2;
            reg [31:0]        l0_keep, l1_keep, l2_keep;
            wire signed [34:0] x_new_re, x_new_im;

            assign grid_start  = (phase == 3'd0);
            assign e11         = (phase == 3'd3) && running[0];
            assign e25         = (phase == 3'd1) && running[2];
            assign early_row   = job_row[1];
            assign early_group = job_group[1];
            assign early_low   = l0_keep;
            assign late_row    = job_row[3];
            assign late_group  = job_group[3];
            assign late_low    = l2_keep;

            // A_j scaled a cycle ahead: A_0 and A_1 of the head slot in phases 7 and 0, A_2 and A_3
            // of the started slot in phases 1 and 2
            reg  [2:0]  a_slot;
            reg  [1:0]  a_position;
            reg  [31:0] a_value;
            reg         head_z, a_z;
            reg  [30:0] a_scaled_re, a_scaled_im;
            reg  signed [39:0] a_wide_re, a_wide_im;

            always @(*) begin
                case (step)
                    3'd7: begin
                        a_slot     = head;
                        a_position = {slot_row[head][0], 1'b0};
                    end
                    3'd0: begin
                        a_slot     = head;
                        a_position = {slot_row[head][0], 1'b1};
                    end
                    3'd1: begin
                        a_slot     = job_slot;
                        a_position = {!job_odd, 1'b0};
                    end
                    default: begin
                        a_slot     = job_slot;
                        a_position = {!job_odd, 1'b1};
                    end
                endcase
                if (step == 3'd7 && rot_done && rot_done_tag == {head, 2'd0})
                    a_value = rot_result;
                else if (step == 3'd7 && y_flight[1] && y_flight_slot[1] == head && y_flight_index[1] == 2'd0)
                    a_value = vec_rdata;
                else
                    a_value = value[a_slot*4 + a_position];
                if (!start && ahead_valid && ahead_ready && fill == head)
                    head_z = is_z(ahead_row);
                else
                    head_z = is_z(slot_row[head]);
                a_z = (step == 3'd1 || step == 3'd2) ? is_z(job_row[0]) : head_z;
            end

            always @(*) begin
                a_wide_re = $signed({{17{a_value[15]}}, a_value[15:0], 7'd0}) <<< (a_z ? gain : 4'd7);
                a_wide_im = $signed({{17{a_value[31]}}, a_value[31:16], 7'd0}) <<< (a_z ? gain : 4'd7);
            end

            always @(posedge clk) begin
                a_scaled_re <= a_wide_re[37:7];
                a_scaled_im <= a_wide_im[37:7];
            end

            wire signed [39:0] a_term_re = $signed({{2{a_scaled_re[30]}}, a_scaled_re, 7'd0});
            wire signed [39:0] a_term_im = $signed({{2{a_scaled_im[30]}}, a_scaled_im, 7'd0});
            reg signed [39:0] w_sum_re, w_sum_im;
            always @(*) begin
                case (step)
                    3'd1: begin
                        w_sum_re = w1_re_0;
                        w_sum_im = w1_im_0;
                    end
                    3'd2: begin
                        w_sum_re = w2_re_0;
                        w_sum_im = w2_im_0;
                    end
                    default: begin
                        w_sum_re = w3_re_0;
                        w_sum_im = w3_im_0;
                    end
                endcase
            end
            wire signed [39:0] w_new_re   = a_term_re - w_sum_re;
            wire signed [39:0] w_new_im   = a_term_im - w_sum_im;
            wire signed [34:0] w_clamp_re = clamp(w_new_re);
            wire signed [34:0] w_clamp_im = clamp(w_new_im);
            wire signed [39:0] w0_new_re  = a_term_re - $signed(row_re[39:0]);
            wire signed [39:0] w0_new_im  = a_term_im - $signed(row_im[39:0]);

            // scaler: column j in phase -j, columns 1 to 3 from scale_next
            reg signed [34:0] scale_next_re, scale_next_im;
            reg               scale_next_z;
            reg               scale_next_parity;
            always @(posedge clk) begin
                case (step)
                    3'd6: begin
                        scale_next_z      <= is_z(job_row[0]);
                        scale_next_parity <= job_group[0][0];
                    end
                    3'd5: begin
                        scale_next_z      <= is_z(job_row[1]);
                        scale_next_parity <= job_group[1][0];
                    end
                    3'd4: begin
                        scale_next_z      <= is_z(job_row[2]);
                        scale_next_parity <= job_group[2][0];
                    end
                    default: begin
                        scale_next_z      <= head_z;
                    end
                endcase
            end

            wire scale_next_clk;

            jd_clock_gate u_scale_next_gate (
                .clk (clk), .enable (step[2] && step != 3'd7), .scan_en (scan_en), .gated_clk (scale_next_clk));

            always @(posedge scale_next_clk) begin
                scale_next_re <= x_new_re;
                scale_next_im <= x_new_im;
            end

            wire signed [39:0] scale_re     = step_zero_re ? w0_new_re : {{5{scale_next_re[34]}}, scale_next_re};
            wire signed [39:0] scale_im     = step_zero_im ? w0_new_im : {{5{scale_next_im[34]}}, scale_next_im};
            wire               scale_parity = step_zero ? start_group[0] : scale_next_parity;
            wire [2:0]         scale_column = 3'd0 - phase;

            jd_solver_scale u_scale (
                .clk      (clk),
                .value_re (scale_re),
                .value_im (scale_im),
                .scale    (set_scale[scale_parity*60 + scale_column[1:0]*15 +: 15]),
                .shift    (set_shift[scale_parity*24 + scale_column[1:0]*6 +: 6]),
                .solution (scale_next_z),
                .gain     (gain),
                .result   (scale_out)
            );

            // X: t of the next cycle, from the stage its row is in
            reg [31:0] x_t_next;
            reg [5:0]  x_row_next;
            always @(*) begin
                case (phase)
                    3'd4: begin
                        x_t_next   = set_factor[job_group[0][0]*192 + 3'd0*32 +: 32];
                        x_row_next = job_row[0];
                    end
                    3'd5: begin
                        x_t_next   = set_factor[job_group[0][0]*192 + 3'd1*32 +: 32];
                        x_row_next = job_row[0];
                    end
                    3'd6: begin
                        x_t_next   = set_factor[job_group[0][0]*192 + 3'd2*32 +: 32];
                        x_row_next = job_row[0];
                    end
                    3'd3: begin
                        x_t_next   = set_factor[job_group[1][0]*192 + 3'd3*32 +: 32];
                        x_row_next = job_row[1];
                    end
                    3'd7: begin
                        x_t_next   = set_factor[job_group[1][0]*192 + 3'd4*32 +: 32];
                        x_row_next = job_row[1];
                    end
                    default: begin
                        x_t_next   = set_factor[job_group[2][0]*192 + 3'd5*32 +: 32];
                        x_row_next = job_row[2];
                    end
                endcase
            end

            wire        [15:0] x_d    = {x_t_next[31:17], x_t_next[16] | (!is_z(x_row_next) && x_t_next[31:16] == 16'h8000)};
            wire signed [16:0] x_plus = $signed(x_t_next[15:0]) + $signed(x_d);
            wire signed [16:0] x_less = $signed(x_t_next[15:0]) - $signed(x_d);
            reg  signed [15:0] x_c;
            reg  signed [16:0] x_for_re, x_for_im;
            always @(posedge clk) begin
                x_c      <= x_t_next[15:0];
                x_for_im <= is_z(x_row_next) ? x_less : x_plus;
                x_for_re <= is_z(x_row_next) ? x_plus : x_less;
            end

            reg [2:0] product_phase;
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    product_phase <= 3'd0;
                else
                    product_phase <= phase + 3'd1;
            end

            reg [31:0] x_a;
            always @(*) begin
                case (product_phase)
                    3'd5, 3'd6, 3'd7: x_a = l0_keep;
                    3'd0, 3'd4:       x_a = l1_keep;
                    default:          x_a = l2_keep;
                endcase
            end

            wire [31:0] x_a_ahead = (phase == 3'd5 || phase == 3'd6) ? l0_keep :
                                    (phase == 3'd7) ? l1_keep : scale_out;

            reg signed [16:0] x_sum;
            always @(posedge clk)
                x_sum <= $signed(x_a_ahead[15:0]) + $signed(x_a_ahead[31:16]);

            reg signed [32:0] k1, k2, k3;
            always @(posedge clk) begin
                k1 <= x_sum * x_c;
                k2 <= x_for_im * $signed(x_a[15:0]);
                k3 <= x_for_re * $signed(x_a[31:16]);
            end

            // updates in 6 7 8 13 17 20 (phases 6 7 0 5 1 4)
            reg signed [34:0] x_old_re, x_old_im;
            always @(*) begin
                case (phase)
                    3'd6: begin
                        x_old_re = w1_re_0[34:0];
                        x_old_im = w1_im_0[34:0];
                    end
                    3'd7: begin
                        x_old_re = w2_re_0[34:0];
                        x_old_im = w2_im_0[34:0];
                    end
                    3'd0: begin
                        x_old_re = w3_re_0[34:0];
                        x_old_im = w3_im_0[34:0];
                    end
                    3'd5: begin
                        x_old_re = w2_re_1;
                        x_old_im = w2_im_1;
                    end
                    default: begin
                        x_old_re = w3_re_2;
                        x_old_im = w3_im_2;
                    end
                endcase
            end

            assign x_new_re = x_old_re - {{2{k1[32]}}, k1} + {{2{k3[32]}}, k3};
            assign x_new_im = x_old_im - {{2{k1[32]}}, k1} + {{2{k2[32]}}, k2};

            // update sums of rows in flight fit 35 bits
            wire signed [36:0] x_full_re = {{2{x_old_re[34]}}, x_old_re} - {{4{k1[32]}}, k1} + {{4{k3[32]}}, k3};
            wire signed [36:0] x_full_im = {{2{x_old_im[34]}}, x_old_im} - {{4{k1[32]}}, k1} + {{4{k2[32]}}, k2};
            wire x_live = (phase == 3'd6 || phase == 3'd7) ? running_now :
                          (phase == 3'd0 || phase == 3'd5) ? running[0] :
                          (phase == 3'd1 || phase == 3'd4) ? running[1] : 1'b0;

            assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                             x_live |-> x_full_re == {{2{x_new_re[34]}}, x_new_re} &&
                                        x_full_im == {{2{x_new_im[34]}}, x_new_im});

            // pipeline clocks
            wire start_clk, w1_clk, w2_clk, w3_clk, shift_clk, update_clk, shift_or_1_clk;
            wire keep0_clk, keep1_clk, keep2_clk;

            jd_clock_gate u_start_gate (
                .clk (clk), .enable (start_go), .scan_en (scan_en), .gated_clk (start_clk));
            jd_clock_gate u_w1_gate (
                .clk (clk), .enable (start_go || phase == 3'd1), .scan_en (scan_en), .gated_clk (w1_clk));
            jd_clock_gate u_w2_gate (
                .clk (clk), .enable (start_go || phase == 3'd2), .scan_en (scan_en), .gated_clk (w2_clk));
            jd_clock_gate u_w3_gate (
                .clk (clk), .enable (start_go || phase == 3'd3), .scan_en (scan_en), .gated_clk (w3_clk));
            jd_clock_gate u_shift_gate (
                .clk (clk), .enable (phase == 3'd7), .scan_en (scan_en), .gated_clk (shift_clk));
            jd_clock_gate u_update_gate (
                .clk (clk), .enable (phase == 3'd0), .scan_en (scan_en), .gated_clk (update_clk));
            jd_clock_gate u_shift_or_1_gate (
                .clk (clk), .enable (phase == 3'd0 || phase == 3'd1), .scan_en (scan_en), .gated_clk (shift_or_1_clk));
            jd_clock_gate u_keep0_gate (
                .clk (clk), .enable (phase == 3'd4), .scan_en (scan_en), .gated_clk (keep0_clk));
            jd_clock_gate u_keep1_gate (
                .clk (clk), .enable (phase == 3'd3), .scan_en (scan_en), .gated_clk (keep1_clk));
            jd_clock_gate u_keep2_gate (
                .clk (clk), .enable (phase == 3'd2), .scan_en (scan_en), .gated_clk (keep2_clk));

            assign job_group[0] = started_group;
            assign job_row[0]   = started_row;

            genvar j;
            for (j = 1; j < 4; j = j + 1) begin : g_job
                assign job_group[j] = group_line[j];
                assign job_row[j]   = row_line[j];
            end

            // start of a row
            always @(posedge start_clk) begin
                started_group <= start_group;
                started_row   <= start_row;
                job_slot      <= head;
                job_odd       <= slot_row[head][0];
            end

            // w1, w2 and w3 are loaded at the start and take A in phases 1, 2 and 3
            always @(posedge w1_clk) begin
                if (phase == 3'd1) begin
                    w1_re_0[34:0] <= w_clamp_re;
                    w1_im_0[34:0] <= w_clamp_im;
                end else begin
                    w1_re_0 <= $signed(row_re[79:40]);
                    w1_im_0 <= $signed(row_im[79:40]);
                end
            end

            always @(posedge w2_clk) begin
                if (phase == 3'd2) begin
                    w2_re_0[34:0] <= w_clamp_re;
                    w2_im_0[34:0] <= w_clamp_im;
                end else begin
                    w2_re_0 <= $signed(row_re[119:80]);
                    w2_im_0 <= $signed(row_im[119:80]);
                end
            end

            always @(posedge w3_clk) begin
                if (phase == 3'd3) begin
                    w3_re_0[34:0] <= w_clamp_re;
                    w3_im_0[34:0] <= w_clamp_im;
                end else begin
                    w3_re_0 <= $signed(row_re[159:120]);
                    w3_im_0 <= $signed(row_im[159:120]);
                end
            end

            // stages; w2 takes its L0 t20 update and w3 its L0 t30 update on the way into stage 1
            integer k;
            always @(posedge shift_clk) begin
                group_line[1] <= started_group;
                row_line[1]   <= started_row;
                for (k = 2; k < 4; k = k + 1) begin
                    group_line[k] <= group_line[k-1];
                    row_line[k]   <= row_line[k-1];
                end
                w2_re_1 <= x_new_re;
                w2_im_1 <= x_new_im;
            end

            always @(posedge update_clk) begin
                w3_re_1 <= x_new_re;
                w3_im_1 <= x_new_im;
            end

            always @(posedge shift_or_1_clk) begin
                if (phase == 3'd1) begin
                    w3_re_2 <= x_new_re;
                    w3_im_2 <= x_new_im;
                end else begin
                    w3_re_2 <= w3_re_1;
                    w3_im_2 <= w3_im_1;
                end
            end

            always @(posedge keep0_clk)
                l0_keep <= scale_out;

            always @(posedge keep1_clk)
                l1_keep <= scale_out;

            always @(posedge keep2_clk)
                l2_keep <= scale_out;

            // eight-cycle grid
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    phase        <= 3'd0;
                    step         <= 3'd0;
                    step_zero    <= 1'b1;
                    step_zero_re <= 1'b1;
                    step_zero_im <= 1'b1;
                    running      <= 3'd0;
                end else begin
                    phase        <= phase + 3'd1;
                    step         <= step + 3'd1;
                    step_zero    <= (step == 3'd7);
                    step_zero_re <= (step == 3'd7);
                    step_zero_im <= (step == 3'd7);
                    if (phase == 3'd7)
                        running <= {running[1:0], running_now};
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    running_now <= 1'b0;
                else if (phase == 3'd7)
                    running_now <= 1'b0;
                else if (start_go)
                    running_now <= 1'b1;
            end

            assign pipe_busy = (running != 3'd0) || running_now;

            reg blocked;
            integer p;
            always @(*) begin
                blocked = running_now && ({1'b0, job_group[0]} == blocked_group);
                for (p = 0; p < 3; p = p + 1)
                    if (running[p] && {1'b0, job_group[p+1]} == blocked_group)
                        blocked = 1'b1;
            end
            assign pipe_blocked = blocked;
        end
    endgenerate

    // writes
    // L rows write two factor words, in 11 and 25; z rows write four vector words. The queues
    // keep the row and the pair; address and done bits follow at the head.
    wire [63:0] fw_data [0:3];
    wire [4:0]  fw_group [0:3];
    wire [5:0]  fw_row [0:3];
    wire        fw_last [0:3];
    reg [1:0]  fw_head, fw_tail;
    reg [2:0]  fw_count;

    // a z push fills a pair of entries, columns 2 e25 and 2 e25 + 1
    wire [31:0] vw_data [0:3];
    wire [4:0]  vw_group [0:1];
    wire        vw_last [0:1];
    reg [1:0]  vw_head;
    reg        vw_tail;
    reg [2:0]  vw_count;

    wire [5:0] push_row   = e25 ? late_row : early_row;
    wire [4:0] push_group = e25 ? late_group : early_group;
    wire [31:0] push_low  = e25 ? late_low : early_low;
    wire       fw_push    = (e11 || e25) && !is_z(push_row);
    wire       vw_push    = (e11 || e25) && is_z(push_row);

    // The head entry's row and address are kept in registers, taken for the entry that heads the
    // queue in the next cycle (one pushed in this cycle included). Both the entry that stays and
    // the one after are formed, so that the grant only picks between them.
    wire [1:0]  stay_index  = fw_head;
    wire [1:0]  step_index  = fw_head + 2'd1;
    wire        stay_push   = fw_push && (fw_tail == stay_index);
    wire        step_push   = fw_push && (fw_tail == step_index);
    wire [5:0]  stay_row    = stay_push ? push_row : fw_row[stay_index];
    wire [5:0]  step_row    = step_push ? push_row : fw_row[step_index];
    wire [4:0]  stay_group  = stay_push ? push_group : fw_group[stay_index];
    wire [4:0]  step_group  = step_push ? push_group : fw_group[step_index];
    wire        stay_last   = stay_push ? e25 : fw_last[stay_index];
    wire        step_last   = step_push ? e25 : fw_last[step_index];
    wire [1:0]  stay_bank, step_bank;
    wire [8:0]  stay_addr, step_addr;

    jd_solver_address u_address_stay (
        .row     ({stay_group[4:2] + {2'd0, stay_row[5:4] == KIND_NEXT}, stay_row[3:0]}),
        .pair    ({1'b0, stay_group, stay_last}),
        .bank    (stay_bank),
        .address (stay_addr)
    );

    jd_solver_address u_address_step (
        .row     ({step_group[4:2] + {2'd0, step_row[5:4] == KIND_NEXT}, step_row[3:0]}),
        .pair    ({1'b0, step_group, step_last}),
        .bank    (step_bank),
        .address (step_addr)
    );

    reg [5:0]  head_row;
    reg [4:0]  head_group;
    reg        head_last;
    reg [1:0]  head_bank;
    reg [8:0]  head_addr;
    wire       head_step = write_req && write_gnt;

    always @(posedge clk) begin
        head_row   <= head_step ? step_row : stay_row;
        head_group <= head_step ? step_group : stay_group;
        head_last  <= head_step ? step_last : stay_last;
        head_bank  <= head_step ? step_bank : stay_bank;
        head_addr  <= head_step ? step_addr : stay_addr;
    end

    assign write_bank = head_bank;
    assign write_addr = head_addr;

    assert property (@(posedge clk) disable iff (!rst_n || test_mode) write_req |->
                     head_row == fw_row[fw_head] && head_group == fw_group[fw_head] &&
                     head_last == fw_last[fw_head]);

    assign write_req    = (fw_count != 3'd0);
    // urgency is kept in a register from the queue counts of the next cycle, since it leads the
    // factor banks' arbitration
    wire [2:0] fw_count_next = fw_count + {2'd0, fw_push} - {2'd0, write_req && write_gnt};
    wire [2:0] vw_count_next = vw_count + (vw_push ? 3'd2 : 3'd0) - {2'd0, z_write_pending && vec_gnt};
    reg        urgent;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            urgent <= 1'b0;
        else
            urgent <= (fw_count_next >= 3'd2) || (vw_count_next >= 3'd2);
    end

    assign write_urgent = urgent;
    assign write_data   = fw_data[fw_head];
    assign write_mask   = {64{1'b1}};

    always @(*) begin
        vec_req   = z_write_pending || y_read;
        vec_write = z_write_pending;
        vec_addr  = z_write_pending ? {slot, vw_group[vw_head[1]], vw_last[vw_head[1]], vw_head[0]} : {slot, y_c0 + {5'd0, y_index}};
        vec_wdata = vw_data[vw_head];
    end

    // queue entries
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_factor_entry
            wire       entry_clk;
            reg [63:0] data;
            reg [4:0]  group;
            reg [5:0]  row;
            reg        last;

            jd_clock_gate u_gate (
                .clk       (clk),
                .enable    (fw_push && fw_tail == e),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data  <= {scale_out, push_low};
                group <= push_group;
                row   <= push_row;
                last  <= e25;
            end

            assign fw_data[e]  = data;
            assign fw_group[e] = group;
            assign fw_row[e]   = row;
            assign fw_last[e]  = last;
        end

        for (e = 0; e < 2; e = e + 1) begin : g_vector_entry
            wire       entry_clk;
            reg [31:0] low, high;
            reg [4:0]  group;
            reg        last;

            jd_clock_gate u_gate (
                .clk       (clk),
                .enable    (vw_push && vw_tail == e),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                low   <= push_low;
                high  <= scale_out;
                group <= push_group;
                last  <= e25;
            end

            assign vw_data[2*e]     = low;
            assign vw_data[2*e + 1] = high;
            assign vw_group[e]      = group;
            assign vw_last[e]       = last;
        end
    endgenerate

    // control
    integer q;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill         <= 3'd0;
            head         <= 3'd0;
            used         <= 3'd0;
            slot_used    <= {SLOTS{1'b0}};
            flight[0]    <= 4'd0;
            flight[1]    <= 4'd0;
            y_flight     <= 2'd0;
            fw_head      <= 2'd0;
            fw_tail      <= 2'd0;
            fw_count     <= 3'd0;
            vw_head      <= 2'd0;
            vw_tail      <= 1'b0;
            vw_count     <= 3'd0;
            done_j       <= 1'b0;
            done_b       <= 1'b0;
            done_z       <= 1'b0;
            done_j_group <= 6'd0;
            done_b_group <= 6'd0;
            done_z_group <= 6'd0;
            done_row     <= 4'd0;
            for (q = 0; q < SLOTS*4; q = q + 1)
                state[q] <= 2'd0;
            for (q = 0; q < SLOTS; q = q + 1) begin
                slot_issued[q] <= 2'd0;
                y_count[q]     <= 3'd0;
            end
        end else begin
            done_j <= 1'b0;
            done_b <= 1'b0;
            done_z <= 1'b0;

            if (start) begin
                fill      <= 3'd0;
                head      <= 3'd0;
                used      <= 3'd0;
                slot_used <= {SLOTS{1'b0}};
                for (q = 0; q < SLOTS*4; q = q + 1)
                    state[q] <= 2'd0;
            end else begin
                // a row ahead takes the next slot
                if (ahead_valid && ahead_ready) begin
                    slot_used[fill]   <= 1'b1;
                    slot_issued[fill] <= 2'd0;
                    y_count[fill]     <= 3'd0;
                    for (q = 0; q < 4; q = q + 1)
                        state[fill*4 + q] <= 2'd0;
                    fill <= slot_after(fill, 3'd1);
                end
                for (q = 0; q < 4; q = q + 1)
                    if (want[q] && read_gnt[q])
                        slot_issued[want_slot[q]][want_word[q]] <= 1'b1;
                if (y_read && vec_gnt)
                    y_count[y_slot] <= y_count[y_slot] + 3'd1;
                // words back: two halves to rotate; y values are final
                for (q = 0; q < 4; q = q + 1)
                    if (flight[1][q]) begin
                        state[flight_slot[1][3*q +: 3]*4 + {flight_word[1][q], 1'b0}] <= 2'd1;
                        state[flight_slot[1][3*q +: 3]*4 + {flight_word[1][q], 1'b1}] <= 2'd1;
                    end
                if (y_flight[1])
                    state[y_flight_slot[1]*4 + y_flight_index[1]] <= 2'd2;
                if (rot_req && rot_gnt)
                    state[r_slot*4 + r_entry] <= 2'd3;
                if (rot_done)
                    state[rot_done_tag[4:2]*4 + rot_done_tag[1:0]] <= 2'd2;
                used <= used + {2'd0, ahead_valid && ahead_ready} - {2'd0, start_go};
                if (start_go) begin
                    head <= slot_after(head, 3'd1);
                    slot_used[head] <= 1'b0;
                end
            end

            flight[0] <= want & read_gnt;
            flight[1] <= flight[0];
            y_flight  <= {y_flight[0], y_read && vec_gnt};

            // write queues
            if (fw_push)
                fw_tail <= fw_tail + 2'd1;
            if (write_req && write_gnt) begin
                fw_head  <= fw_head + 2'd1;
                done_row <= head_last ? head_row[3:0] : 4'd0;
                if (head_last) begin
                    if (head_row[5:4] == KIND_NEXT) begin
                        done_b       <= 1'b1;
                        done_b_group <= {1'b0, head_group};
                    end else begin
                        done_j       <= 1'b1;
                        done_j_group <= {1'b0, head_group};
                    end
                end
            end
            fw_count <= fw_count_next;

            if (vw_push)
                vw_tail <= !vw_tail;
            if (z_write_pending && vec_gnt) begin
                vw_head <= vw_head + 2'd1;
                if (vw_last[vw_head[1]] && vw_head[0]) begin
                    done_z       <= 1'b1;
                    done_z_group <= {1'b0, vw_group[vw_head[1]]};
                end
            end
            vw_count <= vw_count_next;
        end
    end
    // Rotated values reach only slots of L rows and y values only slots of z rows, so each slot
    // takes one of the two, by its kind.
    reg [31:0]        late_data [0:SLOTS-1];
    reg [SLOTS*4-1:0] late_hit;
    always @(*)
        for (o = 0; o < SLOTS*4; o = o + 1) begin
            late_data[o / 4] = is_z(slot_row[o / 4]) ? vec_rdata : rot_result;
            if (is_z(slot_row[o / 4]))
                late_hit[o] = y_flight[1] && y_flight_slot[1] == o / 4 &&
                              (y_flight_index[1] ^ {slot_row[o / 4][0], 1'b0}) == o % 4;
            else
                late_hit[o] = rot_done && rot_done_tag[4:2] == o / 4 &&
                              (rot_done_tag[1:0] ^ {slot_row[o / 4][0], 1'b0}) == o % 4;
        end

    // data of the fetch
    always @(posedge clk) begin
        for (o = 0; o < 4; o = o + 1) begin
            flight_slot[0][3*o +: 3] <= want_slot[o];
            flight_word[0][o]        <= want_word[o];
            flight_slot[1][3*o +: 3] <= flight_slot[0][3*o +: 3];
            flight_word[1][o]        <= flight_word[0][o];
        end
        y_flight_slot[0]  <= y_slot;
        y_flight_index[0] <= y_index;
        y_flight_slot[1]  <= y_flight_slot[0];
        y_flight_index[1] <= y_flight_index[0];
    end

    // entries, each on its own gated clock
    genvar u;
    generate
        for (u = 0; u < SLOTS*4; u = u + 1) begin : g_value
            localparam BANK = (u / 2) % 2;
            wire       value_clk;
            wire       low_hit  = flight[1][BANK] && flight_slot[1][3*BANK +: 3] == u / 4;
            wire       high_hit = flight[1][BANK + 2] && flight_slot[1][3*(BANK + 2) +: 3] == u / 4;
            reg [31:0] word;

            jd_clock_gate u_gate (
                .clk       (clk),
                .enable    (late_hit[u] || low_hit || high_hit),
                .scan_en   (scan_en),
                .gated_clk (value_clk)
            );

            always @(posedge value_clk) begin
                if (late_hit[u])
                    word <= late_data[u / 4];
                else if (low_hit)
                    word <= fac_rdata[BANK*64 + (u % 2)*32 +: 32];
                else
                    word <= fac_rdata[(BANK + 2)*64 + (u % 2)*32 +: 32];
            end

            assign value[u] = word;
        end
    endgenerate

    // the chain may publish group g when no row of group g - 2, which shares its constants, is
    // waiting or in the pipeline
    reg        publish_blocked;
    integer    p;
    always @(*) begin
        publish_blocked = pipe_blocked;
        for (p = 0; p < SLOTS; p = p + 1)
            if (slot_used[p] && {1'b0, slot_group[p]} == blocked_group)
                publish_blocked = 1'b1;
    end
    assign publish_ok = !publish_blocked;

    assign idle = (used == 3'd0) && !pipe_busy &&
                  (fw_count == 3'd0) && (vw_count == 3'd0) && (flight[0] == 4'd0) &&
                  (flight[1] == 4'd0) && (y_flight == 2'd0);

endmodule
