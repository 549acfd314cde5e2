module jd_slot_seq (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       field_start,
    input  wire [1:0] field_carrier,
    input  wire       field_ok,
    input  wire       field_error,
    output reg        accept_enable,
    output reg  [1:0] expect_field,
    output wire [1:0] expect_carrier,
    output reg        expect_midamble_any,

    output reg        est_start,
    input  wire       est_done,
    output reg        build_start,
    output reg        build_half,
    output reg  [1:0] build_sub,
    input  wire       build_done,
    output reg        gram_start,
    input  wire       gram_done,
    output reg        solve_start,
    output reg        solve_half,
    output reg  [1:0] solve_sub,
    input  wire       samples_done,
    input  wire       responses_done,
    input  wire       solve_done,
    input  wire       solve_back,
    output wire       solution_free,

    output reg        send_start,
    output reg        send_half,
    output reg  [1:0] send_sub,
    output reg  [1:0] send_carrier,
    output reg  [3:0] send_shift,
    input  wire       send_done,

    input  wire [3:0] cfg_out_shift,
    output wire       take_set,
    output wire [1:0] take_carrier,
    output reg  [1:0] carrier,
    output reg        busy,
    output wire       half_done
);

    // field expectation
    localparam [2:0] WAIT_MIDAMBLE = 3'd0;
    localparam [2:0] MIDAMBLE      = 3'd1;
    localparam [2:0] WAIT_HALF1    = 3'd2;
    localparam [2:0] HALF1         = 3'd3;
    localparam [2:0] WAIT_HALF2    = 3'd4;
    localparam [2:0] HALF2         = 3'd5;

    reg  [2:0] state;
    reg  [1:0] half_ok;
    reg        half1_read;
    reg        half1_factored;

    // preparation
    reg        est_busy;
    reg        gram_busy;
    reg        prepared;

    // sub-blocks 0 to 5 run through half 1 and half 2 in order
    reg  [2:0] build_index;
    reg        build_busy;
    reg        built;
    reg        consumed;
    reg  [2:0] solve_index;
    reg        solve_busy;

    // solution slots and the send queue
    reg  [1:0] slot_full;
    reg  [8:0] queue [0:1];
    reg        queue_head;
    reg  [1:0] queue_count;
    reg        sending;
    reg        send_slot;
    reg        send_last;

    wire       next_build_half = (build_index >= 3'd2);
    wire [1:0] next_build_sub  = (build_index == 3'd2) ? 2'd0 :
                                 next_build_half ? build_index[1:0] - 2'd2 : build_index[1:0] + 2'd1;
    wire       solve_index_half = (solve_index >= 3'd3);
    wire [1:0] solve_index_sub  = solve_index_half ? solve_index[1:0] + 2'd1 : solve_index[1:0];

    wire solves_left = half_ok[1] ? (solve_index <= 3'd5) :
                       half_ok[0] ? (solve_index <= 3'd2) : 1'b0;
    wire work_left   = est_busy || gram_busy || build_busy || solve_busy || solves_left;

    wire build_next = prepared && !build_busy && built && consumed && (build_index != 3'd5);
    wire solve_next = !solve_busy && (solve_index <= 3'd5) && half_ok[solve_index_half] &&
                      (build_index == solve_index) && built;

    assign expect_carrier = carrier;
    assign take_set       = field_start && (state == WAIT_MIDAMBLE);
    assign take_carrier   = field_carrier;
    assign solution_free  = !slot_full[solve_sub[0]];
    assign half_done      = send_done && send_last;

    always @(*) begin
        case (state)
            WAIT_MIDAMBLE: accept_enable = !work_left;
            WAIT_HALF1:    accept_enable = prepared;
            WAIT_HALF2:    accept_enable = half1_read && half1_factored;
            default:       accept_enable = 1'b0;
        endcase
        expect_midamble_any = (state == WAIT_MIDAMBLE);
        expect_field = (state == WAIT_HALF1 || state == HALF1) ? 2'd1 :
                       (state == WAIT_HALF2 || state == HALF2) ? 2'd2 : 2'd0;
    end

    // fields
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state   <= WAIT_MIDAMBLE;
            carrier <= 2'd0;
            half_ok <= 2'd0;
        end else begin
            case (state)
                WAIT_MIDAMBLE: begin
                    if (field_start) begin
                        state   <= MIDAMBLE;
                        carrier <= field_carrier;
                        half_ok <= 2'd0;
                    end
                end
                MIDAMBLE: begin
                    if (field_ok) begin
                        state <= WAIT_HALF1;
                    end
                end
                WAIT_HALF1: begin
                    if (field_start) begin
                        state <= HALF1;
                    end
                end
                HALF1: begin
                    if (field_ok) begin
                        state      <= WAIT_HALF2;
                        half_ok[0] <= 1'b1;
                    end
                end
                WAIT_HALF2: begin
                    if (field_start) begin
                        state <= HALF2;
                    end
                end
                HALF2: begin
                    if (field_ok) begin
                        state      <= WAIT_MIDAMBLE;
                        half_ok[1] <= 1'b1;
                    end
                end
            endcase

            // a discarded field ends the carrier-timeslot, accepted halves are still finished
            if (field_error) begin
                state <= WAIT_MIDAMBLE;
            end
        end
    end

    // commands
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_start   <= 1'b0;
            build_start <= 1'b0;
            build_half  <= 1'b0;
            build_sub   <= 2'd0;
            gram_start  <= 1'b0;
            solve_start <= 1'b0;
            solve_half  <= 1'b0;
            solve_sub   <= 2'd0;
            est_busy    <= 1'b0;
            gram_busy   <= 1'b0;
            prepared    <= 1'b0;
            build_index <= 3'd0;
            build_busy  <= 1'b0;
            built       <= 1'b0;
            consumed    <= 1'b0;
            solve_index <= 3'd0;
            solve_busy  <= 1'b0;
            half1_read  <= 1'b0;
            half1_factored <= 1'b0;
        end else begin
            est_start   <= 1'b0;
            build_start <= 1'b0;
            gram_start  <= 1'b0;
            solve_start <= 1'b0;

            if (take_set) begin
                prepared    <= 1'b0;
                build_index <= 3'd0;
                built       <= 1'b0;
                consumed    <= 1'b0;
                solve_index <= 3'd0;
                half1_read  <= 1'b0;
                half1_factored <= 1'b0;
            end

            // estimation, first refill and reference Gram
            if (state == MIDAMBLE && field_ok) begin
                est_start <= 1'b1;
                est_busy  <= 1'b1;
            end
            if (est_done) begin
                est_busy    <= 1'b0;
                build_start <= 1'b1;
                build_half  <= 1'b0;
                build_sub   <= 2'd0;
                build_busy  <= 1'b1;
            end
            if (build_done) begin
                build_busy <= 1'b0;
                built      <= 1'b1;
                if (!prepared) begin
                    gram_start <= 1'b1;
                    gram_busy  <= 1'b1;
                end
            end
            if (gram_done) begin
                gram_busy <= 1'b0;
                prepared  <= 1'b1;
            end

            // response refills, each after the solver has read the previous sub-block's
            if (responses_done) begin
                consumed <= 1'b1;
            end
            if (build_next) begin
                build_start <= 1'b1;
                build_half  <= next_build_half;
                build_sub   <= next_build_sub;
                build_busy  <= 1'b1;
                build_index <= build_index + 3'd1;
                built       <= 1'b0;
                consumed    <= 1'b0;
            end

            // solves
            if (solve_next) begin
                solve_start <= 1'b1;
                solve_half  <= solve_index_half;
                solve_sub   <= solve_index_sub;
                solve_busy  <= 1'b1;
            end
            if (samples_done && solve_index == 3'd2) begin
                half1_read <= 1'b1;
            end
            // half 2 comes in while half 1's last back substitution runs, so that its first
            // sub-block finds the lanes free and the half's time counts no wait for them
            if (!take_set && ((solve_back && solve_index == 3'd2) || solve_index >= 3'd3)) begin
                half1_factored <= 1'b1;
            end
            if (solve_done) begin
                solve_busy  <= 1'b0;
                solve_index <= solve_index + 3'd1;
            end
        end
    end

    // solution slots and sends
    wire push = solve_done;
    wire pop  = !sending && (queue_count != 2'd0);
    wire [8:0] head = queue[queue_head];

    always @(posedge clk) begin
        if (push) begin
            queue[queue_head ^ queue_count[0]] <= {carrier, solve_half, solve_sub, cfg_out_shift};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_full    <= 2'd0;
            queue_head   <= 1'b0;
            queue_count  <= 2'd0;
            sending      <= 1'b0;
            send_slot    <= 1'b0;
            send_last    <= 1'b0;
            send_start   <= 1'b0;
            send_half    <= 1'b0;
            send_sub     <= 2'd0;
            send_carrier <= 2'd0;
            send_shift   <= 4'd0;
            busy         <= 1'b0;
        end else begin
            send_start <= pop;
            if (pop) begin
                {send_carrier, send_half, send_sub, send_shift} <= head;
                send_slot  <= head[4];
                send_last  <= (head[5:4] == 2'd2);
                sending    <= 1'b1;
                queue_head <= ~queue_head;
            end
            queue_count <= queue_count + {1'b0, push} - {1'b0, pop};

            if (push) begin
                slot_full[solve_sub[0]] <= 1'b1;
            end
            if (send_done) begin
                sending              <= 1'b0;
                slot_full[send_slot] <= 1'b0;
            end

            busy <= (state != WAIT_MIDAMBLE) || work_left || sending || (queue_count != 2'd0);
        end
    end

endmodule
