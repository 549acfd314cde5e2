module jd_solver_back #(
    parameter TERMS = 3
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire                start,
    input  wire [3:0]          blocks,
    input  wire                slot,
    input  wire                solution_free,
    output reg                 done,

    // factor banks: L and pivots, reads only
    output reg  [3:0]          fac_req,
    output reg  [35:0]         fac_addr,
    input  wire [3:0]          fac_gnt,
    input  wire [255:0]        fac_rdata,

    // vector bank 0 (z, and d in place of z with one term a cycle) and 1 (d)
    output wire                z_req,
    output wire                z_write,
    output wire [7:0]          z_addr,
    output wire [31:0]         z_wdata,
    input  wire                z_gnt,
    input  wire [31:0]         z_rdata,
    output wire                d_req,
    output wire [7:0]          d_addr,
    output wire [31:0]         d_wdata,
    input  wire                d_gnt,

    // diagonal lanes (t, t): conj(L[m][r]) d[m] for TERMS terms m a cycle
    output reg                 lane_valid,
    output reg                 lane_first,
    output reg                 lane_last,
    output reg  [95:0]         lane_row,
    output reg  [95:0]         lane_column,
    input  wire                drain_valid,
    input  wire [119:0]        drain_re,
    input  wire [119:0]        drain_im
);

    // Rows run from the last to the first. Row r takes the terms m > r of its band: the lanes sum
    // all but m = r + 1, the post path adds that one when d[r + 1] is known and scales. A fetch
    // ahead of the lanes reads each row's L[r + 1][r], pivot and z.
    reg        running;
    reg [7:0]  size;
    reg        slot_r;

    // d values: rows known_row and above are known
    reg  [7:0]  known_row;

    function automatic term_known;
        input [6:0] term;
        input [7:0] known;
        begin
            term_known = ({1'b0, term} >= known);
        end
    endfunction

    // lane terms
    reg        run_active;
    reg [6:0]  run_row;
    reg [6:0]  run_term;
    reg        run_first;
    reg [1:0]  partial_count;

    wire [7:0] band_top   = {1'b0, run_row[6:4], 4'd0} + 8'd31;
    wire [6:0] band_end   = (band_top < size) ? band_top[6:0] : size[6:0] - 7'd1;
    wire       has_terms  = ({1'b0, band_end} >= {1'b0, run_row} + 8'd2);
    wire       last_chunk = ({1'b0, run_term} < {1'b0, run_row} + 8'd2 + TERMS);
    wire [7:0] chunk_low  = {1'b0, run_term} - (TERMS - 1);
    wire [7:0] row_floor  = {1'b0, run_row} + 8'd2;
    wire [6:0] chunk_floor = (chunk_low[7] || chunk_low < row_floor) ? row_floor[6:0] : chunk_low[6:0];

    wire [1:0] chunk_bank [0:TERMS-1];
    wire [8:0] chunk_address [0:TERMS-1];
    genvar c;
    generate
        for (c = 0; c < TERMS; c = c + 1) begin : g_chunk
            jd_solver_address u_chunk (
                .row     (run_term - c),
                .pair    ({1'b0, run_row[6:1]}),
                .bank    (chunk_bank[c]),
                .address (chunk_address[c])
            );
        end
    endgenerate

    reg [TERMS-1:0] chunk_use;
    integer         i;
    always @(*) begin
        for (i = 0; i < TERMS; i = i + 1)
            chunk_use[i] = ({1'b0, run_term} >= row_floor + i[7:0]);
    end

    // a row starts only with room for its partial sum, which the post path frees
    wire row_room   = (partial_count != 2'd3);
    wire chunk_go   = run_active && has_terms && row_room && term_known(chunk_floor, known_row);
    wire empty_row  = run_active && !has_terms && row_room;

    reg [3:0] chunk_banks;
    always @(*) begin
        chunk_banks = 4'd0;
        for (i = 0; i < TERMS; i = i + 1)
            if (chunk_use[i])
                chunk_banks[chunk_bank[i]] = 1'b1;
    end

    // row extras, two rows ahead
    reg        extra_active;
    reg [6:0]  extra_row;
    reg [1:0]  extra_have;
    reg [1:0]  extra_count;
    reg        extra_fill;

    wire       extra_next_row = ({1'b0, extra_row} + 8'd1 < size);
    wire [1:0] next_bank;
    wire [8:0] next_address;

    jd_solver_address u_next (
        .row     (extra_row + 7'd1),
        .pair    ({1'b0, extra_row[6:1]}),
        .bank    (next_bank),
        .address (next_address)
    );

    wire [1:0] pivot_bank    = extra_row[2:1];
    wire [8:0] pivot_address = 9'd56 + {5'd0, extra_row[6:3]};
    wire       extra_room    = extra_active && (extra_count != 2'd2);
    wire       want_next     = extra_room && extra_next_row && !extra_have[0];
    wire       want_pivot    = extra_room && !extra_have[1];

    // with one term a cycle the lanes read d[m] from vector bank 0 beside L[m][r], since the post
    // path writes d[r] over z[r] once the row's extras have read it. That port takes the d write
    // first, then the z read, then the lanes, which still go ahead of the extras on the factor banks
    localparam D_IN_BANK = (TERMS == 1);

    reg  [6:0]  post_row;
    wire        post_end;
    wire [31:0] d_value;
    wire        d_store = D_IN_BANK && post_end;

    // the lanes' reads go first, then L[r + 1][r], then the pivot with z
    wire [3:0] lane_banks = chunk_go ? chunk_banks : 4'd0;
    wire       next_go    = want_next && !lane_banks[next_bank];
    wire       pivot_go   = want_pivot && !lane_banks[pivot_bank] && !(next_go && next_bank == pivot_bank) &&
                            !d_store;
    wire       chunk_read = chunk_go && !(D_IN_BANK && (d_store || pivot_go));

    // constant part-selects on the left, since Verilator reads the Yosys form of a variable one as zero
    integer target;
    always @(*) begin
        fac_req  = 4'd0;
        fac_addr = 36'd0;
        if (chunk_read)
            for (i = 0; i < TERMS; i = i + 1)
                if (chunk_use[i]) begin
                    fac_req[chunk_bank[i]] = 1'b1;
                    for (target = 0; target < 4; target = target + 1)
                        if (chunk_bank[i] == target)
                            fac_addr[target*9 +: 9] = chunk_address[i];
                end
        if (next_go) begin
            fac_req[next_bank] = 1'b1;
            for (target = 0; target < 4; target = target + 1)
                if (next_bank == target)
                    fac_addr[target*9 +: 9] = next_address;
        end
        if (pivot_go) begin
            fac_req[pivot_bank] = 1'b1;
            for (target = 0; target < 4; target = target + 1)
                if (pivot_bank == target)
                    fac_addr[target*9 +: 9] = pivot_address;
        end
    end

    wire d_read = D_IN_BANK && chunk_read;

    assign z_req   = pivot_go || d_store || d_read;
    assign z_write = d_store;
    assign z_addr  = {slot_r, d_store ? post_row : d_read ? run_term : extra_row};
    assign z_wdata = d_value;

    wire chunk_granted = chunk_read && ((chunk_banks & ~fac_gnt) == 4'd0) && (!D_IN_BANK || z_gnt);
    wire next_granted  = next_go && fac_gnt[next_bank];
    wire pivot_granted = pivot_go && fac_gnt[pivot_bank] && z_gnt;
    wire extra_done    = (extra_have[0] || next_granted || !extra_next_row) &&
                         (extra_have[1] || pivot_granted);

    // lane t takes the term in bank t (t mod TERMS below three terms), and at three terms the
    // lane whose bank the chunk leaves out takes the one in bank 3; the order of terms does not
    // change the lanes' sum
    wire [1:0]      spare_bank = chunk_bank[0] + 2'd1;
    reg [TERMS-1:0] lane_use;
    reg [1:0]       lane_bank [0:TERMS-1];
    reg [1:0]       lane_of;

    always @(*) begin
        for (i = 0; i < TERMS; i = i + 1) begin
            lane_use[i]  = 1'b0;
            lane_bank[i] = 2'd0;
        end
        for (i = 0; i < TERMS; i = i + 1) begin
            if (TERMS == 3)
                lane_of = (chunk_bank[i] == 2'd3) ? spare_bank : chunk_bank[i];
            else
                lane_of = chunk_bank[i] % TERMS;
            if (chunk_use[i]) begin
                lane_use[lane_of]  = 1'b1;
                lane_bank[lane_of] = chunk_bank[i];
            end
        end
    end

    // arrivals
    reg [1:0]       chunk_arrive, next_arrive, pivot_arrive;
    reg [TERMS-1:0] lane_use_d [0:1];
    // a vector a stage rather than a second unpacked dimension, whose bits some readers number in reverse
    reg [2*TERMS-1:0] lane_bank_d [0:1];
    reg [1:0]       pair_d [0:1];
    reg [4:0]       chunk_term_d [0:1];
    reg [1:0]       first_d, last_d;
    reg [1:0]       half_d, extra_half_d;
    reg [1:0]       next_bank_d [0:1];
    reg [1:0]       pivot_bank_d [0:1];
    reg [1:0]       extra_fill_d;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chunk_arrive <= 2'd0;
            next_arrive  <= 2'd0;
            pivot_arrive <= 2'd0;
        end else begin
            chunk_arrive <= {chunk_arrive[0], chunk_granted};
            next_arrive  <= {next_arrive[0], next_granted};
            pivot_arrive <= {pivot_arrive[0], pivot_granted};
        end
    end

    always @(posedge clk) begin
        lane_use_d[0]   <= lane_use;
        lane_use_d[1]   <= lane_use_d[0];
        pair_d[0]       <= run_row[2:1];
        pair_d[1]       <= pair_d[0];
        chunk_term_d[0] <= run_term[4:0];
        chunk_term_d[1] <= chunk_term_d[0];
        first_d         <= {first_d[0], run_first};
        last_d          <= {last_d[0], last_chunk};
        half_d          <= {half_d[0], run_row[0]};
        extra_half_d    <= {extra_half_d[0], extra_row[0]};
        next_bank_d[0]  <= next_bank;
        next_bank_d[1]  <= next_bank_d[0];
        pivot_bank_d[0] <= pivot_bank;
        pivot_bank_d[1] <= pivot_bank_d[0];
        extra_fill_d    <= {extra_fill_d[0], extra_fill};
        for (i = 0; i < TERMS; i = i + 1) begin
            lane_bank_d[0][2*i +: 2] <= lane_bank[i];
            lane_bank_d[1][2*i +: 2] <= lane_bank_d[0][2*i +: 2];
        end
    end

    // d window in four interleaved parts (row mod 4), one read each: the terms of a chunk are
    // consecutive rows, so no two of them fall into the same part
    wire [31:0] d_window [0:31];
    reg  [31:0] d_part [0:3];
    reg  [4:0]  part_row;
    integer     k;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            part_row  = chunk_term_d[1] - {3'd0, chunk_term_d[1][1:0] - k[1:0]};
            d_part[k] = d_window[{part_row[4:2], k[1:0]}];
        end
    end

    // lanes, in the cycle the words arrive
    reg [63:0] chunk_word;
    reg [1:0]  word_bank;

    always @(*) begin
        lane_valid  = chunk_arrive[1];
        lane_first  = chunk_arrive[1] && first_d[1];
        lane_last   = chunk_arrive[1] && last_d[1];
        lane_row    = 96'd0;
        lane_column = 96'd0;
        for (i = 0; i < TERMS; i = i + 1) begin
            if (TERMS == 3)
                word_bank = (lane_bank_d[1][2*i +: 2] == 2'd3) ? 2'd3 : i[1:0];
            else
                word_bank = lane_bank_d[1][2*i +: 2];
            chunk_word = fac_rdata[word_bank*64 +: 64];
            if (lane_use_d[1][i]) begin
                lane_row[i*32 +: 32]    = half_d[1] ? chunk_word[63:32] : chunk_word[31:0];
                lane_column[i*32 +: 32] = D_IN_BANK ? z_rdata : d_part[lane_bank_d[1][2*i +: 2] - pair_d[1]];
            end
        end
    end

    // extras of two rows in run order
    wire [31:0] row_next [0:1];
    wire [20:0] row_pivot [0:1];
    wire [31:0] row_z [0:1];
    reg  [1:0]  row_ready;

    wire [63:0] next_word  = fac_rdata[next_bank_d[1]*64 +: 64];
    wire [63:0] pivot_word = fac_rdata[pivot_bank_d[1]*64 +: 64];
    wire [31:0] pivot_half = extra_half_d[1] ? pivot_word[63:32] : pivot_word[31:0];
    wire [31:0] next_half  = extra_half_d[1] ? next_word[63:32] : next_word[31:0];

    // the last row has no L[r + 1][r]: its slot starts at zero
    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_extra
            wire        next_hit  = next_arrive[1] && (extra_fill_d[1] == e);
            wire        pivot_hit = pivot_arrive[1] && (extra_fill_d[1] == e);
            wire        next_clk, pivot_clk;
            reg  [31:0] next_value;
            reg  [20:0] pivot_value;
            reg  [31:0] z_value;

            jd_clock_gate u_next_gate (
                .clk       (clk),
                .enable    (next_hit || (e == 0 && start)),
                .scan_en   (scan_en),
                .gated_clk (next_clk)
            );

            jd_clock_gate u_pivot_gate (
                .clk       (clk),
                .enable    (pivot_hit),
                .scan_en   (scan_en),
                .gated_clk (pivot_clk)
            );

            always @(posedge next_clk)
                next_value <= next_hit ? next_half : 32'd0;

            always @(posedge pivot_clk) begin
                pivot_value <= {pivot_half[21:16], pivot_half[14:0]};
                z_value     <= z_rdata;
            end

            assign row_next[e]  = next_value;
            assign row_pivot[e] = pivot_value;
            assign row_z[e]     = z_value;
        end
    endgenerate

    // partial sums of three rows in run order, zero for rows without lane terms
    wire signed [39:0] partial_re [0:2];
    wire signed [39:0] partial_im [0:2];
    reg  [2:0]         partial_ready;
    reg  [1:0]         partial_fill;

    reg signed [39:0] lane_sum_re, lane_sum_im;
    always @(*) begin
        lane_sum_re = 40'sd0;
        lane_sum_im = 40'sd0;
        for (i = 0; i < TERMS; i = i + 1) begin
            lane_sum_re = lane_sum_re + $signed(drain_re[i*40 +: 40]);
            lane_sum_im = lane_sum_im + $signed(drain_im[i*40 +: 40]);
        end
    end

    // post path
    reg        post_active;
    reg [3:0]  post_stage;
    reg [1:0]  take;
    reg        take_extra;

    wire       post_has_last = ({1'b0, post_row} + 8'd1 < size);

    // a row may start in the cycle its predecessor ends, with that row's d taken on the way
    assign     post_end    = (post_stage == 4'd8);
    wire [1:0] next_take   = (take == 2'd2) ? 2'd0 : take + 2'd1;
    wire [1:0] start_take  = post_end ? next_take : take;
    wire       start_extra = post_end ? !take_extra : take_extra;

    reg  [31:0] d_last, d_older;
    wire [31:0] start_d = post_end ? d_value : d_last;

    // second to fourth cycle of a row, kept apart from post_stage for timing
    reg         second, third, fourth;

    // conj(L[r + 1][r]) d[r + 1] on two multipliers over two cycles, real parts first, with an
    // imaginary part of L of -32768 taken as -32767, since conj saturates. The same
    // multipliers scale the row's result in its sixth cycle, when no product of the next row can
    // be under way
    wire [31:0] next_l  = second ? row_next[take_extra] : row_next[start_extra];
    wire [15:0] l_im    = {next_l[31:17], next_l[16] | (next_l[31:16] == 16'h8000)};
    wire [31:0] next_d  = second ? d_last : start_d;
    wire        scaling = (post_stage == 4'd5);
    wire [14:0] scale   = row_pivot[take_extra][14:0];
    wire signed [5:0]  shift = row_pivot[take_extra][20:15];
    reg  signed [15:0] unit_re, unit_im;
    wire signed [31:0] product_a, product_b;

    jd_solver_mul #(.A_WIDTH(16), .B_WIDTH(16)) u_product_a (
        .clk     (clk),
        .a       (scaling ? unit_re : second ? l_im : next_l[15:0]),
        .b       (scaling ? {1'b0, scale} : next_d[15:0]),
        .product (product_a)
    );

    jd_solver_mul #(.A_WIDTH(16), .B_WIDTH(16)) u_product_b (
        .clk     (clk),
        .a       (scaling ? unit_im : second ? next_l[15:0] : l_im),
        .b       (scaling ? {1'b0, scale} : next_d[31:16]),
        .product (product_b)
    );

    // 2^7 z - partial, then less the real part of the last term or plus its imaginary part. The
    // sum also adds the rounding bit of rnd(acc, 7), in 41 bits, so that rnd is a plain shift. No
    // accumulator comes near 2^39, so the wider sum never differs from the 40-bit one
    reg  signed [39:0] zp;
    wire signed [40:0] term_a    = {{9{product_a[31]}}, product_a};
    wire signed [40:0] term_b    = {{9{product_b[31]}}, product_b};
    wire signed [40:0] acc_value = {zp[39], zp} + (fourth ? term_a : ~term_a) + ~term_b +
                                   (fourth ? 41'sd65 : 41'sd66);
    wire [15:0]        z_part    = third ? row_z[take_extra][31:16] : row_z[take_extra][15:0];
    wire signed [39:0] z_scaled  = {{17{z_part[15]}}, z_part, 7'd0};

    // d = shr(sat16(rnd(acc, 7)) y, 15 + sh / 2), as the solution scaling of jd_solver_scale
    wire signed [33:0] acc_rounded = acc_value[40:7];
    wire        [15:0] acc_unit    = (acc_rounded > 34'sd32767) ? 16'h7FFF :
                                     (acc_rounded < -34'sd32768) ? 16'h8000 : acc_rounded[15:0];

    function automatic [15:0] shift_saturate;
        input signed [31:0] value;
        input signed [6:0]  amount_minus_one;
        reg   signed [39:0] partial;
        reg   signed [39:0] rounded;
        begin
            if (amount_minus_one >= 0) begin
                partial = $signed({{8{value[31]}}, value}) >>> amount_minus_one[4:0];
                rounded = (partial + 40'sd1) >>> 1;
            end else begin
                rounded = $signed({{8{value[31]}}, value}) <<< (~amount_minus_one[2:0]);
            end
            if (rounded > 40'sd32767)
                shift_saturate = 16'h7FFF;
            else if (rounded < -40'sd32768)
                shift_saturate = 16'h8000;
            else
                shift_saturate = rounded[15:0];
        end
    endfunction

    wire signed [6:0] amount = 7'sd14 + {{2{shift[5]}}, shift[5:1]};
    reg         [31:0] result;

    always @(posedge clk)
        result <= {shift_saturate(product_b, amount), shift_saturate(product_a, amount)};

    assign d_value = result;

    // d writes wait for the solution slot; the newest one or two values are pending
    reg [1:0] write_count;

    assign d_req   = (write_count != 2'd0) && solution_free;
    assign d_addr  = {slot_r, known_row[6:0] + {6'd0, write_count[1]}};
    assign d_wdata = write_count[1] ? d_older : d_last;

    wire post_go   = post_active && (post_stage == 4'd0 || (post_end && post_row != 7'd0)) &&
                     partial_ready[start_take] && row_ready[start_extra] &&
                     (post_end || !post_has_last || term_known(post_row + 7'd1, known_row)) &&
                     (write_count == 2'd0 || (write_count == 2'd1 && !post_end));

    // control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running       <= 1'b0;
            size          <= 8'd0;
            slot_r        <= 1'b0;
            known_row     <= 8'd0;
            run_active    <= 1'b0;
            run_row       <= 7'd0;
            run_term      <= 7'd0;
            run_first     <= 1'b0;
            partial_count <= 2'd0;
            extra_active  <= 1'b0;
            extra_row     <= 7'd0;
            extra_have    <= 2'd0;
            extra_count   <= 2'd0;
            extra_fill    <= 1'b0;
            row_ready     <= 2'd0;
            partial_ready <= 3'd0;
            partial_fill  <= 2'd0;
            post_row      <= 7'd0;
            post_active   <= 1'b0;
            post_stage    <= 4'd0;
            take          <= 2'd0;
            take_extra    <= 1'b0;
            write_count   <= 2'd0;
            second        <= 1'b0;
            third   <= 1'b0;
            fourth     <= 1'b0;
            done          <= 1'b0;
        end else begin
            done        <= 1'b0;
            second      <= post_go && !start;
            third <= second;
            fourth   <= third;
            if (start) begin
                running       <= 1'b1;
                size          <= {blocks, 4'd0};
                slot_r        <= slot;
                known_row     <= {blocks, 4'd0};
                run_active    <= 1'b1;
                run_row       <= {blocks[2:0], 4'd0} - 7'd1;
                run_term      <= {blocks[2:0], 4'd0} - 7'd1;
                run_first     <= 1'b1;
                partial_count <= 2'd0;
                extra_active  <= 1'b1;
                extra_row     <= {blocks[2:0], 4'd0} - 7'd1;
                extra_have    <= 2'd0;
                extra_count   <= 2'd0;
                extra_fill    <= 1'b0;
                row_ready     <= 2'd0;
                partial_ready <= 3'd0;
                partial_fill  <= 2'd0;
                post_row      <= {blocks[2:0], 4'd0} - 7'd1;
                post_active   <= 1'b1;
                post_stage    <= 4'd0;
                take          <= 2'd0;
                take_extra    <= 1'b0;
            end else begin
                // lane terms of each row, from the band end down to r + 2
                if (chunk_granted) begin
                    run_first <= 1'b0;
                    run_term  <= run_term - TERMS;
                end
                if ((chunk_granted && last_chunk) || empty_row) begin
                    run_first <= 1'b1;
                    if (run_row == 7'd0) begin
                        run_active <= 1'b0;
                    end else begin
                        run_row  <= run_row - 7'd1;
                        run_term <= (({1'b0, run_row[6:4], 4'd0} + 8'd31 < size) ?
                                     ({run_row[6:4], 4'd0} + 7'd31) : size[6:0] - 7'd1);
                    end
                end
                // a row entering its first block row moves the band down
                if (((chunk_granted && last_chunk) || empty_row) && run_row[3:0] == 4'd0 && run_row != 7'd0)
                    run_term <= {run_row[6:4], 4'd0} + 7'd15;
                partial_count <= partial_count + {1'b0, (chunk_granted && last_chunk) || empty_row}
                                               - {1'b0, post_end};
                if (empty_row || drain_valid) begin
                    partial_fill <= (partial_fill == 2'd2) ? 2'd0 : partial_fill + 2'd1;
                    partial_ready[partial_fill] <= 1'b1;
                end

                // extras
                if (next_granted)
                    extra_have[0] <= 1'b1;
                if (pivot_granted)
                    extra_have[1] <= 1'b1;
                if (extra_room && extra_done) begin
                    extra_have <= 2'd0;
                    extra_fill <= !extra_fill;
                    if (extra_row == 7'd0)
                        extra_active <= 1'b0;
                    else
                        extra_row <= extra_row - 7'd1;
                end
                if (pivot_arrive[1])
                    row_ready[extra_fill_d[1]] <= 1'b1;
                extra_count <= extra_count + {1'b0, extra_room && extra_done} - {1'b0, post_end};

                // post: the newest term, then scale
                if (post_stage != 4'd0)
                    post_stage <= post_stage + 4'd1;
                if (post_end) begin
                    post_stage              <= 4'd0;
                    partial_ready[take]     <= 1'b0;
                    row_ready[take_extra]   <= 1'b0;
                    take                    <= next_take;
                    take_extra              <= !take_extra;
                    known_row               <= {1'b0, post_row};
                    if (post_row == 7'd0)
                        post_active <= 1'b0;
                    else
                        post_row <= post_row - 7'd1;
                end
                if (post_go)
                    post_stage <= 4'd1;

                // d writes
                write_count <= write_count + {1'b0, post_end} - {1'b0, d_req && d_gnt};

                if (running && !post_active && write_count == 2'd0) begin
                    running <= 1'b0;
                    done    <= 1'b1;
                end
            end
        end
    end

    // partial sums
    genvar p;
    generate
        for (p = 0; p < 3; p = p + 1) begin : g_partial
            wire              partial_clk;
            reg signed [39:0] value_re, value_im;

            jd_clock_gate u_gate (
                .clk       (clk),
                .enable    ((drain_valid || empty_row) && (partial_fill == p)),
                .scan_en   (scan_en),
                .gated_clk (partial_clk)
            );

            always @(posedge partial_clk) begin
                value_re <= empty_row ? 40'sd0 : lane_sum_re;
                value_im <= empty_row ? 40'sd0 : lane_sum_im;
            end

            assign partial_re[p] = value_re;
            assign partial_im[p] = value_im;
        end
    endgenerate

    // post path registers
    wire zp_clk, unit_re_clk, unit_im_clk;

    jd_clock_gate u_zp_gate (
        .clk       (clk),
        .enable    (second || third),
        .scan_en   (scan_en),
        .gated_clk (zp_clk)
    );

    jd_clock_gate u_unit_re_gate (
        .clk       (clk),
        .enable    (third),
        .scan_en   (scan_en),
        .gated_clk (unit_re_clk)
    );

    jd_clock_gate u_unit_im_gate (
        .clk       (clk),
        .enable    (fourth),
        .scan_en   (scan_en),
        .gated_clk (unit_im_clk)
    );

    always @(posedge zp_clk)
        zp <= z_scaled - (third ? partial_im[take] : partial_re[take]);

    always @(posedge unit_re_clk)
        unit_re <= acc_unit;

    always @(posedge unit_im_clk)
        unit_im <= acc_unit;

    // newest d values
    wire last_clk, older_clk;

    jd_clock_gate u_last_gate (
        .clk       (clk),
        .enable    (start || post_end),
        .scan_en   (scan_en),
        .gated_clk (last_clk)
    );

    jd_clock_gate u_older_gate (
        .clk       (clk),
        .enable    (post_end),
        .scan_en   (scan_en),
        .gated_clk (older_clk)
    );

    always @(posedge last_clk)
        d_last <= post_end ? d_value : 32'd0;

    always @(posedge older_clk)
        d_older <= d_last;

    // d window, one gate a row
    genvar w;
    generate
        for (w = 0; w < 32; w = w + 1) begin : g_window
            if (D_IN_BANK) begin : g_none
                assign d_window[w] = 32'd0;
            end else begin : g_kept
                wire       window_clk;
                reg [31:0] value;

                jd_clock_gate u_gate (
                    .clk       (clk),
                    .enable    (post_end && (post_row[4:0] == w)),
                    .scan_en   (scan_en),
                    .gated_clk (window_clk)
                );

                always @(posedge window_clk)
                    value <= d_value;

                assign d_window[w] = value;
            end
        end
    endgenerate

endmodule
