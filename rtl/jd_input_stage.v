module jd_input_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    output reg          s_axis_tready,
    input  wire         s_axis_tlast,
    input  wire [3:0]   s_axis_tuser,
    input  wire         accept_enable,
    input  wire [1:0]   expect_field,
    input  wire [1:0]   expect_carrier,
    input  wire         expect_midamble_any,
    output reg          field_start,
    output reg  [1:0]   field_carrier,
    output reg  [1:0]   field_code,
    output reg          field_ok,
    output reg          field_error,
    output wire [3:0]   smp_req,
    output wire [3:0]   smp_write,
    output wire [35:0]  smp_addr,
    output wire [255:0] smp_wdata,
    output wire [255:0] smp_wmask,
    input  wire [3:0]   smp_gnt,
    input  wire [255:0] smp_rdata
);

    localparam IDLE    = 3'd0;
    localparam FIELD   = 3'd1;
    localparam DISCARD = 3'd2;
    localparam DRAIN   = 3'd3;
    localparam HEAD    = 3'd4;
    localparam GUARD   = 3'd5;

    localparam MIDAMBLE = 2'd0;
    localparam HALF2    = 2'd2;

    reg [2:0] state;
    reg [1:0] kind;
    reg [9:0] beat;

    wire       take     = s_axis_tvalid && s_axis_tready;
    wire [1:0] in_field   = s_axis_tuser[1:0];
    wire [1:0] in_carrier = s_axis_tuser[3:2];
    wire       expected   = expect_midamble_any ? (in_field == 2'd0 && in_carrier != 2'd3)
                                                : (in_field == expect_field && in_carrier == expect_carrier);
    wire [9:0] last_beat  = (state == IDLE ? in_field : kind) == MIDAMBLE ? 10'd287 : 10'd703;

    // beat buffer: the presented write, always taken in its cycle, since the input stage has the
    // highest priority on the sample banks
    reg         p_valid;
    reg [127:0] p_data;
    reg [9:0]   p_beat;
    reg [1:0]   p_kind;

    // write layout of a beat: chip c of a half at word 128 + c, antennas 0 to 3 in the even
    // beat; midamble chip f of antenna a at word 336 + 18 a + f / 8 of bank (f / 2 + a) mod 4
    reg [3:0]   b_banks;
    reg [35:0]  b_addr;
    reg [255:0] b_data;
    reg [255:0] b_mask;
    reg [8:0]   chip;
    reg [2:0]   ant;
    reg [1:0]   bank;
    integer     i;
    integer     target;

    // constant part-selects on the left, since Verilator reads the Yosys form of a variable one as zero
    always @(*) begin
        b_banks = 4'd0;
        b_addr  = 36'd0;
        b_data  = 256'd0;
        b_mask  = 256'd0;
        chip    = p_beat[9:1];
        ant     = 3'd0;
        bank    = 2'd0;
        if (p_kind == MIDAMBLE) begin
            b_banks = 4'hf;
            for (i = 0; i < 4; i = i + 1) begin
                ant  = {p_beat[0], i[1:0]};
                bank = chip[2:1] + ant[1:0];
                for (target = 0; target < 4; target = target + 1)
                    if (bank == target) begin
                        b_addr[9*target +: 9]   = 9'd336 + {2'd0, ant, 4'd0} + {5'd0, ant, 1'b0} + {4'd0, chip[7:3]};
                        b_data[64*target +: 64] = {2{p_data[32*i +: 32]}};
                        b_mask[64*target +: 64] = chip[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
                    end
            end
        end else begin
            for (i = 0; i < 2; i = i + 1) begin
                bank = {p_beat[0], i[0]};
                b_banks[bank] = 1'b1;
                for (target = 0; target < 4; target = target + 1)
                    if (bank == target) begin
                        b_addr[9*target +: 9]   = 9'd128 + chip;
                        b_data[64*target +: 64] = p_data[64*i +: 64];
                        b_mask[64*target +: 64] = {64{1'b1}};
                    end
            end
        end
    end

    wire p_done = p_valid && ((b_banks & smp_gnt) == b_banks);

    always @(posedge clk)
        if (!test_mode)
            assert (!p_valid || p_done);

    // head subtraction of half 2, two banks at a time: read head[f], read chip f, write
    // sat16(chip - head) back; then zero word 480 + f in all four banks
    localparam H_READ_HEAD = 3'd0;
    localparam H_READ_CHIP = 3'd1;
    localparam H_WAIT      = 3'd2;
    localparam H_WRITE     = 3'd3;
    localparam H_ZERO      = 3'd4;

    reg [2:0]   h_step;
    reg [3:0]   h_chip;
    reg         h_pair;
    reg [1:0]   head_pipe, chip_pipe;
    reg         h_result;

    wire [3:0]  pair_banks = h_pair ? 4'b1100 : 4'b0011;
    wire        h_read     = (state == HEAD) && (h_step == H_READ_HEAD || h_step == H_READ_CHIP);
    wire        h_write    = (state == HEAD) && (h_step == H_WRITE || h_step == H_ZERO);
    wire [3:0]  h_banks    = (h_step == H_ZERO) ? 4'hf : pair_banks;
    wire        h_granted  = (h_banks & smp_gnt) == h_banks;
    wire [8:0]  h_word     = (h_step == H_READ_HEAD) ? 9'd495 + {5'd0, h_chip} :
                             (h_step == H_ZERO)      ? 9'd480 + {5'd0, h_chip} : 9'd128 + {5'd0, h_chip};

    wire [127:0] pair_data = h_pair ? smp_rdata[255:128] : smp_rdata[127:0];

    function automatic [15:0] minus16;
        input [15:0] a;
        input [15:0] b;
        reg signed [16:0] d;
        begin
            d = {a[15], a} - {b[15], b};
            if (d > 17'sd32767)
                minus16 = 16'h7fff;
            else if (d < -17'sd32768)
                minus16 = 16'h8000;
            else
                minus16 = d[15:0];
        end
    endfunction

    reg [127:0] difference;
    integer     j;

    always @(*) begin
        for (j = 0; j < 8; j = j + 1)
            difference[16*j +: 16] = minus16(pair_data[16*j +: 16], p_data[16*j +: 16]);
    end

    // bank requests
    assign smp_req   = (state == HEAD) ? ((h_read || h_write) ? h_banks : 4'd0)
                                       : (p_valid ? b_banks : 4'd0);
    assign smp_write = (state == HEAD) ? (h_write ? h_banks : 4'd0) : (p_valid ? b_banks : 4'd0);
    assign smp_addr  = (state == HEAD) ? {4{h_word}} : b_addr;
    assign smp_wdata = (state == HEAD) ? ((h_step == H_ZERO) ? 256'd0 : {2{p_data}}) : b_data;
    assign smp_wmask = (state == HEAD) ? {256{1'b1}} : b_mask;

    // state after this cycle
    wire store = take && ((state == IDLE && expected) || state == FIELD);
    reg  [2:0] next_state;

    always @(*) begin
        next_state = state;
        case (state)
            IDLE: begin
                if (take)
                    next_state = s_axis_tlast ? GUARD : expected ? FIELD : DISCARD;
            end
            FIELD: begin
                if (take && beat == last_beat)
                    next_state = s_axis_tlast ? DRAIN : DISCARD;
                else if (take && s_axis_tlast)
                    next_state = GUARD;
            end
            DISCARD: begin
                if (take && s_axis_tlast)
                    next_state = GUARD;
            end
            DRAIN: begin
                next_state = (kind == HALF2) ? HEAD : GUARD;
            end
            HEAD: begin
                if (h_step == H_ZERO && h_granted && h_chip == 4'd14)
                    next_state = GUARD;
            end
            default: next_state = IDLE;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            kind          <= MIDAMBLE;
            beat          <= 10'd0;
            s_axis_tready <= 1'b0;
            field_start   <= 1'b0;
            field_carrier <= 2'd0;
            field_code    <= 2'd0;
            field_ok      <= 1'b0;
            field_error   <= 1'b0;
            p_valid       <= 1'b0;
            h_step        <= H_READ_HEAD;
            h_chip        <= 4'd0;
            h_pair        <= 1'b0;
            head_pipe     <= 2'd0;
            chip_pipe     <= 2'd0;
            h_result      <= 1'b0;
        end else begin
            state       <= next_state;
            field_start <= take && state == IDLE && expected;
            field_ok    <= (state == DRAIN && next_state == GUARD) || (state == HEAD && next_state == GUARD);
            field_error <= (state != DRAIN && state != HEAD && next_state == GUARD);
            if (take && state == IDLE) begin
                field_carrier <= in_carrier;
                field_code    <= in_field;
                kind          <= in_field;
                beat          <= 10'd1;
            end else if (take) begin
                beat <= beat + 10'd1;
            end

            p_valid <= store;

            // ready for the next beat; in the cycle after an end of field accept_enable
            // still shows the old rule, so the guard state keeps ready low
            case (next_state)
                IDLE:           s_axis_tready <= accept_enable && (state == IDLE);
                FIELD, DISCARD: s_axis_tready <= 1'b1;
                default:        s_axis_tready <= 1'b0;
            endcase

            if (state == DRAIN && next_state == HEAD) begin
                h_step <= H_READ_HEAD;
                h_chip <= 4'd0;
                h_pair <= 1'b0;
            end else if (state == HEAD) begin
                case (h_step)
                    H_READ_HEAD: if (h_granted) h_step <= H_READ_CHIP;
                    H_READ_CHIP: if (h_granted) h_step <= H_WAIT;
                    H_WAIT:      if (h_result)  h_step <= H_WRITE;
                    H_WRITE: begin
                        if (h_granted) begin
                            h_pair <= ~h_pair;
                            h_step <= h_pair ? H_ZERO : H_READ_HEAD;
                        end
                    end
                    default: begin
                        if (h_granted) begin
                            h_step <= H_READ_HEAD;
                            h_chip <= h_chip + 4'd1;
                        end
                    end
                endcase
            end

            // read data arrives two cycles after its grant, whatever the other clients do
            head_pipe <= {head_pipe[0], h_read && h_step == H_READ_HEAD && h_granted};
            chip_pipe <= {chip_pipe[0], h_read && h_step == H_READ_CHIP && h_granted};
            if (h_step == H_WRITE)
                h_result <= 1'b0;
            else if (chip_pipe[1])
                h_result <= 1'b1;
        end
    end

    // beat data; during the head subtraction the same register holds the head and then the result
    wire data_clk;

    jd_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (state != HEAD || head_pipe[1] || chip_pipe[1]),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        if (state != HEAD)
            p_data <= s_axis_tdata;
        else if (head_pipe[1])
            p_data <= pair_data;
        else
            p_data <= difference;
    end

    always @(posedge clk) begin
        p_beat <= (state == IDLE) ? 10'd0 : beat;
        p_kind <= (state == IDLE) ? in_field : kind;
    end

endmodule
