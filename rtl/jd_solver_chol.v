module jd_solver_chol #(
    parameter ROWS      = 3,
    parameter NEXT_ROWS = 1
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_mode,
    input  wire                   scan_en,

    input  wire                   start,
    input  wire                   half,
    input  wire [1:0]             sub,
    output reg                    done,
    output wire                   singular,

    input  wire [15:0]            cfg_code_active,
    input  wire [63:0]            cfg_code_window,
    input  wire [3:0]             cfg_sol_shift,
    input  wire [255:0]           omega,

    // factor banks
    output reg  [3:0]             fac_req,
    output reg  [3:0]             fac_write,
    output reg  [35:0]            fac_addr,
    output reg  [255:0]           fac_wdata,
    output reg  [255:0]           fac_wmask,
    input  wire [3:0]             fac_gnt,
    input  wire [255:0]           fac_rdata,

    // response banks, words 496 to 511
    output wire [3:0]             rsp_req,
    output wire                   rsp_write,
    output wire [35:0]            rsp_addr,
    output wire [255:0]           rsp_wdata,
    input  wire [3:0]             rsp_gnt,
    input  wire [255:0]           rsp_rdata,

    // vector bank 0
    output reg                    vec_req,
    output reg                    vec_write,
    output reg  [7:0]             vec_addr,
    output reg  [31:0]            vec_wdata,
    input  wire                   vec_gnt,
    input  wire [31:0]            vec_rdata,

    // lane array
    output wire                   lane_valid,
    output wire                   lane_first,
    output wire                   lane_last,
    output wire [ROWS-1:0]        lane_conj_column,
    output wire [ROWS*32-1:0]     lane_row,
    output wire [127:0]           lane_column,
    input  wire                   drain_valid,
    input  wire [ROWS*160-1:0]    drain_re,
    input  wire [ROWS*160-1:0]    drain_im
);

    localparam [1:0] KIND_J    = 2'd0;
    localparam [1:0] KIND_NEXT = 2'd1;
    localparam [1:0] KIND_NONE = 2'd3;
    localparam TILE_BITS = ROWS * 6 + 6;  // {virtual, rows, block, quarter}
    // Results waiting for the dispatch: two held copies and the lanes' own drain register, which
    // keeps a result until the next tile ends. A result stays in the drain register while both
    // copies are full; the feed lets at most RESULTS tiles end ahead of the dispatch.
    localparam HELD    = 2;
    localparam RESULTS = HELD + 1;
    // a tile has at most 28 terms of magnitude 2^31, so its sums fit in 37 bits
    localparam KEPT = 37;

    // sub-block
    reg        half_r;
    reg [4:0]  first_symbol;
    reg [3:0]  blocks;
    reg        slot;
    reg        running;

    wire job_clk;

    jd_clock_gate u_job_gate (
        .clk (clk), .enable (start), .scan_en (scan_en), .gated_clk (job_clk));

    always @(posedge job_clk or negedge rst_n) begin
        if (!rst_n) begin
            half_r       <= 1'b0;
            first_symbol <= 5'd0;
            blocks       <= 4'd8;
            slot         <= 1'b0;
        end else begin
            half_r       <= half;
            first_symbol <= (sub == 2'd0) ? 5'd0 : (sub == 2'd1) ? 5'd8 : 5'd15;
            blocks       <= (sub == 2'd0) ? 4'd8 : 4'd7;
            slot         <= sub[0];
        end
    end

    reg start_d;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            start_d <= 1'b0;
        else
            start_d <= start;
    end

    // units
    reg  [1:0]           held_count;
    wire                 feed_issued;
    wire                 tile_valid;
    wire [TILE_BITS-1:0] tile_data;
    wire                 tile_ready;
    reg                  release_tile;
    wire                 done_j_rows, done_b, done_z, chain_done, chain_next, chain_late;
    wire [3:0]           done_row;
    wire [5:0]           done_j_group_rows, done_b_group, done_z_group, chain_done_group;
    wire                 beat_req;
    wire                 beat_cached;
    wire [3:0]           beat_fac_req;
    wire [35:0]          beat_fac_addr;
    wire                 beat_vec_req;
    wire [7:0]           beat_vec_addr;
    reg                  beat_gnt;

    jd_solver_feed #(.ROWS(ROWS), .NEXT_ROWS(NEXT_ROWS)) u_feed (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .start            (start_d),
        .blocks           (blocks),
        .slot             (slot),
        .issued           (feed_issued),
        .tile_valid       (tile_valid),
        .tile_data        (tile_data),
        .tile_ready       (tile_ready),
        .release_tile     (release_tile),
        .result_room      (RESULTS[2:0] - {1'b0, held_count}),
        .done_chain       (chain_done),
        .done_chain_group (chain_done_group[4:0]),
        .done_chain_next  (chain_next),
        .done_chain_late  (chain_late),
        .done_j           (done_j_rows),
        .done_j_group     (done_j_group_rows[4:0]),
        .done_j_row       (done_row),
        .done_b           (done_b),
        .done_b_group     (done_b_group[4:0]),
        .done_b_row       (done_row),
        .done_z           (done_z),
        .done_z_group     (done_z_group[4:0]),
        .beat_req         (beat_req),
        .fac_req          (beat_fac_req),
        .fac_addr         (beat_fac_addr),
        .vec_req          (beat_vec_req),
        .vec_addr         (beat_vec_addr),
        .beat_gnt         (beat_gnt),
        .fac_rdata        (fac_rdata),
        .beat_cached      (beat_cached),
        .rsp_req          (rsp_req),
        .rsp_write        (rsp_write),
        .rsp_addr         (rsp_addr),
        .rsp_wdata        (rsp_wdata),
        .rsp_gnt          (rsp_gnt),
        .rsp_rdata        (rsp_rdata),
        .vec_rdata        (vec_rdata),
        .lane_valid       (lane_valid),
        .lane_first       (lane_first),
        .lane_last        (lane_last),
        .lane_conj_column (lane_conj_column),
        .lane_row         (lane_row),
        .lane_column      (lane_column)
    );

    // tiles
    localparam DEPTH = 6;
    wire [TILE_BITS-1:0] fifo [0:DEPTH-1];
    reg  [2:0]           fifo_head, fifo_tail;
    reg  [2:0]           fifo_count;

    assign tile_ready = (fifo_count < DEPTH);

    // the head tile and its dispatched row code are kept in registers, loaded with the values of
    // the next cycle, so that the dispatch does not start with the queue's read mux
    reg  [TILE_BITS-1:0] head_tile;
    wire                 head_virtual = head_tile[TILE_BITS-1];
    reg                  virtual_re, virtual_im;
    reg                  read_re, read_im;
    wire [5:0]           head_group   = {1'b0, head_tile[4:0]};

    // dispatch: rows of the head tile in order, to the chain or to the row engine
    reg  [2:0]  dispatch_row;
    reg         held_read, held_write;
    reg         drain_pending;
    wire [ROWS*4*KEPT-1:0] held_re [0:HELD-1];
    wire [ROWS*4*KEPT-1:0] held_im [0:HELD-1];
    wire        drain_full = (held_count != 2'd0);
    wire        copy_now   = (drain_valid || drain_pending) && (held_count != HELD);
    reg  [5:0]  dispatch_code;
    wire        dispatch_none = (dispatch_code[5:4] == KIND_NONE);
    // rows c0 .. c0 + 7 of a group go to the chain: its own four, and the next group's four,
    // which at a block's end are the first rows of the next block (without NEXT_ROWS its own alone)
    function automatic chain_row;
        input [5:0] code;
        input [1:0] quarter_in;
        reg   [4:0] offset;
        begin
            offset = {1'b0, code[3:0]} - {1'b0, quarter_in, 2'd0};
            if (code[5:4] == KIND_J)
                chain_row = !offset[4] && (offset < (NEXT_ROWS ? 5'd8 : 5'd4));
            else if (code[5:4] == KIND_NEXT)
                chain_row = NEXT_ROWS && (quarter_in == 2'd3) && (code[3:2] == 2'd0);
            else
                chain_row = 1'b0;
        end
    endfunction

    function automatic [2:0] chain_local;
        input [5:0] code;
        input [1:0] quarter_in;
        begin
            if (code[5:4] == KIND_NEXT)
                chain_local = {1'b1, code[1:0]};
            else
                chain_local = code[2:0] - {quarter_in[0], 2'd0};
        end
    endfunction

    reg         dispatch_diag;
    reg  [2:0]  dispatch_local;
    wire        tile_ready_go = (fifo_count != 3'd0) && (head_virtual || drain_full);

    reg  [159:0]         dispatch_re, dispatch_im;
    reg  [4*KEPT-1:0]    held_row_re, held_row_im;
    integer              c;
    always @(*) begin
        held_row_re = held_re[read_re][dispatch_row*4*KEPT +: 4*KEPT];
        held_row_im = held_im[read_im][dispatch_row*4*KEPT +: 4*KEPT];
        for (c = 0; c < 4; c = c + 1) begin
            dispatch_re[c*40 +: 40] = virtual_re ? 40'd0 : {{(40-KEPT){held_row_re[c*KEPT+KEPT-1]}}, held_row_re[c*KEPT +: KEPT]};
            dispatch_im[c*40 +: 40] = virtual_im ? 40'd0 : {{(40-KEPT){held_row_im[c*KEPT+KEPT-1]}}, held_row_im[c*KEPT +: KEPT]};
        end
    end

    wire chain_row_ready, rows_row_ready;
    wire chain_row_valid = tile_ready_go && !dispatch_none && dispatch_diag;
    wire rows_row_valid  = tile_ready_go && !dispatch_none && !dispatch_diag;
    wire row_taken = tile_ready_go && (dispatch_none || (dispatch_diag ? chain_row_ready : rows_row_ready));
    wire tile_taken = row_taken && (dispatch_row == ROWS - 1);
    wire tile_taken_held = tile_taken && !head_virtual;

    // rows ahead of the dispatch, for the row engine's fetch
    reg  [2:0]  ahead_tile;
    reg  [2:0]  ahead_row;
    wire [3:0]  ahead_sum   = {1'b0, fifo_head} + {1'b0, ahead_tile};
    wire [2:0]  ahead_index = (ahead_sum >= DEPTH) ? ahead_sum[2:0] - DEPTH[2:0] : ahead_sum[2:0];
    wire [TILE_BITS-1:0] ahead_data = fifo[ahead_index];
    wire [5:0]  ahead_code  = ahead_data[5 + ahead_row*6 +: 6];
    wire [5:0]  ahead_group = {1'b0, ahead_data[4:0]};
    wire        ahead_skip  = (ahead_code[5:4] == KIND_NONE) || chain_row(ahead_code, ahead_data[1:0]);
    wire        ahead_have  = (ahead_tile < fifo_count);
    wire        ahead_ready;
    wire        ahead_valid = ahead_have && !ahead_skip;
    wire        ahead_step  = ahead_have && (ahead_skip || ahead_ready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_head    <= 3'd0;
            fifo_tail    <= 3'd0;
            fifo_count   <= 3'd0;
            dispatch_row <= 3'd0;
            held_count    <= 2'd0;
            held_read     <= 1'b0;
            held_write    <= 1'b0;
            drain_pending <= 1'b0;
            release_tile  <= 1'b0;
            ahead_tile    <= 3'd0;
            ahead_row    <= 3'd0;
        end else begin
            release_tile <= 1'b0;
            if (start) begin
                fifo_head    <= 3'd0;
                fifo_tail    <= 3'd0;
                fifo_count   <= 3'd0;
                dispatch_row  <= 3'd0;
                held_count    <= 2'd0;
                held_read     <= 1'b0;
                held_write    <= 1'b0;
                drain_pending <= 1'b0;
                ahead_tile    <= 3'd0;
                ahead_row    <= 3'd0;
            end else begin
                if (tile_valid && tile_ready)
                    fifo_tail <= (fifo_tail == DEPTH - 1) ? 3'd0 : fifo_tail + 3'd1;
                // the lanes' result moves to the held copy as soon as that is free, which
                // releases the lanes for the next tile's last terms
                if (copy_now) begin
                    drain_pending <= 1'b0;
                    release_tile  <= 1'b1;
                    held_write    <= !held_write;
                end else if (drain_valid) begin
                    drain_pending <= 1'b1;
                end
                held_count <= held_count + {1'b0, copy_now} - {1'b0, tile_taken_held};
                if (tile_taken_held)
                    held_read <= !held_read;
                if (row_taken)
                    dispatch_row <= (dispatch_row == ROWS - 1) ? 3'd0 : dispatch_row + 3'd1;
                if (tile_taken) begin
                    fifo_head <= (fifo_head == DEPTH - 1) ? 3'd0 : fifo_head + 3'd1;
                end
                fifo_count <= fifo_count + {2'd0, tile_valid && tile_ready} - {2'd0, tile_taken};
                // the look-ahead position moves with the head
                begin : ahead_move
                    reg [2:0] next_tile;
                    reg [2:0] next_row;
                    next_tile = ahead_tile;
                    next_row  = ahead_row;
                    if (ahead_step) begin
                        if (ahead_row == ROWS - 1) begin
                            next_row  = 3'd0;
                            next_tile = ahead_tile + 3'd1;
                        end else begin
                            next_row = ahead_row + 3'd1;
                        end
                    end
                    if (tile_taken)
                        next_tile = next_tile - 3'd1;
                    ahead_tile <= next_tile;
                    ahead_row  <= next_row;
                end
            end
        end
    end

    // one gated clock an entry
    genvar f;
    generate
        for (f = 0; f < DEPTH; f = f + 1) begin : g_fifo
            wire                entry_clk;
            reg [TILE_BITS-1:0] value;

            jd_clock_gate u_gate (
                .clk       (clk),
                .enable    (tile_valid && tile_ready && fifo_tail == f),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk)
                value <= tile_data;

            assign fifo[f] = value;
        end
    endgenerate

    // head tile and dispatched row of the next cycle
    reg [2:0]           head_next, dispatch_row_next;
    reg [TILE_BITS-1:0] head_tile_next;
    reg [5:0]           dispatch_code_next;

    always @(*) begin
        head_next         = fifo_head;
        dispatch_row_next = dispatch_row;
        if (start) begin
            head_next         = 3'd0;
            dispatch_row_next = 3'd0;
        end else begin
            if (tile_taken)
                head_next = (fifo_head == DEPTH - 1) ? 3'd0 : fifo_head + 3'd1;
            if (row_taken)
                dispatch_row_next = (dispatch_row == ROWS - 1) ? 3'd0 : dispatch_row + 3'd1;
        end
        if (tile_valid && tile_ready && fifo_tail == head_next)
            head_tile_next = tile_data;
        else
            head_tile_next = fifo[head_next];
        dispatch_code_next = head_tile_next[5 + dispatch_row_next*6 +: 6];
    end

    // copies of held_read and of the head's virtual bit for the dispatched sums spread their load
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_re <= 1'b0;
            read_im <= 1'b0;
        end else begin
            read_re <= !start && (read_re ^ tile_taken_held);
            read_im <= !start && (read_im ^ tile_taken_held);
        end
    end

    always @(posedge clk) begin
        virtual_re <= head_tile_next[TILE_BITS-1];
        virtual_im <= head_tile_next[TILE_BITS-1];
    end

    assert property (@(posedge clk) disable iff (!rst_n || test_mode) read_re == held_read && read_im == held_read);

    always @(posedge clk) begin
        head_tile      <= head_tile_next;
        dispatch_code  <= dispatch_code_next;
        dispatch_diag  <= chain_row(dispatch_code_next, head_tile_next[1:0]);
        dispatch_local <= chain_local(dispatch_code_next, head_tile_next[1:0]);
    end

    // held copies
    reg [ROWS*4*KEPT-1:0] drain_kept_re, drain_kept_im;
    integer               v;

    always @(*) begin
        for (v = 0; v < ROWS * 4; v = v + 1) begin
            drain_kept_re[v*KEPT +: KEPT] = drain_re[v*40 +: KEPT];
            drain_kept_im[v*KEPT +: KEPT] = drain_im[v*40 +: KEPT];
        end
    end

    genvar h;
    generate
        for (h = 0; h < HELD; h = h + 1) begin : g_held
            wire                  held_clk;
            reg [ROWS*4*KEPT-1:0] value_re, value_im;

            jd_clock_gate u_gate (
                .clk       (clk),
                .enable    (copy_now && (held_write == h)),
                .scan_en   (scan_en),
                .gated_clk (held_clk)
            );

            always @(posedge held_clk) begin
                value_re <= drain_kept_re;
                value_im <= drain_kept_im;
            end

            assign held_re[h] = value_re;
            assign held_im[h] = value_im;
        end
    endgenerate

    genvar n;
    generate
        for (n = 0; n < ROWS * 4; n = n + 1) begin : g_range
            assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                             drain_valid |-> ((drain_re[n*40+KEPT-1 +: 41-KEPT] == {(41-KEPT){1'b0}}) ||
                                              (drain_re[n*40+KEPT-1 +: 41-KEPT] == {(41-KEPT){1'b1}})) &&
                                             ((drain_im[n*40+KEPT-1 +: 41-KEPT] == {(41-KEPT){1'b0}}) ||
                                              (drain_im[n*40+KEPT-1 +: 41-KEPT] == {(41-KEPT){1'b1}})));
        end
    endgenerate

    // chain and row engine
    wire        chain_idle, rows_idle;
    wire        chain_read_req;
    wire [1:0]  chain_read_bank;
    wire [8:0]  chain_read_addr;
    reg         chain_read_gnt;
    wire [3:0]  rows_read_req;
    wire [35:0] rows_read_addr;
    reg  [3:0]  rows_read_gnt;
    wire        chain_rot_req, rows_rot_req;
    wire [31:0] chain_rot_value, rows_rot_value;
    wire        chain_rot_conj;
    wire [3:0]  chain_rot_column, chain_rot_row, rows_rot_column, rows_rot_row;
    wire [2:0]  chain_rot_block, rows_rot_column_block, rows_rot_row_block;
    wire [4:0]  chain_rot_tag;
    wire [2:0]  chain_rot_row_block;
    wire [4:0]  rows_rot_tag;
    wire        chain_write_req, rows_write_req, rows_write_urgent;
    wire [1:0]  chain_write_bank, rows_write_bank;
    wire [8:0]  chain_write_addr, rows_write_addr;
    wire [63:0] chain_write_data, chain_write_mask, rows_write_data, rows_write_mask;
    reg         chain_write_gnt, rows_write_gnt;
    wire        rows_vec_req, rows_vec_write;
    wire [7:0]  rows_vec_addr;
    wire [31:0] rows_vec_wdata;
    reg         rows_vec_gnt;
    wire        publish_ok;
    wire [5:0]  publish_group;
    wire [1:0]  set_valid;
    wire [11:0] set_group;
    wire [383:0] set_factor;
    wire [119:0] set_scale;
    wire [47:0] set_shift;
    wire        rot_done;
    wire [5:0]  rot_done_tag;
    wire [31:0] rot_result;
    // the chain's own rows go first, then the row engine, then the chain's next rows
    wire        chain_rot_urgent;
    wire        take_chain    = chain_rot_req && (chain_rot_urgent || !rows_rot_req);
    wire        chain_rot_gnt = take_chain;
    wire        rows_rot_gnt  = rows_rot_req && !take_chain;

    jd_solver_chain #(.NEXT_ROWS(NEXT_ROWS)) u_chain (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .start            (start_d),
        .groups           ({blocks, 2'd0}),
        .code_active      (cfg_code_active),
        .idle             (chain_idle),
        .row_valid        (chain_row_valid),
        .row_group        (head_group),
        .row_local        (dispatch_local),
        .row_re           (dispatch_re),
        .row_im           (dispatch_im),
        .row_ready        (chain_row_ready),
        .read_req         (chain_read_req),
        .read_bank        (chain_read_bank),
        .read_addr        (chain_read_addr),
        .read_gnt         (chain_read_gnt),
        .fac_rdata        (fac_rdata),
        .rot_req          (chain_rot_req),
        .rot_value        (chain_rot_value),
        .rot_conj         (chain_rot_conj),
        .rot_column_code  (chain_rot_column),
        .rot_row_code     (chain_rot_row),
        .rot_column_block (chain_rot_block),
        .rot_row_block    (chain_rot_row_block),
        .rot_tag          (chain_rot_tag),
        .rot_urgent       (chain_rot_urgent),
        .rot_gnt          (chain_rot_gnt),
        .rot_done         (rot_done && !rot_done_tag[5]),
        .rot_done_tag     (rot_done_tag[4:0]),
        .rot_result       (rot_result),
        .write_req        (chain_write_req),
        .write_bank       (chain_write_bank),
        .write_addr       (chain_write_addr),
        .write_data       (chain_write_data),
        .write_mask       (chain_write_mask),
        .write_gnt        (chain_write_gnt),
        .publish_ok       (publish_ok),
        .publish_group    (publish_group),
        .set_valid        (set_valid),
        .set_group        (set_group),
        .set_factor       (set_factor),
        .set_scale        (set_scale),
        .set_shift        (set_shift),
        .done_group       (chain_done),
        .done_group_index (chain_done_group),
        .done_next        (chain_next),
        .done_next_late   (chain_late),
        .singular         (singular)
    );

    jd_solver_rows #(.ROWS(ROWS)) u_rows (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .start            (start_d),
        .slot             (slot),
        .gain             (cfg_sol_shift),
        .idle             (rows_idle),
        .ahead_valid      (ahead_valid),
        .ahead_group      (ahead_group),
        .ahead_row        (ahead_code),
        .ahead_ready      (ahead_ready),
        .read_req         (rows_read_req),
        .read_addr        (rows_read_addr),
        .read_gnt         (rows_read_gnt),
        .fac_rdata        (fac_rdata),
        .vec_req          (rows_vec_req),
        .vec_write        (rows_vec_write),
        .vec_addr         (rows_vec_addr),
        .vec_wdata        (rows_vec_wdata),
        .vec_gnt          (rows_vec_gnt),
        .vec_rdata        (vec_rdata),
        .rot_req          (rows_rot_req),
        .rot_value        (rows_rot_value),
        .rot_column_code  (rows_rot_column),
        .rot_row_code     (rows_rot_row),
        .rot_column_block (rows_rot_column_block),
        .rot_row_block    (rows_rot_row_block),
        .rot_tag          (rows_rot_tag),
        .rot_gnt          (rows_rot_gnt),
        .rot_done         (rot_done && rot_done_tag[5]),
        .rot_done_tag     (rot_done_tag[4:0]),
        .rot_result       (rot_result),
        .row_valid        (rows_row_valid),
        .row_re           (dispatch_re),
        .row_im           (dispatch_im),
        .row_ready        (rows_row_ready),
        .set_valid        (set_valid),
        .set_group        (set_group),
        .set_factor       (set_factor),
        .set_scale        (set_scale),
        .set_shift        (set_shift),
        .publish_group    (publish_group),
        .publish_ok       (publish_ok),
        .write_urgent     (rows_write_urgent),
        .write_req        (rows_write_req),
        .write_bank       (rows_write_bank),
        .write_addr       (rows_write_addr),
        .write_data       (rows_write_data),
        .write_mask       (rows_write_mask),
        .write_gnt        (rows_write_gnt),
        .done_j           (done_j_rows),
        .done_j_group     (done_j_group_rows),
        .done_b           (done_b),
        .done_b_group     (done_b_group),
        .done_z           (done_z),
        .done_z_group     (done_z_group),
        .done_row         (done_row)
    );

    // rotations
    // phase = omega of the column's code at its symbol minus omega of the row's code at its symbol
    reg         r0_valid;
    reg [31:0]  r0_value;
    reg         r0_conj;
    reg [5:0]   r0_tag;
    reg [3:0]   r0_window_column, r0_window_row;
    reg [2:0]   r0_block_column, r0_block_row;

    wire [3:0]  req_column = take_chain ? chain_rot_column : rows_rot_column;
    wire [3:0]  req_row    = take_chain ? chain_rot_row : rows_rot_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            r0_valid <= 1'b0;
        else
            r0_valid <= chain_rot_req || rows_rot_req;
    end

    always @(posedge clk) begin
        r0_value         <= take_chain ? chain_rot_value : rows_rot_value;
        r0_conj          <= take_chain ? chain_rot_conj : 1'b1;
        r0_tag           <= take_chain ? {1'b0, chain_rot_tag} : {1'b1, rows_rot_tag};
        r0_window_column <= cfg_code_window[req_column*4 +: 4];
        r0_window_row    <= cfg_code_window[req_row*4 +: 4];
        r0_block_column  <= take_chain ? chain_rot_block : rows_rot_column_block;
        r0_block_row     <= take_chain ? chain_rot_row_block : rows_rot_row_block;
    end

    // a symbol starts at 16 (31 half + symbol), so omega t mod 2^22 is 16 (omega u mod 2^18)
    wire [4:0]         symbol_column = first_symbol + {2'd0, r0_block_column};
    wire [4:0]         symbol_row    = first_symbol + {2'd0, r0_block_row};
    wire [5:0]         unit_column   = {1'b0, symbol_column} + (half_r ? 6'd31 : 6'd0);
    wire [5:0]         unit_row      = {1'b0, symbol_row} + (half_r ? 6'd31 : 6'd0);
    wire signed [15:0] omega_column  = omega[r0_window_column*16 +: 16];
    wire signed [15:0] omega_row     = omega[r0_window_row*16 +: 16];
    wire signed [22:0] turn_column   = omega_column * $signed({1'b0, unit_column});
    wire signed [22:0] turn_row      = omega_row * $signed({1'b0, unit_row});
    wire [17:0]        turn          = turn_column[17:0] - turn_row[17:0];

    reg [5:0] r_tag_d [0:3];
    integer   t;
    always @(posedge clk) begin
        r_tag_d[0] <= r0_tag;
        for (t = 1; t < 4; t = t + 1)
            r_tag_d[t] <= r_tag_d[t-1];
    end

    jd_solver_rot u_rotate (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (r0_valid),
        .conj      (r0_conj),
        .value     (r0_value),
        .phase     ({turn, 4'd0}),
        .out_valid (rot_done),
        .rotated   (rot_result)
    );

    assign rot_done_tag = r_tag_d[3];

    // factor banks
    // The beat of the lanes goes first unless the panel is urgent: the row engine's write queue
    // fills, the chain has waited two cycles, or the dispatch waits for fetched values. Free banks
    // then go to the chain, the row engine's writes and its reads, in that order. Requests do not
    // depend on grants, and a beat counts only if all its banks are granted.
    reg [1:0] chain_wait;
    reg [3:0] fetch_wait;
    wire      rows_starved  = rows_row_valid && !rows_row_ready && (fetch_wait >= 4'd3);
    wire      panel_first   = rows_write_urgent || (chain_wait == 2'd3) || rows_starved;
    reg [3:0] taken;
    reg       beat_pick, chain_read_pick, chain_write_pick, rows_write_pick;
    reg [3:0] rows_read_pick;
    wire      beat_ok = beat_req;
    integer   bk;

    always @(*) begin
        taken            = 4'd0;
        beat_pick        = 1'b0;
        chain_read_pick  = 1'b0;
        chain_write_pick = 1'b0;
        rows_write_pick  = 1'b0;
        rows_read_pick   = 4'd0;
        if (beat_ok && !panel_first) begin
            taken     = beat_fac_req;
            beat_pick = 1'b1;
        end
        if (chain_write_req && !taken[chain_write_bank]) begin
            taken[chain_write_bank] = 1'b1;
            chain_write_pick = 1'b1;
        end
        if (chain_read_req && !taken[chain_read_bank]) begin
            taken[chain_read_bank] = 1'b1;
            chain_read_pick = 1'b1;
        end
        if (rows_write_req && !taken[rows_write_bank]) begin
            taken[rows_write_bank] = 1'b1;
            rows_write_pick = 1'b1;
        end
        for (bk = 0; bk < 4; bk = bk + 1)
            if (rows_read_req[bk] && !taken[bk]) begin
                taken[bk] = 1'b1;
                rows_read_pick[bk] = 1'b1;
            end
        if (beat_ok && panel_first && ((beat_fac_req & taken) == 4'd0)) begin
            taken     = taken | beat_fac_req;
            beat_pick = 1'b1;
        end
    end

    // constant part-selects on the left, since Verilator reads the Yosys form of a variable one as zero
    always @(*) begin
        fac_req   = 4'd0;
        fac_write = 4'd0;
        fac_addr  = 36'd0;
        fac_wmask = 256'd0;
        if (beat_pick) begin
            fac_req  = beat_fac_req;
            fac_addr = beat_fac_addr;
        end
        for (bk = 0; bk < 4; bk = bk + 1)
            if (rows_read_pick[bk]) begin
                fac_req[bk] = 1'b1;
                fac_addr[bk*9 +: 9] = rows_read_addr[bk*9 +: 9];
            end
        if (rows_write_pick) begin
            fac_req[rows_write_bank]   = 1'b1;
            fac_write[rows_write_bank] = 1'b1;
            for (bk = 0; bk < 4; bk = bk + 1)
                if (rows_write_bank == bk) begin
                    fac_addr[bk*9 +: 9]    = rows_write_addr;
                    fac_wmask[bk*64 +: 64] = {{32{rows_write_mask[32]}}, {32{rows_write_mask[0]}}};
                end
        end
        if (chain_write_pick) begin
            fac_req[chain_write_bank]   = 1'b1;
            fac_write[chain_write_bank] = 1'b1;
            for (bk = 0; bk < 4; bk = bk + 1)
                if (chain_write_bank == bk) begin
                    fac_addr[bk*9 +: 9]    = chain_write_addr;
                    fac_wmask[bk*64 +: 64] = {{32{chain_write_mask[32]}}, {32{chain_write_mask[0]}}};
                end
        end
        if (chain_read_pick) begin
            fac_req[chain_read_bank] = 1'b1;
            for (bk = 0; bk < 4; bk = bk + 1)
                if (chain_read_bank == bk)
                    fac_addr[bk*9 +: 9] = chain_read_addr;
        end
    end

    // write data: the chain's on its bank, the row engine's on the others
    genvar wb;
    generate
        for (wb = 0; wb < 4; wb = wb + 1) begin : g_write_data
            always @(*)
                fac_wdata[wb*64 +: 64] = (chain_write_pick && chain_write_bank == wb) ? chain_write_data
                                                                                     : rows_write_data;
        end
    endgenerate

    // both writers mask whole halves of a word
    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                     chain_write_req |-> (chain_write_mask == {{32{chain_write_mask[32]}}, {32{chain_write_mask[0]}}}));
    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                     rows_write_req |-> (rows_write_mask == {{32{rows_write_mask[32]}}, {32{rows_write_mask[0]}}}));

    always @(*) begin
        beat_gnt        = beat_pick && ((beat_fac_req & ~fac_gnt) == 4'd0) && (!beat_vec_req || vec_gnt) &&
                          (!beat_cached || (rsp_gnt == 4'hF));
        rows_write_gnt  = rows_write_pick && fac_gnt[rows_write_bank];
        chain_write_gnt = chain_write_pick && fac_gnt[chain_write_bank];
        chain_read_gnt  = chain_read_pick && fac_gnt[chain_read_bank];
        rows_read_gnt   = rows_read_pick & fac_gnt;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_wait <= 2'd0;
            fetch_wait <= 4'd0;
        end else begin
            if (!(chain_read_req || chain_write_req) || chain_read_gnt || chain_write_gnt)
                chain_wait <= 2'd0;
            else if (chain_wait != 2'd3)
                chain_wait <= chain_wait + 2'd1;
            if (!(rows_row_valid && !rows_row_ready))
                fetch_wait <= 4'd0;
            else if (fetch_wait != 4'd15)
                fetch_wait <= fetch_wait + 4'd1;
        end
    end

    // vector bank 0
    // z reads of a beat first, then the row engine's z writes and y reads
    always @(*) begin
        vec_req      = 1'b0;
        vec_write    = 1'b0;
        vec_addr     = 8'd0;
        vec_wdata    = 32'd0;
        rows_vec_gnt = 1'b0;
        if (beat_pick && beat_vec_req) begin
            vec_req  = 1'b1;
            vec_addr = beat_vec_addr;
        end else if (rows_vec_req) begin
            vec_req      = 1'b1;
            vec_write    = rows_vec_write;
            vec_addr     = rows_vec_addr;
            vec_wdata    = rows_vec_wdata;
            rows_vec_gnt = vec_gnt;
        end
    end

    // end
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            done    <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start)
                running <= 1'b1;
            else if (running && !start_d && feed_issued_seen && fifo_count == 3'd0 && chain_idle &&
                     rows_idle && !done) begin
                running <= 1'b0;
                done    <= 1'b1;
            end
        end
    end

    reg feed_issued_seen;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            feed_issued_seen <= 1'b0;
        else if (start)
            feed_issued_seen <= 1'b0;
        else if (feed_issued)
            feed_issued_seen <= 1'b1;
    end

endmodule
