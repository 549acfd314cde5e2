module jd_solver_feed #(
    parameter ROWS      = 3,
    parameter NEXT_ROWS = 1
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                test_mode,
    input  wire                scan_en,

    input  wire                start,
    input  wire [3:0]          blocks,
    input  wire                slot,
    output reg                 issued,

    // tile descriptors to the panel, in lane order: {virtual, rows, group}
    output reg                 tile_valid,
    output reg  [ROWS*6+5:0]   tile_data,
    input  wire                tile_ready,

    // results released by the panel, and room for more
    input  wire                release_tile,
    input  wire [2:0]          result_room,

    // rows written by the panel: J rows of a group in order, rows of the next block, z
    input  wire                done_chain,
    input  wire [4:0]          done_chain_group,
    input  wire                done_chain_next,
    input  wire                done_chain_late,
    input  wire                done_j,
    input  wire [4:0]          done_j_group,
    input  wire [3:0]          done_j_row,
    input  wire                done_b,
    input  wire [4:0]          done_b_group,
    input  wire [3:0]          done_b_row,
    input  wire                done_z,
    input  wire [4:0]          done_z_group,

    // one beat: four factor reads and a vector read, granted together
    output wire                beat_req,
    output reg  [3:0]          fac_req,
    output reg  [35:0]         fac_addr,
    output reg                 vec_req,
    output reg  [7:0]          vec_addr,
    input  wire                beat_gnt,
    input  wire [255:0]        fac_rdata,

    // column words of the group, kept in words 496 to 511 of the response banks
    output wire                beat_cached,
    output reg  [3:0]          rsp_req,
    output reg                 rsp_write,
    output reg  [35:0]         rsp_addr,
    output wire [255:0]        rsp_wdata,
    input  wire [3:0]          rsp_gnt,
    input  wire [255:0]        rsp_rdata,
    input  wire [31:0]         vec_rdata,

    // lane array
    output reg                 lane_valid,
    output reg                 lane_first,
    output reg                 lane_last,
    output reg  [ROWS-1:0]     lane_conj_column,
    output reg  [ROWS*32-1:0]  lane_row,
    output reg  [127:0]        lane_column
);

    localparam [1:0] KIND_J    = 2'd0;
    localparam [1:0] KIND_NEXT = 2'd1;
    localparam [1:0] KIND_Z    = 2'd2;
    localparam [1:0] KIND_NONE = 2'd3;

    localparam CHUNKS_B = (16 + ROWS - 1) / ROWS;


    reg        running;
    reg [3:0]  block_count;
    reg [2:0]  block;
    reg [1:0]  quarter;
    reg [1:0]  order;
    reg [4:0]  chunk;
    reg        slot_r;

    wire [4:0] first_column = {quarter, 2'd0};
    wire       has_next     = ({1'b0, block} + 4'd1 < block_count);

    // Order of a group g's tiles: first the chain's rows c0 .. c0 + 7 (the group's diagonal rows
    // and the next group's), then the rows of the next block for group g - 1, which keep the row
    // engine busy while the chain runs, then the group's other rows and z, which wait for the
    // chain's constants. In the first group of a block, the next group's rows 4 to 7 need rows of
    // the previous block's last group, and in the last group they are the next block's rows 0 to 3,
    // which need the rows of the next block for group g - 1: there they follow those rows.
    // Without NEXT_ROWS the chain takes the diagonal rows alone, and the next group's rows lead
    // the group's other rows.
    localparam [1:0] ORDER_CHAIN = 2'd0;
    localparam [1:0] ORDER_PREV  = 2'd1;
    localparam [1:0] ORDER_NEXT  = 2'd2;
    localparam [1:0] ORDER_REST  = 2'd3;

    wire       split        = (quarter == 2'd0) || (quarter == 2'd3);
    wire       next_wanted  = split && ((quarter == 2'd0) || has_next);
    wire [4:0] chain_length = (split || !NEXT_ROWS) ? 5'd4 : 5'd8;
    wire [4:0] chunks_chain = (chain_length + ROWS[4:0] - 5'd1) / ROWS[4:0];
    // the next rows' tiles are filled up with the rows after them
    wire [4:0] chunks_next  = (5'd4 + ROWS[4:0] - 5'd1) / ROWS[4:0];
    wire [4:0] next_length  = chunks_next * ROWS[4:0];
    wire       prev_wanted  = (quarter != 2'd0) ? has_next : (block != 3'd0);
    wire [4:0] prev_skip    = (quarter == 2'd0) ? next_length : 5'd0;
    wire [4:0] prev_length  = 5'd16 - prev_skip;
    wire [4:0] chunks_prev  = (prev_length + ROWS[4:0] - 5'd1) / ROWS[4:0];
    wire [4:0] rest_first   = (quarter == 2'd0) ? 5'd4 + next_length : first_column + (NEXT_ROWS ? 5'd8 : 5'd4);
    wire [4:0] rest_length  = ((rest_first < 5'd16) ? 5'd16 - rest_first : 5'd0) + 5'd1;
    wire [4:0] chunks_rest  = (rest_length + ROWS[4:0] - 5'd1) / ROWS[4:0];

    reg  [2:0]        tile_block;
    reg  [1:0]        tile_quarter;
    reg  [ROWS*6-1:0] tile_rows;
    reg  [4:0]        position;
    integer           i;

    always @(*) begin
        tile_block   = block;
        tile_quarter = quarter;
        tile_rows    = {ROWS*6{1'b1}};
        for (i = 0; i < ROWS; i = i + 1) begin
            position = chunk * ROWS[4:0] + i[4:0];
            case (order)
                ORDER_CHAIN: begin
                    if (position < chain_length)
                        tile_rows[i*6 +: 6] = {KIND_J, first_column[3:0] + position[3:0]};
                end
                ORDER_NEXT: begin
                    if (position < next_length)
                        tile_rows[i*6 +: 6] = (quarter == 2'd3) ? {KIND_NEXT, position[3:0]}
                                                                : {KIND_J, position[3:0] + 4'd4};
                end
                ORDER_PREV: begin
                    if (position < prev_length)
                        tile_rows[i*6 +: 6] = {KIND_NEXT, position[3:0] + prev_skip[3:0]};
                end
                ORDER_REST: begin
                    if (position + 5'd1 < rest_length)
                        tile_rows[i*6 +: 6] = {KIND_J, rest_first[3:0] + position[3:0]};
                    else if (position + 5'd1 == rest_length)
                        tile_rows[i*6 +: 6] = {KIND_Z, 4'd0};
                end
            endcase
        end
        if (order == ORDER_PREV) begin
            if (quarter == 2'd0) begin
                tile_block   = block - 3'd1;
                tile_quarter = 2'd3;
            end else begin
                tile_quarter = quarter - 2'd1;
            end
        end
    end

    // terms: pairs of block - 1 for J rows and z, then pairs of the block left of the tile's columns
    reg        tile_old;
    always @(*) begin
        tile_old = 1'b0;
        for (i = 0; i < ROWS; i = i + 1)
            if (tile_rows[i*6+4 +: 2] == KIND_J || tile_rows[i*6+4 +: 2] == KIND_Z)
                tile_old = 1'b1;
    end

    wire [6:0] pair_end   = {1'b0, tile_block, 3'd0} + {4'd0, tile_quarter, 1'b0};
    wire [6:0] pair_begin = (tile_old && tile_block != 3'd0) ? {1'b0, tile_block - 3'd1, 3'd0}
                                                             : {1'b0, tile_block, 3'd0};
    wire       tile_empty = (pair_begin == pair_end);

    // advance the generator
    reg        gen_done;
    reg        next_gen_done;
    reg [2:0]  next_block;
    reg [1:0]  next_quarter;
    reg [1:0]  next_order;
    reg [4:0]  next_chunk;
    reg        next_group;
    reg        next_second;

    // in the middle groups the rows of the next block are split around the group's other rows,
    // so that those, which the next group's chain rows need, come soon after the constants
    reg        second;
    wire [4:0] prev_half = chunks_prev >> 1;

    always @(*) begin
        next_gen_done = 1'b0;
        next_block    = block;
        next_quarter  = quarter;
        next_order    = order;
        next_chunk    = chunk + 5'd1;
        next_group    = 1'b0;
        next_second   = second;
        case (order)
            ORDER_CHAIN: begin
                if (chunk + 5'd1 >= chunks_chain) begin
                    next_chunk = 5'd0;
                    next_order = prev_wanted ? ORDER_PREV : next_wanted ? ORDER_NEXT : ORDER_REST;
                end
            end
            ORDER_PREV: begin
                if (!split && !second && chunk + 5'd1 >= prev_half) begin
                    next_chunk = 5'd0;
                    next_order = ORDER_REST;
                end else if (chunk + 5'd1 >= chunks_prev) begin
                    next_chunk = 5'd0;
                    if (second)
                        next_group = 1'b1;
                    else
                        next_order = next_wanted ? ORDER_NEXT : ORDER_REST;
                end
            end
            ORDER_NEXT: begin
                if (chunk + 5'd1 >= chunks_next) begin
                    next_chunk = 5'd0;
                    next_order = ORDER_REST;
                end
            end
            default: begin
                if (chunk + 5'd1 >= chunks_rest) begin
                    if (!split && prev_wanted && !second && prev_half != chunks_prev) begin
                        next_order  = ORDER_PREV;
                        next_chunk  = prev_half;
                        next_second = 1'b1;
                    end else begin
                        next_group = 1'b1;
                    end
                end
            end
        endcase
        if (next_group) begin
            next_second  = 1'b0;
            next_order   = ORDER_CHAIN;
            next_chunk   = 5'd0;
            next_quarter = quarter + 2'd1;
            if (quarter == 2'd3) begin
                next_block = block + 3'd1;
                if (!has_next)
                    next_gen_done = 1'b1;
            end
        end
    end

    // scoreboard: rows written per group, groups indexed modulo 8: rows of the group's block,
    // rows of the next block, z
    reg [15:0] done_rows [0:7];
    reg [15:0] done_next [0:7];
    reg [7:0]  count_z;

    // the scoreboard goes to row_ready as arguments, so that a block that calls it is evaluated
    // again whenever a bit changes
    wire [127:0] rows_done_flat;
    wire [127:0] next_done_flat;
    genvar d;
    generate
        for (d = 0; d < 8; d = d + 1) begin : g_done
            assign rows_done_flat[d*16 +: 16] = done_rows[d];
            assign next_done_flat[d*16 +: 16] = done_next[d];
        end
    endgenerate

    function automatic row_ready;
        input [6:0]   row;
        input [6:0]   pair;
        input [127:0] rows_done;
        input [127:0] next_done;
        reg   [5:0]   group;
        reg   [7:0]   relative;
        begin
            group    = pair[6:1];
            relative = {1'b0, row} - {group[5:2], 4'd0};
            if (relative < 8'd16)
                row_ready = rows_done[{group[2:0], relative[3:0]}];
            else
                row_ready = next_done[{group[2:0], relative[3:0]}];
        end
    endfunction

    // current tile
    localparam [2:0] FEED_IDLE  = 3'd0;
    localparam [2:0] FEED_TILE  = 3'd1;
    localparam [2:0] FEED_BEAT  = 3'd2;
    localparam [2:0] FEED_BEATB = 3'd3;
    localparam [2:0] FEED_FLUSH = 3'd4;

    reg [2:0]        state;
    reg [ROWS*6-1:0] rows;
    reg [2:0]        rows_block;
    reg [1:0]        rows_quarter;
    reg [6:0]        pair;
    reg [6:0]        last_pair;
    reg              first_pair;
    reg [1:0]        owed;

    wire [6:0] column_row0 = {rows_block, rows_quarter, 2'd0};

    // absolute row of each tile row, and whether it reads a bank
    reg  [6:0]      row_abs   [0:ROWS-1];
    reg  [ROWS-1:0] row_zero;
    reg  [ROWS-1:0] row_shared;
    reg  [ROWS-1:0] row_read;
    reg  [ROWS-1:0] row_z;
    reg  [1:0]      row_shared_column [0:ROWS-1];
    reg  [3:0]      local_row;
    always @(*) begin
        for (i = 0; i < ROWS; i = i + 1) begin
            local_row = rows[i*6 +: 4];
            row_abs[i] = {rows_block, local_row};
            row_zero[i] = 1'b0;
            row_shared[i] = 1'b0;
            row_read[i] = 1'b0;
            row_z[i] = 1'b0;
            row_shared_column[i] = local_row[1:0];
            case (rows[i*6+4 +: 2])
                KIND_J: begin
                    if (local_row[3:2] == rows_quarter)
                        row_shared[i] = 1'b1;
                    else
                        row_read[i] = 1'b1;
                end
                KIND_NEXT: begin
                    row_abs[i] = {rows_block + 3'd1, local_row};
                    if (pair[6:3] != {1'b0, rows_block})
                        row_zero[i] = 1'b1;
                    else
                        row_read[i] = 1'b1;
                end
                KIND_Z:  row_z[i] = 1'b1;
                default: row_zero[i] = 1'b1;
            endcase
        end
    end

    // readiness of the pair's operands
    reg pair_ready;
    reg any_z;
    always @(*) begin
        pair_ready = 1'b1;
        any_z = 1'b0;
        for (i = 0; i < 4; i = i + 1)
            if (!row_ready(column_row0 + i[6:0], pair, rows_done_flat, next_done_flat))
                pair_ready = 1'b0;
        for (i = 0; i < ROWS; i = i + 1) begin
            if (row_read[i] && !row_ready(row_abs[i], pair, rows_done_flat, next_done_flat))
                pair_ready = 1'b0;
            if (row_z[i])
                any_z = 1'b1;
        end
        if (any_z && !count_z[pair[6:1] & 6'd7])
            pair_ready = 1'b0;
    end

    // Beat requests and addresses are formed a cycle ahead, so that they reach the banks from
    // registers. The look-ahead takes the pair and tile that the feed will hold in its next beat
    // state: the same in FEED_BEAT, the next pair after a pair's row beat, else the next tile.
    // The scoreboard is taken with this cycle's rows written; a group cleared by a new tile is not
    // one whose rows that tile reads.
    wire             ahead_same = (state == FEED_BEAT);
    wire             ahead_step = (state == FEED_BEATB) && (pair != last_pair);
    wire [6:0]       ahead_pair    = ahead_same ? pair : ahead_step ? pair + 7'd1 : pair_begin;
    wire [ROWS*6-1:0] ahead_rows   = (ahead_same || ahead_step) ? rows : tile_rows;
    wire [2:0]       ahead_block   = (ahead_same || ahead_step) ? rows_block : tile_block;
    wire [1:0]       ahead_quarter = (ahead_same || ahead_step) ? rows_quarter : tile_quarter;
    wire [6:0]       ahead_column_row0 = {ahead_block, ahead_quarter, 2'd0};

    reg  [127:0] rows_done_ahead, next_done_ahead;
    reg  [7:0]   count_z_ahead;
    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            rows_done_ahead[i*16 +: 16] = done_rows[i] |
                ((done_chain && done_chain_group[2:0] == i[2:0]) ?
                 ((16'hF << {done_chain_group[1:0], 2'd0}) |
                  ((done_chain_next && !done_chain_late) ? (16'hF0 << {done_chain_group[1:0], 2'd0}) : 16'd0)) :
                 16'd0) |
                ((done_j && done_j_group[2:0] == i[2:0]) ? (16'd1 << done_j_row) : 16'd0);
            next_done_ahead[i*16 +: 16] = done_next[i] |
                ((done_chain && done_chain_group[2:0] == i[2:0] && done_chain_next && done_chain_late) ? 16'hF : 16'd0) |
                ((done_b && done_b_group[2:0] == i[2:0]) ? (16'd1 << done_b_row) : 16'd0);
        end
        count_z_ahead = count_z;
        if (done_z)
            count_z_ahead[done_z_group[2:0]] = 1'b1;
    end

    reg  [6:0]      ahead_abs [0:ROWS-1];
    reg  [ROWS-1:0] ahead_read;
    reg             ahead_z;
    reg             ahead_ready;
    reg  [3:0]      ahead_local;
    always @(*) begin
        ahead_z     = 1'b0;
        ahead_ready = 1'b1;
        for (i = 0; i < ROWS; i = i + 1) begin
            ahead_local   = ahead_rows[i*6 +: 4];
            ahead_abs[i]  = {ahead_block, ahead_local};
            ahead_read[i] = 1'b0;
            case (ahead_rows[i*6+4 +: 2])
                KIND_J:    ahead_read[i] = (ahead_local[3:2] != ahead_quarter);
                KIND_NEXT: begin
                    ahead_abs[i]  = {ahead_block + 3'd1, ahead_local};
                    ahead_read[i] = (ahead_pair[6:3] == {1'b0, ahead_block});
                end
                KIND_Z:    ahead_z = 1'b1;
                default:   ;
            endcase
        end
        for (i = 0; i < 4; i = i + 1)
            if (!row_ready(ahead_column_row0 + i[6:0], ahead_pair, rows_done_ahead, next_done_ahead))
                ahead_ready = 1'b0;
        for (i = 0; i < ROWS; i = i + 1)
            if (ahead_read[i] && !row_ready(ahead_abs[i], ahead_pair, rows_done_ahead, next_done_ahead))
                ahead_ready = 1'b0;
        if (ahead_z && !count_z_ahead[ahead_pair[6:1] & 6'd7])
            ahead_ready = 1'b0;
    end

    // column words of the pair ahead: rows c0 .. c0 + 3 lie in four different banks
    wire [1:0] column_bank [0:3];
    wire [8:0] column_address [0:3];
    wire [1:0] row_bank [0:ROWS-1];
    wire [8:0] row_address [0:ROWS-1];

    genvar a;
    generate
        for (a = 0; a < 4; a = a + 1) begin : g_column_address
            jd_solver_address u_address (
                .row     (ahead_column_row0 + a),
                .pair    (ahead_pair),
                .bank    (column_bank[a]),
                .address (column_address[a])
            );
        end
        for (a = 0; a < ROWS; a = a + 1) begin : g_row_address
            jd_solver_address u_address (
                .row     (row_abs[a]),
                .pair    (pair),
                .bank    (row_bank[a]),
                .address (row_address[a])
            );
        end
    endgenerate

    reg [35:0] column_addr_next;
    reg [3:0]  row_req_next;
    reg [35:0] row_addr_next;
    integer    next_target;
    // constant part-selects on the left, since Verilator reads the Yosys form of a variable one as zero
    always @(*) begin
        column_addr_next = 36'd0;
        for (i = 0; i < 4; i = i + 1)
            for (next_target = 0; next_target < 4; next_target = next_target + 1)
                if (column_bank[i] == next_target)
                    column_addr_next[next_target*9 +: 9] = column_address[i];
        row_req_next  = 4'd0;
        row_addr_next = 36'd0;
        for (i = 0; i < ROWS; i = i + 1)
            if (row_read[i]) begin
                row_req_next[row_bank[i]] = 1'b1;
                for (next_target = 0; next_target < 4; next_target = next_target + 1)
                    if (row_bank[i] == next_target)
                        row_addr_next[next_target*9 +: 9] = row_address[i];
            end
    end

    // the row beat's set is taken in the column beat and held until the row beat is granted
    reg        ready_r;
    reg [3:0]  row_req_r;
    reg [35:0] column_addr_r, row_addr_r;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_r   <= 1'b0;
            row_req_r <= 4'd0;
        end else begin
            ready_r <= ahead_ready;
            if (state == FEED_BEAT)
                row_req_r <= row_req_next;
        end
    end

    always @(posedge clk) begin
        column_addr_r <= column_addr_next;
        if (state == FEED_BEAT)
            row_addr_r <= row_addr_next;
    end

    assert property (@(posedge clk) disable iff (!rst_n || test_mode) (state == FEED_BEAT) |-> (ready_r == pair_ready));

    // beat requests; the last pair waits until the previous result has left the drains
    wire beat_go_a = (state == FEED_BEAT) && ready_r && !(pair == last_pair && {1'b0, owed} >= result_room);
    assign beat_req = beat_go_a || (state == FEED_BEATB);

    // The column words of a group's own tiles are the same for all of them: the first tile
    // copies them to the response banks, the others read them from there, which leaves the
    // factor banks to the panel. Column word j of pair P sits in bank (j + P) mod 4 of both.
    reg        cache_tile;
    reg [15:0] cache_valid;
    reg [6:0]  cache_base;
    wire [3:0] cache_offset = pair[3:0] - cache_base[3:0];
    reg        fill_now;
    reg [3:0]  fill_offset;

    reg        use_cache;
    reg [3:0]  cache_offset_r;
    assign beat_cached = beat_go_a && use_cache;

    // A copy can still be in flight when the next group's first tile clears the cache. Each beat
    // carries the cache's generation, and a copy of an older one is written but not marked valid.
    wire       take_tile;
    wire       cache_clear = take_tile && (order == ORDER_CHAIN) && (chunk == 5'd0);
    reg        cache_generation;
    reg [1:0]  arrive_generation;

    always @(*) begin
        rsp_req   = 4'd0;
        rsp_write = 1'b0;
        rsp_addr  = 36'd0;
        if (fill_now) begin
            rsp_req   = 4'hF;
            rsp_write = 1'b1;
            rsp_addr  = {4{9'd496 + {5'd0, fill_offset}}};
        end else if (beat_cached) begin
            rsp_req  = 4'hF;
            rsp_addr = {4{9'd496 + {5'd0, cache_offset_r}}};
        end
    end
    assign rsp_wdata = fac_rdata;

    always @(*) begin
        fac_req  = 4'd0;
        fac_addr = 36'd0;
        vec_req  = 1'b0;
        vec_addr = {slot_r, pair[5:0], 1'b0};
        if (beat_go_a) begin
            if (!use_cache) begin
                fac_req  = 4'hF;
                fac_addr = column_addr_r;
            end
            vec_req = any_z;
        end else if (state == FEED_BEATB) begin
            fac_req  = row_req_r;
            fac_addr = row_addr_r;
            vec_req  = any_z;
            vec_addr = {slot_r, pair[5:0], 1'b1};
        end
    end

    // arrivals
    reg [1:0] arrive_a, arrive_b;
    reg       arrive_last [0:1];
    reg       arrive_first [0:1];
    reg [ROWS-1:0]   arrive_z [0:1];
    reg [ROWS-1:0]   arrive_zero [0:1];
    reg [ROWS-1:0]   arrive_shared [0:1];
    reg [ROWS*2-1:0] arrive_column [0:1];
    reg [ROWS*2-1:0] arrive_bank [0:1];
    wire beat_a = beat_go_a && beat_gnt;
    wire beat_b = (state == FEED_BEATB) && beat_gnt;

    reg [ROWS*2-1:0] bank_of_row;
    reg [ROWS*2-1:0] column_of_row;
    always @(*) begin
        for (i = 0; i < ROWS; i = i + 1) begin
            bank_of_row[i*2 +: 2]   = row_bank[i];
            column_of_row[i*2 +: 2] = row_shared_column[i];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrive_a <= 2'd0;
            arrive_b <= 2'd0;
        end else begin
            arrive_a <= {arrive_a[0], beat_a};
            arrive_b <= {arrive_b[0], beat_b};
        end
    end

    always @(posedge clk) begin
        arrive_first[0]  <= first_pair;
        arrive_last[0]   <= (pair == last_pair);
        arrive_z[0]      <= row_z;
        arrive_zero[0]   <= row_zero;
        arrive_shared[0] <= row_shared;
        arrive_column[0] <= column_of_row;
        arrive_bank[0]   <= bank_of_row;
        arrive_first[1]  <= arrive_first[0];
        arrive_last[1]   <= arrive_last[0];
        arrive_z[1]      <= arrive_z[0];
        arrive_zero[1]   <= arrive_zero[0];
        arrive_shared[1] <= arrive_shared[0];
        arrive_column[1] <= arrive_column[0];
        arrive_bank[1]   <= arrive_bank[0];
    end

    // column words of the pair, and the second term of each row
    reg [63:0] column_stage [0:3];
    reg [31:0] z_low;
    reg [31:0] row_high [0:ROWS-1];
    reg        pending_high;
    reg        pending_last;
    reg [1:0]  column_of_bank [0:3];
    reg [1:0]  bank_index;

    // column j of the tile is row c0 + j, whose bank is (c0 + j + pair) mod 4
    reg [1:0] pair_low_d [0:1];
    always @(posedge clk) begin
        pair_low_d[0] <= pair[1:0];
        pair_low_d[1] <= pair_low_d[0];
    end

    reg [1:0] arrive_cached;
    reg [1:0] arrive_fill;
    reg [3:0] offset_d [0:1];
    always @(posedge clk) begin
        offset_d[0]          <= cache_offset;
        offset_d[1]          <= offset_d[0];
        arrive_generation[0] <= cache_generation;
        arrive_generation[1] <= arrive_generation[0];
    end

    wire fill_current = (arrive_generation[1] == cache_generation) && !cache_clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrive_cached <= 2'd0;
            arrive_fill   <= 2'd0;
        end else begin
            arrive_cached <= {arrive_cached[0], beat_a && use_cache};
            arrive_fill   <= {arrive_fill[0], beat_a && !use_cache && cache_tile && !cache_valid[cache_offset]};
        end
    end

    // whether the pair ahead reads its column words from the cache, kept like its addresses
    wire        ahead_first       = !(ahead_same || ahead_step) && (order == ORDER_CHAIN) && (chunk == 5'd0);
    wire        cache_tile_ahead  = (ahead_same || ahead_step) ? cache_tile : (order != ORDER_PREV);
    wire [6:0]  cache_base_ahead  = !ahead_first ? cache_base : (block != 3'd0) ? {1'b0, block - 3'd1, 3'd0} : 7'd0;
    wire [15:0] cache_valid_ahead = (ahead_first ? 16'd0 : cache_valid) |
                                    ((fill_now && (rsp_gnt == 4'hF) && fill_current) ? (16'd1 << fill_offset) : 16'd0);
    wire [3:0]  offset_ahead      = ahead_pair[3:0] - cache_base_ahead[3:0];
    wire        use_cache_ahead   = cache_tile_ahead && cache_valid_ahead[offset_ahead] &&
                                    !(arrive_a[0] && arrive_fill[0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            use_cache <= 1'b0;
        else
            use_cache <= use_cache_ahead;
    end

    always @(posedge clk)
        cache_offset_r <= offset_ahead;

    assert property (@(posedge clk) disable iff (!rst_n || test_mode) (state == FEED_BEAT) |->
                     (use_cache == (cache_tile && cache_valid[cache_offset] && !fill_now)) &&
                     (cache_offset_r == cache_offset));

    // a copy that the builder's writes crowd out is simply not made
    always @(*) begin
        fill_now    = arrive_a[1] && arrive_fill[1];
        fill_offset = offset_d[1];
    end

    wire stage_clk;

    jd_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (arrive_a[1]),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
    );

    always @(posedge stage_clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            bank_index = i[1:0] + pair_low_d[1];
            column_stage[i] <= arrive_cached[1] ? rsp_rdata[bank_index*64 +: 64]
                                                : fac_rdata[bank_index*64 +: 64];
        end
        z_low <= vec_rdata;
    end

    // operands of the pair's two terms
    // The first term goes to the lanes as the row words arrive and the second in the cycle after,
    // while the column words are still staged. A shared row is one of the group's own columns,
    // which only the chain tiles hold, at positions 0 to 3.
    reg [31:0]     first_row [0:ROWS-1];
    reg [31:0]     first_high [0:ROWS-1];
    reg [63:0]     shared_word;
    reg [ROWS-1:0] first_conj;
    reg [ROWS-1:0] high_conj;
    integer        p;
    always @(*) begin
        for (i = 0; i < ROWS; i = i + 1) begin
            shared_word = 64'd0;
            for (p = 0; p < 4; p = p + 1)
                if (p % ROWS == i && arrive_column[1][i*2 +: 2] == p[1:0])
                    shared_word = column_stage[p];
            first_conj[i] = !arrive_z[1][i];
            if (arrive_zero[1][i]) begin
                first_row[i]  = 32'd0;
                first_high[i] = 32'd0;
            end else if (arrive_shared[1][i]) begin
                first_row[i]  = shared_word[31:0];
                first_high[i] = shared_word[63:32];
            end else if (arrive_z[1][i]) begin
                first_row[i]  = z_low;
                first_high[i] = vec_rdata;
            end else begin
                first_row[i]  = fac_rdata[arrive_bank[1][i*2 +: 2]*64 +: 32];
                first_high[i] = fac_rdata[arrive_bank[1][i*2 +: 2]*64 + 32 +: 32];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_high <= 1'b0;
            pending_last <= 1'b0;
        end else begin
            pending_high <= arrive_b[1];
            if (arrive_b[1])
                pending_last <= arrive_last[1];
        end
    end

    wire high_clk;

    jd_clock_gate u_high_gate (
        .clk       (clk),
        .enable    (arrive_b[1]),
        .scan_en   (scan_en),
        .gated_clk (high_clk)
    );

    always @(posedge high_clk) begin
        for (i = 0; i < ROWS; i = i + 1)
            row_high[i] <= first_high[i];
        high_conj <= first_conj;
    end

    always @(*) begin
        lane_valid       = arrive_b[1] || pending_high;
        lane_first       = arrive_b[1] && arrive_first[1];
        lane_last        = pending_high && pending_last;
        lane_conj_column = pending_high ? high_conj : first_conj;
        for (i = 0; i < ROWS; i = i + 1)
            lane_row[i*32 +: 32] = pending_high ? row_high[i] : first_row[i];
        for (i = 0; i < 4; i = i + 1)
            lane_column[i*32 +: 32] = pending_high ? column_stage[i][63:32] : column_stage[i][31:0];
    end

    // tiles and beats; the next tile is taken with the last beat of the one before
    assign take_tile = !gen_done && (!tile_valid || tile_ready) &&
                       ((state == FEED_TILE) || (state == FEED_BEATB && beat_gnt && pair == last_pair));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cache_tile       <= 1'b0;
            cache_valid      <= 16'd0;
            cache_base       <= 7'd0;
            cache_generation <= 1'b0;
        end else begin
            if (take_tile) begin
                cache_tile <= (order != ORDER_PREV);
                if (cache_clear) begin
                    cache_valid      <= 16'd0;
                    cache_base       <= (block != 3'd0) ? {1'b0, block - 3'd1, 3'd0} : 7'd0;
                    cache_generation <= !cache_generation;
                end
            end
            if (fill_now && (rsp_gnt == 4'hF) && fill_current)
                cache_valid[fill_offset] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (take_tile) begin
            rows         <= tile_rows;
            rows_block   <= tile_block;
            rows_quarter <= tile_quarter;
            last_pair    <= pair_end - 7'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running      <= 1'b0;
            block_count  <= 4'd0;
            block        <= 3'd0;
            quarter      <= 2'd0;
            order        <= ORDER_CHAIN;
            second       <= 1'b0;
            chunk        <= 5'd0;
            slot_r       <= 1'b0;
            gen_done     <= 1'b0;
            state        <= FEED_IDLE;
            pair         <= 7'd0;
            first_pair   <= 1'b0;
            tile_valid   <= 1'b0;
            tile_data    <= {ROWS*6+6{1'b0}};
            owed         <= 2'd0;
            issued       <= 1'b0;
        end else begin
            issued <= 1'b0;
            owed <= owed + {1'b0, beat_b && (pair == last_pair)} - {1'b0, release_tile};
            if (tile_valid && tile_ready)
                tile_valid <= 1'b0;
            if (take_tile) begin
                // hand the tile to the panel and start its terms
                tile_valid <= 1'b1;
                tile_data  <= {tile_empty, tile_rows, tile_block, tile_quarter};
                pair       <= pair_begin;
                first_pair <= 1'b1;
                block      <= next_block;
                quarter    <= next_quarter;
                order      <= next_order;
                second     <= next_second;
                chunk      <= next_chunk;
                gen_done   <= next_gen_done;
            end
            case (state)
                FEED_IDLE: begin
                    if (start) begin
                        running     <= 1'b1;
                        block_count <= blocks;
                        block       <= 3'd0;
                        quarter     <= 2'd0;
                        order       <= ORDER_CHAIN;
                        second      <= 1'b0;
                        chunk       <= 5'd0;
                        slot_r      <= slot;
                        gen_done    <= 1'b0;
                        state       <= FEED_TILE;
                    end
                end
                FEED_TILE: begin
                    if (gen_done)
                        state <= FEED_FLUSH;
                    else if (take_tile)
                        state <= tile_empty ? FEED_TILE : FEED_BEAT;
                end
                FEED_BEAT: begin
                    if (beat_a)
                        state <= FEED_BEATB;
                end
                FEED_BEATB: begin
                    if (beat_gnt) begin
                        if (!take_tile)
                            first_pair <= 1'b0;
                        if (pair != last_pair) begin
                            pair  <= pair + 7'd1;
                            state <= FEED_BEAT;
                        end else if (gen_done) begin
                            state <= FEED_FLUSH;
                        end else if (take_tile) begin
                            state <= tile_empty ? FEED_TILE : FEED_BEAT;
                        end else begin
                            state <= FEED_TILE;
                        end
                    end
                end
                default: begin
                    if (!tile_valid && owed == 2'd0 && !arrive_a[0] && !arrive_b[0] &&
                        !arrive_a[1] && !arrive_b[1] && !pending_high && !lane_valid) begin
                        state   <= FEED_IDLE;
                        running <= 1'b0;
                        issued  <= 1'b1;
                    end
                end
            endcase
        end
    end

    // scoreboard updates; a group's entry clears when its first tile starts
    integer g;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (g = 0; g < 8; g = g + 1) begin
                done_rows[g] <= 16'd0;
                done_next[g] <= 16'd0;
            end
            count_z <= 8'd0;
        end else begin
            if (take_tile && order == ORDER_CHAIN && chunk == 5'd0) begin
                done_rows[{block[0], quarter}] <= 16'd0;
                done_next[{block[0], quarter}] <= 16'd0;
                count_z[{block[0], quarter}]   <= 1'b0;
            end
            for (g = 0; g < 8; g = g + 1) begin
                if (done_chain && done_chain_group[2:0] == g[2:0]) begin
                    done_rows[g] <= done_rows[g] | (16'hF << {done_chain_group[1:0], 2'd0}) |
                                    ((done_chain_next && !done_chain_late) ? (16'hF0 << {done_chain_group[1:0], 2'd0}) : 16'd0) |
                                    ((done_j && done_j_group[2:0] == g[2:0]) ? (16'd1 << done_j_row) : 16'd0);
                    done_next[g] <= done_next[g] | ((done_chain_next && done_chain_late) ? 16'hF : 16'd0) |
                                    ((done_b && done_b_group[2:0] == g[2:0]) ? (16'd1 << done_b_row) : 16'd0);
                end else begin
                    if (done_j && done_j_group[2:0] == g[2:0])
                        done_rows[g] <= done_rows[g] | (16'd1 << done_j_row);
                    if (done_b && done_b_group[2:0] == g[2:0])
                        done_next[g] <= done_next[g] | (16'd1 << done_b_row);
                end
            end
            if (done_z)
                count_z[done_z_group[2:0]] <= 1'b1;
        end
    end

endmodule
