module bank_stall;

    // A refusal stands for a client of higher priority that wins the bank: the refused requests
    // are taken off the arbiter's inputs, so the bank makes none of their accesses, and every
    // client below them is refused too. Only a client below another of its arbiter is refused, and
    // never the estimator, which the sequence keeps alone on the sample banks and whose grants an
    // assertion checks.

    // rates in 1/1024 a cycle and bank
    int unsigned sample_rate;
    int unsigned response_rate;
    int unsigned vector_rate;
    int unsigned write_rate;
    int unsigned seed;
    logic [63:0] state;

    // episodes: cycles left and the level from which a bank is refused
    int         sample_left  [4];
    logic       sample_level [4];
    int         response_left[4];
    int         sweep_left;
    logic [1:0] sweep_bank;
    int         vector_left;
    logic [3:0] write_refused;

    logic [3:0] refuse_solver_sample;
    logic [3:0] refuse_builder_sample;
    logic [3:0] refuse_solver_response;
    logic       refuse_output_vector;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            refuse_solver_sample[b]   = sample_left[b] > 0;
            refuse_builder_sample[b]  = sample_left[b] > 0 && sample_level[b];
            refuse_solver_response[b] = response_left[b] > 0 || (sweep_left > 0 && sweep_bank == b)
                                        || (write_refused[b] && polaris_jd_tb.dut.sol_rsp_write[b]);
        end
        refuse_output_vector = vector_left > 0;
    end

    // arbiter inputs
    genvar g;
    generate
        for (g = 0; g < 4; g++) begin : g_force
            initial begin
                force polaris_jd_tb.dut.g_bank[g].u_sample_arbiter.req =
                    {polaris_jd_tb.dut.sol_smp_req[g] & ~refuse_solver_sample[g],
                     polaris_jd_tb.dut.bld_smp_req[g] & ~refuse_builder_sample[g],
                     polaris_jd_tb.dut.est_smp_req[g],
                     polaris_jd_tb.dut.in_smp_req[g]};
                force polaris_jd_tb.dut.g_bank[g].u_response_arbiter.req =
                    {polaris_jd_tb.dut.sol_rsp_req[g] & ~refuse_solver_response[g],
                     polaris_jd_tb.dut.bld_rsp_req[g]};
            end
        end
    endgenerate

    initial
        force polaris_jd_tb.dut.u_vector_arbiter1.req =
            {polaris_jd_tb.dut.out_vec_req & ~refuse_output_vector, polaris_jd_tb.dut.sol_vec_req[1]};

    // xorshift64*, the same sequence in every simulator
    function automatic int unsigned draw(int unsigned range);
        logic [63:0] product;
        state = state ^ (state >> 12);
        state = state ^ (state << 25);
        state = state ^ (state >> 27);
        product = state * 64'h2545F4914F6CDD1D;
        return product[63:32] % range;
    endfunction

    initial begin
        if (!$value$plusargs("stall_seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("stall_sample=%d", sample_rate))
            sample_rate = 1;
        if (!$value$plusargs("stall_response=%d", response_rate))
            response_rate = 1;
        if (!$value$plusargs("stall_vector=%d", vector_rate))
            vector_rate = 16;
        if (!$value$plusargs("stall_write=%d", write_rate))
            write_rate = 512;
        state = {32'h9E3779B9, seed} ^ 64'hD1B54A32D192ED03;
        for (int b = 0; b < 4; b++) begin
            sample_left[b] = 0;
            sample_level[b] = 1'b0;
            response_left[b] = 0;
        end
        sweep_left = 0;
        sweep_bank = 2'd0;
        vector_left = 0;
        write_refused = 4'd0;
        $display("BANK_STALL seed=%0d sample=%0d response=%0d vector=%0d write=%0d (per 1024)", seed,
                 sample_rate, response_rate, vector_rate, write_rate);
    end

    // Episodes last 1 to 8 cycles, and one in four takes the other bank of a pair as well, as a
    // data beat of the input stage does. A sweep refuses the response banks in turn for 8 to 64
    // cycles, as the writes of a refill do. Nonblocking updates, so that no client sees the next
    // cycle's refusals at this edge.
    always @(posedge polaris_jd_tb.dut.clk) begin
        int   left [4];
        logic level[4];
        for (int b = 0; b < 4; b++) begin
            left[b] = sample_left[b] > 0 ? sample_left[b] - 1 : 0;
            level[b] = sample_level[b];
        end
        for (int b = 0; b < 4; b++)
            if (sample_left[b] == 0 && left[b] == 0 && draw(1024) < sample_rate) begin
                left[b] = 1 + draw(8);
                level[b] = draw(2) == 0;
                if (draw(4) == 0 && sample_left[b ^ 1] == 0 && left[b ^ 1] == 0) begin
                    left[b ^ 1] = 1 + draw(8);
                    level[b ^ 1] = level[b];
                end
            end
        for (int b = 0; b < 4; b++) begin
            sample_left[b] <= left[b];
            sample_level[b] <= level[b];
            if (response_left[b] > 0)
                response_left[b] <= response_left[b] - 1;
            else if (draw(1024) < response_rate)
                response_left[b] <= 1 + draw(8);
        end
        if (sweep_left > 0) begin
            sweep_left <= sweep_left - 1;
            sweep_bank <= sweep_bank + 2'd1;
        end else if (draw(4096) < response_rate) begin
            sweep_left <= 8 + draw(57);
            sweep_bank <= draw(4);
        end
        if (vector_left > 0)
            vector_left <= vector_left - 1;
        else if (draw(1024) < vector_rate)
            vector_left <= 1 + draw(8);
        write_refused <= draw(1024) < write_rate ? 4'd1 << draw(4) : 4'd0;
    end

    // paths reached
    longint stream_holds;
    longint stream_holds_sample;
    longint stream_holds_response;
    longint stream_restarts_current;
    longint stream_restarts_next;
    longint stream_holds_period_end;
    longint stream_hold_cycles;
    longint stream_partial_releases;
    longint stream_long_holds;
    longint stream_post_stalls;
    longint stream_gram_write_waits;
    longint builder_fetch_waits;
    longint fills_made;
    longint fills_dropped;
    longint cached_beat_waits;
    longint output_waits;
    longint refused_solver_sample;
    longint refused_builder_sample;
    longint refused_solver_response_reads;
    longint refused_solver_response_writes;
    longint refused_output_vector;
    int     hold_length;

    initial begin
        stream_holds = 0;
        stream_holds_sample = 0;
        stream_holds_response = 0;
        stream_restarts_current = 0;
        stream_restarts_next = 0;
        stream_holds_period_end = 0;
        stream_hold_cycles = 0;
        stream_partial_releases = 0;
        stream_long_holds = 0;
        stream_post_stalls = 0;
        stream_gram_write_waits = 0;
        builder_fetch_waits = 0;
        fills_made = 0;
        fills_dropped = 0;
        cached_beat_waits = 0;
        output_waits = 0;
        refused_solver_sample = 0;
        refused_builder_sample = 0;
        refused_solver_response_reads = 0;
        refused_solver_response_writes = 0;
        refused_output_vector = 0;
        hold_length = 0;
    end

    always @(posedge polaris_jd_tb.dut.clk) begin
        if (polaris_jd_tb.dut.rst_n === 1'b1) begin
            for (int b = 0; b < 4; b++) begin
                if (polaris_jd_tb.dut.sol_smp_req[b] && refuse_solver_sample[b])
                    refused_solver_sample++;
                if (polaris_jd_tb.dut.bld_smp_req[b] && refuse_builder_sample[b])
                    refused_builder_sample++;
                if (polaris_jd_tb.dut.sol_rsp_req[b] && refuse_solver_response[b]) begin
                    if (polaris_jd_tb.dut.sol_rsp_write[b])
                        refused_solver_response_writes++;
                    else
                        refused_solver_response_reads++;
                end
            end
            if (polaris_jd_tb.dut.out_vec_req && refuse_output_vector)
                refused_output_vector++;

            // stream: entry into the hold, its cycles and its release bank by bank
            if (polaris_jd_tb.dut.u_solver.u_stream.started && !polaris_jd_tb.dut.u_solver.u_stream.job_start
                && !polaris_jd_tb.dut.u_solver.u_stream.holding && polaris_jd_tb.dut.u_solver.u_stream.refused) begin
                stream_holds++;
                if (|(polaris_jd_tb.dut.u_solver.u_stream.smp_req & ~polaris_jd_tb.dut.u_solver.u_stream.smp_gnt))
                    stream_holds_sample++;
                if (|(polaris_jd_tb.dut.u_solver.u_stream.rsp_req & ~polaris_jd_tb.dut.u_solver.u_stream.rsp_gnt))
                    stream_holds_response++;
                if (polaris_jd_tb.dut.u_solver.u_stream.restart_current)
                    stream_restarts_current++;
                else
                    stream_restarts_next++;
                if (polaris_jd_tb.dut.u_solver.u_stream.period_end)
                    stream_holds_period_end++;
            end
            if (polaris_jd_tb.dut.u_solver.u_stream.holding) begin
                logic [3:0] waiting;
                logic [3:0] taken;
                stream_hold_cycles++;
                hold_length++;
                waiting = (polaris_jd_tb.dut.u_solver.u_stream.hold_smp & ~polaris_jd_tb.dut.u_solver.u_stream.smp_gnt)
                          | (polaris_jd_tb.dut.u_solver.u_stream.hold_rsp & ~polaris_jd_tb.dut.u_solver.u_stream.rsp_gnt);
                taken = (polaris_jd_tb.dut.u_solver.u_stream.hold_smp & polaris_jd_tb.dut.u_solver.u_stream.smp_gnt)
                        | (polaris_jd_tb.dut.u_solver.u_stream.hold_rsp & polaris_jd_tb.dut.u_solver.u_stream.rsp_gnt);
                if (waiting != 4'd0 && taken != 4'd0)
                    stream_partial_releases++;
                if (waiting == 4'd0) begin
                    if (hold_length > 1)
                        stream_long_holds++;
                    hold_length = 0;
                end
            end
            if (polaris_jd_tb.dut.u_solver.u_stream.stall)
                stream_post_stalls++;
            if (polaris_jd_tb.dut.u_solver.u_stream.fac_req && !polaris_jd_tb.dut.u_solver.u_stream.fac_gnt)
                stream_gram_write_waits++;

            if (polaris_jd_tb.dut.u_builder.f_ask && !polaris_jd_tb.dut.u_builder.f_got)
                builder_fetch_waits++;

            if (polaris_jd_tb.dut.u_solver.u_chol.u_feed.fill_now) begin
                if (polaris_jd_tb.dut.u_solver.u_chol.u_feed.rsp_gnt == 4'hF)
                    fills_made++;
                else
                    fills_dropped++;
            end
            if (polaris_jd_tb.dut.u_solver.u_chol.u_feed.beat_cached
                && polaris_jd_tb.dut.u_solver.u_chol.u_feed.rsp_gnt != 4'hF)
                cached_beat_waits++;

            if (polaris_jd_tb.dut.u_output_stage.vec_req && !polaris_jd_tb.dut.u_output_stage.vec_gnt)
                output_waits++;
        end
    end

    // A refused read must be asked for again in the next cycle at the same word, since a client
    // holds its request until it is granted. The copies of column words in response words 496 to
    // 511 are exempt: their writes are dropped when refused, and a refused read of a copy gives
    // way to the next copy write, after which the beat reads the factor banks.
    logic       waiting_solver_sample  [4];
    logic       waiting_builder_sample [4];
    logic       waiting_solver_response[4];
    logic       waiting_output;
    logic [8:0] waiting_solver_sample_word  [4];
    logic [8:0] waiting_builder_sample_word [4];
    logic [8:0] waiting_solver_response_word[4];
    logic [7:0] waiting_output_word;
    longint     dropped_requests;

    initial begin
        for (int b = 0; b < 4; b++) begin
            waiting_solver_sample[b] = 1'b0;
            waiting_builder_sample[b] = 1'b0;
            waiting_solver_response[b] = 1'b0;
        end
        waiting_output = 1'b0;
        dropped_requests = 0;
    end

    function automatic void dropped(string client, int bank, int word);
        dropped_requests++;
        if (dropped_requests <= 10)
            $display("BANK_STALL FAIL %s dropped its refused read of word %0d in bank %0d at %t", client, word,
                     bank, $realtime);
    endfunction

    always @(posedge polaris_jd_tb.dut.clk) begin
        if (polaris_jd_tb.dut.rst_n === 1'b1) begin
            for (int b = 0; b < 4; b++) begin
                if (waiting_solver_sample[b] && !(polaris_jd_tb.dut.sol_smp_req[b]
                    && polaris_jd_tb.dut.sol_smp_addr[9*b +: 9] == waiting_solver_sample_word[b]))
                    dropped("solver", b, waiting_solver_sample_word[b]);
                if (waiting_builder_sample[b] && !(polaris_jd_tb.dut.bld_smp_req[b]
                    && polaris_jd_tb.dut.bld_smp_addr[9*b +: 9] == waiting_builder_sample_word[b]))
                    dropped("builder", b, waiting_builder_sample_word[b]);
                if (waiting_solver_response[b] && !(polaris_jd_tb.dut.sol_rsp_req[b]
                    && polaris_jd_tb.dut.sol_rsp_addr[9*b +: 9] == waiting_solver_response_word[b]))
                    dropped("solver", 4 + b, waiting_solver_response_word[b]);
            end
            if (waiting_output && !(polaris_jd_tb.dut.out_vec_req && polaris_jd_tb.dut.out_vec_addr == waiting_output_word))
                dropped("output stage", 13, waiting_output_word);
        end
        for (int b = 0; b < 4; b++) begin
            waiting_solver_sample[b] <= polaris_jd_tb.dut.sol_smp_req[b] && !polaris_jd_tb.dut.sol_smp_gnt[b];
            waiting_solver_sample_word[b] <= polaris_jd_tb.dut.sol_smp_addr[9*b +: 9];
            waiting_builder_sample[b] <= polaris_jd_tb.dut.bld_smp_req[b] && !polaris_jd_tb.dut.bld_smp_gnt[b];
            waiting_builder_sample_word[b] <= polaris_jd_tb.dut.bld_smp_addr[9*b +: 9];
            waiting_solver_response[b] <= polaris_jd_tb.dut.sol_rsp_req[b] && !polaris_jd_tb.dut.sol_rsp_gnt[b]
                                          && polaris_jd_tb.dut.sol_rsp_addr[9*b +: 9] < 9'd496;
            waiting_solver_response_word[b] <= polaris_jd_tb.dut.sol_rsp_addr[9*b +: 9];
        end
        waiting_output <= polaris_jd_tb.dut.out_vec_req && !polaris_jd_tb.dut.out_vec_gnt;
        waiting_output_word <= polaris_jd_tb.dut.out_vec_addr;
    end

    final begin
        $display("BANK_STALL refused: solver sample %0d, builder sample %0d, solver response reads %0d, solver response writes %0d, output vector %0d",
                 refused_solver_sample, refused_builder_sample, refused_solver_response_reads,
                 refused_solver_response_writes, refused_output_vector);
        $display("BANK_STALL reached stream_holds=%0d", stream_holds);
        $display("BANK_STALL reached stream_holds_sample=%0d", stream_holds_sample);
        $display("BANK_STALL reached stream_holds_response=%0d", stream_holds_response);
        $display("BANK_STALL reached stream_restarts_current=%0d", stream_restarts_current);
        $display("BANK_STALL reached stream_restarts_next=%0d", stream_restarts_next);
        $display("BANK_STALL reached stream_holds_period_end=%0d", stream_holds_period_end);
        $display("BANK_STALL reached stream_hold_cycles=%0d", stream_hold_cycles);
        $display("BANK_STALL reached stream_long_holds=%0d", stream_long_holds);
        $display("BANK_STALL reached stream_partial_releases=%0d", stream_partial_releases);
        $display("BANK_STALL reached stream_post_stalls=%0d", stream_post_stalls);
        $display("BANK_STALL reached stream_gram_write_waits=%0d", stream_gram_write_waits);
        $display("BANK_STALL reached builder_fetch_waits=%0d", builder_fetch_waits);
        $display("BANK_STALL reached fills_made=%0d", fills_made);
        $display("BANK_STALL reached fills_dropped=%0d", fills_dropped);
        $display("BANK_STALL reached cached_beat_waits=%0d", cached_beat_waits);
        $display("BANK_STALL reached output_waits=%0d", output_waits);
        if (dropped_requests > 0)
            $display("BANK_STALL FAIL %0d refused reads were not held", dropped_requests);
    end

endmodule

// bound from outside, since the testbench files are locked
bind polaris_jd_tb bank_stall u_bank_stall ();
