// Logic that the ECO adds to release 1.2's netlist. Its inputs are registers, ports and the data
// pins of the registers that the change rewires, as named beside each group; its outputs take
// those data pins' place.
module jd_eco_delta (
    input  wire        clk,
    input  wire        rst_n,

    // u_vector_bank1.read_data, u_output_stage.shift and .returning[1]
    input  wire [31:0] read_data,
    input  wire [3:0]  shift,
    input  wire        returning,

    // u_output_stage.send_done, u_slot_seq.send_last
    input  wire        send_done,
    input  wire        send_last,

    // u_bridge_core.access and .reg_addr, and the data pins of .ack_rdata[9:0]
    input  wire        access,
    input  wire [6:0]  reg_addr,
    input  wire [9:0]  ack_rdata_d,
    output wire [9:0]  ack_rdata_new,

    // u_ahb_slave.state and .local_status, core_ready, the AHB-Lite inputs, and the data pins of
    // .state[2], .hresp and .hrdata[1:0]
    input  wire [2:0]  state,
    input  wire        local_status,
    input  wire        core_ready,
    input  wire        hsel,
    input  wire        hready,
    input  wire        htrans,
    input  wire [11:0] haddr,
    input  wire [2:0]  hsize,
    input  wire        state_d,
    input  wire        hresp_d,
    input  wire [1:0]  hrdata_d,
    output wire        state_new,
    output wire        hresp_new,
    output wire [1:0]  hrdata_new
);

    // saturation of a soft-symbol part, as the output stage quantises it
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

    // u_output_stage.clipped
    reg  [1:0] clipped;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clipped <= 2'd0;
        end else begin
            clipped <= {saturates(read_data[31:16], shift), saturates(read_data[15:0], shift)} & {2{returning}};
        end
    end

    // u_regs.sat_total and u_regs.sat_count
    reg  [9:0] sat_total;
    reg  [9:0] sat_count;
    wire       half_done = send_done && send_last;
    wire [9:0] sat_next  = sat_total + {9'd0, clipped[1]} + {9'd0, clipped[0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sat_total <= 10'd0;
            sat_count <= 10'd0;
        end else if (half_done) begin
            sat_total <= 10'd0;
            sat_count <= sat_next;
        end else begin
            sat_total <= sat_next;
        end
    end

    // SAT_COUNT on control word 0, which held zero before
    wire read_count = access && !reg_addr[6] && (reg_addr[2:0] == 3'd0);

    assign ack_rdata_new = ack_rdata_d | (sat_count & {10{read_count}});

    // 0x020 now goes to the core like the other control registers: the state takes SEND in place
    // of ERROR (state[2] low), and hresp stays low
    wire word_eight = (haddr[11:2] == 10'd8) && (haddr[1:0] == 2'd0) && (hsize == 3'b010);
    wire take_eight = (state == 3'd0) && hsel && hready && htrans && word_eight && core_ready;

    assign state_new = state_d && !take_eight;
    assign hresp_new = hresp_d && !take_eight;

    // ID bits 1:0 in state LOCAL
    wire send_id = (state == 3'd1) && !local_status;

    assign hrdata_new = hrdata_d | {2{send_id}};

endmodule
