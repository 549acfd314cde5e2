module jd_solver_stream #(
    parameter ROWS = 3
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_mode,
    input  wire                   scan_en,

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

    // a bank reads rows in slots 0 to 2 and columns in slots 3 to 6 of a period, since a word of
    // slot 7 would reach the lanes a cycle late, so both jobs use three lane rows at most and the
    // fourth row of a 16-lane array idles here
    localparam STREAM_ROWS = (ROWS > 3) ? 3 : ROWS;

    // rows take the last of slots 0 to 2, so that their words wait the fewest cycles
    localparam ROW_FIRST = (ROWS < 3) ? 3 - ROWS : 0;

    wire unused_half = half;

    // job
    reg        gram;
    reg        slot_r;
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

    wire [4:0] row_step   = STREAM_ROWS[4:0];
    wire [4:0] last_tap_n = next_late ? 5'd14 : 5'd30;
    wire [4:0] last_tap_c = cur_late ? 5'd14 : 5'd30;

    // successor of the next descriptor
    reg        succ_valid;
    reg [4:0]  succ_row;
    reg [3:0]  succ_column;
    reg        succ_late;
    reg [4:0]  succ_tap;

    // T0 tiles touch k <= l
    function automatic tile_needed;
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

    // reads: bank b reads slot x = count - 2b of the period it fills, rows in slots ROW_FIRST to 2
    // and columns in slots 3 to 6, so that each word reaches its register in a cycle of its own
    reg  [3:0]  rd_smp, rd_rsp;
    reg  [35:0] addr_smp, addr_rsp;
    integer     bank;
    reg  [2:0]  slot;
    reg  [1:0]  column_slot;
    reg         for_next;
    reg         desc_valid;
    reg  [4:0]  desc_row, desc_tap;
    reg  [3:0]  desc_column;
    reg         desc_late;
    reg  [9:0]  word;
    reg  [2:0]  row_slot;

    always @(*) begin
        rd_smp   = 4'd0;
        rd_rsp   = 4'd0;
        addr_smp = 36'd0;
        addr_rsp = 36'd0;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            slot        = count - bank[2:0] * 3'd2;
            column_slot = slot[1:0] - 2'd3;
            for_next    = (count >= bank[2:0] * 3'd2);
            desc_valid  = for_next ? next_valid : cur_valid;
            desc_row    = for_next ? next_row : cur_row;
            desc_column = for_next ? next_column : cur_column;
            desc_late   = for_next ? next_late : cur_late;
            desc_tap    = for_next ? next_tap : cur_tap;
            row_slot    = slot - ROW_FIRST[2:0];
            word        = 10'd0;
            if (desc_valid && started) begin
                if (slot >= ROW_FIRST[2:0] && row_slot < row_step[2:0] && desc_row + {2'd0, row_slot} < 5'd16) begin
                    word = ({5'd0, desc_row} + {7'd0, row_slot}) * 10'd31 + {5'd0, desc_tap}
                           + ((gram && desc_late) ? 10'd16 : 10'd0);
                    rd_rsp[bank] = 1'b1;
                    addr_rsp[bank*9 +: 9] = word[8:0];
                end else if (slot >= 3'd3 && slot < 3'd7) begin
                    if (gram) begin
                        word = ({6'd0, desc_column} + {8'd0, column_slot}) * 10'd31 + {5'd0, desc_tap};
                        rd_rsp[bank] = 1'b1;
                        addr_rsp[bank*9 +: 9] = word[8:0];
                    end else begin
                        word = 10'd128 + {1'b0, first_symbol + {1'b0, desc_column} + {3'd0, column_slot}, 4'd0}
                               + {5'd0, desc_tap};
                        rd_smp[bank] = 1'b1;
                        addr_smp[bank*9 +: 9] = word[8:0];
                    end
                end
            end
        end
    end

    // a refused read restarts the tile; the refused request is held until granted. A bank reads a
    // sample or a response word in a cycle, not both, so one held address a bank serves either
    wire refused = |((smp_req & ~smp_gnt) | (rsp_req & ~rsp_gnt));
    reg  holding;
    reg  [3:0]  hold_smp, hold_rsp;
    reg  [35:0] hold_addr;
    reg  [35:0] read_addr;
    integer     port;

    always @(*) begin
        for (port = 0; port < 4; port = port + 1)
            read_addr[port*9 +: 9] = rd_smp[port] ? addr_smp[port*9 +: 9] : addr_rsp[port*9 +: 9];
    end

    always @(*) begin
        if (holding) begin
            smp_req  = hold_smp;
            rsp_req  = hold_rsp;
            smp_addr = hold_addr;
            rsp_addr = hold_addr;
        end else begin
            smp_req  = rd_smp;
            rsp_req  = rd_rsp;
            smp_addr = addr_smp;
            rsp_addr = addr_rsp;
        end
    end

    // a sample word arrives two cycles after its read
    reg [3:0] smp_arrive [0:1];

    always @(posedge clk) begin
        smp_arrive[0] <= rd_smp;
        smp_arrive[1] <= smp_arrive[0];
    end

    // a word waits in a register of its slot x from its arrival to the two cycles in which its bank
    // b feeds the lanes (count 2b + 8 for the low antenna, 2b + 9 for the high one). A slot read
    // early keeps a register a bank, and a slot read late shares one between banks whose stays do
    // not overlap. The low antenna of slot 6 goes to the lanes as it arrives. A word that was not
    // read in its slot leaves the lanes running on a tile that is restarted, or on an entry left
    // unused
    reg  [63:0] line_in [0:3];
    reg  [2:0]  arrive_count [0:1];
    integer     b;

    always @(*) begin
        for (b = 0; b < 4; b = b + 1)
            line_in[b] = smp_arrive[1][b] ? smp_rdata[b*64 +: 64] : rsp_rdata[b*64 +: 64];
    end

    always @(posedge clk) begin
        arrive_count[0] <= count;
        arrive_count[1] <= arrive_count[0];
    end

    // registers of slot x and half h at word 4 (2x + h) + j
    wire [31:0] kept [0:55];

    function automatic integer sharing;
        input integer x;
        input integer h;
        integer banks_apart;
        begin
            banks_apart = (7 + h - x) / 2;
            sharing = (banks_apart > 2) ? 4 : banks_apart;
        end
    endfunction

    genvar x, h, j;
    generate
        for (x = 0; x < 7; x = x + 1) begin : g_slot
            for (h = 0; h < 2; h = h + 1) begin : g_half
                localparam SHARE = sharing(x, h);
                wire [2:0] arrival = arrive_count[1] - x;
                for (j = 0; j < 4; j = j + 1) begin : g_word
                    if (j < SHARE && ((x >= ROW_FIRST && x < ROW_FIRST + STREAM_ROWS) || x >= 3)) begin : g_kept
                        wire [1:0] source = (SHARE == 4) ? j : arrival[2:1];
                        wire       word_clk;
                        reg [31:0] value;

                        jd_clock_gate u_gate (
                            .clk       (clk),
                            .enable    (!arrival[0] && ((arrival[2:1] % SHARE) == j)),
                            .scan_en   (scan_en),
                            .gated_clk (word_clk)
                        );

                        always @(posedge word_clk)
                            value <= line_in[source][h*32 +: 32];

                        assign kept[(2*x + h)*4 + j] = value;
                    end else begin : g_none
                        assign kept[(2*x + h)*4 + j] = 32'd0;
                    end
                end
            end
        end
    endgenerate

    // lane operands: bank and antenna of the current cycle
    wire [1:0]  antenna_bank = count[2:1];
    wire        antenna      = count[0];
    wire [31:0] slot_word [0:6];

    generate
        for (x = 0; x < 7; x = x + 1) begin : g_operand
            localparam LOW_MASK  = sharing(x, 0) - 1;
            localparam HIGH_MASK = sharing(x, 1) - 1;
            wire [31:0] high = kept[(2*x + 1)*4 + (antenna_bank & HIGH_MASK)];
            if (x == 6) begin : g_forward
                assign slot_word[x] = antenna ? high : line_in[antenna_bank][31:0];
            end else begin : g_stored
                assign slot_word[x] = antenna ? high : kept[2*x*4 + (antenna_bank & LOW_MASK)];
            end
        end
    endgenerate

    genvar g;
    generate
        for (g = 0; g < ROWS; g = g + 1) begin : g_row_operand
            if (g < STREAM_ROWS) begin : g_used
                assign lane_row[g*32 +: 32] = slot_word[ROW_FIRST + g];
            end else begin : g_idle
                assign lane_row[g*32 +: 32] = 32'd0;
            end
        end
        for (g = 0; g < 4; g = g + 1) begin : g_column_operand
            assign lane_column[g*32 +: 32] = slot_word[3 + g];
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
            2'd0: begin
                sub_first = 5'd0;
                sub_symbols = 4'd8;
            end
            2'd1: begin
                sub_first = 5'd8;
                sub_symbols = 4'd7;
            end
            default: begin
                sub_first = 5'd15;
                sub_symbols = 4'd7;
            end
        endcase
    end

    // tile to restart after a refusal: the current one unless its last term goes out now
    wire restart_current = cur_valid && !(lane_last && lane_valid);

    // job, current tile and held address on gated clocks
    wire job_start = start_filter || start_gram;
    wire stepping  = !job_start && !holding && started;
    wire job_clk, current_clk, hold_clk;

    jd_clock_gate u_job_gate (
        .clk (clk), .enable (job_start), .scan_en (scan_en), .gated_clk (job_clk));
    jd_clock_gate u_current_gate (
        .clk (clk), .enable (stepping && !refused && period_end), .scan_en (scan_en),
        .gated_clk (current_clk));
    jd_clock_gate u_hold_gate (
        .clk (clk), .enable (stepping && refused), .scan_en (scan_en), .gated_clk (hold_clk));

    always @(posedge job_clk or negedge rst_n) begin
        if (!rst_n) begin
            gram         <= 1'b0;
            slot_r       <= 1'b0;
            first_symbol <= 5'd0;
            symbols      <= 4'd8;
        end else begin
            gram         <= start_gram;
            slot_r       <= sub[0];
            first_symbol <= start_gram ? 5'd0 : sub_first;
            symbols      <= start_gram ? 4'd8 : sub_symbols;
        end
    end

    always @(posedge current_clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_row    <= 5'd0;
            cur_column <= 4'd0;
            cur_late   <= 1'b0;
            cur_tap    <= 5'd0;
        end else begin
            cur_row    <= next_row;
            cur_column <= next_column;
            cur_late   <= next_late;
            cur_tap    <= next_tap;
        end
    end

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n)
            hold_addr <= 36'd0;
        else
            hold_addr <= read_addr;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started       <= 1'b0;
            cur_valid     <= 1'b0;
            next_valid    <= 1'b0;
            next_row      <= 5'd0;
            next_column   <= 4'd0;
            next_late     <= 1'b0;
            next_tap      <= 5'd0;
            count         <= 3'd0;
            holding       <= 1'b0;
            hold_smp      <= 4'd0;
            hold_rsp      <= 4'd0;
            reads_done    <= 1'b0;
        end else begin
            reads_done <= 1'b0;
            if (job_start) begin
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
                        next_valid  <= succ_valid;
                        next_row    <= succ_row;
                        next_column <= succ_column;
                        next_late   <= succ_late;
                        next_tap    <= succ_tap;
                        if (!next_valid)
                            started <= 1'b0;
                    end
                    // bank 3 makes the last reads of a job in the first five cycles of its last period
                    if (!gram && cur_valid && !next_valid && count == 3'd5)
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

    // tile of the drain, taken with its last term
    reg [4:0]  drain_row;
    reg [3:0]  drain_column;
    reg        drain_late;

    wire drain_tile_clk;

    jd_clock_gate u_drain_tile_gate (
        .clk (clk), .enable (lane_valid && lane_last), .scan_en (scan_en), .gated_clk (drain_tile_clk));

    always @(posedge drain_tile_clk) begin
        drain_row    <= cur_row;
        drain_column <= cur_column;
        drain_late   <= cur_late;
    end

    // the entry's code and second index step with post_index, so that the phase look-up starts
    // from registers
    reg  [4:0]  entry_code, entry_second;
    wire [2:0]  entry_row    = post_index / 5'd4;
    wire [1:0]  entry_column = post_index[1:0];
    wire        entry_used   = (entry_code < 5'd16) && (entry_row < row_step[2:0]) &&
                               (post_gram ? (post_late || entry_code <= entry_second)
                                          : (entry_second < {1'b0, symbols}));

    reg  [31:0] write_data;
    reg         fac_high;

    // one rounding unit takes the real part, then the imaginary part
    reg         take_im;
    wire [39:0] entry_value = take_im ? drain_im[(entry_row*4 + entry_column)*40 +: 40]
                                      : drain_re[(entry_row*4 + entry_column)*40 +: 40];

    function automatic [15:0] round_saturate;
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

    wire [15:0] rounded = round_saturate(entry_value, post_shift);

    // factor layout of the reference Gram: T0[k][l] (k <= l) in column l, pair k / 2; T1 likewise
    wire [3:0] t_column = entry_second[3:0];
    wire [2:0] t_pair   = entry_code[3:1];
    wire [1:0] t_bank   = t_column[1:0] + t_pair[1:0];
    wire [8:0] t0_addr  = t_pair[2] ? (9'd16 + {5'd0, t_column} - 9'd8) : {5'd0, t_column};
    wire [8:0] t1_addr  = 9'd24 + {4'd0, t_column, 1'b0} + {8'd0, t_pair[2]};

    // phase of the matched filter: -16 omega i, as an 11-bit angle
    wire [3:0]  code_window = cfg_code_window[entry_code[3:0]*4 +: 4];
    wire [15:0] code_omega  = omega[code_window*16 +: 16];
    wire [25:0] omega_step  = $signed(code_omega) * $signed({1'b0, entry_second[2:0], 4'd0});
    wire [21:0] entry_phase = 22'd0 - omega_step[21:0] + 22'd1024;

    // rotation of a value on one table and one multiplier, a new value every four cycles: the
    // start takes the angle, steps 0 and 1 round the two parts, steps 0 and 2 read the cosine and
    // the sine, the products leave the multiplier in steps 3 to 6 and step 7 writes
    reg  [8:0]  step;
    wire        stall   = vec_req && !vec_gnt;
    wire        front   = step[0] || step[1];
    wire        mf_go   = post_busy && !post_gram && entry_used && !front && !step[2] &&
                          !drain_valid && !stall;

    reg  [10:0] angle;
    reg  [7:0]  entry_address, middle_address, product_address;
    reg  signed [15:0] part_i, part_q, factor_a, factor_b;

    // cosine from S[512 - r] in even quadrants, negative in quadrants 1 and 2; sine from S[r],
    // negative in quadrants 2 and 3
    wire        want_sine  = step[2];
    wire [1:0]  quadrant   = angle[10:9];
    wire [8:0]  angle_low  = angle[8:0];
    wire        from_high  = want_sine ? quadrant[0] : !quadrant[0];
    wire        negative   = want_sine ? quadrant[1] : (quadrant[0] ^ quadrant[1]);
    wire [15:0] table_value;

    jd_sine_table u_sine (
        .index (from_high ? (10'd512 - {1'b0, angle_low}) : {1'b0, angle_low}),
        .value (table_value)
    );

    // product pipeline, held with the rest while a write waits
    reg signed [24:0] product_low;
    reg signed [23:0] product_high;
    reg signed [31:0] product;
    reg signed [32:0] sum_i, sum_q;

    // one gated clock for each set of steps in which a register loads
    wire rotate_clk, sum_i_clk, sum_q_clk, part_i_clk, part_q_clk, factor_a_clk, factor_b_clk;
    wire entry_clk, product_address_clk;

    jd_clock_gate u_rotate_gate (
        .clk (clk), .enable (!stall), .scan_en (scan_en), .gated_clk (rotate_clk));
    jd_clock_gate u_sum_i_gate (
        .clk (clk), .enable (!stall && (step[3] || step[6])), .scan_en (scan_en), .gated_clk (sum_i_clk));
    jd_clock_gate u_sum_q_gate (
        .clk (clk), .enable (!stall && (step[4] || step[5])), .scan_en (scan_en), .gated_clk (sum_q_clk));
    jd_clock_gate u_part_i_gate (
        .clk (clk), .enable (!stall && (step[0] || (post_gram && !take_im))), .scan_en (scan_en),
        .gated_clk (part_i_clk));
    jd_clock_gate u_part_q_gate (
        .clk (clk), .enable (!stall && step[1]), .scan_en (scan_en), .gated_clk (part_q_clk));
    jd_clock_gate u_factor_a_gate (
        .clk (clk), .enable (!stall && (step[0] || step[1] || step[2] || step[3])), .scan_en (scan_en),
        .gated_clk (factor_a_clk));
    jd_clock_gate u_factor_b_gate (
        .clk (clk), .enable (!stall && (step[0] || step[2])), .scan_en (scan_en), .gated_clk (factor_b_clk));
    jd_clock_gate u_entry_gate (
        .clk (clk), .enable (mf_go), .scan_en (scan_en), .gated_clk (entry_clk));
    jd_clock_gate u_product_address_gate (
        .clk (clk), .enable (!stall && step[5]), .scan_en (scan_en), .gated_clk (product_address_clk));

    always @(posedge rotate_clk or negedge rst_n) begin
        if (!rst_n)
            step <= 9'd0;
        else
            step <= {step[7:0], mf_go};
    end

    always @(posedge rotate_clk) begin
        product_low  <= factor_a * $signed({1'b0, factor_b[7:0]});
        product_high <= factor_a * $signed(factor_b[15:8]);
        product      <= $signed({product_high, 8'd0}) + $signed({{7{product_low[24]}}, product_low});
    end

    function automatic [15:0] round_rotated;
        input signed [32:0] value;
        reg   signed [33:0] biased;
        reg   signed [18:0] shifted;
        begin
            biased  = {value[32], value} + 34'sd16384;
            shifted = biased[33:15];
            if (shifted > 19'sd32767)
                round_rotated = 16'h7FFF;
            else if (shifted < -19'sd32768)
                round_rotated = 16'h8000;
            else
                round_rotated = shifted[15:0];
        end
    endfunction

    always @(posedge entry_clk) begin
        angle         <= entry_phase[21:11];
        entry_address <= {post_slot, entry_second[2:0], entry_code[3:0]};
    end

    always @(posedge part_i_clk)
        part_i <= rounded;

    always @(posedge part_q_clk) begin
        part_q         <= rounded;
        middle_address <= entry_address;
    end

    always @(posedge factor_a_clk) begin
        if (step[0] || step[1])
            factor_a <= rounded;
        else if (step[2])
            factor_a <= part_i;
        else
            factor_a <= part_q;
    end

    always @(posedge factor_b_clk)
        factor_b <= negative ? 16'd0 - table_value : table_value;

    always @(posedge product_address_clk)
        product_address <= middle_address;

    // I c - Q s and I s + Q c. Each sum's clock runs in its two steps only, so the later step alone
    // picks the running sum over the first product
    always @(posedge sum_i_clk)
        sum_i <= step[6] ? sum_i - {product[31], product} : {product[31], product};

    always @(posedge sum_q_clk)
        sum_q <= step[5] ? sum_q + {product[31], product} : {product[31], product};

    // writes: a Gram pair once its imaginary part is rounded, a rotated value in step 7
    wire gram_write = !drain_valid && post_busy && !stall && post_gram && entry_used && take_im &&
                      (!fac_req || fac_gnt);
    wire vec_write  = step[7] && !stall;
    wire post_tile_clk, write_clk, fac_write_clk, vec_write_clk;

    jd_clock_gate u_post_tile_gate (
        .clk (clk), .enable (drain_valid), .scan_en (scan_en), .gated_clk (post_tile_clk));
    jd_clock_gate u_write_gate (
        .clk (clk), .enable (gram_write || vec_write), .scan_en (scan_en), .gated_clk (write_clk));
    jd_clock_gate u_fac_write_gate (
        .clk (clk), .enable (gram_write), .scan_en (scan_en), .gated_clk (fac_write_clk));
    jd_clock_gate u_vec_write_gate (
        .clk (clk), .enable (vec_write), .scan_en (scan_en), .gated_clk (vec_write_clk));

    always @(posedge post_tile_clk or negedge rst_n) begin
        if (!rst_n) begin
            post_row    <= 5'd0;
            post_column <= 4'd0;
            post_late   <= 1'b0;
            post_gram   <= 1'b0;
            post_slot   <= 1'b0;
            post_shift  <= 5'd0;
        end else begin
            post_row    <= drain_row;
            post_column <= drain_column;
            post_late   <= drain_late;
            post_gram   <= gram;
            post_slot   <= slot_r;
            post_shift  <= gram ? cfg_gram_shift : cfg_mf_shift;
        end
    end

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n)
            write_data <= 32'd0;
        else
            write_data <= vec_write ? {round_rotated(sum_q), round_rotated(sum_i)} : {rounded, part_i};
    end

    always @(posedge fac_write_clk or negedge rst_n) begin
        if (!rst_n) begin
            fac_bank <= 2'd0;
            fac_addr <= 9'd0;
            fac_high <= 1'b0;
        end else begin
            fac_bank <= t_bank;
            fac_addr <= post_late ? t1_addr : t0_addr;
            fac_high <= entry_code[0];
        end
    end

    always @(posedge vec_write_clk or negedge rst_n) begin
        if (!rst_n)
            vec_addr <= 8'd0;
        else
            vec_addr <= product_address;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_busy    <= 1'b0;
            post_index   <= 5'd0;
            entry_code   <= 5'd0;
            entry_second <= 5'd0;
            take_im      <= 1'b0;
            vec_req      <= 1'b0;
            fac_req      <= 1'b0;
            done         <= 1'b0;
        end else begin
            done <= 1'b0;
            if (vec_req && vec_gnt)
                vec_req <= 1'b0;
            if (fac_req && fac_gnt)
                fac_req <= 1'b0;

            if (drain_valid) begin
                post_busy   <= 1'b1;
                post_index   <= 5'd0;
                entry_code   <= drain_row;
                entry_second <= {1'b0, drain_column};
                take_im      <= 1'b0;
            end else if (post_busy && !stall) begin
                // the matched filter keeps an entry for its first two steps, the Gram takes a
                // cycle a part and waits for its write
                if (post_gram) begin
                    if (!entry_used || (take_im && (!fac_req || fac_gnt))) begin
                        if (post_index == ENTRIES - 1)
                            post_busy <= 1'b0;
                        post_index <= post_index + 5'd1;
                        if (post_index[1:0] == 2'd3) begin
                            entry_code   <= entry_code + 5'd1;
                            entry_second <= {1'b0, post_column};
                        end else begin
                            entry_second <= entry_second + 5'd1;
                        end
                        take_im    <= 1'b0;
                    end else begin
                        take_im <= 1'b1;
                    end
                    if (entry_used && take_im && (!fac_req || fac_gnt))
                        fac_req <= 1'b1;
                end else begin
                    take_im <= step[0];
                    if (step[1] || (!entry_used && !front)) begin
                        if (post_index == ENTRIES - 1)
                            post_busy <= 1'b0;
                        post_index <= post_index + 5'd1;
                        if (post_index[1:0] == 2'd3) begin
                            entry_code   <= entry_code + 5'd1;
                            entry_second <= {1'b0, post_column};
                        end else begin
                            entry_second <= entry_second + 5'd1;
                        end
                    end
                end
            end
            if (vec_write)
                vec_req <= 1'b1;
            if (job_open && !done && !started && drains_owed == 2'd0 && !drain_valid && !post_busy &&
                step == 9'd0 && !vec_req && !fac_req) begin
                done <= 1'b1;
            end
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                     entry_code == post_row + {2'd0, entry_row} &&
                     entry_second == {1'b0, post_column} + {3'd0, entry_column});

    // the Gram and the matched filter never write at once: one data register serves both
    always @(*) begin
        vec_wdata = write_data;
        fac_wdata = {write_data, write_data};
        fac_wmask = fac_high ? {32'hFFFFFFFF, 32'd0} : {32'd0, 32'hFFFFFFFF};
    end

endmodule
