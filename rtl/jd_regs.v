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
    output reg          irq_level,

    output reg  [127:0] cfg_midamble,
    output reg  [4:0]   cfg_windows,
    output reg  [4:0]   cfg_taps,
    output reg  [15:0]  cfg_scramble,
    output reg  [15:0]  cfg_code_active,
    output reg  [63:0]  cfg_code_window,
    output reg  [63:0]  cfg_code_walsh,
    output reg  [4:0]   cfg_mf_shift,
    output reg  [4:0]   cfg_gram_shift,
    output reg  [3:0]   cfg_out_shift,
    output reg  [3:0]   cfg_sol_shift
);

    // control words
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

    // shadow and active sets, carrier c in slice c
    wire [383:0] shadow_midamble;
    wire [14:0]  shadow_windows;
    wire [47:0]  shadow_scramble;
    wire [14:0]  shadow_mf_shift;
    wire [14:0]  shadow_gram_shift;
    wire [11:0]  shadow_out_shift;
    wire [11:0]  shadow_sol_shift;
    wire [431:0] shadow_code_map;

    wire [383:0] active_midamble;
    wire [14:0]  active_windows;
    wire [47:0]  active_scramble;
    wire [14:0]  active_mf_shift;
    wire [14:0]  active_gram_shift;
    wire [11:0]  active_out_shift;
    wire [11:0]  active_sol_shift;
    wire [431:0] active_code_map;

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

    // shadow writes and commit copies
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

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    windows    <= 5'd16;
                    scramble   <= 16'd0;
                    mf_shift   <= 5'd0;
                    gram_shift <= 5'd0;
                    out_shift  <= 4'd0;
                    sol_shift  <= 4'd0;
                end else if (write_here) begin
                    case (addr_word)
                        W_SLOT_CONFIG: begin
                            windows  <= reg_wdata[4:0];
                            scramble <= reg_wdata[31:16];
                        end
                        W_SCALE: begin
                            mf_shift   <= reg_wdata[4:0];
                            gram_shift <= reg_wdata[12:8];
                            out_shift  <= reg_wdata[19:16];
                            sol_shift  <= reg_wdata[27:24];
                        end
                        default: ;
                    endcase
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
                reg [17:0] pair;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        pair <= 18'd0;
                    end else if (write_here && addr_word == 4'd6 + k) begin
                        pair <= {reg_wdata[31], reg_wdata[27:24], reg_wdata[19:16],
                                 reg_wdata[15], reg_wdata[11:8], reg_wdata[3:0]};
                    end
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

            wire        active_clk;
            reg [310:0] active;

            jd_clock_gate u_active_gate (
                .clk       (clk),
                .enable    (take[c]),
                .scan_en   (scan_en),
                .gated_clk (active_clk)
            );

            always @(posedge active_clk or negedge rst_n) begin
                if (!rst_n)
                    active <= {4'd0, 144'd0, 4'd0, 5'd0, 5'd0, 16'd0, 5'd16, 128'd0};
                else
                    active <= {sol_shift, code_map, out_shift, gram_shift, mf_shift, scramble, windows, midamble};
            end

            assign active_midamble[128*c +: 128] = active[127:0];
            assign active_windows[5*c +: 5]      = active[132:128];
            assign active_scramble[16*c +: 16]   = active[148:133];
            assign active_mf_shift[5*c +: 5]     = active[153:149];
            assign active_gram_shift[5*c +: 5]   = active[158:154];
            assign active_out_shift[4*c +: 4]    = active[162:159];
            assign active_code_map[144*c +: 144] = active[306:163];
            assign active_sol_shift[4*c +: 4]    = active[310:307];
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
            case (control_word)
                W_LANES:      reg_rdata = LANES;
                W_STATUS:     reg_rdata = {26'd0, carrier, pending, busy};
                W_IRQ_STATUS: reg_rdata = {29'd0, irq_status};
                W_IRQ_ENABLE: reg_rdata = {29'd0, irq_enable};
                W_HALF_COUNT: reg_rdata = {16'd0, half_count};
                default:      reg_rdata = 32'd0;
            endcase
        end
    end

    // configuration of the carrier in process
    wire [143:0] current_map = active_code_map[144*carrier +: 144];
    wire [4:0]   current_windows = active_windows[5*carrier +: 5];

    reg  [4:0]  taps;
    reg  [15:0] code_active;
    reg  [63:0] code_window;
    reg  [63:0] code_walsh;
    integer n;

    always @(*) begin
        case (current_windows)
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
            code_window[4*n +: 4] = current_map[9*n + 7 -: 4];
            code_walsh[4*n +: 4]  = current_map[9*n + 3 -: 4];
            code_active[n]        = current_map[9*n + 8] && ({1'b0, current_map[9*n + 7 -: 4]} < current_windows);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_midamble    <= 128'd0;
            cfg_windows     <= 5'd16;
            cfg_taps        <= 5'd8;
            cfg_scramble    <= 16'd0;
            cfg_code_active <= 16'd0;
            cfg_code_window <= 64'd0;
            cfg_code_walsh  <= 64'd0;
            cfg_mf_shift    <= 5'd0;
            cfg_gram_shift  <= 5'd0;
            cfg_out_shift   <= 4'd0;
            cfg_sol_shift   <= 4'd0;
        end else begin
            cfg_midamble    <= active_midamble[128*carrier +: 128];
            cfg_windows     <= current_windows;
            cfg_taps        <= taps;
            cfg_scramble    <= active_scramble[16*carrier +: 16];
            cfg_code_active <= code_active;
            cfg_code_window <= code_window;
            cfg_code_walsh  <= code_walsh;
            cfg_mf_shift    <= active_mf_shift[5*carrier +: 5];
            cfg_gram_shift  <= active_gram_shift[5*carrier +: 5];
            cfg_out_shift   <= active_out_shift[4*carrier +: 4];
            cfg_sol_shift   <= active_sol_shift[4*carrier +: 4];
        end
    end

endmodule
