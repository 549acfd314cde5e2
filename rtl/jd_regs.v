module jd_regs #(
    parameter LANES = 12
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         reg_access,
    input  wire         reg_write,
    input  wire [6:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg  [31:0]  reg_rdata,
    output wire         reg_error,

    input  wire         take_set,
    input  wire [1:0]   take_carrier,
    input  wire [1:0]   carrier,
    input  wire         busy,
    input  wire         half_done,
    input  wire         field_error,
    input  wire         singular,
    input  wire [1:0]   clipped,
    output reg          irq_level,

    output wire [127:0] cfg_midamble,
    output wire [4:0]   cfg_windows,
    output wire [4:0]   cfg_taps,
    output wire [15:0]  cfg_scramble,
    output wire [15:0]  cfg_code_active,
    output wire [63:0]  cfg_code_window,
    output wire [63:0]  cfg_code_walsh,
    output wire [4:0]   cfg_mf_shift,
    output wire [4:0]   cfg_gram_shift,
    output wire [3:0]   cfg_out_shift,
    output wire [3:0]   cfg_sol_shift,

    // active sets in factor bank words 506 to 511
    output wire [3:0]   fac_req,
    output wire         fac_write,
    output wire [35:0]  fac_addr,
    output wire [255:0] fac_wdata,
    input  wire [3:0]   fac_gnt,
    input  wire [255:0] fac_rdata
);

    // control words
    localparam [2:0] W_SAT_COUNT  = 3'd0;
    localparam [2:0] W_LANES      = 3'd1;
    localparam [2:0] W_STATUS     = 3'd2;
    localparam [2:0] W_IRQ_STATUS = 3'd3;
    localparam [2:0] W_IRQ_ENABLE = 3'd4;
    localparam [2:0] W_COMMIT     = 3'd5;
    localparam [2:0] W_HALF_COUNT = 3'd6;

    // shadow set words
    localparam [3:0] W_SLOT_CONFIG = 4'd4;
    localparam [3:0] W_SCALE       = 4'd5;

    wire       shadow       = reg_addr[6];
    wire [1:0] addr_carrier = reg_addr[5:4];
    wire [3:0] addr_word    = reg_addr[3:0];
    wire [2:0] control_word = reg_addr[2:0];

    reg  [2:0]  pending;
    reg  [2:0]  irq_status;
    reg  [2:0]  irq_enable;
    reg  [15:0] half_count;

    // shadow sets, carrier c in slice c
    wire [383:0] shadow_midamble;
    wire [14:0]  shadow_windows;
    wire [47:0]  shadow_scramble;
    wire [14:0]  shadow_mf_shift;
    wire [14:0]  shadow_gram_shift;
    wire [11:0]  shadow_out_shift;
    wire [11:0]  shadow_sol_shift;
    wire [431:0] shadow_code_map;


    // access checks
    wire [4:0] new_windows    = reg_wdata[4:0];
    wire       windows_bad    = (new_windows == 5'd0) || (new_windows > 5'd16);
    wire       carrier_locked = (addr_carrier == 2'd3) ? 1'b0 : pending[addr_carrier];

    assign reg_error = shadow && reg_write &&
                       (carrier_locked || (addr_word == W_SLOT_CONFIG && windows_bad));

    wire shadow_write  = reg_access && reg_write && shadow && !reg_error;
    wire control_write = reg_access && reg_write && !shadow;

    wire [2:0] commit_bits = (control_write && control_word == W_COMMIT) ? reg_wdata[2:0] : 3'd0;
    wire [2:0] irq_clear   = (control_write && control_word == W_IRQ_STATUS) ? reg_wdata[2:0] : 3'd0;

    wire [2:0] take = {3{take_set}} & pending &
                      {take_carrier == 2'd2, take_carrier == 2'd1, take_carrier == 2'd0};

    // shadow writes
    genvar c, k;
    generate
        for (c = 0; c < 3; c = c + 1) begin : g_carrier
            wire write_here = shadow_write && (addr_carrier == c);

            wire [127:0] midamble;
            reg  [4:0]   windows;
            reg  [15:0]  scramble;
            reg  [4:0]   mf_shift;
            reg  [4:0]   gram_shift;
            reg  [3:0]   out_shift;
            reg  [3:0]   sol_shift;
            wire [143:0] code_map;

            wire config_clk, scale_clk;

            jd_clock_gate u_config_gate (
                .clk       (clk),
                .enable    (write_here && addr_word == W_SLOT_CONFIG),
                .scan_en   (scan_en),
                .gated_clk (config_clk)
            );

            jd_clock_gate u_scale_gate (
                .clk       (clk),
                .enable    (write_here && addr_word == W_SCALE),
                .scan_en   (scan_en),
                .gated_clk (scale_clk)
            );

            // windows resets to a value other than zero, so it stays on the free clock, where
            // a simulator that sees no reset edge at time zero still applies the reset
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    windows <= 5'd16;
                else if (write_here && addr_word == W_SLOT_CONFIG)
                    windows <= reg_wdata[4:0];
            end

            always @(posedge config_clk or negedge rst_n) begin
                if (!rst_n)
                    scramble <= 16'd0;
                else
                    scramble <= reg_wdata[31:16];
            end

            always @(posedge scale_clk or negedge rst_n) begin
                if (!rst_n) begin
                    mf_shift   <= 5'd0;
                    gram_shift <= 5'd0;
                    out_shift  <= 4'd0;
                    sol_shift  <= 4'd0;
                end else begin
                    mf_shift   <= reg_wdata[4:0];
                    gram_shift <= reg_wdata[12:8];
                    out_shift  <= reg_wdata[19:16];
                    sol_shift  <= reg_wdata[27:24];
                end
            end

            // midamble words
            for (k = 0; k < 4; k = k + 1) begin : g_midamble_word
                wire       word_clk;
                reg [31:0] word;

                jd_clock_gate u_gate (
                    .clk       (clk),
                    .enable    (write_here && addr_word == k),
                    .scan_en   (scan_en),
                    .gated_clk (word_clk)
                );

                always @(posedge word_clk or negedge rst_n) begin
                    if (!rst_n)
                        word <= 32'd0;
                    else
                        word <= reg_wdata;
                end

                assign midamble[32*k +: 32] = word;
            end

            // code 2k in the low nine bits of a pair, code 2k + 1 in the high nine
            for (k = 0; k < 8; k = k + 1) begin : g_code_pair
                wire       pair_clk;
                reg [17:0] pair;

                jd_clock_gate u_gate (
                    .clk       (clk),
                    .enable    (write_here && addr_word == 4'd6 + k),
                    .scan_en   (scan_en),
                    .gated_clk (pair_clk)
                );

                always @(posedge pair_clk or negedge rst_n) begin
                    if (!rst_n)
                        pair <= 18'd0;
                    else
                        pair <= {reg_wdata[31], reg_wdata[27:24], reg_wdata[19:16],
                                 reg_wdata[15], reg_wdata[11:8], reg_wdata[3:0]};
                end

                assign code_map[18*k +: 18] = pair;
            end

            assign shadow_midamble[128*c +: 128] = midamble;
            assign shadow_windows[5*c +: 5]      = windows;
            assign shadow_scramble[16*c +: 16]   = scramble;
            assign shadow_mf_shift[5*c +: 5]     = mf_shift;
            assign shadow_gram_shift[5*c +: 5]   = gram_shift;
            assign shadow_out_shift[4*c +: 4]    = out_shift;
            assign shadow_sol_shift[4*c +: 4]    = sol_shift;
            assign shadow_code_map[144*c +: 144] = code_map;
        end
    endgenerate

    // commit, interrupt and count
    // a commit or an event in the same cycle as its clear wins, as the register map requires
    wire [2:0] pending_next    = (pending & ~take) | commit_bits;
    wire [2:0] irq_status_next = (irq_status & ~irq_clear) | {singular, field_error, half_done};
    wire [2:0] irq_enable_next = (control_write && control_word == W_IRQ_ENABLE) ? reg_wdata[2:0] : irq_enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending    <= 3'd0;
            irq_status <= 3'd0;
            irq_enable <= 3'd0;
            irq_level  <= 1'b0;
            half_count <= 16'd0;
        end else begin
            pending    <= pending_next;
            irq_status <= irq_status_next;
            irq_enable <= irq_enable_next;
            irq_level  <= |(irq_status_next & irq_enable_next);
            if (half_done) begin
                half_count <= half_count + 16'd1;
            end
        end
    end

    // Saturated soft-symbol values of the half being sent, counted one cycle after their word
    // returns from the bank, and taken into SAT_COUNT at the edge that sets HALF_DONE. A half has
    // 352 words of two values, so ten bits hold every count.
    reg  [9:0] sat_total;
    reg  [9:0] sat_count;
    wire [9:0] sat_next = sat_total + {9'd0, clipped[1]} + {9'd0, clipped[0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sat_total <= 10'd0;
            sat_count <= 10'd0;
        end else if (half_done) begin
            sat_total <= 10'd0;
            sat_count <= sat_next;
        end else begin
            sat_total <= sat_next;
        end
    end

    // register reads
    wire [127:0] read_midamble = shadow_midamble[128*addr_carrier +: 128];
    wire [143:0] read_code_map = shadow_code_map[144*addr_carrier +: 144];
    wire [3:0]   pair_index    = addr_word - 4'd6;
    wire [17:0]  read_pair     = read_code_map[18*pair_index[2:0] +: 18];

    always @(*) begin
        reg_rdata = 32'd0;
        if (shadow) begin
            if (addr_carrier != 2'd3) begin
                case (addr_word)
                    4'd0: reg_rdata = read_midamble[31:0];
                    4'd1: reg_rdata = read_midamble[63:32];
                    4'd2: reg_rdata = read_midamble[95:64];
                    4'd3: reg_rdata = read_midamble[127:96];
                    W_SLOT_CONFIG: reg_rdata = {shadow_scramble[16*addr_carrier +: 16], 11'd0,
                                                shadow_windows[5*addr_carrier +: 5]};
                    W_SCALE: reg_rdata = {4'd0, shadow_sol_shift[4*addr_carrier +: 4],
                                          4'd0, shadow_out_shift[4*addr_carrier +: 4],
                                          3'd0, shadow_gram_shift[5*addr_carrier +: 5],
                                          3'd0, shadow_mf_shift[5*addr_carrier +: 5]};
                    default: reg_rdata = {read_pair[17], 3'd0, read_pair[16:13], 4'd0, read_pair[12:9],
                                          read_pair[8], 3'd0, read_pair[7:4], 4'd0, read_pair[3:0]};
                endcase
            end
        end else begin
            // control word 0 reaches the core only as SAT_COUNT (0x020): the fabric side answers
            // ID (0x000) itself
            case (control_word)
                W_SAT_COUNT:  reg_rdata = {22'd0, sat_count};
                W_LANES:      reg_rdata = LANES;
                W_STATUS:     reg_rdata = {26'd0, carrier, pending, busy};
                W_IRQ_STATUS: reg_rdata = {29'd0, irq_status};
                W_IRQ_ENABLE: reg_rdata = {29'd0, irq_enable};
                W_HALF_COUNT: reg_rdata = {16'd0, half_count};
                default:      reg_rdata = 32'd0;
            endcase
        end
    end

    // Active sets. The set of the carrier in process is held in the cfg registers, and the set of
    // every carrier in two words of the factor banks: word 506 + 2c of banks 0 to 3 holds the low
    // 256 bits, word 507 + 2c of bank 0 the high 60. A pending set is copied in the cycle of
    // take_set and the next, before any write that finds it free can be performed, and the
    // carrier's set is then read into the cfg registers. The accesses take the solver's factor
    // port in its idle phase, which lasts from a midamble's first beat to past its estimation.
    localparam [1:0] SEQ_IDLE       = 2'd0;
    localparam [1:0] SEQ_WRITE_HIGH = 2'd1;
    localparam [1:0] SEQ_READ_LOW   = 2'd2;
    localparam [1:0] SEQ_READ_HIGH  = 2'd3;

    localparam [59:0] HIGH_RESET = {4'd0, 4'd0, 5'd0, 5'd0, 16'd0, 16'd0, 5'd8, 5'd16};

    reg  [1:0] seq_step;
    reg  [1:0] seq_carrier;
    reg  [2:0] stored;
    reg  [1:0] arrive_low, arrive_high;

    wire       copy_start   = take != 3'd0;
    wire [1:0] copy_carrier = take_set ? take_carrier : seq_carrier;

    // set of the carrier being copied, in the layout of the words
    wire [143:0] copy_map     = shadow_code_map[144*copy_carrier +: 144];
    wire [4:0]   copy_windows = shadow_windows[5*copy_carrier +: 5];

    reg  [4:0]  taps;
    reg  [15:0] code_active;
    reg  [63:0] code_window;
    reg  [63:0] code_walsh;
    integer n;

    always @(*) begin
        case (copy_windows)
            5'd9:    taps = 5'd14;
            5'd10:   taps = 5'd12;
            5'd11:   taps = 5'd11;
            5'd12:   taps = 5'd10;
            5'd13:   taps = 5'd9;
            5'd14:   taps = 5'd9;
            5'd15:   taps = 5'd8;
            5'd16:   taps = 5'd8;
            default: taps = 5'd16;
        endcase
        for (n = 0; n < 16; n = n + 1) begin
            code_window[4*n +: 4] = copy_map[9*n + 7 -: 4];
            code_walsh[4*n +: 4]  = copy_map[9*n + 3 -: 4];
            code_active[n]        = copy_map[9*n + 8] && ({1'b0, copy_map[9*n + 7 -: 4]} < copy_windows);
        end
    end

    wire [255:0] copy_low  = {code_walsh, code_window, shadow_midamble[128*copy_carrier +: 128]};
    wire [59:0]  copy_high = {shadow_sol_shift[4*copy_carrier +: 4], shadow_out_shift[4*copy_carrier +: 4],
                              shadow_gram_shift[5*copy_carrier +: 5], shadow_mf_shift[5*copy_carrier +: 5],
                              code_active, shadow_scramble[16*copy_carrier +: 16], taps, copy_windows};

    // bank accesses: the low word of a copy, then the sequence
    wire       seq_high  = !copy_start && (seq_step == SEQ_WRITE_HIGH || seq_step == SEQ_READ_HIGH);
    wire       seq_write = copy_start || seq_step == SEQ_WRITE_HIGH;
    wire [8:0] seq_word  = 9'd506 + {6'd0, copy_carrier, seq_high};

    assign fac_req   = copy_start ? 4'b1111 : (seq_step == SEQ_IDLE) ? 4'd0 :
                       seq_high ? 4'b0001 : 4'b1111;
    assign fac_write = seq_write;
    assign fac_addr  = {4{seq_word}};
    assign fac_wdata = {copy_low[255:64], seq_high ? {4'd0, copy_high} : copy_low[63:0]};

    wire seq_granted = (fac_req & ~fac_gnt) == 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_step    <= SEQ_IDLE;
            seq_carrier <= 2'd0;
            stored      <= 3'd0;
            arrive_low  <= 2'd0;
            arrive_high <= 2'd0;
        end else begin
            if (take_set) begin
                seq_carrier <= take_carrier;
                seq_step    <= copy_start ? SEQ_WRITE_HIGH : SEQ_READ_LOW;
            end else if (seq_step != SEQ_IDLE && seq_granted) begin
                seq_step <= seq_step + 2'd1;
            end
            if (seq_step == SEQ_WRITE_HIGH && !take_set)
                stored[seq_carrier] <= 1'b1;
            arrive_low  <= {arrive_low[0], seq_step == SEQ_READ_LOW && !take_set && seq_granted};
            arrive_high <= {arrive_high[0], seq_step == SEQ_READ_HIGH && !take_set && seq_granted};
        end
    end

    // a carrier never committed keeps the reset set
    wire carrier_stored = |(stored & {seq_carrier == 2'd2, seq_carrier == 2'd1, seq_carrier == 2'd0});

    wire         low_clk, high_clk;
    reg  [255:0] cfg_low;
    reg  [59:0]  cfg_high;

    jd_clock_gate u_low_gate (
        .clk       (clk),
        .enable    (arrive_low[1]),
        .scan_en   (scan_en),
        .gated_clk (low_clk)
    );

    jd_clock_gate u_high_gate (
        .clk       (clk),
        .enable    (arrive_high[1]),
        .scan_en   (scan_en),
        .gated_clk (high_clk)
    );

    always @(posedge low_clk or negedge rst_n) begin
        if (!rst_n)
            cfg_low <= 256'd0;
        else
            cfg_low <= fac_rdata & {256{carrier_stored}};
    end

    always @(posedge high_clk or negedge rst_n) begin
        if (!rst_n)
            cfg_high[59:10] <= HIGH_RESET[59:10];
        else
            cfg_high[59:10] <= carrier_stored ? fac_rdata[59:10] : HIGH_RESET[59:10];
    end

    // the window count and taps reset to values other than zero, so they stay on the free clock
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cfg_high[9:0] <= HIGH_RESET[9:0];
        else if (arrive_high[1])
            cfg_high[9:0] <= carrier_stored ? fac_rdata[9:0] : HIGH_RESET[9:0];
    end

    assign cfg_midamble    = cfg_low[127:0];
    assign cfg_code_window = cfg_low[191:128];
    assign cfg_code_walsh  = cfg_low[255:192];
    assign cfg_windows     = cfg_high[4:0];
    assign cfg_taps        = cfg_high[9:5];
    assign cfg_scramble    = cfg_high[25:10];
    assign cfg_code_active = cfg_high[41:26];
    assign cfg_mf_shift    = cfg_high[46:42];
    assign cfg_gram_shift  = cfg_high[51:47];
    assign cfg_out_shift   = cfg_high[55:52];
    assign cfg_sol_shift   = cfg_high[59:56];

endmodule
