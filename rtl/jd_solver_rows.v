module jd_solver_rows (
    input  wire                clk,
    input  wire                rst_n,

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

    localparam [1:0] KIND_J    = 2'd0;
    localparam [1:0] KIND_NEXT = 2'd1;
    localparam [1:0] KIND_Z    = 2'd2;

    // operand fetch
    // Rows ahead take one of five slots. A slot holds four values for columns c0 .. c0 + 3:
    // reference Gram halves to rotate, then 2^14 A, or y for z rows. Entry states: 0 empty,
    // 1 read back, 2 final, 3 in the rotator.
    localparam SLOTS = 5;

    reg [31:0] value [0:SLOTS*4-1];
    reg [1:0]  state [0:SLOTS*4-1];
    reg [5:0]  slot_group [0:SLOTS-1];
    reg [5:0]  slot_row [0:SLOTS-1];
    reg [SLOTS-1:0] slot_used;
    reg [1:0]  slot_issued [0:SLOTS-1];
    reg [2:0]  y_count [0:SLOTS-1];
    reg [2:0]  fill, head;
    reg [2:0]  used;

    assign ahead_ready = (used != SLOTS);

    function [2:0] slot_after;
        input [2:0] base;
        input [2:0] offset;
        reg   [3:0] sum;
        begin
            sum = {1'b0, base} + {1'b0, offset};
            slot_after = (sum >= SLOTS) ? sum[2:0] - SLOTS : sum[2:0];
        end
    endfunction

    // reads of T0 (J rows) or T1 (rows of the next block), column k, pairs 2q and 2q + 1
    reg [3:0]  want;
    reg [2:0]  want_slot [0:3];
    reg        want_word [0:3];
    reg [8:0]  want_addr [0:3];
    integer    o, h;
    reg [2:0]  scan;
    reg [3:0]  k_col;
    reg [2:0]  t_pair;
    reg [1:0]  t_bank;
    reg [8:0]  t_addr;

    always @(*) begin
        want   = 4'd0;
        scan   = 3'd0;
        k_col  = 4'd0;
        t_pair = 3'd0;
        t_bank = 2'd0;
        t_addr = 9'd0;
        for (h = 0; h < 4; h = h + 1) begin
            want_slot[h] = 3'd0;
            want_word[h] = 1'b0;
            want_addr[h] = 9'd0;
        end
        // oldest first: scan from the newest so that older slots win
        for (o = SLOTS - 1; o >= 0; o = o - 1) begin
            scan = slot_after(head, o[2:0]);
            if (o < used && slot_row[scan][5:4] != KIND_Z) begin
                for (h = 0; h < 2; h = h + 1) begin
                    if (!slot_issued[scan][h]) begin
                        k_col  = slot_row[scan][3:0];
                        t_pair = {slot_group[scan][1:0], h[0]};
                        t_bank = k_col[1:0] + t_pair[1:0];
                        if (slot_row[scan][5:4] == KIND_NEXT)
                            t_addr = 9'd24 + {4'd0, k_col, 1'b0} + {8'd0, t_pair[2]};
                        else
                            t_addr = t_pair[2] ? (9'd8 + {5'd0, k_col}) : {5'd0, k_col};
                        want[t_bank]      = 1'b1;
                        want_slot[t_bank] = scan;
                        want_word[t_bank] = h[0];
                        want_addr[t_bank] = t_addr;
                    end
                end
            end
        end
    end

    always @(*) begin
        read_req  = want;
        read_addr = {want_addr[3], want_addr[2], want_addr[1], want_addr[0]};
    end

    // reads in flight, per bank
    reg [3:0] flight [0:1];
    reg [2:0] flight_slot [0:1][0:3];
    reg       flight_word [0:1][0:3];

    // y reads of z rows: the oldest z slot with reads left
    reg        y_want;
    reg [2:0]  y_slot;
    reg [1:0]  y_index;
    always @(*) begin
        y_want  = 1'b0;
        y_slot  = 3'd0;
        y_index = 2'd0;
        for (o = SLOTS - 1; o >= 0; o = o - 1) begin
            scan = slot_after(head, o[2:0]);
            if (o < used && slot_row[scan][5:4] == KIND_Z && slot_y_left(scan)) begin
                y_want  = 1'b1;
                y_slot  = scan;
                y_index = slot_y_next(scan);
            end
        end
    end

    function slot_y_left;
        input [2:0] index;
        begin
            slot_y_left = (y_count[index] != 3'd4);
        end
    endfunction

    function [1:0] slot_y_next;
        input [2:0] index;
        begin
            slot_y_next = y_count[index][1:0];
        end
    endfunction

    // the vector bank also takes the z writes, which go first
    wire z_write_pending = (vw_count != 3'd0);
    wire y_read = y_want && !z_write_pending;
    reg  [1:0] y_flight;
    reg  [2:0] y_flight_slot [0:1];
    reg  [1:0] y_flight_index [0:1];
    wire [6:0] y_c0 = {slot_group[y_slot][4:0], 2'd0};

    // rotations: the oldest entry read back
    reg        r_want;
    reg [2:0]  r_slot;
    reg [1:0]  r_entry;
    integer    n;
    always @(*) begin
        r_want  = 1'b0;
        r_slot  = 3'd0;
        r_entry = 2'd0;
        for (o = SLOTS - 1; o >= 0; o = o - 1) begin
            scan = slot_after(head, o[2:0]);
            for (n = 3; n >= 0; n = n - 1) begin
                if (o < used && state[scan*4 + n] == 2'd1) begin
                    r_want  = 1'b1;
                    r_slot  = scan;
                    r_entry = n[1:0];
                end
            end
        end
    end

    always @(*) begin
        rot_req          = r_want;
        rot_value        = value[r_slot*4 + r_entry];
        rot_column_code  = {slot_group[r_slot][1:0], r_entry};
        rot_row_code     = slot_row[r_slot][3:0];
        rot_column_block = slot_group[r_slot][4:2];
        rot_row_block    = slot_group[r_slot][4:2] + {2'd0, slot_row[r_slot][5:4] == KIND_NEXT};
        rot_tag          = {r_slot, r_entry};
    end

    // triangle pipeline
    // A row starts in phase 0 of a four-cycle grid and uses the scaler in cycles 0, 9, 18, 27,
    // update X in 4, 7, 13, 22 and update Y in 4, 13; each resource once a phase.
    reg [1:0] phase;
    reg [2:0] count8;
    reg [1:0] count3;
    reg [2:0] count5;
    reg [2:0] count7;
    reg [7:0] running;

    // job state kept by slot number modulo 8, 3, 5 and 7
    reg [5:0]         job_group [0:7];
    reg [5:0]         job_row [0:7];
    reg signed [34:0] w1_re [0:2];
    reg signed [34:0] w1_im [0:2];
    reg signed [34:0] w2_re [0:4];
    reg signed [34:0] w2_im [0:4];
    reg signed [34:0] w3_re [0:6];
    reg signed [34:0] w3_im [0:6];
    reg [31:0]        l0_keep [0:2];
    reg [31:0]        l2_keep [0:2];

    function [2:0] minus8;
        input [2:0] value_in;
        input [2:0] amount;
        begin
            minus8 = value_in - amount;
        end
    endfunction

    function [1:0] minus3;
        input [1:0] value_in;
        input [1:0] amount;
        begin
            minus3 = (value_in >= amount) ? value_in - amount : value_in + 2'd3 - amount;
        end
    endfunction

    function [2:0] minus5;
        input [2:0] value_in;
        input [2:0] amount;
        begin
            minus5 = (value_in >= amount) ? value_in - amount : value_in + 3'd5 - amount;
        end
    endfunction

    function [2:0] minus7;
        input [2:0] value_in;
        input [2:0] amount;
        begin
            minus7 = (value_in >= amount) ? value_in - amount : value_in + 3'd7 - amount;
        end
    endfunction

    function signed [34:0] clamp;
        input signed [39:0] x;
        begin
            if (x > 40'sd17179869183)
                clamp = 35'sd17179869183;
            else if (x < -40'sd17179869183)
                clamp = -35'sd17179869183;
            else
                clamp = x[34:0];
        end
    endfunction

    // the job at event time s started s / 4 slots ago
    wire [2:0] job4  = minus8(count8, 3'd1);
    wire [2:0] job7  = minus8(count8, 3'd1);
    wire [2:0] job9  = minus8(count8, 3'd2);
    wire [2:0] job10 = minus8(count8, 3'd2);
    wire [2:0] job13 = minus8(count8, 3'd3);
    wire [2:0] job16 = minus8(count8, 3'd4);
    wire [2:0] job18 = minus8(count8, 3'd4);
    wire [2:0] job22 = minus8(count8, 3'd5);
    wire [2:0] job25 = minus8(count8, 3'd6);
    wire [2:0] job27 = minus8(count8, 3'd6);
    wire [2:0] job31 = minus8(count8, 3'd7);

    // running[n] marks a row started n + 1 slots ago
    wire e4  = (phase == 2'd0) && running[0];
    wire e7  = (phase == 2'd3) && running[0];
    wire e9  = (phase == 2'd1) && running[1];
    wire e10 = (phase == 2'd2) && running[1];
    wire e13 = (phase == 2'd1) && running[2];
    wire e16 = (phase == 2'd0) && running[3];
    wire e18 = (phase == 2'd2) && running[3];
    wire e22 = (phase == 2'd2) && running[4];
    wire e25 = (phase == 2'd1) && running[5];
    wire e27 = (phase == 2'd3) && running[5];
    wire e31 = (phase == 2'd3) && running[6];

    // start of a row: its values fetched, its group's constants published, phase 0
    wire [5:0] start_group  = slot_group[head];
    wire [5:0] start_row    = slot_row[head];
    wire       start_parity = start_group[0];
    wire       constants_ok = set_valid[start_parity] && (set_group[start_parity*6 +: 6] == start_group);
    wire       head_final   = (state[head*4] == 2'd2) && (state[head*4+1] == 2'd2) &&
                              (state[head*4+2] == 2'd2) && (state[head*4+3] == 2'd2);
    wire       start_go     = row_valid && (used != 3'd0) && head_final && constants_ok && (phase == 2'd0);
    assign row_ready = start_go;

    // per-event values
    function [31:0] t_of;
        input [5:0] group_in;
        input [2:0] index;
        begin
            t_of = set_factor[group_in[0]*192 + index*32 +: 32];
        end
    endfunction

    function [14:0] y_of;
        input [5:0] group_in;
        input [1:0] column;
        begin
            y_of = set_scale[group_in[0]*60 + column*15 +: 15];
        end
    endfunction

    function [5:0] sh_of;
        input [5:0] group_in;
        input [1:0] column;
        begin
            sh_of = set_shift[group_in[0]*24 + column*6 +: 6];
        end
    endfunction

    // w_j = 2^14 A_j - S_j, or 2^(7 + gain) y_j - S_j for z
    reg signed [39:0] start_w_re [0:3];
    reg signed [39:0] start_w_im [0:3];
    integer j;
    always @(*) begin
        for (j = 0; j < 4; j = j + 1) begin
            if (start_row[5:4] == KIND_Z) begin
                start_w_re[j] = ($signed({{24{value[head*4+j][15]}}, value[head*4+j][15:0]}) <<< (5'd7 + {1'b0, gain}))
                                - $signed(row_re[j*40 +: 40]);
                start_w_im[j] = ($signed({{24{value[head*4+j][31]}}, value[head*4+j][31:16]}) <<< (5'd7 + {1'b0, gain}))
                                - $signed(row_im[j*40 +: 40]);
            end else begin
                start_w_re[j] = $signed({{10{value[head*4+j][15]}}, value[head*4+j][15:0], 14'd0})
                                - $signed(row_re[j*40 +: 40]);
                start_w_im[j] = $signed({{10{value[head*4+j][31]}}, value[head*4+j][31:16], 14'd0})
                                - $signed(row_im[j*40 +: 40]);
            end
        end
    end

    // scaler: value, column and job of the event
    reg signed [39:0] scale_re, scale_im;
    reg [5:0]         scale_group;
    reg [1:0]         scale_column;
    reg               scale_z;
    always @(*) begin
        scale_re     = start_w_re[0];
        scale_im     = start_w_im[0];
        scale_group  = start_group;
        scale_column = 2'd0;
        scale_z      = (start_row[5:4] == KIND_Z);
        if (e9) begin
            scale_re     = {{5{w1_re[minus3(count3, 2'd2)][34]}}, w1_re[minus3(count3, 2'd2)]};
            scale_im     = {{5{w1_im[minus3(count3, 2'd2)][34]}}, w1_im[minus3(count3, 2'd2)]};
            scale_group  = job_group[job9];
            scale_column = 2'd1;
            scale_z      = (job_row[job9][5:4] == KIND_Z);
        end else if (e18) begin
            scale_re     = {{5{w2_re[minus5(count5, 3'd4)][34]}}, w2_re[minus5(count5, 3'd4)]};
            scale_im     = {{5{w2_im[minus5(count5, 3'd4)][34]}}, w2_im[minus5(count5, 3'd4)]};
            scale_group  = job_group[job18];
            scale_column = 2'd2;
            scale_z      = (job_row[job18][5:4] == KIND_Z);
        end else if (e27) begin
            scale_re     = {{5{w3_re[minus7(count7, 3'd6)][34]}}, w3_re[minus7(count7, 3'd6)]};
            scale_im     = {{5{w3_im[minus7(count7, 3'd6)][34]}}, w3_im[minus7(count7, 3'd6)]};
            scale_group  = job_group[job27];
            scale_column = 2'd3;
            scale_z      = (job_row[job27][5:4] == KIND_Z);
        end
    end

    wire [31:0] scale_out;

    jd_solver_scale u_scale (
        .clk      (clk),
        .value_re (scale_re),
        .value_im (scale_im),
        .scale    (y_of(scale_group, scale_column)),
        .shift    (sh_of(scale_group, scale_column)),
        .solution (scale_z),
        .gain     (gain),
        .result   (scale_out)
    );

    // updates: X takes L0 t10 (4), L0 t30 (7), L1 t21 (13), L2 t32 (22); Y takes L0 t20, L1 t31
    // t are L[c0 + j][c0 + j'] with j' < j: L10 L20 L30 L21 L31 L32 at 0 to 5
    reg [31:0] x_a, x_b, y_a, y_b;
    reg        x_conj, y_conj;
    always @(*) begin
        x_a = scale_out;
        x_b = t_of(job_group[job4], 3'd0);
        x_conj = (job_row[job4][5:4] != KIND_Z);
        y_a = scale_out;
        y_b = t_of(job_group[job4], 3'd1);
        y_conj = x_conj;
        if (e7) begin
            x_a = l0_keep[minus3(count3, 2'd1)];
            x_b = t_of(job_group[job7], 3'd2);
            x_conj = (job_row[job7][5:4] != KIND_Z);
        end else if (e13) begin
            x_b = t_of(job_group[job13], 3'd3);
            y_b = t_of(job_group[job13], 3'd4);
            x_conj = (job_row[job13][5:4] != KIND_Z);
            y_conj = x_conj;
        end else if (e22) begin
            x_b = t_of(job_group[job22], 3'd5);
            x_conj = (job_row[job22][5:4] != KIND_Z);
        end
    end

    wire signed [32:0] x_re, x_im, y_re, y_im;

    jd_solver_cmul u_x (.clk(clk), .a(x_a), .b(x_b), .conj_b(x_conj), .product_re(x_re), .product_im(x_im));
    jd_solver_cmul u_y (.clk(clk), .a(y_a), .b(y_b), .conj_b(y_conj), .product_re(y_re), .product_im(y_im));

    wire signed [34:0] x_re_w = {{2{x_re[32]}}, x_re};
    wire signed [34:0] x_im_w = {{2{x_im[32]}}, x_im};
    wire signed [34:0] y_re_w = {{2{y_re[32]}}, y_re};
    wire signed [34:0] y_im_w = {{2{y_im[32]}}, y_im};

    always @(posedge clk) begin
        // starts
        if (start_go) begin
            job_group[count8] <= start_group;
            job_row[count8]   <= start_row;
            w1_re[count3] <= clamp(start_w_re[1]);
            w1_im[count3] <= clamp(start_w_im[1]);
            w2_re[count5] <= clamp(start_w_re[2]);
            w2_im[count5] <= clamp(start_w_im[2]);
            w3_re[count7] <= clamp(start_w_re[3]);
            w3_im[count7] <= clamp(start_w_im[3]);
        end
        // L0 out of the scaler in cycle 4, L2 in 22
        if (e4)
            l0_keep[minus3(count3, 2'd1)] <= scale_out;
        if (e22)
            l2_keep[minus3(count3, 2'd2)] <= scale_out;
        // update results three cycles after issue: X in 7 10 16 25, Y in 7 16
        if (e7) begin
            w1_re[minus3(count3, 2'd1)] <= w1_re[minus3(count3, 2'd1)] - x_re_w;
            w1_im[minus3(count3, 2'd1)] <= w1_im[minus3(count3, 2'd1)] - x_im_w;
            w2_re[minus5(count5, 3'd1)] <= w2_re[minus5(count5, 3'd1)] - y_re_w;
            w2_im[minus5(count5, 3'd1)] <= w2_im[minus5(count5, 3'd1)] - y_im_w;
        end
        if (e10) begin
            w3_re[minus7(count7, 3'd2)] <= w3_re[minus7(count7, 3'd2)] - x_re_w;
            w3_im[minus7(count7, 3'd2)] <= w3_im[minus7(count7, 3'd2)] - x_im_w;
        end
        if (e16) begin
            w2_re[minus5(count5, 3'd4)] <= w2_re[minus5(count5, 3'd4)] - x_re_w;
            w2_im[minus5(count5, 3'd4)] <= w2_im[minus5(count5, 3'd4)] - x_im_w;
            w3_re[minus7(count7, 3'd4)] <= w3_re[minus7(count7, 3'd4)] - y_re_w;
            w3_im[minus7(count7, 3'd4)] <= w3_im[minus7(count7, 3'd4)] - y_im_w;
        end
        if (e25) begin
            w3_re[minus7(count7, 3'd6)] <= w3_re[minus7(count7, 3'd6)] - x_re_w;
            w3_im[minus7(count7, 3'd6)] <= w3_im[minus7(count7, 3'd6)] - x_im_w;
        end
    end

    // writes
    // L rows write two factor words, in 13 and 31; z rows write four vector words
    reg [63:0] fw_data [0:3];
    reg [1:0]  fw_bank [0:3];
    reg [8:0]  fw_addr [0:3];
    reg [63:0] fw_mask [0:3];
    reg [11:0] fw_done [0:3];
    reg [1:0]  fw_head, fw_tail;
    reg [2:0]  fw_count;

    reg [31:0] vw_data [0:3];
    reg [7:0]  vw_addr [0:3];
    reg [6:0]  vw_done [0:3];
    reg [1:0]  vw_head, vw_tail;
    reg [2:0]  vw_count;

    wire [5:0] w_row_13  = job_row[job13];
    wire [5:0] w_grp_13  = job_group[job13];
    wire [5:0] w_row_31  = job_row[job31];
    wire [5:0] w_grp_31  = job_group[job31];
    wire [6:0] abs_13    = {w_grp_13[4:2] + {2'd0, w_row_13[5:4] == KIND_NEXT}, w_row_13[3:0]};
    wire [6:0] abs_31    = {w_grp_31[4:2] + {2'd0, w_row_31[5:4] == KIND_NEXT}, w_row_31[3:0]};
    wire [6:0] pair_13   = {1'b0, w_grp_13[4:0], 1'b0};
    wire [6:0] pair_31   = {1'b0, w_grp_31[4:0], 1'b1};
    wire [1:0] bank_13, bank_31;
    wire [8:0] addr_13, addr_31;

    jd_solver_address u_address_13 (.row(abs_13), .pair(pair_13), .bank(bank_13), .address(addr_13));
    jd_solver_address u_address_31 (.row(abs_31), .pair(pair_31), .bank(bank_31), .address(addr_31));

    wire fw_push_13 = e13 && (w_row_13[5:4] != KIND_Z);
    wire fw_push_31 = e31 && (w_row_31[5:4] != KIND_Z);
    wire vw_push_13 = e13 && (w_row_13[5:4] == KIND_Z);
    wire vw_push_31 = e31 && (w_row_31[5:4] == KIND_Z);

    assign write_req    = (fw_count != 3'd0);
    assign write_urgent = (fw_count >= 3'd2) || (vw_count >= 3'd2);
    assign write_bank = fw_bank[fw_head];
    assign write_addr = fw_addr[fw_head];
    assign write_data = fw_data[fw_head];
    assign write_mask = fw_mask[fw_head];

    always @(*) begin
        vec_req   = z_write_pending || y_read;
        vec_write = z_write_pending;
        vec_addr  = z_write_pending ? vw_addr[vw_head] : {slot, y_c0 + {5'd0, y_index}};
        vec_wdata = vw_data[vw_head];
    end

    // control
    // done bits of a write: {last of row, kind, group}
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
            phase        <= 2'd0;
            count8       <= 3'd0;
            count3       <= 2'd0;
            count5       <= 3'd0;
            count7       <= 3'd0;
            running      <= 8'd0;
            fw_head      <= 2'd0;
            fw_tail      <= 2'd0;
            fw_count     <= 3'd0;
            vw_head      <= 2'd0;
            vw_tail      <= 2'd0;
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
                    slot_group[fill]  <= ahead_group;
                    slot_row[fill]    <= ahead_row;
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
                        state[flight_slot[1][q]*4 + {flight_word[1][q], 1'b0}] <= 2'd1;
                        state[flight_slot[1][q]*4 + {flight_word[1][q], 1'b1}] <= 2'd1;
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

            // four-cycle grid
            phase <= phase + 2'd1;
            if (phase == 2'd3) begin
                count8  <= count8 + 3'd1;
                count3  <= (count3 == 2'd2) ? 2'd0 : count3 + 2'd1;
                count5  <= (count5 == 3'd4) ? 3'd0 : count5 + 3'd1;
                count7  <= (count7 == 3'd6) ? 3'd0 : count7 + 3'd1;
                running <= {running[6:0], running_now};
            end

            // write queues
            if (fw_push_13 || fw_push_31) begin
                fw_tail <= fw_tail + 2'd1;
            end
            if (write_req && write_gnt) begin
                fw_head <= fw_head + 2'd1;
                done_row <= fw_done[fw_head][11:8];
                if (fw_done[fw_head][7]) begin
                    if (fw_done[fw_head][6]) begin
                        done_b       <= 1'b1;
                        done_b_group <= fw_done[fw_head][5:0];
                    end else begin
                        done_j       <= 1'b1;
                        done_j_group <= fw_done[fw_head][5:0];
                    end
                end
            end
            fw_count <= fw_count + {2'd0, fw_push_13 || fw_push_31} - {2'd0, write_req && write_gnt};

            if (vw_push_13 || vw_push_31)
                vw_tail <= vw_tail + 2'd2;
            if (z_write_pending && vec_gnt) begin
                vw_head <= vw_head + 2'd1;
                if (vw_done[vw_head][6]) begin
                    done_z       <= 1'b1;
                    done_z_group <= vw_done[vw_head][5:0];
                end
            end
            vw_count <= vw_count + ((vw_push_13 || vw_push_31) ? 3'd2 : 3'd0)
                        - {2'd0, z_write_pending && vec_gnt};
        end
    end

    // a job started in this slot
    reg running_now;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            running_now <= 1'b0;
        else if (phase == 2'd3)
            running_now <= 1'b0;
        else if (start_go)
            running_now <= 1'b1;
    end

    // data of the fetch and the write queues
    always @(posedge clk) begin
        for (o = 0; o < 4; o = o + 1) begin
            flight_slot[0][o] <= want_slot[o];
            flight_word[0][o] <= want_word[o];
            flight_slot[1][o] <= flight_slot[0][o];
            flight_word[1][o] <= flight_word[0][o];
            if (flight[1][o]) begin
                value[flight_slot[1][o]*4 + {flight_word[1][o], 1'b0}] <= fac_rdata[o*64 +: 32];
                value[flight_slot[1][o]*4 + {flight_word[1][o], 1'b1}] <= fac_rdata[o*64 + 32 +: 32];
            end
        end
        y_flight_slot[0]  <= y_slot;
        y_flight_index[0] <= y_index;
        y_flight_slot[1]  <= y_flight_slot[0];
        y_flight_index[1] <= y_flight_index[0];
        if (y_flight[1])
            value[y_flight_slot[1]*4 + y_flight_index[1]] <= vec_rdata;
        if (rot_done)
            value[rot_done_tag[4:2]*4 + rot_done_tag[1:0]] <= rot_result;

        if (fw_push_13) begin
            fw_data[fw_tail] <= {scale_out, l0_keep[minus3(count3, 2'd3)]};
            fw_bank[fw_tail] <= bank_13;
            fw_addr[fw_tail] <= addr_13;
            fw_mask[fw_tail] <= {64{1'b1}};
            fw_done[fw_tail] <= 12'd0;
        end
        if (fw_push_31) begin
            fw_data[fw_tail] <= {scale_out, l2_keep[minus3(count3, 2'd1)]};
            fw_bank[fw_tail] <= bank_31;
            fw_addr[fw_tail] <= addr_31;
            fw_mask[fw_tail] <= {64{1'b1}};
            fw_done[fw_tail] <= {w_row_31[3:0], 1'b1, w_row_31[5:4] == KIND_NEXT, w_grp_31};
        end
        if (vw_push_13) begin
            vw_data[vw_tail]        <= l0_keep[minus3(count3, 2'd3)];
            vw_addr[vw_tail]        <= {slot, w_grp_13[4:0], 2'd0};
            vw_done[vw_tail]        <= 7'd0;
            vw_data[vw_tail + 2'd1] <= scale_out;
            vw_addr[vw_tail + 2'd1] <= {slot, w_grp_13[4:0], 2'd1};
            vw_done[vw_tail + 2'd1] <= 7'd0;
        end
        if (vw_push_31) begin
            vw_data[vw_tail]        <= l2_keep[minus3(count3, 2'd1)];
            vw_addr[vw_tail]        <= {slot, w_grp_31[4:0], 2'd2};
            vw_done[vw_tail]        <= 7'd0;
            vw_data[vw_tail + 2'd1] <= scale_out;
            vw_addr[vw_tail + 2'd1] <= {slot, w_grp_31[4:0], 2'd3};
            vw_done[vw_tail + 2'd1] <= {1'b1, w_grp_31};
        end
    end

    // the chain may publish group g when no row of group g - 2, which shares its constants, is
    // waiting or in the pipeline
    reg publish_blocked;
    integer p;
    always @(*) begin
        publish_blocked = 1'b0;
        if (running_now && job_group[count8] + 6'd2 == publish_group)
            publish_blocked = 1'b1;
        for (p = 0; p < 7; p = p + 1)
            if (running[p] && job_group[minus8(count8, p[2:0] + 3'd1)] + 6'd2 == publish_group)
                publish_blocked = 1'b1;
        for (p = 0; p < SLOTS; p = p + 1)
            if (slot_used[p] && slot_group[p] + 6'd2 == publish_group)
                publish_blocked = 1'b1;
    end
    assign publish_ok = !publish_blocked;

    assign idle = (used == 3'd0) && (running == 8'd0) && !running_now &&
                  (fw_count == 3'd0) && (vw_count == 3'd0) && (flight[0] == 4'd0) &&
                  (flight[1] == 4'd0) && (y_flight == 2'd0);

endmodule
