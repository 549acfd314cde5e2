module jd_bank_arbiter #(
    parameter CLIENTS = 2,
    parameter ADDR_WIDTH = 9,
    parameter DATA_WIDTH = 64
) (
    input  wire [CLIENTS-1:0]            req,
    input  wire [CLIENTS-1:0]            write,
    input  wire [CLIENTS*ADDR_WIDTH-1:0] addr,
    input  wire [CLIENTS*DATA_WIDTH-1:0] wdata,
    input  wire [CLIENTS*DATA_WIDTH-1:0] wmask,
    output wire [CLIENTS-1:0]            gnt,
    output wire                          mem_enable,
    output reg                           mem_write,
    output reg  [ADDR_WIDTH-1:0]         mem_addr,
    output reg  [DATA_WIDTH-1:0]         mem_wdata,
    output reg  [DATA_WIDTH-1:0]         mem_wmask
);

    // client 0 has the highest priority
    wire [CLIENTS-1:0] higher;

    assign higher[0] = 1'b0;

    genvar i;
    generate
        for (i = 1; i < CLIENTS; i = i + 1) begin : g_higher
            assign higher[i] = higher[i-1] | req[i-1];
        end
    endgenerate

    assign gnt = req & ~higher;
    assign mem_enable = |req;

    // read data goes from the wrapper straight to every client, valid two cycles after its grant
    integer c;
    always @(*) begin
        mem_write = 1'b0;
        mem_addr  = {ADDR_WIDTH{1'b0}};
        mem_wdata = {DATA_WIDTH{1'b0}};
        mem_wmask = {DATA_WIDTH{1'b0}};
        for (c = 0; c < CLIENTS; c = c + 1) begin
            mem_write = mem_write | (gnt[c] & write[c]);
            mem_addr  = mem_addr  | ({ADDR_WIDTH{gnt[c]}} & addr[c*ADDR_WIDTH +: ADDR_WIDTH]);
            mem_wdata = mem_wdata | ({DATA_WIDTH{gnt[c]}} & wdata[c*DATA_WIDTH +: DATA_WIDTH]);
            mem_wmask = mem_wmask | ({DATA_WIDTH{gnt[c]}} & wmask[c*DATA_WIDTH +: DATA_WIDTH]);
        end
    end

endmodule
