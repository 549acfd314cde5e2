module jd_solver_address (
    input  wire [6:0] row,
    input  wire [6:0] pair,
    output wire [1:0] bank,
    output wire [8:0] address
);

    // L[row][2 pair] and L[row][2 pair + 1] share a word of bank (row + pair) mod 4. Block J
    // takes 54 words a bank from word 72: 22 for its own rows, 32 for the rows of block J + 1
    wire [2:0] column_block = pair[5:3];
    wire [2:0] local_pair   = pair[2:0];
    wire [6:0] relative     = row - {column_block, 4'd0};
    wire [8:0] base         = 9'd72 + {6'd0, column_block} * 9'd54;
    wire [8:0] own          = local_pair[2] ? (9'd6 + {5'd0, relative[3:0]})
                                            : ({5'd0, relative[3:0]} - 9'd1);
    wire [8:0] next         = 9'd22 + {4'd0, relative[3:0], 1'b0} + {8'd0, local_pair[2]};

    assign bank    = row[1:0] + pair[1:0];
    assign address = base + (relative[4] ? next : own);

endmodule
