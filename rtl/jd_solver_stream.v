module jd_solver_stream #(
    parameter ROWS = 3
) (
    input  wire                   clk,
    input  wire                   rst_n,

    input  wire                   start_filter,
    input  wire                   start_gram,
    input  wire                   half,
    input  wire [1:0]             sub,
    output reg                    done,
    output reg                    reads_done,

    input  wire [63:0]            cfg_code_window,
    input  wire [4:0]             cfg_mf_shift,
    input  wire [4:0]             cfg_gram_shift,
    input  wire [255:0]           omega,

    // sample and response banks, reads only
    output reg  [3:0]             smp_req,
    output reg  [35:0]            smp_addr,
    input  wire [3:0]             smp_gnt,
    input  wire [255:0]           smp_rdata,
    output reg  [3:0]             rsp_req,
    output reg  [35:0]            rsp_addr,
    input  wire [3:0]             rsp_gnt,
    input  wire [255:0]           rsp_rdata,

    // factor bank writes of the reference Gram
    output reg                    fac_req,
    output reg  [1:0]             fac_bank,
    output reg  [8:0]             fac_addr,
    output reg  [63:0]            fac_wdata,
    output reg  [63:0]            fac_wmask,
    input  wire                   fac_gnt,

    // vector bank 0 writes of the matched filter
    output reg                    vec_req,
    output reg  [7:0]             vec_addr,
    output reg  [31:0]            vec_wdata,
    input  wire                   vec_gnt,

    // lane array
    output wire                   lane_valid,
    output wire                   lane_first,
    output wire                   lane_last,
    output wire [ROWS*32-1:0]     lane_row,
    output wire [127:0]           lane_column,
    input  wire                   drain_valid,
    input  wire [ROWS*160-1:0]    drain_re,
    input  wire [ROWS*160-1:0]    drain_im
);

    // the reference Gram reads rows and columns from the response banks, at most seven words a
    // bank in a period of eight cycles, so it uses three lane rows at most
    localparam GRAM_ROWS = (ROWS > 3) ? 3 : ROWS;

    // job
    reg        gram;
    reg        half_r;
    reg [1:0]  sub_r;
    reg [4:0]  first_symbol;
    reg [3:0]  symbols;

    // period descriptors: tile, kind (0 matched filter or T0, 1 T1) and tap
    reg        cur_valid, next_valid;
    reg [4:0]  cur_row, next_row;
    reg [3:0]  cur_column, next_column;
    reg        cur_late, next_late;
    reg [4:0]  cur_tap, next_tap;
    reg [2:0]  count;
    reg        started;

    wire [4:0] row_step   = gram ? GRAM_ROWS[4:0] : ROWS[4:0];
    wire [4:0] last_tap_n = next_late ? 5'd14 : 5'd30;
    wire [4:0] last_tap_c = cur_late ? 5'd14 : 5'd30;

    // successor of the next descriptor
    reg        succ_valid;
    reg [4:0]  succ_row;
    reg [3:0]  succ_column;
    reg        succ_late;
    reg [4:0]  succ_tap;

    // T0 tiles touch k <= l
    function tile_needed;
        input        late;
        input [4:0]  row;
        input [3:0]  column;
        begin
            tile_needed = late || (row <= {1'b0, column} + 5'd3);
        end
    endfunction

    reg [4:0] try_row;
    reg [3:0] try_column;
    reg       try_late;
    reg       try_valid;
    integer   attempt;

    always @(*) begin
        succ_valid  = next_valid;
        succ_row    = next_row;
        succ_column = next_column;
        succ_late   = next_late;
        succ_tap    = next_tap + 5'd1;
        try_row     = next_row;
        try_column  = next_column;
        try_late    = next_late;
        try_valid   = 1'b0;
        if (next_tap == last_tap_n) begin
            succ_tap   = 5'd0;
            // at most four column tiles are skipped before a needed one
            for (attempt = 0; attempt < 6; attempt = attempt + 1) begin
                if (!try_valid) begin
                    if (gram) begin
                        if (try_column != 4'd12) begin
                            try_column = try_column + 4'd4;
                        end else begin
                            try_column = 4'd0;
                            if (try_row + row_step < 5'd16) begin
                                try_row = try_row + row_step;
                            end else begin
                                try_row = 5'd0;
                                if (try_late)
                                    try_row = 5'd16;
                                try_late = 1'b1;
                            end
                        end
                        try_valid = (try_row < 5'd16) && tile_needed(try_late, try_row, try_column);
                    end else begin
                        if ({1'b0, try_column} + 5'd4 < {1'b0, symbols}) begin
                            try_column = try_column + 4'd4;
                        end else begin
                            try_column = 4'd0;
                            try_row = try_row + row_step;
                        end
                        try_valid = 1'b1;
                    end
                end
            end
            succ_row    = try_row;
            succ_column = try_column;
            succ_late   = try_late;
            succ_valid  = next_valid && (try_row < 5'd16);
        end
    end

    // reads: bank b reads slot x = count - 2b of the period it fills
    reg  [3:0]  rd_smp, rd_rsp;
    reg  [35:0] addr_smp, addr_rsp;
    reg  [11:0] rd_smp_slot, rd_rsp_slot;
    integer     bank;
    reg  [2:0]  slot;
    reg         for_next;
    reg         desc_valid;
    reg  [4:0]  desc_row, desc_tap;
    reg  [3:0]  desc_column;
    reg         desc_late;
    reg  [9:0]  word;

    always @(*) begin
        rd_smp      = 4'd0;
        rd_rsp      = 4'd0;
        addr_smp    = 36'd0;
        addr_rsp    = 36'd0;
        rd_smp_slot = 12'd0;
        rd_rsp_slot = 12'd0;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            slot     = count - bank[2:0] * 3'd2;
            for_next = (count >= bank[2:0] * 3'd2);
            desc_valid  = for_next ? next_valid : cur_valid;
            desc_row    = for_next ? next_row : cur_row;
            desc_column = for_next ? next_column : cur_column;
            desc_late   = for_next ? next_late : cur_late;
            desc_tap    = for_next ? next_tap : cur_tap;
            word        = 10'd0;
            if (desc_valid && started) begin
                if (gram) begin
                    if (slot < GRAM_ROWS) begin
                        if (desc_row + {2'd0, slot} < 5'd16) begin
                            word = ({5'd0, desc_row} + {7'd0, slot}) * 10'd31 + {5'd0, desc_tap}
                                   + (desc_late ? 10'd16 : 10'd0);
                            rd_rsp[bank] = 1'b1;
                            rd_rsp_slot[bank*3 +: 3] = slot;
                            addr_rsp[bank*9 +: 9] = word[8:0];
                        end
                    end else if (slot < GRAM_ROWS + 4) begin
                        word = ({6'd0, desc_column} + {7'd0, slot} - GRAM_ROWS) * 10'd31
                               + {5'd0, desc_tap};
                        rd_rsp[bank] = 1'b1;
                        rd_rsp_slot[bank*3 +: 3] = slot;
                        addr_rsp[bank*9 +: 9] = word[8:0];
                    end
                end else begin
                    if (slot < 3'd4) begin
                        word = 10'd128 + {1'b0, first_symbol + {1'b0, desc_column} + {3'd0, slot[1:0]}, 4'd0}
                               + {5'd0, desc_tap};
                        rd_smp[bank] = 1'b1;
                        rd_smp_slot[bank*3 +: 3] = slot;
                        addr_smp[bank*9 +: 9] = word[8:0];
                    end
                    if (slot < ROWS && desc_row + {2'd0, slot} < 5'd16) begin
                        word = ({5'd0, desc_row} + {7'd0, slot}) * 10'd31 + {5'd0, desc_tap};
                        rd_rsp[bank] = 1'b1;
                        rd_rsp_slot[bank*3 +: 3] = slot;
                        addr_rsp[bank*9 +: 9] = word[8:0];
                    end
                end
            end
        end
    end

    // a refused read restarts the tile; the refused request is held until granted
    wire refused = |((smp_req & ~smp_gnt) | (rsp_req & ~rsp_gnt));
    reg  holding;
    reg  [3:0]  hold_smp, hold_rsp;
    reg  [35:0] hold_smp_addr, hold_rsp_addr;

    always @(*) begin
        if (holding) begin
            smp_req  = hold_smp;
            rsp_req  = hold_rsp;
            smp_addr = hold_smp_addr;
            rsp_addr = hold_rsp_addr;
        end else begin
            smp_req  = rd_smp;
            rsp_req  = rd_rsp;
            smp_addr = addr_smp;
            rsp_addr = addr_rsp;
        end
    end

    // arrivals two cycles after a granted read
    reg [3:0]  smp_arrive [0:1];
    reg [3:0]  rsp_arrive [0:1];
    reg [11:0] smp_arrive_slot [0:1];
    reg [11:0] rsp_arrive_slot [0:1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_arrive[0] <= 4'd0;
            smp_arrive[1] <= 4'd0;
            rsp_arrive[0] <= 4'd0;
            rsp_arrive[1] <= 4'd0;
        end else begin
            smp_arrive[0] <= holding ? 4'd0 : (rd_smp & smp_gnt);
            rsp_arrive[0] <= holding ? 4'd0 : (rd_rsp & rsp_gnt);
            smp_arrive[1] <= smp_arrive[0];
            rsp_arrive[1] <= rsp_arrive[0];
        end
    end

    always @(posedge clk) begin
        smp_arrive_slot[0] <= rd_smp_slot;
        rsp_arrive_slot[0] <= rd_rsp_slot;
        smp_arrive_slot[1] <= smp_arrive_slot[0];
        rsp_arrive_slot[1] <= rsp_arrive_slot[0];
    end

    // staging: row words (codes) and column words (symbols, or codes of the Gram)
    reg [63:0] row_stage    [0:ROWS*4-1];
    reg [63:0] column_stage [0:15];
    integer    b;
    reg [2:0]  arrive_slot;

    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1) begin
            if (smp_arrive[1][b])
                column_stage[smp_arrive_slot[1][b*3 +: 2] * 4 + b] <= smp_rdata[b*64 +: 64];
            if (rsp_arrive[1][b]) begin
                arrive_slot = rsp_arrive_slot[1][b*3 +: 3];
                if (arrive_slot < row_step[2:0])
                    row_stage[arrive_slot * 4 + b] <= rsp_rdata[b*64 +: 64];
                else
                    column_stage[(arrive_slot - row_step[2:0]) * 4 + b] <= rsp_rdata[b*64 +: 64];
            end
        end
    end

    // lane operands: antenna count of the current period
    wire [1:0] antenna_bank = count[2:1];
    genvar g;
    generate
        for (g = 0; g < ROWS; g = g + 1) begin : g_row_operand
            wire [63:0] pair = row_stage[g*4 + antenna_bank];
            assign lane_row[g*32 +: 32] = count[0] ? pair[63:32] : pair[31:0];
        end
        // the Gram's last column word of a bank arrives in the cycle of its first use
        for (g = 0; g < 4; g = g + 1) begin : g_column_operand
            wire        forward = gram && rsp_arrive[1][antenna_bank] &&
                                  (rsp_arrive_slot[1][antenna_bank*3 +: 3] == GRAM_ROWS + g);
            wire [63:0] pair    = forward ? rsp_rdata[antenna_bank*64 +: 64]
                                          : column_stage[g*4 + antenna_bank];
            assign lane_column[g*32 +: 32] = count[0] ? pair[63:32] : pair[31:0];
        end
    endgenerate

    assign lane_valid = started && cur_valid && !holding;
    assign lane_first = (cur_tap == 5'd0) && (count == 3'd0);
    assign lane_last  = (cur_tap == last_tap_c) && (count == 3'd7);

    // sequencing
    wire period_end = (count == 3'd7);
    reg  [4:0] sub_first;
    reg  [3:0] sub_symbols;

    always @(*) begin
        case (sub)
            2'd0:    begin sub_first = 5'd0;  sub_symbols = 4'd8; end
            2'd1:    begin sub_first = 5'd8;  sub_symbols = 4'd7; end
            default: begin sub_first = 5'd15; sub_symbols = 4'd7; end
        endcase
    end

    // tile to restart after a refusal: the current one unless its last term goes out now
    wire restart_current = cur_valid && !(lane_last && lane_valid);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gram          <= 1'b0;
            half_r        <= 1'b0;
            sub_r         <= 2'd0;
            first_symbol  <= 5'd0;
            symbols       <= 4'd8;
            started       <= 1'b0;
            cur_valid     <= 1'b0;
            next_valid    <= 1'b0;
            cur_row       <= 5'd0;
            cur_column    <= 4'd0;
            cur_late      <= 1'b0;
            cur_tap       <= 5'd0;
            next_row      <= 5'd0;
            next_column   <= 4'd0;
            next_late     <= 1'b0;
            next_tap      <= 5'd0;
            count         <= 3'd0;
            holding       <= 1'b0;
            hold_smp      <= 4'd0;
            hold_rsp      <= 4'd0;
            hold_smp_addr <= 36'd0;
            hold_rsp_addr <= 36'd0;
            reads_done    <= 1'b0;
        end else begin
            reads_done <= 1'b0;
            if (start_filter || start_gram) begin
                gram         <= start_gram;
                half_r       <= half;
                sub_r        <= sub;
                first_symbol <= start_gram ? 5'd0 : sub_first;
                symbols      <= start_gram ? 4'd8 : sub_symbols;
                started      <= 1'b1;
                cur_valid    <= 1'b0;
                next_valid   <= 1'b1;
                next_row     <= 5'd0;
                next_column  <= 4'd0;
                next_late    <= 1'b0;
                next_tap     <= 5'd0;
                count        <= 3'd0;
            end else if (holding) begin
                hold_smp <= hold_smp & ~smp_gnt;
                hold_rsp <= hold_rsp & ~rsp_gnt;
                if (((hold_smp & ~smp_gnt) == 4'd0) && ((hold_rsp & ~rsp_gnt) == 4'd0))
                    holding <= 1'b0;
            end else if (started) begin
                if (refused) begin
                    holding       <= 1'b1;
                    hold_smp      <= smp_req & ~smp_gnt;
                    hold_rsp      <= rsp_req & ~rsp_gnt;
                    hold_smp_addr <= smp_addr;
                    hold_rsp_addr <= rsp_addr;
                    count         <= 3'd0;
                    cur_valid     <= 1'b0;
                    if (restart_current) begin
                        next_valid  <= 1'b1;
                        next_row    <= cur_row;
                        next_column <= cur_column;
                        next_late   <= cur_late;
                    end
                    next_tap <= 5'd0;
                end else begin
                    count <= count + 3'd1;
                    if (period_end) begin
                        cur_valid   <= next_valid;
                        cur_row     <= next_row;
                        cur_column  <= next_column;
                        cur_late    <= next_late;
                        cur_tap     <= next_tap;
                        next_valid  <= succ_valid;
                        next_row    <= succ_row;
                        next_column <= succ_column;
                        next_late   <= succ_late;
                        next_tap    <= succ_tap;
                        if (!next_valid)
                            started <= 1'b0;
                    end
                    // bank 3 makes the last reads of a job in the first two cycles of its last period
                    if (!gram && cur_valid && !next_valid && count == 3'd2)
                        reads_done <= 1'b1;
                end
            end
        end
    end

    // last terms in the lanes whose drain has not come yet
    reg [1:0] drains_owed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drains_owed <= 2'd0;
        else
            drains_owed <= drains_owed + {1'b0, lane_valid && lane_last} - {1'b0, drain_valid};
    end

    // a job is open from its start to its done
    reg job_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            job_open <= 1'b0;
        else if (start_filter || start_gram)
            job_open <= 1'b1;
        else if (done)
            job_open <= 1'b0;
    end

    // results: one lane at a time, rounded and saturated, rotated for the matched filter
    localparam ENTRIES = ROWS * 4;

    reg        post_busy;
    reg [4:0]  post_index;
    reg [4:0]  post_row;
    reg [3:0]  post_column;
    reg        post_late;
    reg        post_gram;
    reg        post_slot;
    reg [4:0]  post_shift;

    // tile of the drain: the lanes report five cycles after the last term
    reg [4:0]  drain_row_d [0:5];
    reg [3:0]  drain_column_d [0:5];
    reg        drain_late_d [0:5];
    integer    d;

    always @(posedge clk) begin
        drain_row_d[0]    <= cur_row;
        drain_column_d[0] <= cur_column;
        drain_late_d[0]   <= cur_late;
        for (d = 1; d < 6; d = d + 1) begin
            drain_row_d[d]    <= drain_row_d[d-1];
            drain_column_d[d] <= drain_column_d[d-1];
            drain_late_d[d]   <= drain_late_d[d-1];
        end
    end

    wire [2:0]  entry_row    = post_index / 5'd4;
    wire [1:0]  entry_column = post_index[1:0];
    wire [4:0]  entry_code   = post_row + {2'd0, entry_row};
    wire [4:0]  entry_second = {1'b0, post_column} + {3'd0, entry_column};
    wire        entry_used   = (entry_code < 5'd16) && (entry_row < row_step[2:0]) &&
                               (post_gram ? (post_late || entry_code <= entry_second)
                                          : (entry_second < {1'b0, symbols}));

    wire [39:0] entry_re = drain_re[(entry_row*4 + entry_column)*40 +: 40];
    wire [39:0] entry_im = drain_im[(entry_row*4 + entry_column)*40 +: 40];

    function [15:0] round_saturate;
        input [39:0] value;
        input [4:0]  shift;
        reg   [40:0] biased;
        reg   [40:0] shifted;
        begin
            biased = {value[39], value};
            if (shift != 5'd0)
                biased = biased + (41'd1 << (shift - 5'd1));
            shifted = $signed(biased) >>> shift;
            if ($signed(shifted) > 41'sd32767)
                round_saturate = 16'h7FFF;
            else if ($signed(shifted) < -41'sd32768)
                round_saturate = 16'h8000;
            else
                round_saturate = shifted[15:0];
        end
    endfunction

    // post stages: round, rotate, write
    reg        r_valid;
    reg [31:0] r_value;
    reg [7:0]  r_vec_addr;
    reg [1:0]  r_bank;
    reg [8:0]  r_fac_addr;
    reg        r_high;
    reg [21:0] r_phase;
    reg        write_pending;

    wire [3:0]  code_window = cfg_code_window[entry_code[3:0]*4 +: 4];
    wire [15:0] code_omega  = omega[code_window*16 +: 16];
    wire [25:0] omega_step  = $signed(code_omega) * $signed({1'b0, entry_second[2:0], 4'd0});

    // factor layout of the reference Gram: T0[k][l] (k <= l) in column l, pair k / 2; T1 likewise
    wire [3:0] t_column = entry_second[3:0];
    wire [2:0] t_pair   = entry_code[3:1];
    wire [1:0] t_bank   = t_column[1:0] + t_pair[1:0];
    wire [8:0] t0_addr  = t_pair[2] ? (9'd16 + {5'd0, t_column} - 9'd8) : {5'd0, t_column};
    wire [8:0] t1_addr  = 9'd24 + {4'd0, t_column, 1'b0} + {8'd0, t_pair[2]};

    wire        rotate_out_valid;
    wire [15:0] rotate_i, rotate_q;
    wire [31:0] rotate_out = {rotate_q, rotate_i};

    jd_rotator #(.COUNT(1)) u_rotate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (1'b1),
        .valid     (r_valid && !post_gram),
        .z_i       (r_value[15:0]),
        .z_q       (r_value[31:16]),
        .phi       (r_phase),
        .out_valid (rotate_out_valid),
        .out_i     (rotate_i),
        .out_q     (rotate_q)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_busy     <= 1'b0;
            post_index    <= 5'd0;
            post_row      <= 5'd0;
            post_column   <= 4'd0;
            post_late     <= 1'b0;
            post_gram     <= 1'b0;
            post_slot     <= 1'b0;
            post_shift    <= 5'd0;
            r_valid       <= 1'b0;
            write_pending <= 1'b0;
            vec_req       <= 1'b0;
            fac_req       <= 1'b0;
            done          <= 1'b0;
        end else begin
            done    <= 1'b0;
            r_valid <= 1'b0;
            if (vec_req && vec_gnt)
                vec_req <= 1'b0;
            if (fac_req && fac_gnt)
                fac_req <= 1'b0;
            if (drain_valid) begin
                post_busy   <= 1'b1;
                post_index  <= 5'd0;
                post_row    <= drain_row_d[4];
                post_column <= drain_column_d[4];
                post_late   <= drain_late_d[4];
                post_gram   <= gram;
                post_slot   <= sub_r[0];
                post_shift  <= gram ? cfg_gram_shift : cfg_mf_shift;
            end else if (post_busy && !write_pending) begin
                if (entry_used) begin
                    r_valid    <= 1'b1;
                    r_value    <= {round_saturate(entry_im, post_shift), round_saturate(entry_re, post_shift)};
                    r_vec_addr <= {post_slot, entry_second[2:0], entry_code[3:0]};
                    r_phase    <= 22'd0 - omega_step[21:0];
                    r_bank     <= t_bank;
                    r_fac_addr <= post_late ? t1_addr : t0_addr;
                    r_high     <= entry_code[0];
                    write_pending <= 1'b1;
                end
                if (post_index == ENTRIES - 1)
                    post_busy <= 1'b0;
                post_index <= post_index + 5'd1;
            end
            if (r_valid && post_gram) begin
                fac_req   <= 1'b1;
                fac_bank  <= r_bank;
                fac_addr  <= r_fac_addr;
                fac_wdata <= {r_value, r_value};
                fac_wmask <= r_high ? {32'hFFFFFFFF, 32'd0} : {32'd0, 32'hFFFFFFFF};
            end
            if (rotate_out_valid) begin
                vec_req   <= 1'b1;
                vec_addr  <= r_vec_addr;
                vec_wdata <= rotate_out;
            end
            if (write_pending && ((vec_req && vec_gnt) || (fac_req && fac_gnt)))
                write_pending <= 1'b0;
            if (job_open && !done && !started && drains_owed == 2'd0 && !drain_valid && !post_busy &&
                !write_pending) begin
                done <= 1'b1;
            end
        end
    end

endmodule
