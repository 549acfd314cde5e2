`timescale 1ns/1ps

module jd_conj_tb;

    localparam int RUNS = 400;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   errors = 0;
    int   checked = 0;

    always #5 clk = ~clk;

    // conj(z) = (I, sat16(-Q))
    function automatic longint conj_q(input longint q);
        return (q == -32768) ? 32767 : -q;
    endfunction

    function automatic longint round_shift(input longint value, input int shift);
        return (value + (64'sd1 <<< (shift - 1))) >>> shift;
    endfunction

    function automatic longint sat16(input longint value);
        return (value > 32767) ? 32767 : (value < -32768) ? -32768 : value;
    endfunction

    function automatic logic [15:0] random_part();
        int pick;
        pick = $urandom_range(0, 3);
        case (pick)
            0: return 16'h8000;
            1: return 16'h7FFF;
            default: return 16'($urandom);
        endcase
    endfunction

    task automatic check(input string unit, input longint got_re, input longint got_im,
                         input longint want_re, input longint want_im, input string stimulus);
        checked++;
        if (got_re != want_re || got_im != want_im) begin
            errors++;
            if (errors <= 20)
                $display("CONJ FAIL %s %s: got (%0d, %0d), expected (%0d, %0d)", unit, stimulus,
                         got_re, got_im, want_re, want_im);
        end
    endtask

    // rotation unit
    logic        rot_valid = 1'b0;
    logic        rot_conj = 1'b0;
    logic [31:0] rot_value = 32'd0;
    logic [21:0] rot_phase = 22'd0;
    logic        rot_out_valid;
    logic [31:0] rot_out;

    jd_solver_rot u_rot (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (rot_valid),
        .conj      (rot_conj),
        .value     (rot_value),
        .phase     (rot_phase),
        .out_valid (rot_out_valid),
        .rotated   (rot_out)
    );

    // one lane of the lane array
    logic        lane_valid = 1'b0;
    logic        lane_conj_row = 1'b0;
    logic        lane_conj_column = 1'b0;
    logic [31:0] lane_row = 32'd0;
    logic [31:0] lane_column = 32'd0;
    logic        lane_drain_valid;
    logic [39:0] lane_drain_re, lane_drain_im;

    jd_lane u_lane (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .in_valid       (lane_valid),
        .in_first       (lane_valid),
        .in_last        (lane_valid),
        .conj_row       (lane_conj_row),
        .conj_column    (lane_conj_column),
        .row_operand    (lane_row),
        .column_operand (lane_column),
        .drain_valid    (lane_drain_valid),
        .drain_re       (lane_drain_re),
        .drain_im       (lane_drain_im)
    );

    // complex multipliers of the Cholesky chain, at full and half rate
    logic        cmul_take = 1'b0;
    logic [31:0] cmul_a = 32'd0;
    logic [31:0] cmul_b = 32'd0;
    logic signed [32:0] full_re, full_im, half_re, half_im;

    jd_solver_cmul #(.HALF_RATE(0)) u_cmul_full (
        .clk        (clk),
        .scan_en    (1'b0),
        .take       (cmul_take),
        .a          (cmul_a),
        .b          (cmul_b),
        .share      (1'b0),
        .share_a    (16'd0),
        .share_b    (17'd0),
        .share_low  (),
        .share_high (),
        .product_re (full_re),
        .product_im (full_im)
    );

    jd_solver_cmul #(.HALF_RATE(1)) u_cmul_half (
        .clk        (clk),
        .scan_en    (1'b0),
        .take       (cmul_take),
        .a          (cmul_a),
        .b          (cmul_b),
        .share      (1'b0),
        .share_a    (16'd0),
        .share_b    (17'd0),
        .share_low  (),
        .share_high (),
        .product_re (half_re),
        .product_im (half_im)
    );

    function automatic longint lo(input logic [31:0] z);
        return longint'($signed(z[15:0]));
    endfunction

    function automatic longint hi(input logic [31:0] z);
        return longint'($signed(z[31:16]));
    endfunction

    // rot(conj(z)) at a quarter turn, where the table gives 32767 and 0
    task automatic run_rotation(input logic conj, input logic [31:0] value, input int quadrant);
        longint re, im, cosine, sine, want_re, want_im;
        re = lo(value);
        im = conj ? conj_q(hi(value)) : hi(value);
        cosine = (quadrant == 0) ? 32767 : (quadrant == 2) ? -32767 : 0;
        sine = (quadrant == 1) ? 32767 : (quadrant == 3) ? -32767 : 0;
        want_re = sat16(round_shift(re * cosine - im * sine, 15));
        want_im = sat16(round_shift(re * sine + im * cosine, 15));
        @(negedge clk);
        rot_valid = 1'b1;
        rot_conj = conj;
        rot_value = value;
        rot_phase = 22'(quadrant) << 20;
        @(negedge clk);
        rot_valid = 1'b0;
        while (!rot_out_valid)
            @(negedge clk);
        check("rotation", lo(rot_out), hi(rot_out), want_re, want_im,
              $sformatf("conj %0d value %08h quadrant %0d", conj, value, quadrant));
    endtask

    // a' b' with a' = conj(a) under conj_row and b' = conj(b) under conj_column alone
    task automatic run_lane(input logic conj_row, input logic conj_column, input logic [31:0] row,
                            input logic [31:0] column);
        longint ar, ai, br, bi;
        ar = lo(row);
        ai = conj_row ? conj_q(hi(row)) : hi(row);
        br = lo(column);
        bi = (conj_column && !conj_row) ? conj_q(hi(column)) : hi(column);
        @(negedge clk);
        lane_valid = 1'b1;
        lane_conj_row = conj_row;
        lane_conj_column = conj_column;
        lane_row = row;
        lane_column = column;
        @(negedge clk);
        lane_valid = 1'b0;
        while (!lane_drain_valid)
            @(negedge clk);
        check("lane", longint'($signed(lane_drain_re)), longint'($signed(lane_drain_im)),
              ar * br - ai * bi, ar * bi + ai * br,
              $sformatf("conj_row %0d conj_column %0d row %08h column %08h", conj_row, conj_column, row, column));
    endtask

    // a conj(b), read four edges after the operands are taken
    task automatic run_multiplier(input logic [31:0] a, input logic [31:0] b);
        longint ar, ai, br, bi;
        ar = lo(a);
        ai = hi(a);
        br = lo(b);
        bi = conj_q(hi(b));
        @(negedge clk);
        cmul_take = 1'b1;
        cmul_a = a;
        cmul_b = b;
        @(negedge clk);
        cmul_take = 1'b0;
        repeat (3)
            @(negedge clk);
        check("multiplier, full rate", longint'(full_re), longint'(full_im), ar * br - ai * bi, ar * bi + ai * br,
              $sformatf("a %08h b %08h", a, b));
        check("multiplier, half rate", longint'(half_re), longint'(half_im), ar * br - ai * bi, ar * bi + ai * br,
              $sformatf("a %08h b %08h", a, b));
    endtask

    initial begin
        int unsigned seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        repeat (4)
            @(negedge clk);
        rst_n = 1'b1;

        // the Gram entry of the failure: Q of -32768, conjugated, phase 0
        run_rotation(1'b1, 32'h8000_0000, 0);
        run_lane(1'b1, 1'b0, 32'h8000_0000, 32'h0000_7FFF);
        run_lane(1'b0, 1'b1, 32'h0000_7FFF, 32'h8000_0000);
        run_multiplier(32'h0000_7FFF, 32'h8000_0000);
        run_multiplier(32'h7FFF_0000, 32'h8000_8000);

        for (int run = 0; run < RUNS; run++) begin
            run_rotation(1'($urandom), {random_part(), random_part()}, $urandom_range(0, 3));
            run_lane(1'($urandom), 1'($urandom), {random_part(), random_part()}, {random_part(), random_part()});
            run_multiplier({random_part(), random_part()}, {random_part(), random_part()});
        end

        $display("conj units: %0d results checked, %0d wrong", checked, errors);
        if (errors == 0)
            $display("CONJ PASS");
        else
            $display("CONJ FAIL");
        $finish;
    end

endmodule
