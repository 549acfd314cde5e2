module jd_solver_chain #(
    parameter NEXT_ROWS = 1
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                test_mode,
    input  wire                scan_en,

    input  wire                start,
    input  wire [5:0]          groups,
    input  wire [15:0]         code_active,
    output wire                idle,

    // rows c0 .. c0 + 7 of the current group: partial sums of its four columns
    input  wire                row_valid,
    input  wire [5:0]          row_group,
    input  wire [2:0]          row_local,
    input  wire [159:0]        row_re,
    input  wire [159:0]        row_im,
    output wire                row_ready,

    // reference Gram reads
    output wire                read_req,
    output wire [1:0]          read_bank,
    output wire [8:0]          read_addr,
    input  wire                read_gnt,
    input  wire [255:0]        fac_rdata,

    // rotations: G, conj, codes and blocks of column and row
    output wire                rot_req,
    output wire [31:0]         rot_value,
    output wire                rot_conj,
    output wire [3:0]          rot_column_code,
    output wire [3:0]          rot_row_code,
    output wire [2:0]          rot_column_block,
    output wire [2:0]          rot_row_block,
    output wire [4:0]          rot_tag,
    output wire                rot_urgent,
    input  wire                rot_gnt,
    input  wire                rot_done,
    input  wire [4:0]          rot_done_tag,
    input  wire [31:0]         rot_result,

    // writes of L and of the pivots
    output reg                 write_req,
    output reg  [1:0]          write_bank,
    output reg  [8:0]          write_addr,
    output reg  [63:0]         write_data,
    output reg  [63:0]         write_mask,
    input  wire                write_gnt,

    // constants of the group for the row engine, one set per group parity
    input  wire                publish_ok,
    output wire [5:0]          publish_group,
    output reg  [1:0]          set_valid,
    output reg  [11:0]         set_group,
    output wire [383:0]        set_factor,
    output wire [119:0]        set_scale,
    output wire [47:0]         set_shift,

    // rows written: the group's eight rows, the last four in the next block at a block's end
    output reg                 done_group,
    output reg  [5:0]          done_group_index,
    output reg                 done_next,
    output reg                 done_next_late,
    output wire                singular
);

    // Entry e = 4 r + j is row c0 + r, column c0 + j. Rows 0 to 3 are the group's diagonal rows,
    // whose entries j <= r exist (j = r is the pivot); rows 4 to 7 are the next group's
    // diagonal rows, with all four columns. Without NEXT_ROWS the row engine takes those rows
    // as ordinary tiles, and only entries 0 to 15 exist.
    localparam ENTRIES = NEXT_ROWS ? 32 : 16;

    reg [ENTRIES-1:0] a_loaded, s_loaded;
    reg [ENTRIES-1:0] factor_ready;
    reg [ENTRIES-1:0] final_issued;
    wire [14:0] scale [0:3];
    wire [5:0]  shift [0:3];
    reg [3:0]   scale_ready;

    reg        active;
    reg        starting;
    reg [5:0]  group;
    reg [5:0]  group_count;
    wire [2:0] block      = group[4:2];
    wire [1:0] quarter    = group[1:0];
    wire [3:0] first_code = {quarter, 2'd0};
    // has_next is (group + 1 < group_count), kept in a register that is written with the group, since
    // the comparison otherwise leads every issue decision
    reg        has_next;
    wire       next_held  = NEXT_ROWS ? has_next : 1'b0;
    wire       next_late  = (quarter == 2'd3);
    reg        published;

    function automatic entry_valid;
        input [2:0] r;
        input [1:0] j;
        input       next_in;
        begin
            entry_valid = (r < 3'd4) ? ({1'b0, j} <= r) : next_in;
        end
    endfunction

    wire [31:0] loaded   = a_loaded & s_loaded;
    wire [31:0] factor [0:31];
    wire        row_take = row_valid && active && (row_group == group);

    // Without next rows a group has 16 operations instead of 56, which a multiplier at half rate
    // serves. An operation then takes four cycles from its issue to the product instead of three.
    localparam LATENCY = NEXT_ROWS ? 3 : 4;

    reg  [LATENCY:0] scale_pipe_valid;
    reg  [4:0]       scale_pipe_entry [0:LATENCY];

    // readiness
    // update (r, j, j'): w[r][j] -= L[r][j'] conj(L[j][j']), for j' < j. The updates of an entry
    // become ready in the order of j' and the issue takes the lowest j' first, so a count of those
    // issued and of those finished stands for the set.
    localparam [31:0] UPDATED = NEXT_ROWS ? 32'hEEEE_E620 : 32'h0000_E620;

    wire [1:0]  issued_count [0:31];
    wire [1:0]  issued_next [0:31];
    wire [1:0]  finished_count [0:31];
    wire [1:0]  finished_next [0:31];
    reg  [31:0] update_ready;
    reg  [31:0] updates_done;
    reg  [31:0] final_ready;
    integer r, j;
    integer mask_row, mask_column, take_column;

    // The update issue is decided a cycle ahead, from the state that the registers will hold, and
    // kept in update_go_ahead, update_entry and update_column: the decision would otherwise lead
    // the operand select of the multipliers. Only active is applied in the cycle of the issue.
    wire        clear_group   = !start && starting;
    wire        has_next_next = start ? (6'd1 < groups) : has_next;
    wire        next_held_next = NEXT_ROWS ? has_next_next : 1'b0;
    reg  [31:0] a_loaded_next, s_loaded_next, factor_ready_next;
    wire [31:0] loaded_next   = a_loaded_next & s_loaded_next;
    integer     n;

    always @(*) begin
        a_loaded_next     = clear_group ? 32'd0 : a_loaded;
        s_loaded_next     = clear_group ? 32'd0 : s_loaded;
        factor_ready_next = clear_group ? 32'd0 : factor_ready;
        if (rot_done)
            a_loaded_next[rot_done_tag] = 1'b1;
        if (row_take)
            for (n = 0; n < 4; n = n + 1)
                if (entry_valid(row_local, n[1:0], next_held))
                    s_loaded_next[{row_local, n[1:0]}] = 1'b1;
        if (scale_pipe_valid[LATENCY])
            factor_ready_next[scale_pipe_entry[LATENCY]] = 1'b1;
    end

    always @(*) begin
        update_ready = 32'd0;
        updates_done = 32'd0;
        final_ready  = 32'd0;
        for (r = 0; r < 8; r = r + 1)
            for (j = 0; j < 4; j = j + 1) begin
                if (entry_valid(r[2:0], j[1:0], next_held)) begin
                    updates_done[r*4+j] = (finished_count[r*4+j] == j[1:0]);
                    final_ready[r*4+j] = active && loaded[r*4+j] && !final_issued[r*4+j] &&
                                         ((r == j) || scale_ready[j]);
                end
                if (entry_valid(r[2:0], j[1:0], next_held_next) && j != 0)
                    update_ready[r*4+j] = loaded_next[r*4+j] && (issued_next[r*4+j] != j[1:0]) &&
                                          factor_ready_next[{r[2:0], issued_next[r*4+j]}] &&
                                          factor_ready_next[{1'b0, j[1:0], issued_next[r*4+j]}];
            end
        final_ready = final_ready & updates_done;
    end

    // issue: diagonal rows before the next group's rows, earlier entries first
    reg        pivot_busy;
    reg        pivot_go, scale_go, update_go;
    reg [4:0]  pivot_entry, scale_entry, update_entry;
    reg        scale_go_now;
    reg [4:0]  scale_entry_now;
    reg [1:0]  update_column;
    integer    pr, pj;

    reg        update_go_ahead;
    reg        update_go_next;
    reg [4:0]  update_entry_next;
    reg [1:0]  update_column_next;

    always @(*) begin
        pivot_go           = 1'b0;
        scale_go_now       = 1'b0;
        pivot_entry        = 5'd0;
        scale_entry_now    = 5'd0;
        update_go_next     = 1'b0;
        update_entry_next  = 5'd0;
        update_column_next = 2'd0;
        // rows 4 to 7 (the next group's) have the lowest priority, then by column and row
        for (pr = 7; pr >= 0; pr = pr - 1)
            for (pj = 3; pj >= 0; pj = pj - 1) begin
                if (final_ready[pr*4+pj]) begin
                    if (pr == pj) begin
                        if (!pivot_busy) begin
                            pivot_go    = 1'b1;
                            pivot_entry = pr[2:0] * 3'd5;
                        end
                    end else begin
                        scale_go_now    = 1'b1;
                        scale_entry_now = {pr[2:0], pj[1:0]};
                    end
                end
                if (update_ready[pr*4+pj]) begin
                    update_go_next     = 1'b1;
                    update_entry_next  = {pr[2:0], pj[1:0]};
                    update_column_next = issued_next[pr*4+pj];
                end
            end
        // the last update of an entry goes before the others, since its scale waits for it
        for (pr = 7; pr >= 0; pr = pr - 1)
            for (pj = 3; pj >= 1; pj = pj - 1)
                if (update_ready[pr*4+pj] && issued_next[pr*4+pj] == pj[1:0] - 2'd1) begin
                    update_go_next     = 1'b1;
                    update_entry_next  = {pr[2:0], pj[1:0]};
                    update_column_next = issued_next[pr*4+pj];
                end
    end

    // Scales and updates share one complex multiplier, so one of them issues in a cycle. The order
    // follows the pivot loop: updates of the diagonal entries and last updates of the diagonal
    // rows, then scales of the diagonal rows, last updates of the next rows, their scales, and the
    // other updates. The one held back stays ready and is picked again.
    reg  scale_go_next;
    wire update_last  = (update_column_next == update_entry_next[1:0] - 2'd1);
    wire update_pivot = (update_entry_next[4:2] == {1'b0, update_entry_next[1:0]});
    wire update_first = update_go_next && ((!update_entry_next[4] && (update_last || update_pivot)) ||
                                           (update_last && scale_entry_next[4]));
    wire scale_held   = scale_go_next && update_first;
    wire update_held  = update_go_next && scale_go_next && !update_first;

    // the pivot unit takes the multiplier two cycles after a claim
    wire pivot_claim;
    wire multiplier_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_go_ahead <= 1'b0;
            update_entry    <= 5'd0;
            update_column   <= 2'd0;
        end else begin
            update_go_ahead <= update_go_next && !update_held && !multiplier_held;
            update_entry    <= update_entry_next;
            update_column   <= update_column_next;
        end
    end

    always @(*)
        update_go = update_go_ahead && active;

    // Entries are kept in 38 bits. A row's sum stays below 2^36 (37 bits from the panel), 2^14 A
    // below 2^29 and three updates below 3 * 2^31, so no sum leaves the range and the 40-bit
    // values come back by sign extension.
    localparam KEPT = 38;

    // units
    wire signed [KEPT-1:0] pivot_value;
    wire        [15:0] scale_low_re, scale_low_im;
    reg  [1:0]        pivot_column;
    wire              pivot_done;
    wire [14:0]       pivot_scale;
    wire signed [5:0] pivot_shift;
    wire              pivot_singular;
    wire              pivot_share;
    wire [15:0]       pivot_factor_a;
    wire [16:0]       pivot_factor_b;
    wire [23:0]       pivot_low;
    wire [24:0]       pivot_high;

    jd_pivot u_pivot (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .start      (pivot_go),
        .pivot      (pivot_value),
        .claim      (pivot_claim),
        .share      (pivot_share),
        .factor_a   (pivot_factor_a),
        .factor_b   (pivot_factor_b),
        .share_low  (pivot_low),
        .share_high (pivot_high),
        .done       (pivot_done),
        .scale      (pivot_scale),
        .shift      (pivot_shift),
        .singular   (pivot_singular)
    );

    // column 4 g + j carries code {g[1:0], j}; inactive codes have zero pivots by design
    assign singular = pivot_done && pivot_singular && code_active[{group[1:0], pivot_column}];

    // A scale is rnd(v, 14) saturated to 16 bits, times y_c, then shr by 8 + sh_c / 2. The product
    // is taken on the update multiplier as u conj(y_c + 0j), which gives u y_c in both parts.
    wire signed [32:0] update_re, update_im;
    reg  [31:0]        update_a, update_b;

    always @(*) begin
        update_a = factor[{update_entry[4:2], update_column}];
        update_b = factor[{1'b0, update_entry[1:0], update_column}];
        if (scale_go) begin
            update_a = {scale_low_im, scale_low_re};
            update_b = {17'd0, scale[scale_entry[1:0]]};
        end
    end

    jd_solver_cmul #(.HALF_RATE(NEXT_ROWS ? 0 : 1)) u_update (
        .clk        (clk),
        .scan_en    (scan_en),
        .take       (update_go || scale_go),
        .a          (update_a),
        .b          (update_b),
        .share      (pivot_share),
        .share_a    (pivot_factor_a),
        .share_b    (pivot_factor_b),
        .share_low  (pivot_low),
        .share_high (pivot_high),
        .product_re (update_re),
        .product_im (update_im)
    );

    // the shift of a factor entry is 7 + sh_c / 2 for the rounding below, 0 to 18
    reg [4:0] scale_amount [0:LATENCY-1];
    integer   k;

    always @(posedge clk) begin
        scale_amount[0] <= 5'd7 + shift[scale_entry[1:0]][5:1];
        for (k = 1; k < LATENCY; k = k + 1)
            scale_amount[k] <= scale_amount[k-1];
    end

    function automatic [15:0] shift_saturate;
        input signed [31:0] value;
        input        [4:0]  amount;
        reg   signed [39:0] rounded;
        begin
            rounded = (($signed({{8{value[31]}}, value}) >>> amount) + 40'sd1) >>> 1;
            if (rounded > 40'sd32767)
                shift_saturate = 16'h7FFF;
            else if (rounded < -40'sd32768)
                shift_saturate = 16'h8000;
            else
                shift_saturate = rounded[15:0];
        end
    endfunction

    reg [31:0] scale_result;

    always @(posedge clk)
        scale_result <= {shift_saturate(update_im[31:0], scale_amount[LATENCY-1]),
                         shift_saturate(update_re[31:0], scale_amount[LATENCY-1])};

    reg [LATENCY-1:0] update_pipe_valid;
    reg [6:0]         update_pipe_op [0:LATENCY-1];

    always @(posedge clk) begin
        scale_pipe_entry[0] <= scale_entry;
        update_pipe_op[0]   <= {update_entry, update_column};
        for (k = 1; k <= LATENCY; k = k + 1)
            scale_pipe_entry[k] <= scale_pipe_entry[k-1];
        for (k = 1; k < LATENCY; k = k + 1)
            update_pipe_op[k] <= update_pipe_op[k-1];
    end

    wire [4:0] update_done_entry = update_pipe_op[LATENCY-1][6:2];

    // reference Gram fetch
    // fourteen words, two entries each: six for the diagonal rows, two for each next row
    // Without next rows the rows come long after the six words, so one place takes the queue's
    // three, and a word is asked for once the one before has been rotated.
    localparam PLACES = NEXT_ROWS ? 3 : 1;

    reg [3:0]  fetch_index;
    reg [1:0]  fetch_flight;
    reg [2:0]  queue_count;
    wire [63:0] queue_data [0:PLACES-1];
    wire [3:0]  queue_word [0:PLACES-1];
    reg [1:0]  queue_head, queue_tail;
    reg        queue_half;
    reg [3:0]  flight_word [0:1];

    function automatic [2:0] next_row_of;
        input [3:0] index;
        begin
            next_row_of = index[3:1] + 3'd1;
        end
    endfunction

    // word w: row (local), pair offset, entries of its halves (bit 5 set: unused), next row
    localparam [5:0] UNUSED = 6'd32;

    function automatic [16:0] word_info;
        input [3:0] index;
        begin
            case (index)
                4'd0:    word_info = {3'd0, 1'b0, 6'd0,  UNUSED, 1'b0};
                4'd1:    word_info = {3'd1, 1'b0, 6'd4,  6'd5,   1'b0};
                4'd2:    word_info = {3'd2, 1'b0, 6'd8,  6'd9,   1'b0};
                4'd3:    word_info = {3'd2, 1'b1, 6'd10, UNUSED, 1'b0};
                4'd4:    word_info = {3'd3, 1'b0, 6'd12, 6'd13,  1'b0};
                4'd5:    word_info = {3'd3, 1'b1, 6'd14, 6'd15,  1'b0};
                default: word_info = {next_row_of(index), index[0], 1'b0, next_row_of(index), index[0], 1'b0,
                                      1'b0, next_row_of(index), index[0], 1'b1, 1'b1};
            endcase
        end
    endfunction

    wire [16:0] fetch_info  = word_info(fetch_index);
    wire [2:0]  fetch_row   = fetch_info[16:14];
    wire        fetch_pair  = fetch_info[13];
    wire        fetch_next  = fetch_info[0];
    wire        fetch_j1    = fetch_next && next_late;
    wire [3:0]  fetch_k     = fetch_j1 ? {2'd0, fetch_row[1:0]} : first_code + {1'b0, fetch_row};
    wire [2:0]  fetch_q     = {quarter, fetch_pair};
    wire [3:0]  fetch_words = next_held ? 4'd14 : 4'd6;
    wire        fetch_more  = active && (fetch_index < fetch_words);

    assign read_req  = fetch_more && ({1'b0, queue_count} + {2'd0, fetch_flight[0]} + {2'd0, fetch_flight[1]} < PLACES);
    assign read_bank = fetch_k[1:0] + fetch_q[1:0];
    assign read_addr = fetch_j1 ? (9'd24 + {4'd0, fetch_k, 1'b0} + {8'd0, fetch_q[2]})
                                : (fetch_q[2] ? (9'd8 + {5'd0, fetch_k}) : {5'd0, fetch_k});

    reg [1:0] read_bank_d [0:1];
    always @(posedge clk) begin
        read_bank_d[0] <= read_bank;
        read_bank_d[1] <= read_bank_d[0];
        flight_word[0] <= fetch_index;
        flight_word[1] <= flight_word[0];
    end

    // rotation of the queue head's halves
    wire [1:0]  head_place = (PLACES > 1) ? queue_head : 2'd0;
    wire [16:0] head_info  = word_info(queue_word[head_place]);
    wire [5:0]  head_slot  = queue_half ? head_info[6:1] : head_info[12:7];
    wire [4:0]  head_entry = head_slot[4:0];
    wire [63:0] head_data  = queue_data[head_place];
    wire        head_j1    = head_info[0] && next_late;

    assign rot_req          = (queue_count != 3'd0) && !head_slot[5];
    assign rot_value        = queue_half ? head_data[63:32] : head_data[31:0];
    assign rot_conj         = (head_entry[4:2] != {1'b0, head_entry[1:0]});
    assign rot_column_code  = first_code + {2'd0, head_entry[1:0]};
    assign rot_row_code     = head_j1 ? {2'd0, head_entry[3:2]} : first_code + {1'b0, head_entry[4:2]};
    assign rot_column_block = block;
    assign rot_row_block    = block + {2'd0, head_j1};
    assign rot_tag          = head_entry;
    assign rot_urgent       = !head_info[0];

    wire queue_step = (queue_count != 3'd0) && (rot_gnt || head_slot[5]);

    // a word is asked for only while fewer than PLACES wait or fly, so the places hold them all
    assert property (@(posedge clk) disable iff (!rst_n || test_mode) queue_count <= PLACES);

    // writes
    // diagonal rows, pivots 0 and 1, next rows' first words, pivots 2 and 3, next rows' second words
    reg  [3:0] write_index;
    wire [6:0] c0          = {block, quarter, 2'd0};
    wire [6:0] pivot_word  = {1'b0, block, quarter, 1'b0};
    reg  [2:0] write_local;
    reg        write_odd;
    reg  [1:0] write_bank_r;
    reg  [8:0] write_addr_r;
    reg        write_ready_r;

    function automatic [31:0] pivot_word_entry;
        input [14:0] value;
        input [5:0]  amount;
        begin
            pivot_word_entry = {10'd0, amount, 1'b0, value};
        end
    endfunction

    always @(*) begin
        write_req  = 1'b0;
        write_bank = write_bank_r;
        write_addr = write_addr_r;
        write_data = {factor[{write_local, write_odd, 1'b1}], factor[{write_local, write_odd, 1'b0}]};
        write_mask = {64{1'b1}};
        case (write_index)
            4'd0, 4'd3: write_mask = {32'd0, 32'hFFFFFFFF};
            4'd4, 4'd9: begin
                write_data = (write_index == 4'd4) ?
                             {pivot_word_entry(scale[1], shift[1]), pivot_word_entry(scale[0], shift[0])} :
                             {pivot_word_entry(scale[3], shift[3]), pivot_word_entry(scale[2], shift[2])};
            end
            default: ;
        endcase
        write_req = write_ready_r && active && (write_index != 4'd14);
    end

    // the index runs 0 to 4 for a group without next rows, then skips to the end
    wire [3:0] write_after = (write_index == 4'd4 && !next_held) ? 4'd9 :
                             (write_index == 4'd9 && !next_held) ? 4'd14 : write_index + 4'd1;

    // The readiness of the write is kept in a register, taken from the index and the ready bits
    // of the next cycle, because the request leads the factor banks' arbitration.
    function automatic write_ready;
        input [3:0]  index;
        input [31:0] factor_in;
        input [3:0]  scale_in;
        reg   [2:0]  local_row;
        reg          pair_odd;
        begin
            local_row = (index >= 4'd5 && index <= 4'd8) ? index[2:0] - 3'd1 : index[2:0] + 3'd2;
            pair_odd  = !(index >= 4'd5 && index <= 4'd8);
            case (index)
                4'd0:    write_ready = factor_in[4];
                4'd1:    write_ready = factor_in[8] && factor_in[9];
                4'd2:    write_ready = factor_in[12] && factor_in[13];
                4'd3:    write_ready = factor_in[14];
                4'd4:    write_ready = scale_in[0] && scale_in[1];
                4'd9:    write_ready = scale_in[2] && scale_in[3];
                default: write_ready = factor_in[{local_row, pair_odd, 1'b0}] && factor_in[{local_row, pair_odd, 1'b1}];
            endcase
        end
    endfunction

    // The row, pair and address of the write are kept in registers as well, for the index that
    // stays and for the one after, picked by the grant. A new group sets them while the chain is
    // not active.
    function automatic [3:0] write_place;
        input [3:0] index;
        begin
            case (index)
                4'd0:                   write_place = {3'd1, 1'b0};
                4'd1:                   write_place = {3'd2, 1'b0};
                4'd2:                   write_place = {3'd3, 1'b0};
                4'd3:                   write_place = {3'd3, 1'b1};
                4'd5, 4'd6, 4'd7, 4'd8: write_place = {index[2:0] - 3'd1, 1'b0};
                default:                write_place = {index[2:0] + 3'd2, 1'b1};
            endcase
        end
    endfunction

    // rows of the next block, at a block's end, sit one block lower
    function automatic [6:0] write_row_of;
        input [3:0] place;
        begin
            if (place[3] && next_late)
                write_row_of = {block + 3'd1, 2'd0, place[2:1]};
            else
                write_row_of = c0 + {4'd0, place[3:1]};
        end
    endfunction

    wire [3:0] write_stay     = clear_group ? 4'd0 : write_index;
    wire [3:0] place_stay     = write_place(write_stay);
    wire [3:0] place_after    = write_place(write_after);
    wire [6:0] pair_stay      = {1'b0, c0[6:1]} + {6'd0, place_stay[0]};
    wire [6:0] pair_after     = {1'b0, c0[6:1]} + {6'd0, place_after[0]};
    wire [1:0] bank_stay, bank_after;
    wire [8:0] address_stay, address_after;

    jd_solver_address u_address_stay (
        .row     (write_row_of(place_stay)),
        .pair    (pair_stay),
        .bank    (bank_stay),
        .address (address_stay)
    );

    jd_solver_address u_address_after (
        .row     (write_row_of(place_after)),
        .pair    (pair_after),
        .bank    (bank_after),
        .address (address_after)
    );

    // pivot words of the group: pivots 0 and 1 at index 4, 2 and 3 at index 9
    wire [1:0] pivot_bank    = pivot_word[1:0];
    wire [8:0] pivot_address = 9'd56 + {4'd0, pivot_word[6:2]};
    wire       write_taken   = write_req && write_gnt;
    wire [3:0] write_next    = write_taken ? write_after : write_stay;

    always @(posedge clk) begin
        write_local  <= write_taken ? place_after[3:1] : place_stay[3:1];
        write_odd    <= write_taken ? pair_after[0] : pair_stay[0];
        if (write_next == 4'd4 || write_next == 4'd9) begin
            write_bank_r <= pivot_bank + {1'b0, write_next == 4'd9};
            write_addr_r <= pivot_address;
        end else begin
            write_bank_r <= write_taken ? bank_after : bank_stay;
            write_addr_r <= write_taken ? address_after : address_stay;
        end
    end

    wire [3:0] write_index_next = write_taken ? write_after : clear_group ? 4'd0 : write_index;
    wire [3:0] scale_ready_next = (clear_group ? 4'd0 : scale_ready) | (pivot_done ? (4'd1 << pivot_column) : 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_ready_r <= 1'b0;
        else
            write_ready_r <= write_ready(write_index_next, factor_ready_next, scale_ready_next);
    end

    // group state
    wire diagonal_done = (scale_ready == 4'hF) && factor_ready[4] && factor_ready[8] && factor_ready[9] &&
                         factor_ready[12] && factor_ready[13] && factor_ready[14];
    wire all_finished  = (final_issued == loaded_mask) && (scale_pipe_valid == 0) &&
                         (update_pipe_valid == 0) && !pivot_busy && (write_index == 4'd14);

    reg [31:0] loaded_mask;
    always @(*) begin
        loaded_mask = 32'd0;
        for (mask_row = 0; mask_row < 8; mask_row = mask_row + 1)
            for (mask_column = 0; mask_column < 4; mask_column = mask_column + 1)
                if (entry_valid(mask_row[2:0], mask_column[1:0], next_held))
                    loaded_mask[mask_row*4+mask_column] = 1'b1;
    end

    // The scale issue is decided a cycle ahead as well, from the ready bits of the next cycle,
    // so that it does not lead the operand selects of the scaler. Only off-diagonal entries take
    // part, whose issued bits change with the scale issue alone.
    wire        group_end         = active && published && all_finished;
    wire        active_next       = !group_end && (clear_group || active);
    wire [31:0] issued_scale_next = (clear_group ? 32'd0 : final_issued) | (scale_go ? (32'd1 << scale_entry) : 32'd0);
    reg  [4:0]  scale_entry_next;
    reg         scale_candidate;

    always @(*) begin
        scale_go_next    = 1'b0;
        scale_entry_next = 5'd0;
        for (pr = 7; pr >= 0; pr = pr - 1)
            for (pj = 3; pj >= 0; pj = pj - 1) begin
                scale_candidate = (pr != pj) && entry_valid(pr[2:0], pj[1:0], next_held_next) && active_next &&
                                  loaded_next[pr*4+pj] && !issued_scale_next[pr*4+pj] && scale_ready_next[pj] &&
                                  (finished_next[pr*4+pj] == pj[1:0]);
                if (scale_candidate) begin
                    scale_go_next    = 1'b1;
                    scale_entry_next = {pr[2:0], pj[1:0]};
                end
            end
    end

    reg scale_waits;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_go    <= 1'b0;
            scale_entry <= 5'd0;
            scale_waits <= 1'b0;
        end else begin
            scale_go    <= scale_go_next && !scale_held && !multiplier_held;
            scale_entry <= scale_entry_next;
            scale_waits <= scale_held || (scale_go_next && multiplier_held);
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                     scale_go == (scale_go_now && !scale_waits) && (!scale_go || scale_entry == scale_entry_now));
    assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(scale_go && update_go));
    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                     pivot_share |-> !scale_pipe_valid[0] && !update_pipe_valid[0]);

    // At half rate an operation keeps the next cycle's issue out, and no operation issues beside
    // a pivot, whose start is foreseen from the registers' next values like the other issues.
    wire [31:0] issued_pivot_next = issued_scale_next | (pivot_go ? (32'd1 << pivot_entry) : 32'd0);
    wire        pivot_busy_next   = (pivot_busy && !pivot_done) || pivot_go;
    reg         pivot_soon;
    integer     soon;

    always @(*) begin
        pivot_soon = 1'b0;
        for (soon = 0; soon < 4; soon = soon + 1)
            if (active_next && loaded_next[soon*5] && !issued_pivot_next[soon*5] &&
                finished_next[soon*5] == soon[1:0])
                pivot_soon = 1'b1;
        pivot_soon = pivot_soon && !pivot_busy_next;
    end

    assign multiplier_held = NEXT_ROWS ? pivot_claim : (update_go || scale_go || pivot_busy_next || pivot_soon);

    generate
        if (!NEXT_ROWS) begin : g_half_rate
            assert property (@(posedge clk) disable iff (!rst_n || test_mode) pivot_go == $past(pivot_soon));
            assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                             pivot_share |-> !scale_pipe_valid[1] && !update_pipe_valid[1]);
        end
    endgenerate

    wire parity = group[0];
    assign publish_group = group;
    wire publish_now = active && !published && diagonal_done && publish_ok;

    assign row_ready = row_take;
    assign idle = !active && !starting;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active            <= 1'b0;
            starting          <= 1'b0;
            published         <= 1'b0;
            group             <= 6'd0;
            group_count       <= 6'd0;
            has_next          <= 1'b0;
            a_loaded          <= 32'd0;
            s_loaded          <= 32'd0;
            factor_ready      <= 32'd0;
            final_issued      <= 32'd0;
            scale_ready       <= 4'd0;
            pivot_busy        <= 1'b0;
            pivot_column      <= 2'd0;
            scale_pipe_valid  <= 0;
            update_pipe_valid <= 0;
            fetch_index       <= 4'd0;
            fetch_flight      <= 2'd0;
            queue_count       <= 3'd0;
            queue_head        <= 2'd0;
            queue_tail        <= 2'd0;
            queue_half        <= 1'b0;
            write_index       <= 4'd0;
            set_valid         <= 2'd0;
            set_group         <= 12'd0;
            done_group        <= 1'b0;
            done_group_index  <= 6'd0;
            done_next         <= 1'b0;
            done_next_late    <= 1'b0;
        end else begin
            done_group <= 1'b0;

            if (start) begin
                group       <= 6'd0;
                group_count <= groups;
                has_next    <= (6'd1 < groups);
                starting    <= 1'b1;
                set_valid   <= 2'd0;
            end else if (starting) begin
                starting        <= 1'b0;
                active          <= 1'b1;
                published       <= 1'b0;
                a_loaded        <= 32'd0;
                s_loaded        <= 32'd0;
                factor_ready    <= 32'd0;
                final_issued    <= 32'd0;
                scale_ready     <= 4'd0;
                fetch_index     <= 4'd0;
                queue_count     <= 3'd0;
                queue_head      <= 2'd0;
                queue_tail      <= 2'd0;
                queue_half      <= 1'b0;
                write_index     <= 4'd0;
            end

            // fetch
            fetch_flight <= {fetch_flight[0], read_req && read_gnt};
            if (read_req && read_gnt)
                fetch_index <= fetch_index + 4'd1;
            if (fetch_flight[1])
                queue_tail <= (queue_tail == PLACES - 1) ? 2'd0 : queue_tail + 2'd1;
            if (queue_step) begin
                queue_half <= !queue_half;
                if (queue_half)
                    queue_head <= (queue_head == PLACES - 1) ? 2'd0 : queue_head + 2'd1;
            end
            if (!starting)
                queue_count <= queue_count + {2'd0, fetch_flight[1]} - {2'd0, queue_step && queue_half};

            // issue
            if (pivot_go) begin
                final_issued[pivot_entry] <= 1'b1;
                pivot_busy   <= 1'b1;
                pivot_column <= pivot_entry[1:0];
            end
            if (scale_go)
                final_issued[scale_entry] <= 1'b1;
            scale_pipe_valid  <= {scale_pipe_valid[LATENCY-1:0], scale_go};
            update_pipe_valid <= {update_pipe_valid[LATENCY-2:0], update_go};

            // results
            if (pivot_done) begin
                pivot_busy                <= 1'b0;
                scale_ready[pivot_column] <= 1'b1;
            end
            if (scale_pipe_valid[LATENCY])
                factor_ready[scale_pipe_entry[LATENCY]] <= 1'b1;

            if (row_take)
                for (take_column = 0; take_column < 4; take_column = take_column + 1)
                    if (entry_valid(row_local, take_column[1:0], next_held))
                        s_loaded[{row_local, take_column[1:0]}] <= 1'b1;
            if (rot_done)
                a_loaded[rot_done_tag] <= 1'b1;

            if (write_req && write_gnt)
                write_index <= write_after;

            if (publish_now) begin
                published                <= 1'b1;
                set_valid[parity]        <= 1'b1;
                // one half by parity, without a variable part-select on the left
                if (parity)
                    set_group[11:6] <= group;
                else
                    set_group[5:0] <= group;
            end

            // group end: on with the next group
            if (active && published && all_finished) begin
                active           <= 1'b0;
                done_group       <= 1'b1;
                done_group_index <= group;
                done_next        <= next_held;
                done_next_late   <= next_late;
                if (has_next) begin
                    group    <= group + 6'd1;
                    has_next <= (group + 6'd2 < (start ? groups : group_count));
                    starting <= 1'b1;
                end
            end
        end
    end

    genvar u;
    generate
        for (u = 0; u < 32; u = u + 1) begin : update_count
            if (UPDATED[u]) begin : kept
                reg [1:0] issued, finished;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        issued   <= 2'd0;
                        finished <= 2'd0;
                    end else if (!start && starting) begin
                        issued   <= 2'd0;
                        finished <= 2'd0;
                    end else begin
                        if (update_go && update_entry == u)
                            issued <= issued + 2'd1;
                        if (update_pipe_valid[LATENCY-1] && update_done_entry == u)
                            finished <= finished + 2'd1;
                    end
                end

                assign issued_count[u]   = issued;
                assign issued_next[u]    = clear_group ? 2'd0 : issued + {1'b0, update_go && update_entry == u};
                assign finished_count[u] = finished;
                assign finished_next[u]  = clear_group ? 2'd0 :
                                           finished + {1'b0, update_pipe_valid[LATENCY-1] && update_done_entry == u};
            end else begin : unused
                assign issued_count[u]   = 2'd0;
                assign issued_next[u]    = 2'd0;
                assign finished_count[u] = 2'd0;
                assign finished_next[u]  = 2'd0;
            end
        end
    endgenerate

    // queue places and pivot results
    genvar q;
    generate
        for (q = 0; q < PLACES; q = q + 1) begin : g_queue
            wire       queue_clk;
            reg [63:0] data;
            reg [3:0]  word;

            jd_clock_gate u_gate (
                .clk       (clk),
                .enable    (fetch_flight[1] && (queue_tail == q)),
                .scan_en   (scan_en),
                .gated_clk (queue_clk)
            );

            always @(posedge queue_clk) begin
                data <= fac_rdata[read_bank_d[1]*64 +: 64];
                word <= flight_word[1];
            end

            assign queue_data[q] = data;
            assign queue_word[q] = word;
        end

        for (q = 0; q < 3; q = q + 1) begin : g_pivot
            wire       pivot_clk;
            reg [14:0] scale_value;
            reg [4:0]  shift_half;

            jd_clock_gate u_gate (
                .clk       (clk),
                .enable    (pivot_done && (pivot_column == q)),
                .scan_en   (scan_en),
                .gated_clk (pivot_clk)
            );

            always @(posedge pivot_clk) begin
                scale_value <= pivot_scale;
                shift_half  <= pivot_shift[5:1];
            end

            // the shift is even
            assign scale[q] = scale_value;
            assign shift[q] = {shift_half, 1'b0};
        end
    endgenerate

    // column 3 has the group's last pivot, which the pivot unit holds until the group ends
    assign scale[3] = pivot_scale;
    assign shift[3] = {pivot_shift[5:1], 1'b0};

    // entry storage
    // A diagonal entry keeps the real part of 2^14 A - partial sum - updates, and every source adds
    // into it. An off-diagonal entry keeps A, later its factor, in one word and the partial sum plus
    // updates in another, so that neither the rotator nor the lanes need to read it; the two are
    // combined when the entry is scaled.
    localparam [31:0] OFF_DIAGONAL = NEXT_ROWS ? 32'hFFFF_7310 : 32'h0000_7310;

    wire signed [KEPT-1:0] diagonal [0:3];
    wire signed [KEPT-1:0] sum_re [0:31];
    wire signed [KEPT-1:0] sum_im [0:31];
    wire        [1:0]      carry [0:31];

    function automatic signed [KEPT-1:0] rotated_part;
        input [15:0] value;
        begin
            rotated_part = {{(KEPT-30){value[15]}}, value, 14'd0};
        end
    endfunction

    function automatic signed [KEPT-1:0] row_part;
        input [39:0] value;
        begin
            row_part = value[KEPT-1:0];
        end
    endfunction

    function automatic signed [KEPT-1:0] update_part;
        input [32:0] value;
        begin
            update_part = {{(KEPT-33){value[32]}}, value};
        end
    endfunction

    // rounding of (2^14 A - sum) by 14 borrows one when the low part of the sum exceeds 2^13
    function automatic round_borrow;
        input [13:0] low;
        begin
            round_borrow = low[13] && (low[12:0] != 13'd0);
        end
    endfunction

    // A column-0 entry takes no updates and keeps only x = (sum >> 14) + borrow, limited to
    // [-2^16, 2^16 - 1]. A - x saturates alike for any x beyond, since A has 16 bits.
    function automatic [16:0] column_zero;
        input [39:0] value;
        reg signed [23:0] high;
        begin
            high = $signed(value[36:14]) + $signed({23'd0, round_borrow(value[13:0])});
            if (high > 24'sd65535)
                column_zero = 17'h0FFFF;
            else if (high < -24'sd65536)
                column_zero = 17'h10000;
            else
                column_zero = high[16:0];
        end
    endfunction

    wire [16:0] column_zero_re = column_zero(row_re[39:0]);
    wire [16:0] column_zero_im = column_zero(row_im[39:0]);

    // An entry with updates keeps its sum in 35 bits. A row's sum beyond 2^33 in magnitude is
    // limited to it: with at most three updates below 2^31 each, the entry still ends beyond
    // 2^30, where its scale saturates alike, and no later sum leaves the 35 bits.
    localparam UPDATED_KEPT = 35;

    function automatic [UPDATED_KEPT-1:0] limited;
        input [39:0] value;
        begin
            if (value[36:33] == 4'h0 || value[36:33] == 4'hF)
                limited = value[UPDATED_KEPT-1:0];
            else if (!value[39])
                limited = {2'b00, {33{1'b1}}};
            else
                limited = {2'b11, 33'd0};
        end
    endfunction

    wire [UPDATED_KEPT-1:0] row_limited_re [1:3];
    wire [UPDATED_KEPT-1:0] row_limited_im [1:3];

    genvar c;
    generate
        for (c = 1; c < 4; c = c + 1) begin : g_limit
            assign row_limited_re[c] = limited(row_re[c*40 +: 40]);
            assign row_limited_im[c] = limited(row_im[c*40 +: 40]);
        end
    endgenerate

    // diagonal: rotation, row and update adders
    wire [31:0] touched          = a_loaded | s_loaded;
    wire [3:0]  diagonal_touched = {touched[15], touched[10], touched[5], touched[0]};
    wire        rot_diagonal     = rot_done && (rot_done_tag[4:2] == {1'b0, rot_done_tag[1:0]});
    wire [1:0]  rot_index        = rot_done_tag[1:0];
    wire        row_diagonal     = row_take && !row_local[2];
    wire [1:0]  row_index        = row_local[1:0];
    wire        update_back      = update_pipe_valid[LATENCY-1];
    wire        update_diagonal  = update_back && (update_done_entry[4:2] == {1'b0, update_done_entry[1:0]});
    wire [1:0]  update_index     = update_done_entry[1:0];

    wire signed [KEPT-1:0] rot_diagonal_old = diagonal_touched[rot_index] ? diagonal[rot_index] : {KEPT{1'b0}};
    wire signed [KEPT-1:0] rot_diagonal_new = rot_diagonal_old + rotated_part(rot_result[15:0]);
    // a rotation into the same entry in the same cycle enters as a third term of the row's sum
    wire signed [KEPT-1:0] row_diagonal_old = diagonal_touched[row_index] ? diagonal[row_index] : {KEPT{1'b0}};
    wire signed [KEPT-1:0] row_rot_term     = (rot_diagonal && rot_index == row_index) ?
                                              rotated_part(rot_result[15:0]) : {KEPT{1'b0}};
    wire signed [KEPT-1:0] row_diagonal_new = row_diagonal_old + row_rot_term - row_part(row_re[row_index*40 +: 40]);
    wire signed [KEPT-1:0] update_diagonal_new = diagonal[update_index] - update_part(update_re);

    assign pivot_value = diagonal[pivot_column];

    // off-diagonal: one update adder, which only the updated entries feed
    reg signed [KEPT-1:0] update_old_re, update_old_im;
    integer               updated;

    always @(*) begin
        update_old_re = {KEPT{1'b0}};
        update_old_im = {KEPT{1'b0}};
        for (updated = 0; updated < 32; updated = updated + 1)
            if (UPDATED[updated] && OFF_DIAGONAL[updated] && update_done_entry == updated[4:0]) begin
                update_old_re = sum_re[updated];
                update_old_im = sum_im[updated];
            end
    end

    wire signed [KEPT-1:0] update_sum_re = update_old_re + update_part(update_re);
    wire signed [KEPT-1:0] update_sum_im = update_old_im + update_part(update_im);

    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                     update_back && !update_diagonal |->
                     (update_sum_re[KEPT-1:UPDATED_KEPT-1] == {(KEPT-UPDATED_KEPT+1){update_sum_re[KEPT-1]}}) &&
                     (update_sum_im[KEPT-1:UPDATED_KEPT-1] == {(KEPT-UPDATED_KEPT+1){update_sum_im[KEPT-1]}}));

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : diagonal_entry
            wire              row_hit = row_diagonal && row_index == g;
            wire              rot_hit = rot_diagonal && rot_index == g;
            wire                  diagonal_clk;
            reg signed [KEPT-1:0] value;

            jd_clock_gate u_gate (
                .clk       (clk),
                .enable    (row_hit || rot_hit || (update_diagonal && update_index == g)),
                .scan_en   (scan_en),
                .gated_clk (diagonal_clk)
            );

            always @(posedge diagonal_clk) begin
                if (row_hit)
                    value <= row_diagonal_new;
                else if (rot_hit)
                    value <= rot_diagonal_new;
                else
                    value <= update_diagonal_new;
            end

            assign diagonal[g] = value;
        end

        for (g = 0; g < 32; g = g + 1) begin : entry
            localparam [4:0] INDEX = g;

            if (OFF_DIAGONAL[g]) begin : kept
                wire       row_hit    = row_take && row_local == INDEX[4:2];
                wire       update_hit = update_back && update_done_entry == INDEX;
                wire       rot_hit    = rot_done && rot_done_tag == INDEX;
                wire       factor_clk;
                reg [31:0] value_factor;

                jd_clock_gate u_factor_gate (
                    .clk       (clk),
                    .enable    (rot_hit || (scale_pipe_valid[LATENCY] && scale_pipe_entry[LATENCY] == INDEX)),
                    .scan_en   (scan_en),
                    .gated_clk (factor_clk)
                );

                always @(posedge factor_clk)
                    value_factor <= rot_hit ? rot_result : scale_result;

                assign factor[g] = value_factor;

                // an entry without updates needs only the part above the rounding
                if (UPDATED[g]) begin : full
                    wire                          sum_clk;
                    reg signed [UPDATED_KEPT-1:0] value_re, value_im;
                    reg [1:0]                     value_carry;

                    jd_clock_gate u_sum_gate (
                        .clk       (clk),
                        .enable    (row_hit || update_hit),
                        .scan_en   (scan_en),
                        .gated_clk (sum_clk)
                    );

                    always @(posedge sum_clk) begin
                        if (row_hit) begin
                            value_re    <= row_limited_re[g % 4];
                            value_im    <= row_limited_im[g % 4];
                            value_carry <= {round_borrow(row_im[(g % 4)*40 +: 14]),
                                            round_borrow(row_re[(g % 4)*40 +: 14])};
                        end else begin
                            value_re    <= update_sum_re[UPDATED_KEPT-1:0];
                            value_im    <= update_sum_im[UPDATED_KEPT-1:0];
                            value_carry <= {round_borrow(update_sum_im[13:0]), round_borrow(update_sum_re[13:0])};
                        end
                    end

                    assign sum_re[g] = {{(KEPT-UPDATED_KEPT){value_re[UPDATED_KEPT-1]}}, value_re};
                    assign sum_im[g] = {{(KEPT-UPDATED_KEPT){value_im[UPDATED_KEPT-1]}}, value_im};
                    assign carry[g]  = value_carry;
                end else begin : high
                    wire       sum_clk;
                    reg [16:0] value_re, value_im;

                    jd_clock_gate u_sum_gate (
                        .clk       (clk),
                        .enable    (row_hit),
                        .scan_en   (scan_en),
                        .gated_clk (sum_clk)
                    );

                    always @(posedge sum_clk) begin
                        value_re <= column_zero_re;
                        value_im <= column_zero_im;
                    end

                    assign sum_re[g] = {{(KEPT-31){value_re[16]}}, value_re, 14'd0};
                    assign sum_im[g] = {{(KEPT-31){value_im[16]}}, value_im, 14'd0};
                    assign carry[g]  = 2'd0;
                end
            end else begin : unused
                assign factor[g] = 32'd0;
                assign carry[g]  = 2'd0;
                assign sum_re[g] = {KEPT{1'b0}};
                assign sum_im[g] = {KEPT{1'b0}};
            end
        end
    endgenerate

    // scale input: rnd(2^14 A - sum, 14) = A - sum / 2^14 - borrow, in 26 bits as the full width
    // would give, and handed on as a multiple of 2^14 so that the scaler's own rounding keeps it
    wire [31:0] scale_a      = factor[scale_entry];
    wire [KEPT-15:0] scale_sum_re   = sum_re[scale_entry][KEPT-1:14];
    wire [KEPT-15:0] scale_sum_im   = sum_im[scale_entry][KEPT-1:14];
    wire [25:0]      scale_round_re = {{10{scale_a[15]}}, scale_a[15:0]} - {{(40-KEPT){scale_sum_re[KEPT-15]}}, scale_sum_re} -
                                      {25'd0, carry[scale_entry][0]};
    wire [25:0]      scale_round_im = {{10{scale_a[31]}}, scale_a[31:16]} - {{(40-KEPT){scale_sum_im[KEPT-15]}}, scale_sum_im} -
                                      {25'd0, carry[scale_entry][1]};
    function automatic [15:0] saturate;
        input [25:0] value;
        begin
            if (!value[25] && value[24:15] != 10'd0)
                saturate = 16'h7FFF;
            else if (value[25] && value[24:15] != 10'h3FF)
                saturate = 16'h8000;
            else
                saturate = value[15:0];
        end
    endfunction

    assign scale_low_re = saturate(scale_round_re);
    assign scale_low_im = saturate(scale_round_im);

    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                     update_back |-> !(rot_done && rot_done_tag == update_done_entry) &&
                                     !(row_take && row_local == update_done_entry[4:2]));

    // constants out: L10 L20 L30 L21 L31 L32 and the pivots, kept until the group two later
    generate
        for (q = 0; q < 2; q = q + 1) begin : g_set
            wire        set_clk;
            reg [191:0] factor_value;
            reg [59:0]  scale_value;
            reg [23:0]  shift_value;

            jd_clock_gate u_gate (
                .clk       (clk),
                .enable    (publish_now && (parity == q)),
                .scan_en   (scan_en),
                .gated_clk (set_clk)
            );

            always @(posedge set_clk) begin
                factor_value <= {factor[14], factor[13], factor[9], factor[12], factor[8], factor[4]};
                scale_value  <= {scale[3], scale[2], scale[1], scale[0]};
                shift_value  <= {shift[3], shift[2], shift[1], shift[0]};
            end

            assign set_factor[q*192 +: 192] = factor_value;
            assign set_scale[q*60 +: 60]    = scale_value;
            assign set_shift[q*24 +: 24]    = shift_value;
        end
    endgenerate

    // A pivot issues in the cycle after its last update, since its operation becomes ready then,
    // and the pivot unit answers nine cycles later: the reciprocal square root is ready at most
    // ten cycles after the pivot's final update.
    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                     (|(final_ready & 32'h8421)) && !pivot_busy |-> pivot_go);
    assert property (@(posedge clk) disable iff (!rst_n || test_mode) $past(pivot_go, 9) |-> pivot_done);

endmodule
