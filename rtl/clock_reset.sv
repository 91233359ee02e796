// Clocks and reset synchronizers

module clock_reset (
    input  logic clk_core,
    input  logic clk_cfg,
    input  logic clk_adc,
    input  logic scan_clk,
    input  logic scan_mode,
    input  logic rst_core_n,
    input  logic rst_cfg_n,
    input  logic rst_adc_n,
    output logic core_clk,
    output logic cfg_clk,
    output logic adc_clk,
    output logic core_reset,
    output logic core_adc_reset,
    output logic cfg_reset,
    output logic adc_reset_n,
    output logic adc_core_reset_n
);

    // select the scan clock
    clock_mux u_core_mux (
        .clk_function (clk_core),
        .clk_scan     (scan_clk),
        .select_scan  (scan_mode),
        .clk_out      (core_clk)
    );

    clock_mux u_cfg_mux (
        .clk_function (clk_cfg),
        .clk_scan     (scan_clk),
        .select_scan  (scan_mode),
        .clk_out      (cfg_clk)
    );

    clock_mux u_adc_mux (
        .clk_function (clk_adc),
        .clk_scan     (scan_clk),
        .select_scan  (scan_mode),
        .clk_out      (adc_clk)
    );

    // synchronize core and register resets
    logic core_reset_sync;
    logic core_adc_reset_sync;
    logic cfg_reset_sync;

    sync_cell u_core_reset_sync (
        .clk (core_clk),
        .d   (~rst_core_n),
        .q   (core_reset_sync)
    );

    sync_cell u_core_adc_reset_sync (
        .clk (core_clk),
        .d   (~rst_adc_n),
        .q   (core_adc_reset_sync)
    );

    sync_cell u_cfg_reset_sync (
        .clk (cfg_clk),
        .d   (~rst_cfg_n),
        .q   (cfg_reset_sync)
    );

    // hold resets released in scan
    assign core_reset     = core_reset_sync & ~scan_mode;
    assign core_adc_reset = core_adc_reset_sync & ~scan_mode;
    assign cfg_reset      = cfg_reset_sync & ~scan_mode;

    // synchronize sample-port resets
    // These two-flop synchronizers clear asynchronously, so they live here rather than in
    // sync_cell, which has no reset. The scan_mode term keeps the clear released in scan.
    logic adc_clear_n;
    logic adc_core_clear_n;
    logic adc_release_stage1;
    logic adc_release_stage2;
    logic adc_core_release_stage1;
    logic adc_core_release_stage2;

    assign adc_clear_n      = rst_adc_n | scan_mode;
    assign adc_core_clear_n = rst_core_n | scan_mode;

    always_ff @(posedge adc_clk or negedge adc_clear_n) begin
        if (!adc_clear_n) begin
            adc_release_stage1 <= 1'b0;
            adc_release_stage2 <= 1'b0;
        end else begin
            adc_release_stage1 <= 1'b1;
            adc_release_stage2 <= adc_release_stage1;
        end
    end

    always_ff @(posedge adc_clk or negedge adc_core_clear_n) begin
        if (!adc_core_clear_n) begin
            adc_core_release_stage1 <= 1'b0;
            adc_core_release_stage2 <= 1'b0;
        end else begin
            adc_core_release_stage1 <= 1'b1;
            adc_core_release_stage2 <= adc_core_release_stage1;
        end
    end

    assign adc_reset_n      = adc_release_stage2 | scan_mode;
    assign adc_core_reset_n = adc_core_release_stage2 | scan_mode;

endmodule
