module jd_output_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        send_start,
    input  wire        send_half,
    input  wire [1:0]  send_sub,
    input  wire [1:0]  send_carrier,
    input  wire [3:0]  send_shift,
    output reg         send_done,

    output wire        vec_req,
    output wire [7:0]  vec_addr,
    input  wire        vec_gnt,
    input  wire [31:0] vec_rdata,

    output reg  [63:0] m_axis_tdata,
    output reg         m_axis_tvalid,
    input  wire        m_axis_tready,
    output reg         m_axis_tlast,
    output reg  [2:0]  m_axis_tuser,

    output reg  [1:0]  clipped
);

    reg  [7:0]  read_addr;
    reg  [7:0]  words_left;
    reg  [1:0]  reserved;
    reg  [3:0]  shift;
    reg         last_sub;

    reg  [1:0]  returning;
    reg  [1:0]  returning_final;
    reg  [1:0]  return_word;
    reg  [47:0] assembly;

    reg         out_final;
    reg         held_valid;
    reg         held_final;

    // word 4b + q of the slot is code 4j + q of beat b, so the slot is read in address order
    wire transfer   = m_axis_tvalid && m_axis_tready;
    wire beat_first = (read_addr[1:0] == 2'd0);

    assign vec_req  = (words_left != 8'd0) && (!beat_first || reserved != 2'd2);
    assign vec_addr = read_addr;

    wire granted = vec_req && vec_gnt;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_addr       <= 8'd0;
            words_left      <= 8'd0;
            reserved        <= 2'd0;
            shift           <= 4'd0;
            last_sub        <= 1'b0;
            m_axis_tuser    <= 3'd0;
            returning       <= 2'd0;
            returning_final <= 2'd0;
            return_word     <= 2'd0;
        end else begin
            if (send_start) begin
                read_addr    <= {send_sub[0], 7'd0};
                words_left   <= (send_sub == 2'd0) ? 8'd128 : 8'd112;
                shift        <= send_shift;
                last_sub     <= (send_sub == 2'd2);
                m_axis_tuser <= {send_carrier, send_half};
            end else if (granted) begin
                read_addr  <= read_addr + 8'd1;
                words_left <= words_left - 8'd1;
            end

            reserved <= reserved + {1'b0, granted && beat_first} - {1'b0, transfer};

            returning       <= {returning[0], granted};
            returning_final <= {returning_final[0], granted && words_left == 8'd1};
            if (returning[1]) begin
                return_word <= return_word + 2'd1;
            end
        end
    end

    // soft symbol sat8(rnd(v, out_shift)) for I and Q
    // rnd(v, n) is taken as (v >>> n) plus bit n - 1 of v, which needs no wide adder
    function automatic [7:0] quantise;
        input [15:0] value;
        input [3:0]  amount;
        reg   [15:0] shifted;
        reg          round;
        reg   [15:0] scaled;
        begin
            shifted = $signed(value) >>> amount;
            round   = (amount == 4'd0) ? 1'b0 : value[amount - 4'd1];
            scaled  = shifted + {15'd0, round};
            if (!scaled[15] && scaled[14:7] != 8'd0) begin
                quantise = 8'h7F;
            end else if (scaled[15] && scaled[14:7] != 8'hFF) begin
                quantise = 8'h80;
            end else begin
                quantise = scaled[7:0];
            end
        end
    endfunction

    // a value saturates when its rounded form lies outside -128 to 127 and quantise clips it
    function automatic saturates;
        input [15:0] value;
        input [3:0]  amount;
        reg   [15:0] shifted;
        reg          round;
        reg   [15:0] scaled;
        begin
            shifted   = $signed(value) >>> amount;
            round     = (amount == 4'd0) ? 1'b0 : value[amount - 4'd1];
            scaled    = shifted + {15'd0, round};
            saturates = scaled[15] ? (scaled[14:7] != 8'hFF) : (scaled[14:7] != 8'd0);
        end
    endfunction

    wire [15:0] symbol = {quantise(vec_rdata[31:16], shift), quantise(vec_rdata[15:0], shift)};
    wire        push   = returning[1] && (return_word == 2'd3);
    wire [63:0] beat   = {symbol, assembly};

    // the last word of a beat stays in the bank's read register while the beat waits
    always @(posedge clk) begin
        if (returning[1] && return_word != 2'd3) begin
            assembly <= {symbol, assembly[47:16]};
        end
    end

    // Output register, and one beat held behind it. A held beat is formed again from the assembly
    // and vector bank 1's read register, which no other client reads: at most two beats are
    // reserved, so no read is made while a beat is held.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tlast  <= 1'b0;
            out_final     <= 1'b0;
            held_valid    <= 1'b0;
            held_final    <= 1'b0;
            send_done     <= 1'b0;
        end else begin
            send_done <= transfer && out_final;
            if (!m_axis_tvalid || transfer) begin
                if (held_valid) begin
                    m_axis_tvalid <= 1'b1;
                    m_axis_tlast  <= held_final && last_sub;
                    out_final     <= held_final;
                    held_valid    <= 1'b0;
                end else begin
                    m_axis_tvalid <= push;
                    m_axis_tlast  <= push && returning_final[1] && last_sub;
                    out_final     <= returning_final[1];
                end
            end else if (push) begin
                held_valid <= 1'b1;
                held_final <= returning_final[1];
            end
        end
    end

    // Saturation flags of the word that returned in the cycle before, I in bit 1 and Q in bit 0.
    // Each word returns from the bank once, so a held beat, formed again from the read register,
    // is not counted again.
    wire [1:0] saturated = {saturates(vec_rdata[31:16], shift), saturates(vec_rdata[15:0], shift)};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clipped <= 2'd0;
        end else begin
            clipped <= saturated & {2{returning[1]}};
        end
    end

    always @(posedge clk) begin
        if ((!m_axis_tvalid || transfer) && (held_valid || push)) begin
            m_axis_tdata <= beat;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n || test_mode) held_valid |-> !granted && returning == 2'd0);

    // the flags of a sub-block's last word are counted before its send ends
    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                     send_done |-> returning == 2'd0 && !$past(returning[1]));

endmodule
