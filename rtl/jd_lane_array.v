module jd_lane_array #(
    parameter ROWS    = 3,
    parameter COLUMNS = 4
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_en,

    input  wire                       in_valid,
    input  wire                       in_first,
    input  wire                       in_last,
    input  wire [ROWS-1:0]            conj_row,
    input  wire [ROWS-1:0]            conj_column,
    input  wire [ROWS*32-1:0]         row_operand,
    input  wire [COLUMNS*32-1:0]      column_operand,

    output wire                       drain_valid,
    output wire [ROWS*COLUMNS*40-1:0] drain_re,
    output wire [ROWS*COLUMNS*40-1:0] drain_im
);

    // lane (r, c) sits at index r * COLUMNS + c
    wire [ROWS*COLUMNS-1:0] lane_drain_valid;

    genvar r, c;
    generate
        for (r = 0; r < ROWS; r = r + 1) begin : g_row
            for (c = 0; c < COLUMNS; c = c + 1) begin : g_column
                jd_lane u_lane (
                    .clk            (clk),
                    .rst_n          (rst_n),
                    .scan_en        (scan_en),
                    .in_valid       (in_valid),
                    .in_first       (in_first),
                    .in_last        (in_last),
                    .conj_row       (conj_row[r]),
                    .conj_column    (conj_column[r]),
                    .row_operand    (row_operand[r*32 +: 32]),
                    .column_operand (column_operand[c*32 +: 32]),
                    .drain_valid    (lane_drain_valid[r*COLUMNS+c]),
                    .drain_re       (drain_re[(r*COLUMNS+c)*40 +: 40]),
                    .drain_im       (drain_im[(r*COLUMNS+c)*40 +: 40])
                );
            end
        end
    endgenerate

    // every lane runs the same control
    assign drain_valid = &lane_drain_valid;

endmodule
