module jd_ahb_slave (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output reg         hreadyout,
    output reg  [31:0] hrdata,
    output reg         hresp,

    input  wire        core_ready,
    input  wire        irq_level,
    output wire        irq,

    output reg         req_toggle,
    output reg         req_write,
    output reg  [6:0]  req_addr,
    output reg  [31:0] req_wdata,
    input  wire        ack_toggle,
    input  wire [31:0] ack_rdata,
    input  wire        ack_error
);

    localparam [31:0] ID_VALUE = 32'h4A44_0103;

    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] LOCAL = 3'd1;
    localparam [2:0] SEND  = 3'd2;
    localparam [2:0] WAIT  = 3'd3;
    localparam [2:0] HOLD1 = 3'd4;
    localparam [2:0] HOLD2 = 3'd5;
    localparam [2:0] ERROR = 3'd6;

    reg  [2:0] state;
    reg        local_status;
    wire       ack_sync;

    // crossings from the core
    jd_sync u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack_toggle),
        .q     (ack_sync)
    );

    jd_sync u_irq_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (irq_level),
        .q     (irq)
    );

    // address phase decode
    wire [9:0] word       = haddr[11:2];
    wire       addr_phase = hsel && hready && htrans[1];
    wire       word_size  = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
    wire       is_local   = (word == 10'd0) || (word == 10'd7);
    wire       is_control = ((word >= 10'd1) && (word <= 10'd6)) || (word == 10'd8);
    wire       is_shadow  = (haddr[11:8] == 4'h1) && (haddr[7:6] != 2'b11) && (haddr[5:2] <= 4'd13);
    wire       mapped     = is_local || is_control || is_shadow;

    // fabric half of the bridge and the AHB-Lite data phase
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            hreadyout    <= 1'b1;
            hresp        <= 1'b0;
            hrdata       <= 32'd0;
            local_status <= 1'b0;
            req_toggle   <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    hresp     <= 1'b0;
                    hreadyout <= 1'b1;
                    if (addr_phase) begin
                        hreadyout <= 1'b0;
                        if (!word_size || !mapped) begin
                            hresp <= 1'b1;
                            state <= ERROR;
                        end else if (is_local) begin
                            local_status <= word[2];
                            state        <= LOCAL;
                        end else if (!core_ready) begin
                            hresp <= 1'b1;
                            state <= ERROR;
                        end else begin
                            state <= SEND;
                        end
                    end
                end

                LOCAL: begin
                    hreadyout <= 1'b1;
                    hrdata    <= local_status ? {31'd0, core_ready} : ID_VALUE;
                    state     <= IDLE;
                end

                SEND: begin
                    if (core_ready) begin
                        req_toggle <= ~req_toggle;
                        state      <= WAIT;
                    end else begin
                        hresp <= 1'b1;
                        state <= ERROR;
                    end
                end

                // an acknowledge is trusted only two cycles after it is seen, because a core reset
                // also returns the toggle and shows up here as early as on core_ready
                WAIT: begin
                    if (!core_ready) begin
                        hresp <= 1'b1;
                        state <= ERROR;
                    end else if (ack_sync == req_toggle) begin
                        state <= HOLD1;
                    end
                end

                HOLD1: begin
                    state <= HOLD2;
                end

                HOLD2: begin
                    hrdata <= ack_rdata;
                    if (!core_ready || ack_error) begin
                        hresp <= 1'b1;
                        state <= ERROR;
                    end else begin
                        hreadyout <= 1'b1;
                        state     <= IDLE;
                    end
                end

                default: begin
                    hreadyout <= 1'b1;
                    state     <= IDLE;
                end
            endcase

            // a core reset clears the bridge on this side too
            if (!core_ready) begin
                req_toggle <= 1'b0;
            end
        end
    end

    // held request words, qualified in the core by the synchronised toggle
    always @(posedge clk) begin
        if (state == IDLE && addr_phase) begin
            req_addr  <= haddr[8:2];
            req_write <= hwrite;
        end
        if (state == SEND) begin
            req_wdata <= hwdata;
        end
    end

endmodule
