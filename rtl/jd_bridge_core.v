module jd_bridge_core (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fabric_ready,

    input  wire        req_toggle,
    input  wire        req_write,
    input  wire [6:0]  req_addr,
    input  wire [31:0] req_wdata,
    output reg         ack_toggle,
    output reg  [31:0] ack_rdata,
    output reg         ack_error,

    output wire        reg_access,
    output reg         reg_write,
    output reg  [6:0]  reg_addr,
    output reg  [31:0] reg_wdata,
    input  wire [31:0] reg_rdata,
    input  wire        reg_error
);

    wire       req_sync;
    reg        req_last;
    reg  [1:0] delay;
    reg        access;

    jd_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_toggle),
        .q     (req_sync)
    );

    // a fabric reset also returns the toggle, so a change is acted on only if the fabric is
    // still out of reset two cycles after it was seen
    wire seen = (req_sync != req_last) && !access;
    wire fire = fabric_ready && seen && (delay == 2'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_last   <= 1'b0;
            ack_toggle <= 1'b0;
            delay      <= 2'd0;
            access     <= 1'b0;
        end else if (!fabric_ready) begin
            req_last   <= 1'b0;
            ack_toggle <= 1'b0;
            delay      <= 2'd0;
            access     <= 1'b0;
        end else begin
            access <= fire;
            if (access) begin
                req_last   <= ~req_last;
                ack_toggle <= ~ack_toggle;
            end
            if (seen && !fire) begin
                delay <= delay + 2'd1;
            end else begin
                delay <= 2'd0;
            end
        end
    end

    assign reg_access = access && fabric_ready;

    // held words from the fabric, taken when the synchronised toggle fires
    always @(posedge clk) begin
        if (fire) begin
            reg_write <= req_write;
            reg_addr  <= req_addr;
            reg_wdata <= req_wdata;
        end
    end

    always @(posedge clk) begin
        if (access) begin
            ack_rdata <= reg_rdata;
            ack_error <= reg_error;
        end
    end

endmodule
