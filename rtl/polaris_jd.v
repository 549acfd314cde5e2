module polaris_jd #(
    parameter LANES = 4
) (
    input  wire         clk_core,
    input  wire         clk_fabric,
    input  wire         scan_clk,
    input  wire         rst_core_n,
    input  wire         hresetn,

    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire         s_axis_tlast,
    input  wire [3:0]   s_axis_tuser,

    output wire [63:0]  m_axis_tdata,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire         m_axis_tlast,
    output wire [2:0]   m_axis_tuser,

    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [2:0]   hburst,
    input  wire [3:0]   hprot,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire         hreadyout,
    output wire [31:0]  hrdata,
    output wire         hresp,
    output wire         irq,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [11:0]  scan_in,
    output wire [11:0]  scan_out
);

    // scan chains are not stitched yet
    assign scan_out = 12'd0;

    // clocks and resets
    wire clk;
    wire fabric_clk;
    wire rst_n;
    wire fabric_ready;
    wire core_ready;

    jd_clock_reset u_clock_reset (
        .clk_core     (clk_core),
        .clk_fabric   (clk_fabric),
        .scan_clk     (scan_clk),
        .test_mode    (test_mode),
        .rst_core_n   (rst_core_n),
        .hresetn      (hresetn),
        .core_clk     (clk),
        .fabric_clk   (fabric_clk),
        .core_rst_n   (rst_n),
        .fabric_ready (fabric_ready),
        .core_ready   (core_ready)
    );

    // register access across the clocks
    wire        req_toggle;
    wire        req_write;
    wire [6:0]  req_addr;
    wire [31:0] req_wdata;
    wire        ack_toggle;
    wire [31:0] ack_rdata;
    wire        ack_error;
    wire        irq_level;

    jd_ahb_slave u_ahb_slave (
        .clk        (fabric_clk),
        .rst_n      (hresetn),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hwdata     (hwdata),
        .hready     (hready),
        .hreadyout  (hreadyout),
        .hrdata     (hrdata),
        .hresp      (hresp),
        .core_ready (core_ready),
        .irq_level  (irq_level),
        .irq        (irq),
        .req_toggle (req_toggle),
        .req_write  (req_write),
        .req_addr   (req_addr),
        .req_wdata  (req_wdata),
        .ack_toggle (ack_toggle),
        .ack_rdata  (ack_rdata),
        .ack_error  (ack_error)
    );

    wire        reg_access;
    wire        reg_write;
    wire [6:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;
    wire        reg_error;

    jd_bridge_core u_bridge_core (
        .clk          (clk),
        .rst_n        (rst_n),
        .fabric_ready (fabric_ready),
        .req_toggle   (req_toggle),
        .req_write    (req_write),
        .req_addr     (req_addr),
        .req_wdata    (req_wdata),
        .ack_toggle   (ack_toggle),
        .ack_rdata    (ack_rdata),
        .ack_error    (ack_error),
        .reg_access   (reg_access),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (reg_rdata),
        .reg_error    (reg_error)
    );

    // registers and configuration
    wire [127:0] cfg_midamble;
    wire [4:0]   cfg_windows;
    wire [4:0]   cfg_taps;
    wire [15:0]  cfg_scramble;
    wire [15:0]  cfg_code_active;
    wire [63:0]  cfg_code_window;
    wire [63:0]  cfg_code_walsh;
    wire [4:0]   cfg_mf_shift;
    wire [4:0]   cfg_gram_shift;
    wire [3:0]   cfg_out_shift;
    wire [3:0]   cfg_sol_shift;

    wire       take_set;
    wire [1:0] take_carrier;
    wire [1:0] carrier;
    wire       busy;
    wire       half_done;
    wire       field_error;
    wire       singular;
    wire [1:0] clipped;

    wire [3:0]   set_req;
    wire         set_write;
    wire [35:0]  set_addr;
    wire [255:0] set_wdata;
    wire [3:0]   sol_fac_gnt;
    wire [255:0] fac_rdata;

    jd_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .reg_access      (reg_access),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_rdata       (reg_rdata),
        .reg_error       (reg_error),
        .take_set        (take_set),
        .take_carrier    (take_carrier),
        .carrier         (carrier),
        .busy            (busy),
        .half_done       (half_done),
        .field_error     (field_error),
        .singular        (singular),
        .clipped         (clipped),
        .irq_level       (irq_level),
        .cfg_midamble    (cfg_midamble),
        .cfg_windows     (cfg_windows),
        .cfg_taps        (cfg_taps),
        .cfg_scramble    (cfg_scramble),
        .cfg_code_active (cfg_code_active),
        .cfg_code_window (cfg_code_window),
        .cfg_code_walsh  (cfg_code_walsh),
        .cfg_mf_shift    (cfg_mf_shift),
        .cfg_gram_shift  (cfg_gram_shift),
        .cfg_out_shift   (cfg_out_shift),
        .cfg_sol_shift   (cfg_sol_shift),
        .fac_req         (set_req),
        .fac_write       (set_write),
        .fac_addr        (set_addr),
        .fac_wdata       (set_wdata),
        .fac_gnt         (sol_fac_gnt),
        .fac_rdata       (fac_rdata)
    );

    // carrier-timeslot sequence
    wire       field_start;
    wire [1:0] field_carrier;
    wire [1:0] field_code;
    wire       field_ok;
    wire       accept_enable;
    wire [1:0] expect_field;
    wire [1:0] expect_carrier;
    wire       expect_midamble_any;

    wire       est_start;
    wire       est_done;
    wire       build_start;
    wire       build_half;
    wire [1:0] build_sub;
    wire       build_done;
    wire       gram_start;
    wire       gram_done;
    wire       solve_start;
    wire       solve_half;
    wire [1:0] solve_sub;
    wire       samples_done;
    wire       responses_done;
    wire       solve_done;
    wire       solve_back;
    wire       solution_free;
    wire       send_start;
    wire       send_half;
    wire [1:0] send_sub;
    wire [1:0] send_carrier;
    wire [3:0] send_shift;
    wire       send_done;

    jd_slot_seq u_slot_seq (
        .clk                 (clk),
        .rst_n               (rst_n),
        .field_start         (field_start),
        .field_carrier       (field_carrier),
        .field_ok            (field_ok),
        .field_error         (field_error),
        .accept_enable       (accept_enable),
        .expect_field        (expect_field),
        .expect_carrier      (expect_carrier),
        .expect_midamble_any (expect_midamble_any),
        .est_start           (est_start),
        .est_done            (est_done),
        .build_start         (build_start),
        .build_half          (build_half),
        .build_sub           (build_sub),
        .build_done          (build_done),
        .gram_start          (gram_start),
        .gram_done           (gram_done),
        .solve_start         (solve_start),
        .solve_half          (solve_half),
        .solve_sub           (solve_sub),
        .samples_done        (samples_done),
        .responses_done      (responses_done),
        .solve_done          (solve_done),
        .solve_back          (solve_back),
        .solution_free       (solution_free),
        .send_start          (send_start),
        .send_half           (send_half),
        .send_sub            (send_sub),
        .send_carrier        (send_carrier),
        .send_shift          (send_shift),
        .send_done           (send_done),
        .cfg_out_shift       (cfg_out_shift),
        .take_set            (take_set),
        .take_carrier        (take_carrier),
        .carrier             (carrier),
        .busy                (busy),
        .half_done           (half_done)
    );

    // bank clients, bank b in slice b
    wire [3:0]   in_smp_req,    est_smp_req,    bld_smp_req,    sol_smp_req;
    wire [3:0]   in_smp_write,  est_smp_write,  bld_smp_write,  sol_smp_write;
    wire [35:0]  in_smp_addr,   est_smp_addr,   bld_smp_addr,   sol_smp_addr;
    wire [255:0] in_smp_wdata,  est_smp_wdata,  bld_smp_wdata,  sol_smp_wdata;
    wire [255:0] in_smp_wmask,  est_smp_wmask,  bld_smp_wmask,  sol_smp_wmask;
    wire [3:0]   in_smp_gnt,    est_smp_gnt,    bld_smp_gnt,    sol_smp_gnt;
    wire [255:0] smp_rdata;

    wire [3:0]   bld_rsp_req,   sol_rsp_req;
    wire [3:0]   bld_rsp_write, sol_rsp_write;
    wire [35:0]  bld_rsp_addr,  sol_rsp_addr;
    wire [255:0] bld_rsp_wdata, sol_rsp_wdata;
    wire [255:0] bld_rsp_wmask, sol_rsp_wmask;
    wire [3:0]   bld_rsp_gnt,   sol_rsp_gnt;
    wire [255:0] rsp_rdata;

    wire [3:0]   sol_fac_req;
    wire [3:0]   sol_fac_write;
    wire [35:0]  sol_fac_addr;
    wire [255:0] sol_fac_wdata;
    wire [255:0] sol_fac_wmask;

    wire [1:0]   sol_vec_req;
    wire [1:0]   sol_vec_write;
    wire [15:0]  sol_vec_addr;
    wire [63:0]  sol_vec_wdata;
    wire [63:0]  sol_vec_wmask;
    wire [1:0]   sol_vec_gnt;
    wire [63:0]  vec_rdata;

    wire         out_vec_req;
    wire [7:0]   out_vec_addr;
    wire         out_vec_gnt;

    wire [255:0] omega;

    // processing units
    jd_input_stage u_input_stage (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .s_axis_tdata        (s_axis_tdata),
        .s_axis_tvalid       (s_axis_tvalid),
        .s_axis_tready       (s_axis_tready),
        .s_axis_tlast        (s_axis_tlast),
        .s_axis_tuser        (s_axis_tuser),
        .accept_enable       (accept_enable),
        .expect_field        (expect_field),
        .expect_carrier      (expect_carrier),
        .expect_midamble_any (expect_midamble_any),
        .field_start         (field_start),
        .field_carrier       (field_carrier),
        .field_code          (field_code),
        .field_ok            (field_ok),
        .field_error         (field_error),
        .smp_req             (in_smp_req),
        .smp_write           (in_smp_write),
        .smp_addr            (in_smp_addr),
        .smp_wdata           (in_smp_wdata),
        .smp_wmask           (in_smp_wmask),
        .smp_gnt             (in_smp_gnt),
        .smp_rdata           (smp_rdata)
    );

    jd_estimator #(
        .LANES (LANES)
    ) u_estimator (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .est_start    (est_start),
        .est_done     (est_done),
        .cfg_midamble (cfg_midamble),
        .cfg_windows  (cfg_windows),
        .cfg_taps     (cfg_taps),
        .omega        (omega),
        .smp_req      (est_smp_req),
        .smp_write    (est_smp_write),
        .smp_addr     (est_smp_addr),
        .smp_wdata    (est_smp_wdata),
        .smp_wmask    (est_smp_wmask),
        .smp_gnt      (est_smp_gnt),
        .smp_rdata    (smp_rdata)
    );

    jd_builder u_builder (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .build_start     (build_start),
        .build_half      (build_half),
        .build_sub       (build_sub),
        .build_done      (build_done),
        .cfg_windows     (cfg_windows),
        .cfg_taps        (cfg_taps),
        .cfg_scramble    (cfg_scramble),
        .cfg_code_active (cfg_code_active),
        .cfg_code_window (cfg_code_window),
        .cfg_code_walsh  (cfg_code_walsh),
        .omega           (omega),
        .smp_req         (bld_smp_req),
        .smp_write       (bld_smp_write),
        .smp_addr        (bld_smp_addr),
        .smp_wdata       (bld_smp_wdata),
        .smp_wmask       (bld_smp_wmask),
        .smp_gnt         (bld_smp_gnt),
        .smp_rdata       (smp_rdata),
        .rsp_req         (bld_rsp_req),
        .rsp_write       (bld_rsp_write),
        .rsp_addr        (bld_rsp_addr),
        .rsp_wdata       (bld_rsp_wdata),
        .rsp_wmask       (bld_rsp_wmask),
        .rsp_gnt         (bld_rsp_gnt),
        .rsp_rdata       (rsp_rdata)
    );

    jd_solver #(
        .LANES (LANES)
    ) u_solver (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .gram_start      (gram_start),
        .gram_done       (gram_done),
        .solve_start     (solve_start),
        .solve_half      (solve_half),
        .solve_sub       (solve_sub),
        .samples_done    (samples_done),
        .responses_done  (responses_done),
        .solve_done      (solve_done),
        .solve_back      (solve_back),
        .solution_free   (solution_free),
        .singular        (singular),
        .cfg_windows     (cfg_windows),
        .cfg_taps        (cfg_taps),
        .cfg_code_active (cfg_code_active),
        .cfg_code_window (cfg_code_window),
        .cfg_mf_shift    (cfg_mf_shift),
        .cfg_gram_shift  (cfg_gram_shift),
        .cfg_sol_shift   (cfg_sol_shift),
        .omega           (omega),
        .smp_req         (sol_smp_req),
        .smp_write       (sol_smp_write),
        .smp_addr        (sol_smp_addr),
        .smp_wdata       (sol_smp_wdata),
        .smp_wmask       (sol_smp_wmask),
        .smp_gnt         (sol_smp_gnt),
        .smp_rdata       (smp_rdata),
        .rsp_req         (sol_rsp_req),
        .rsp_write       (sol_rsp_write),
        .rsp_addr        (sol_rsp_addr),
        .rsp_wdata       (sol_rsp_wdata),
        .rsp_wmask       (sol_rsp_wmask),
        .rsp_gnt         (sol_rsp_gnt),
        .rsp_rdata       (rsp_rdata),
        .fac_req         (sol_fac_req),
        .fac_write       (sol_fac_write),
        .fac_addr        (sol_fac_addr),
        .fac_wdata       (sol_fac_wdata),
        .fac_wmask       (sol_fac_wmask),
        .fac_gnt         (sol_fac_gnt),
        .fac_rdata       (fac_rdata),
        .set_req         (set_req),
        .set_write       (set_write),
        .set_addr        (set_addr),
        .set_wdata       (set_wdata),
        .vec_req         (sol_vec_req),
        .vec_write       (sol_vec_write),
        .vec_addr        (sol_vec_addr),
        .vec_wdata       (sol_vec_wdata),
        .vec_wmask       (sol_vec_wmask),
        .vec_gnt         (sol_vec_gnt),
        .vec_rdata       (vec_rdata)
    );

    jd_output_stage u_output_stage (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .send_start    (send_start),
        .send_half     (send_half),
        .send_sub      (send_sub),
        .send_carrier  (send_carrier),
        .send_shift    (send_shift),
        .send_done     (send_done),
        .vec_req       (out_vec_req),
        .vec_addr      (out_vec_addr),
        .vec_gnt       (out_vec_gnt),
        .vec_rdata     (vec_rdata[63:32]),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .clipped       (clipped)
    );

    // bank arbitration
    wire [3:0]   smp_enable, rsp_enable, fac_enable;
    wire [3:0]   smp_write,  rsp_write,  fac_write;
    wire [35:0]  smp_addr,   rsp_addr,   fac_addr;
    wire [255:0] smp_wdata,  rsp_wdata,  fac_wdata;
    wire [255:0] smp_wmask,  rsp_wmask,  fac_wmask;
    wire [1:0]   vec_enable;
    wire [1:0]   vec_write;
    wire [15:0]  vec_addr;
    wire [63:0]  vec_wdata;
    wire [63:0]  vec_wmask;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            jd_bank_arbiter #(
                .CLIENTS    (4),
                .ADDR_WIDTH (9),
                .DATA_WIDTH (64)
            ) u_sample_arbiter (
                .req        ({sol_smp_req[b], bld_smp_req[b], est_smp_req[b], in_smp_req[b]}),
                .write      ({sol_smp_write[b], bld_smp_write[b], est_smp_write[b], in_smp_write[b]}),
                .addr       ({sol_smp_addr[9*b +: 9], bld_smp_addr[9*b +: 9],
                              est_smp_addr[9*b +: 9], in_smp_addr[9*b +: 9]}),
                .wdata      ({sol_smp_wdata[64*b +: 64], bld_smp_wdata[64*b +: 64],
                              est_smp_wdata[64*b +: 64], in_smp_wdata[64*b +: 64]}),
                .wmask      ({sol_smp_wmask[64*b +: 64], bld_smp_wmask[64*b +: 64],
                              est_smp_wmask[64*b +: 64], in_smp_wmask[64*b +: 64]}),
                .gnt        ({sol_smp_gnt[b], bld_smp_gnt[b], est_smp_gnt[b], in_smp_gnt[b]}),
                .mem_enable (smp_enable[b]),
                .mem_write  (smp_write[b]),
                .mem_addr   (smp_addr[9*b +: 9]),
                .mem_wdata  (smp_wdata[64*b +: 64]),
                .mem_wmask  (smp_wmask[64*b +: 64])
            );

            jd_bank_arbiter #(
                .CLIENTS    (2),
                .ADDR_WIDTH (9),
                .DATA_WIDTH (64)
            ) u_response_arbiter (
                .req        ({sol_rsp_req[b], bld_rsp_req[b]}),
                .write      ({sol_rsp_write[b], bld_rsp_write[b]}),
                .addr       ({sol_rsp_addr[9*b +: 9], bld_rsp_addr[9*b +: 9]}),
                .wdata      ({sol_rsp_wdata[64*b +: 64], bld_rsp_wdata[64*b +: 64]}),
                .wmask      ({sol_rsp_wmask[64*b +: 64], bld_rsp_wmask[64*b +: 64]}),
                .gnt        ({sol_rsp_gnt[b], bld_rsp_gnt[b]}),
                .mem_enable (rsp_enable[b]),
                .mem_write  (rsp_write[b]),
                .mem_addr   (rsp_addr[9*b +: 9]),
                .mem_wdata  (rsp_wdata[64*b +: 64]),
                .mem_wmask  (rsp_wmask[64*b +: 64])
            );

            jd_bank_arbiter #(
                .CLIENTS    (1),
                .ADDR_WIDTH (9),
                .DATA_WIDTH (64)
            ) u_factor_arbiter (
                .req        (sol_fac_req[b]),
                .write      (sol_fac_write[b]),
                .addr       (sol_fac_addr[9*b +: 9]),
                .wdata      (sol_fac_wdata[64*b +: 64]),
                .wmask      (sol_fac_wmask[64*b +: 64]),
                .gnt        (sol_fac_gnt[b]),
                .mem_enable (fac_enable[b]),
                .mem_write  (fac_write[b]),
                .mem_addr   (fac_addr[9*b +: 9]),
                .mem_wdata  (fac_wdata[64*b +: 64]),
                .mem_wmask  (fac_wmask[64*b +: 64])
            );
        end
    endgenerate

    jd_bank_arbiter #(
        .CLIENTS    (1),
        .ADDR_WIDTH (8),
        .DATA_WIDTH (32)
    ) u_vector_arbiter0 (
        .req        (sol_vec_req[0]),
        .write      (sol_vec_write[0]),
        .addr       (sol_vec_addr[7:0]),
        .wdata      (sol_vec_wdata[31:0]),
        .wmask      (sol_vec_wmask[31:0]),
        .gnt        (sol_vec_gnt[0]),
        .mem_enable (vec_enable[0]),
        .mem_write  (vec_write[0]),
        .mem_addr   (vec_addr[7:0]),
        .mem_wdata  (vec_wdata[31:0]),
        .mem_wmask  (vec_wmask[31:0])
    );

    jd_bank_arbiter #(
        .CLIENTS    (2),
        .ADDR_WIDTH (8),
        .DATA_WIDTH (32)
    ) u_vector_arbiter1 (
        .req        ({out_vec_req, sol_vec_req[1]}),
        .write      ({1'b0, sol_vec_write[1]}),
        .addr       ({out_vec_addr, sol_vec_addr[15:8]}),
        .wdata      ({32'd0, sol_vec_wdata[63:32]}),
        .wmask      ({32'd0, sol_vec_wmask[63:32]}),
        .gnt        ({out_vec_gnt, sol_vec_gnt[1]}),
        .mem_enable (vec_enable[1]),
        .mem_write  (vec_write[1]),
        .mem_addr   (vec_addr[15:8]),
        .mem_wdata  (vec_wdata[63:32]),
        .mem_wmask  (vec_wmask[63:32])
    );

    // memories
    jd_sram_512x64 u_sample_bank0 (
        .clk (clk), .enable (smp_enable[0]), .write (smp_write[0]), .address (smp_addr[8:0]),
        .write_data (smp_wdata[63:0]), .write_mask (smp_wmask[63:0]), .read_data (smp_rdata[63:0])
    );
    jd_sram_512x64 u_sample_bank1 (
        .clk (clk), .enable (smp_enable[1]), .write (smp_write[1]), .address (smp_addr[17:9]),
        .write_data (smp_wdata[127:64]), .write_mask (smp_wmask[127:64]), .read_data (smp_rdata[127:64])
    );
    jd_sram_512x64 u_sample_bank2 (
        .clk (clk), .enable (smp_enable[2]), .write (smp_write[2]), .address (smp_addr[26:18]),
        .write_data (smp_wdata[191:128]), .write_mask (smp_wmask[191:128]), .read_data (smp_rdata[191:128])
    );
    jd_sram_512x64 u_sample_bank3 (
        .clk (clk), .enable (smp_enable[3]), .write (smp_write[3]), .address (smp_addr[35:27]),
        .write_data (smp_wdata[255:192]), .write_mask (smp_wmask[255:192]), .read_data (smp_rdata[255:192])
    );

    jd_sram_512x64 u_response_bank0 (
        .clk (clk), .enable (rsp_enable[0]), .write (rsp_write[0]), .address (rsp_addr[8:0]),
        .write_data (rsp_wdata[63:0]), .write_mask (rsp_wmask[63:0]), .read_data (rsp_rdata[63:0])
    );
    jd_sram_512x64 u_response_bank1 (
        .clk (clk), .enable (rsp_enable[1]), .write (rsp_write[1]), .address (rsp_addr[17:9]),
        .write_data (rsp_wdata[127:64]), .write_mask (rsp_wmask[127:64]), .read_data (rsp_rdata[127:64])
    );
    jd_sram_512x64 u_response_bank2 (
        .clk (clk), .enable (rsp_enable[2]), .write (rsp_write[2]), .address (rsp_addr[26:18]),
        .write_data (rsp_wdata[191:128]), .write_mask (rsp_wmask[191:128]), .read_data (rsp_rdata[191:128])
    );
    jd_sram_512x64 u_response_bank3 (
        .clk (clk), .enable (rsp_enable[3]), .write (rsp_write[3]), .address (rsp_addr[35:27]),
        .write_data (rsp_wdata[255:192]), .write_mask (rsp_wmask[255:192]), .read_data (rsp_rdata[255:192])
    );

    jd_sram_512x64 u_factor_bank0 (
        .clk (clk), .enable (fac_enable[0]), .write (fac_write[0]), .address (fac_addr[8:0]),
        .write_data (fac_wdata[63:0]), .write_mask (fac_wmask[63:0]), .read_data (fac_rdata[63:0])
    );
    jd_sram_512x64 u_factor_bank1 (
        .clk (clk), .enable (fac_enable[1]), .write (fac_write[1]), .address (fac_addr[17:9]),
        .write_data (fac_wdata[127:64]), .write_mask (fac_wmask[127:64]), .read_data (fac_rdata[127:64])
    );
    jd_sram_512x64 u_factor_bank2 (
        .clk (clk), .enable (fac_enable[2]), .write (fac_write[2]), .address (fac_addr[26:18]),
        .write_data (fac_wdata[191:128]), .write_mask (fac_wmask[191:128]), .read_data (fac_rdata[191:128])
    );
    jd_sram_512x64 u_factor_bank3 (
        .clk (clk), .enable (fac_enable[3]), .write (fac_write[3]), .address (fac_addr[35:27]),
        .write_data (fac_wdata[255:192]), .write_mask (fac_wmask[255:192]), .read_data (fac_rdata[255:192])
    );

    jd_sram_256x32 u_vector_bank0 (
        .clk (clk), .enable (vec_enable[0]), .write (vec_write[0]), .address (vec_addr[7:0]),
        .write_data (vec_wdata[31:0]), .write_mask (vec_wmask[31:0]), .read_data (vec_rdata[31:0])
    );
    jd_sram_256x32 u_vector_bank1 (
        .clk (clk), .enable (vec_enable[1]), .write (vec_write[1]), .address (vec_addr[15:8]),
        .write_data (vec_wdata[63:32]), .write_mask (vec_wmask[63:32]), .read_data (vec_rdata[63:32])
    );

endmodule
