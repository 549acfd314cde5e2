module bank_monitor;

    localparam BANKS   = 14;
    localparam CLIENTS = 5;
    localparam WORDS   = 512;

    localparam INPUT     = 0;
    localparam ESTIMATOR = 1;
    localparam BUILD     = 2;
    localparam SOLVER    = 3;
    localparam OUTPUT    = 4;

    // bank ports
    logic              enable [BANKS];
    logic              write  [BANKS];
    logic [8:0]        address[BANKS];
    logic [63:0]       mask   [BANKS];
    int                client [BANKS];

    always_comb begin
        enable[0]  = polaris_jd_tb.dut.u_sample_bank0.enable;
        enable[1]  = polaris_jd_tb.dut.u_sample_bank1.enable;
        enable[2]  = polaris_jd_tb.dut.u_sample_bank2.enable;
        enable[3]  = polaris_jd_tb.dut.u_sample_bank3.enable;
        enable[4]  = polaris_jd_tb.dut.u_response_bank0.enable;
        enable[5]  = polaris_jd_tb.dut.u_response_bank1.enable;
        enable[6]  = polaris_jd_tb.dut.u_response_bank2.enable;
        enable[7]  = polaris_jd_tb.dut.u_response_bank3.enable;
        enable[8]  = polaris_jd_tb.dut.u_factor_bank0.enable;
        enable[9]  = polaris_jd_tb.dut.u_factor_bank1.enable;
        enable[10] = polaris_jd_tb.dut.u_factor_bank2.enable;
        enable[11] = polaris_jd_tb.dut.u_factor_bank3.enable;
        enable[12] = polaris_jd_tb.dut.u_vector_bank0.enable;
        enable[13] = polaris_jd_tb.dut.u_vector_bank1.enable;

        write[0]  = polaris_jd_tb.dut.u_sample_bank0.write;
        write[1]  = polaris_jd_tb.dut.u_sample_bank1.write;
        write[2]  = polaris_jd_tb.dut.u_sample_bank2.write;
        write[3]  = polaris_jd_tb.dut.u_sample_bank3.write;
        write[4]  = polaris_jd_tb.dut.u_response_bank0.write;
        write[5]  = polaris_jd_tb.dut.u_response_bank1.write;
        write[6]  = polaris_jd_tb.dut.u_response_bank2.write;
        write[7]  = polaris_jd_tb.dut.u_response_bank3.write;
        write[8]  = polaris_jd_tb.dut.u_factor_bank0.write;
        write[9]  = polaris_jd_tb.dut.u_factor_bank1.write;
        write[10] = polaris_jd_tb.dut.u_factor_bank2.write;
        write[11] = polaris_jd_tb.dut.u_factor_bank3.write;
        write[12] = polaris_jd_tb.dut.u_vector_bank0.write;
        write[13] = polaris_jd_tb.dut.u_vector_bank1.write;

        address[0]  = polaris_jd_tb.dut.u_sample_bank0.address;
        address[1]  = polaris_jd_tb.dut.u_sample_bank1.address;
        address[2]  = polaris_jd_tb.dut.u_sample_bank2.address;
        address[3]  = polaris_jd_tb.dut.u_sample_bank3.address;
        address[4]  = polaris_jd_tb.dut.u_response_bank0.address;
        address[5]  = polaris_jd_tb.dut.u_response_bank1.address;
        address[6]  = polaris_jd_tb.dut.u_response_bank2.address;
        address[7]  = polaris_jd_tb.dut.u_response_bank3.address;
        address[8]  = polaris_jd_tb.dut.u_factor_bank0.address;
        address[9]  = polaris_jd_tb.dut.u_factor_bank1.address;
        address[10] = polaris_jd_tb.dut.u_factor_bank2.address;
        address[11] = polaris_jd_tb.dut.u_factor_bank3.address;
        address[12] = {1'b0, polaris_jd_tb.dut.u_vector_bank0.address};
        address[13] = {1'b0, polaris_jd_tb.dut.u_vector_bank1.address};

        mask[0]  = polaris_jd_tb.dut.u_sample_bank0.write_mask;
        mask[1]  = polaris_jd_tb.dut.u_sample_bank1.write_mask;
        mask[2]  = polaris_jd_tb.dut.u_sample_bank2.write_mask;
        mask[3]  = polaris_jd_tb.dut.u_sample_bank3.write_mask;
        mask[4]  = polaris_jd_tb.dut.u_response_bank0.write_mask;
        mask[5]  = polaris_jd_tb.dut.u_response_bank1.write_mask;
        mask[6]  = polaris_jd_tb.dut.u_response_bank2.write_mask;
        mask[7]  = polaris_jd_tb.dut.u_response_bank3.write_mask;
        mask[8]  = polaris_jd_tb.dut.u_factor_bank0.write_mask;
        mask[9]  = polaris_jd_tb.dut.u_factor_bank1.write_mask;
        mask[10] = polaris_jd_tb.dut.u_factor_bank2.write_mask;
        mask[11] = polaris_jd_tb.dut.u_factor_bank3.write_mask;
        mask[12] = {32'd0, polaris_jd_tb.dut.u_vector_bank0.write_mask};
        mask[13] = {32'd0, polaris_jd_tb.dut.u_vector_bank1.write_mask};

        // the granted client owns the access
        for (int b = 0; b < 4; b++) begin
            client[b] = polaris_jd_tb.dut.in_smp_gnt[b]  ? INPUT
                      : polaris_jd_tb.dut.est_smp_gnt[b] ? ESTIMATOR
                      : polaris_jd_tb.dut.bld_smp_gnt[b] ? BUILD : SOLVER;
            client[4 + b] = polaris_jd_tb.dut.bld_rsp_gnt[b] ? BUILD : SOLVER;
            client[8 + b] = SOLVER;
        end
        client[12] = SOLVER;
        client[13] = polaris_jd_tb.dut.out_vec_gnt ? OUTPUT : SOLVER;
    end

    function automatic string bank_name(int b);
        if (b < 4)
            return $sformatf("sample%0d", b);
        else if (b < 8)
            return $sformatf("response%0d", b - 4);
        else if (b < 12)
            return $sformatf("factor%0d", b - 8);
        return $sformatf("vector%0d", b - 12);
    endfunction

    function automatic int bank_words(int b);
        return b < 12 ? 512 : 256;
    endfunction

    function automatic int bank_halves(int b);
        return b < 12 ? 2 : 1;
    endfunction

    // phase of each client
    string  kind    [CLIENTS];
    bit     open    [CLIENTS];
    longint started [CLIENTS];
    int     slot_of [CLIENTS];
    int     half_of [CLIENTS];
    int     sub_of  [CLIENTS];
    bit     read_map [CLIENTS][BANKS][WORDS];
    bit     write_map[CLIENTS][BANKS][WORDS];
    int     reads    [CLIENTS][BANKS];
    int     writes   [CLIENTS][BANKS];
    int     port_busy[CLIENTS][BANKS];
    int     run_now  [CLIENTS][BANKS];
    int     run_most [CLIENTS][BANKS];
    int     outside  [CLIENTS];

    longint cycle;
    int     slot;
    int     unwritten_reads;

    // word liveness in 32-bit halves: last write and the last read after it
    longint written  [BANKS][WORDS][2];
    longint last_read[BANKS][WORDS][2];
    int     trace;

    initial begin
        string path;
        cycle = 0;
        slot = -1;
        unwritten_reads = 0;
        for (int c = 0; c < CLIENTS; c++) begin
            open[c] = 0;
            outside[c] = 0;
        end
        for (int b = 0; b < BANKS; b++)
            for (int w = 0; w < WORDS; w++)
                for (int h = 0; h < 2; h++) begin
                    written[b][w][h] = -2;
                    last_read[b][w][h] = -2;
                end
        trace = 0;
        if ($value$plusargs("bank_trace=%s", path)) begin
            trace = $fopen(path, "w");
            if (trace == 0)
                $fatal(1, "bank monitor: cannot open %s", path);
        end
    end

    function automatic string ranges(int c, int b, bit reading);
        string text;
        int first;
        bit used;
        text = "";
        first = -1;
        for (int w = 0; w <= bank_words(b); w++) begin
            used = (w < bank_words(b)) && (reading ? read_map[c][b][w] : write_map[c][b][w]);
            if (used && first < 0)
                first = w;
            if (!used && first >= 0) begin
                text = {text, text == "" ? "" : ",",
                        first == w - 1 ? $sformatf("%0d", first) : $sformatf("%0d-%0d", first, w - 1)};
                first = -1;
            end
        end
        return text == "" ? "-" : text;
    endfunction

    function automatic void begin_phase(int c, string name, int half, int sub);
        if (open[c])
            end_phase(c, cycle - 1);
        kind[c] = name;
        open[c] = 1;
        started[c] = cycle;
        slot_of[c] = slot;
        half_of[c] = half;
        sub_of[c] = sub;
        for (int b = 0; b < BANKS; b++) begin
            reads[c][b] = 0;
            writes[c][b] = 0;
            port_busy[c][b] = 0;
            run_now[c][b] = 0;
            run_most[c][b] = 0;
            for (int w = 0; w < WORDS; w++) begin
                read_map[c][b][w] = 0;
                write_map[c][b][w] = 0;
            end
        end
    endfunction

    function automatic void end_phase(int c, longint last);
        string line;
        if (!open[c])
            return;
        line = $sformatf("PHASE %s slot=%0d half=%0d sub=%0d start=%0d end=%0d cycles=%0d", kind[c],
                         slot_of[c], half_of[c], sub_of[c], started[c], last, last - started[c] + 1);
        $display("%s", line);
        if (trace != 0)
            $fdisplay(trace, "%s", line);
        for (int b = 0; b < BANKS; b++) begin
            line = $sformatf("BANK %s slot=%0d half=%0d sub=%0d bank=%s reads=%0d writes=%0d port_busy=%0d busy_run=%0d read=%s written=%s",
                             kind[c], slot_of[c], half_of[c], sub_of[c], bank_name(b), reads[c][b],
                             writes[c][b], port_busy[c][b], run_most[c][b], ranges(c, b, 1), ranges(c, b, 0));
            if (reads[c][b] + writes[c][b] > 0)
                $display("%s", line);
            if (trace != 0)
                $fdisplay(trace, "%s", line);
        end
        open[c] = 0;
    endfunction

    function automatic void close_live(int b, int w, int h);
        if (trace != 0 && written[b][w][h] != -2)
            $fdisplay(trace, "LIVE %s %0d %0d %0d %0d", bank_name(b), w, h, written[b][w][h],
                      last_read[b][w][h]);
    endfunction

    function automatic string solver_kind(logic [2:0] phase);
        case (phase)
            3'd1: return "gram";
            3'd2: return "filter";
            3'd3: return "factor";
            3'd4: return "back";
            default: return "";
        endcase
    endfunction

    logic [2:0] solver_phase;
    string      solver_now;

    always @(posedge polaris_jd_tb.dut.clk) begin
        // phases that start in this cycle take its accesses
        // a midamble is loaded for the next carrier-timeslot
        if (polaris_jd_tb.dut.field_start)
            begin_phase(INPUT, polaris_jd_tb.dut.field_code == 2'd0 ? "input_midamble"
                             : polaris_jd_tb.dut.field_code == 2'd1 ? "input_half1" : "input_half2",
                        polaris_jd_tb.dut.field_code == 2'd2, 0);
        if (polaris_jd_tb.dut.field_start && polaris_jd_tb.dut.field_code == 2'd0)
            slot_of[INPUT] = slot + 1;
        if (polaris_jd_tb.dut.est_start) begin
            slot++;
            begin_phase(ESTIMATOR, "estimation", 0, 0);
        end
        if (polaris_jd_tb.dut.build_start)
            begin_phase(BUILD, "build", polaris_jd_tb.dut.build_half, polaris_jd_tb.dut.build_sub);
        if (polaris_jd_tb.dut.send_start)
            begin_phase(OUTPUT, "output", polaris_jd_tb.dut.send_half, polaris_jd_tb.dut.send_sub);

        solver_phase = polaris_jd_tb.dut.u_solver.phase;
        solver_now = solver_kind(solver_phase);
        // the solver's phase register is the client's phase, and the Gram has no sub-block
        if (solver_now != (open[SOLVER] ? kind[SOLVER] : "")) begin
            end_phase(SOLVER, cycle - 1);
            if (solver_now == "gram")
                begin_phase(SOLVER, solver_now, 0, 0);
            else if (solver_now != "")
                begin_phase(SOLVER, solver_now, polaris_jd_tb.dut.u_solver.half, polaris_jd_tb.dut.u_solver.sub);
        end

        // accesses
        for (int b = 0; b < BANKS; b++) begin
            // busy cycles of the port and its longest run of busy cycles, whoever the client
            for (int c = 0; c < CLIENTS; c++)
                if (open[c]) begin
                    if (enable[b] === 1'b1) begin
                        port_busy[c][b]++;
                        run_now[c][b]++;
                        if (run_now[c][b] > run_most[c][b])
                            run_most[c][b] = run_now[c][b];
                    end else
                        run_now[c][b] = 0;
                end
            if (enable[b] === 1'b1) begin
                int c;
                int w;
                c = client[b];
                w = address[b];
                if (!open[c])
                    outside[c]++;
                if (write[b]) begin
                    if (open[c]) begin
                        writes[c][b]++;
                        write_map[c][b][w] = 1;
                    end
                    for (int h = 0; h < bank_halves(b); h++)
                        if (mask[b][32*h +: 32] != 32'd0) begin
                            close_live(b, w, h);
                            written[b][w][h] = cycle;
                            last_read[b][w][h] = cycle;
                        end
                end else begin
                    if (open[c]) begin
                        reads[c][b]++;
                        read_map[c][b][w] = 1;
                    end
                    // a half that was never written holds nothing to keep, although a
                    // 64-bit read takes it along with the other half
                    for (int h = 0; h < bank_halves(b); h++)
                        if (written[b][w][h] == -2)
                            unwritten_reads++;
                        else
                            last_read[b][w][h] = cycle;
                end
            end
        end

        // phases that end in this cycle keep its accesses
        if (polaris_jd_tb.dut.field_ok || polaris_jd_tb.dut.field_error)
            end_phase(INPUT, cycle);
        if (polaris_jd_tb.dut.est_done)
            end_phase(ESTIMATOR, cycle);
        if (polaris_jd_tb.dut.build_done)
            end_phase(BUILD, cycle);
        if (polaris_jd_tb.dut.send_done)
            end_phase(OUTPUT, cycle);

        cycle++;
    end

    final begin
        for (int c = 0; c < CLIENTS; c++) begin
            end_phase(c, cycle - 1);
            if (outside[c] > 0)
                $display("BANK_OUTSIDE client=%0d accesses=%0d", c, outside[c]);
        end
        for (int b = 0; b < BANKS; b++)
            for (int w = 0; w < bank_words(b); w++)
                for (int h = 0; h < bank_halves(b); h++)
                    close_live(b, w, h);
        if (trace != 0) begin
            $fdisplay(trace, "END cycle=%0d", cycle);
            $fclose(trace);
        end
        $display("BANK_MONITOR cycles=%0d carrier_timeslots=%0d unwritten_half_reads=%0d", cycle, slot + 1,
                 unwritten_reads);
    end

endmodule

// bound from outside, since the testbench files are locked
bind polaris_jd_tb bank_monitor u_bank_monitor ();
