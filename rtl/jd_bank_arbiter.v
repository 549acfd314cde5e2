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

    // Write, address, data and mask are those of the highest request, or of the last client when
    // none is made: the macro ignores them while it is not enabled, so they need not wait for the
    // grants. Read data goes from the wrapper straight to every client, two cycles after the grant.
    integer c;
    always @(*) begin
        mem_write = write[CLIENTS-1];
        mem_addr  = addr[(CLIENTS-1)*ADDR_WIDTH +: ADDR_WIDTH];
        mem_wdata = wdata[(CLIENTS-1)*DATA_WIDTH +: DATA_WIDTH];
        mem_wmask = wmask[(CLIENTS-1)*DATA_WIDTH +: DATA_WIDTH];
        for (c = CLIENTS - 2; c >= 0; c = c - 1)
            if (req[c]) begin
                mem_write = write[c];
                mem_addr  = addr[c*ADDR_WIDTH +: ADDR_WIDTH];
                mem_wdata = wdata[c*DATA_WIDTH +: DATA_WIDTH];
                mem_wmask = wmask[c*DATA_WIDTH +: DATA_WIDTH];
            end
    end

endmodule
