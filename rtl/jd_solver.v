module jd_solver #(
    parameter LANES = 12
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,

    input  wire         gram_start,
    output reg          gram_done,
    input  wire         solve_start,
    input  wire         solve_half,
    input  wire [1:0]   solve_sub,
    output reg          samples_done,
    output reg          responses_done,
    output reg          solve_done,
    output wire         solve_back,
    input  wire         solution_free,
    output wire         singular,

    input  wire [4:0]   cfg_windows,
    input  wire [4:0]   cfg_taps,
    input  wire [15:0]  cfg_code_active,
    input  wire [63:0]  cfg_code_window,
    input  wire [4:0]   cfg_mf_shift,
    input  wire [4:0]   cfg_gram_shift,
    input  wire [3:0]   cfg_sol_shift,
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
    input  wire [255:0] rsp_rdata,

    output reg  [3:0]   fac_req,
    output reg  [3:0]   fac_write,
    output reg  [35:0]  fac_addr,
    output reg  [255:0] fac_wdata,
    output reg  [255:0] fac_wmask,
    input  wire [3:0]   fac_gnt,
    input  wire [255:0] fac_rdata,

    // active register sets, copied and loaded while the solver is idle
    input  wire [3:0]   set_req,
    input  wire         set_write,
    input  wire [35:0]  set_addr,
    input  wire [255:0] set_wdata,

    output reg  [1:0]   vec_req,
    output reg  [1:0]   vec_write,
    output reg  [15:0]  vec_addr,
    output reg  [63:0]  vec_wdata,
    output reg  [63:0]  vec_wmask,
    input  wire [1:0]   vec_gnt,
    input  wire [63:0]  vec_rdata
);

    // lanes in a grid of four columns; counts that are not a multiple of four leave the rest out
    localparam ROWS  = (LANES >= 8) ? LANES / 4 : 1;
    localparam TERMS = (ROWS > 3) ? 3 : ROWS;
    // with one lane row the pivot chain holds the diagonal rows alone, and the row engine the rest
    localparam NEXT_ROWS = (ROWS >= 2) ? 1 : 0;

    // phases
    localparam [2:0] PHASE_IDLE   = 3'd0;
    localparam [2:0] PHASE_GRAM   = 3'd1;
    localparam [2:0] PHASE_FILTER = 3'd2;
    localparam [2:0] PHASE_FACTOR = 3'd3;
    localparam [2:0] PHASE_BACK   = 3'd4;

    reg  [2:0] phase;
    reg        half;
    reg  [1:0] sub;
    reg        pending_solve;
    reg        pending_gram;

    wire       stream_done, stream_reads_done;
    wire       chol_done, back_done;
    reg        start_stream_filter, start_stream_gram, start_chol, start_back;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase               <= PHASE_IDLE;
            half                <= 1'b0;
            sub                 <= 2'd0;
            pending_solve       <= 1'b0;
            pending_gram        <= 1'b0;
            start_stream_filter <= 1'b0;
            start_stream_gram   <= 1'b0;
            start_chol          <= 1'b0;
            start_back          <= 1'b0;
            gram_done           <= 1'b0;
            samples_done        <= 1'b0;
            responses_done      <= 1'b0;
            solve_done          <= 1'b0;
        end else begin
            start_stream_filter <= 1'b0;
            start_stream_gram   <= 1'b0;
            start_chol          <= 1'b0;
            start_back          <= 1'b0;
            gram_done           <= 1'b0;
            samples_done        <= 1'b0;
            responses_done      <= 1'b0;
            solve_done          <= 1'b0;

            // a command that comes while the lanes are busy waits for them
            if (gram_start)
                pending_gram <= 1'b1;
            if (solve_start) begin
                pending_solve <= 1'b1;
                half          <= solve_half;
                sub           <= solve_sub;
            end

            case (phase)
                PHASE_IDLE: begin
                    if (pending_gram || gram_start) begin
                        pending_gram      <= 1'b0;
                        start_stream_gram <= 1'b1;
                        phase             <= PHASE_GRAM;
                    end else if (pending_solve) begin
                        pending_solve       <= 1'b0;
                        start_stream_filter <= 1'b1;
                        phase               <= PHASE_FILTER;
                    end
                end
                PHASE_GRAM: begin
                    if (stream_done) begin
                        gram_done <= 1'b1;
                        phase     <= PHASE_IDLE;
                    end
                end
                PHASE_FILTER: begin
                    if (stream_reads_done) begin
                        samples_done   <= 1'b1;
                        responses_done <= 1'b1;
                    end
                    if (stream_done) begin
                        start_chol <= 1'b1;
                        phase      <= PHASE_FACTOR;
                    end
                end
                PHASE_FACTOR: begin
                    if (chol_done) begin
                        start_back <= 1'b1;
                        phase      <= PHASE_BACK;
                    end
                end
                default: begin
                    if (back_done) begin
                        solve_done <= 1'b1;
                        phase      <= PHASE_IDLE;
                    end
                end
            endcase
        end
    end

    assign solve_back = (phase == PHASE_BACK);

    wire [3:0] blocks = (sub == 2'd0) ? 4'd8 : 4'd7;

    // lane array
    reg                   lane_valid, lane_first, lane_last;
    reg  [ROWS-1:0]       lane_conj_row, lane_conj_column;
    reg  [ROWS*32-1:0]    lane_row;
    reg  [127:0]          lane_column;
    wire                  drain_valid;
    wire [ROWS*160-1:0]   drain_re, drain_im;

    jd_lane_array #(.ROWS(ROWS), .COLUMNS(4)) u_lanes (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .in_valid       (lane_valid),
        .in_first       (lane_first),
        .in_last        (lane_last),
        .conj_row       (lane_conj_row),
        .conj_column    (lane_conj_column),
        .row_operand    (lane_row),
        .column_operand (lane_column),
        .drain_valid    (drain_valid),
        .drain_re       (drain_re),
        .drain_im       (drain_im)
    );

    // matched filter and Gram
    wire                 s_lane_valid, s_lane_first, s_lane_last;
    wire [ROWS*32-1:0]   s_lane_row;
    wire [127:0]         s_lane_column;
    wire                 s_fac_req;
    wire [1:0]           s_fac_bank;
    wire [8:0]           s_fac_addr;
    wire [63:0]          s_fac_wdata, s_fac_wmask;
    wire                 s_vec_req;
    wire [7:0]           s_vec_addr;
    wire [31:0]          s_vec_wdata;

    jd_solver_stream #(.ROWS(ROWS)) u_stream (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .start_filter    (start_stream_filter),
        .start_gram      (start_stream_gram),
        .half            (half),
        .sub             (sub),
        .done            (stream_done),
        .reads_done      (stream_reads_done),
        .cfg_code_window (cfg_code_window),
        .cfg_mf_shift    (cfg_mf_shift),
        .cfg_gram_shift  (cfg_gram_shift),
        .omega           (omega),
        .smp_req         (smp_req),
        .smp_addr        (smp_addr),
        .smp_gnt         (smp_gnt),
        .smp_rdata       (smp_rdata),
        .rsp_req         (s_rsp_req),
        .rsp_addr        (s_rsp_addr),
        .rsp_gnt         (rsp_gnt),
        .rsp_rdata       (rsp_rdata),
        .fac_req         (s_fac_req),
        .fac_bank        (s_fac_bank),
        .fac_addr        (s_fac_addr),
        .fac_wdata       (s_fac_wdata),
        .fac_wmask       (s_fac_wmask),
        .fac_gnt         (fac_gnt[s_fac_bank]),
        .vec_req         (s_vec_req),
        .vec_addr        (s_vec_addr),
        .vec_wdata       (s_vec_wdata),
        .vec_gnt         (vec_gnt[0]),
        .lane_valid      (s_lane_valid),
        .lane_first      (s_lane_first),
        .lane_last       (s_lane_last),
        .lane_row        (s_lane_row),
        .lane_column     (s_lane_column),
        .drain_valid     (drain_valid && (phase == PHASE_GRAM || phase == PHASE_FILTER)),
        .drain_re        (drain_re),
        .drain_im        (drain_im)
    );

    assign smp_write = 4'd0;
    assign smp_wdata = 256'd0;
    assign smp_wmask = 256'd0;
    // the factorisation keeps column words in the response banks' words 496 to 511
    wire [3:0]   s_rsp_req, c_rsp_req;
    wire [35:0]  s_rsp_addr, c_rsp_addr;
    wire         c_rsp_write;
    wire [255:0] c_rsp_wdata;
    wire         factor_phase = (phase == PHASE_FACTOR);

    assign rsp_req   = factor_phase ? c_rsp_req : s_rsp_req;
    assign rsp_addr  = factor_phase ? c_rsp_addr : s_rsp_addr;
    assign rsp_write = {4{factor_phase && c_rsp_write}};
    assign rsp_wdata = c_rsp_wdata;
    assign rsp_wmask = {256{1'b1}};

    // factorisation
    wire                 c_lane_valid, c_lane_first, c_lane_last;
    wire [ROWS-1:0]      c_lane_conj_column;
    wire [ROWS*32-1:0]   c_lane_row;
    wire [127:0]         c_lane_column;
    wire [3:0]           c_fac_req, c_fac_write;
    wire [35:0]          c_fac_addr;
    wire [255:0]         c_fac_wdata, c_fac_wmask;
    wire                 c_vec_req, c_vec_write;
    wire [7:0]           c_vec_addr;
    wire [31:0]          c_vec_wdata;

    jd_solver_chol #(.ROWS(ROWS), .NEXT_ROWS(NEXT_ROWS)) u_chol (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .start            (start_chol),
        .half             (half),
        .sub              (sub),
        .done             (chol_done),
        .singular         (singular),
        .cfg_code_active  (cfg_code_active),
        .cfg_code_window  (cfg_code_window),
        .cfg_sol_shift    (cfg_sol_shift),
        .omega            (omega),
        .fac_req          (c_fac_req),
        .fac_write        (c_fac_write),
        .fac_addr         (c_fac_addr),
        .fac_wdata        (c_fac_wdata),
        .fac_wmask        (c_fac_wmask),
        .fac_gnt          (fac_gnt),
        .fac_rdata        (fac_rdata),
        .rsp_req          (c_rsp_req),
        .rsp_write        (c_rsp_write),
        .rsp_addr         (c_rsp_addr),
        .rsp_wdata        (c_rsp_wdata),
        .rsp_gnt          (rsp_gnt),
        .rsp_rdata        (rsp_rdata),
        .vec_req          (c_vec_req),
        .vec_write        (c_vec_write),
        .vec_addr         (c_vec_addr),
        .vec_wdata        (c_vec_wdata),
        .vec_gnt          (vec_gnt[0]),
        .vec_rdata        (vec_rdata[31:0]),
        .lane_valid       (c_lane_valid),
        .lane_first       (c_lane_first),
        .lane_last        (c_lane_last),
        .lane_conj_column (c_lane_conj_column),
        .lane_row         (c_lane_row),
        .lane_column      (c_lane_column),
        .drain_valid      (drain_valid && (phase == PHASE_FACTOR)),
        .drain_re         (drain_re),
        .drain_im         (drain_im)
    );

    // back substitution
    wire                 b_lane_valid, b_lane_first, b_lane_last;
    wire [95:0]          b_lane_row, b_lane_column;
    wire [3:0]           b_fac_req;
    wire [35:0]          b_fac_addr;
    wire                 b_z_req, b_z_write, b_d_req;
    wire [7:0]           b_z_addr, b_d_addr;
    wire [31:0]          b_z_wdata, b_d_wdata;
    reg  [119:0]         b_drain_re, b_drain_im;
    integer              t;

    always @(*) begin
        b_drain_re = 120'd0;
        b_drain_im = 120'd0;
        for (t = 0; t < TERMS; t = t + 1) begin
            b_drain_re[t*40 +: 40] = drain_re[(t*4 + t)*40 +: 40];
            b_drain_im[t*40 +: 40] = drain_im[(t*4 + t)*40 +: 40];
        end
    end

    jd_solver_back #(.TERMS(TERMS)) u_back (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .start         (start_back),
        .blocks        (blocks),
        .slot          (sub[0]),
        .solution_free (solution_free),
        .done          (back_done),
        .fac_req       (b_fac_req),
        .fac_addr      (b_fac_addr),
        .fac_gnt       (fac_gnt),
        .fac_rdata     (fac_rdata),
        .z_req         (b_z_req),
        .z_write       (b_z_write),
        .z_addr        (b_z_addr),
        .z_wdata       (b_z_wdata),
        .z_gnt         (vec_gnt[0]),
        .z_rdata       (vec_rdata[31:0]),
        .d_req         (b_d_req),
        .d_addr        (b_d_addr),
        .d_wdata       (b_d_wdata),
        .d_gnt         (vec_gnt[1]),
        .lane_valid    (b_lane_valid),
        .lane_first    (b_lane_first),
        .lane_last     (b_lane_last),
        .lane_row      (b_lane_row),
        .lane_column   (b_lane_column),
        .drain_valid   (drain_valid && (phase == PHASE_BACK)),
        .drain_re      (b_drain_re),
        .drain_im      (b_drain_im)
    );

    // sharing by phase
    always @(*) begin
        lane_valid       = 1'b0;
        lane_first       = 1'b0;
        lane_last        = 1'b0;
        lane_conj_row    = {ROWS{1'b0}};
        lane_conj_column = {ROWS{1'b0}};
        lane_row         = s_lane_row;
        lane_column      = s_lane_column;
        case (phase)
            PHASE_GRAM, PHASE_FILTER: begin
                lane_valid    = s_lane_valid;
                lane_first    = s_lane_first;
                lane_last     = s_lane_last;
                lane_conj_row = {ROWS{1'b1}};
            end
            PHASE_FACTOR: begin
                lane_valid       = c_lane_valid;
                lane_first       = c_lane_first;
                lane_last        = c_lane_last;
                lane_conj_column = c_lane_conj_column;
                lane_row         = c_lane_row;
                lane_column      = c_lane_column;
            end
            PHASE_BACK: begin
                lane_valid    = b_lane_valid;
                lane_first    = b_lane_first;
                lane_last     = b_lane_last;
                lane_conj_row = {ROWS{1'b1}};
                lane_row      = {ROWS*32{1'b0}};
                lane_column   = 128'd0;
                for (t = 0; t < TERMS; t = t + 1) begin
                    lane_row[t*32 +: 32]    = b_lane_row[t*32 +: 32];
                    lane_column[t*32 +: 32] = b_lane_column[t*32 +: 32];
                end
            end
            default: ;
        endcase
    end

    // constant part-selects on the left, since Verilator reads the Yosys form of a variable one as zero
    integer target;
    always @(*) begin
        fac_req   = 4'd0;
        fac_write = 4'd0;
        fac_addr  = 36'd0;
        fac_wdata = 256'd0;
        fac_wmask = 256'd0;
        case (phase)
            PHASE_GRAM: begin
                fac_req[s_fac_bank]   = s_fac_req;
                fac_write[s_fac_bank] = 1'b1;
                for (target = 0; target < 4; target = target + 1)
                    if (s_fac_bank == target) begin
                        fac_addr[target*9 +: 9]    = s_fac_addr;
                        fac_wdata[target*64 +: 64] = s_fac_wdata;
                        fac_wmask[target*64 +: 64] = s_fac_wmask;
                    end
            end
            PHASE_FACTOR: begin
                fac_req   = c_fac_req;
                fac_write = c_fac_write;
                fac_addr  = c_fac_addr;
                fac_wdata = c_fac_wdata;
                fac_wmask = c_fac_wmask;
            end
            PHASE_BACK: begin
                fac_req  = b_fac_req;
                fac_addr = b_fac_addr;
            end
            PHASE_IDLE: begin
                fac_req   = set_req;
                fac_write = {4{set_write}};
                fac_addr  = set_addr;
                fac_wdata = set_wdata;
                fac_wmask = {256{1'b1}};
            end
            default: ;
        endcase
    end

    // a set access outside the idle phase would be lost
    assert property (@(posedge clk) disable iff (!rst_n || test_mode) (set_req != 4'd0) |-> (phase == PHASE_IDLE));

    always @(*) begin
        vec_req   = 2'd0;
        vec_write = 2'd0;
        vec_addr  = 16'd0;
        vec_wdata = 64'd0;
        vec_wmask = {32'd0, 32'hFFFFFFFF};
        case (phase)
            PHASE_FILTER: begin
                vec_req[0]      = s_vec_req;
                vec_write[0]    = 1'b1;
                vec_addr[7:0]   = s_vec_addr;
                vec_wdata[31:0] = s_vec_wdata;
            end
            PHASE_FACTOR: begin
                vec_req[0]      = c_vec_req;
                vec_write[0]    = c_vec_write;
                vec_addr[7:0]   = c_vec_addr;
                vec_wdata[31:0] = c_vec_wdata;
            end
            PHASE_BACK: begin
                vec_req[0]       = b_z_req;
                vec_write[0]     = b_z_write;
                vec_addr[7:0]    = b_z_addr;
                vec_wdata[31:0]  = b_z_wdata;
                vec_req[1]       = b_d_req;
                vec_write[1]     = 1'b1;
                vec_addr[15:8]   = b_d_addr;
                vec_wdata[63:32] = b_d_wdata;
                vec_wmask        = {64{1'b1}};
            end
            default: ;
        endcase
    end

    // the configuration's window count, taps and active codes are implied by the responses
    wire unused = (^cfg_windows) ^ (^cfg_taps);

endmodule
