module jd_clock_reset (
    input  wire clk_core,
    input  wire clk_fabric,
    input  wire scan_clk,
    input  wire test_mode,
    input  wire rst_core_n,
    input  wire hresetn,
    output wire core_clk,
    output wire fabric_clk,
    output wire core_rst_n,
    output wire fabric_ready,
    output wire core_ready
);

    // root clocks
    jd_clock_mux u_core_clock_mux (
        .func_clk  (clk_core),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_clk)
    );

    jd_clock_mux u_fabric_clock_mux (
        .func_clk  (clk_fabric),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (fabric_clk)
    );

    // core reset
    jd_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    // fabric reset seen in the core domain
    jd_sync #(
        .RESET_VALUE (1'b0)
    ) u_fabric_ready_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (hresetn),
        .q     (fabric_ready)
    );

    // core reset seen in the fabric domain
    // this synchroniser has no reset, so that it tracks the core through a fabric reset and
    // an access in the first cycle after hresetn rises finds the true core state
    jd_sync #(
        .RESET_VALUE (1'b0)
    ) u_core_ready_sync (
        .clk   (fabric_clk),
        .rst_n (1'b1),
        .d     (core_rst_n),
        .q     (core_ready)
    );

endmodule
