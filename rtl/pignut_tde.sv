// PIGNUT-TDE burst ranging delay estimator

module pignut_tde #(
    parameter int LAGS = 16
) (
    // clocks, resets and scan
    input  logic        clk_core,
    input  logic        clk_cfg,
    input  logic        clk_adc,
    input  logic        scan_clk,
    input  logic        rst_core_n,
    input  logic        rst_cfg_n,
    input  logic        rst_adc_n,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    // sample port
    input  logic [23:0] adc_data,
    input  logic        adc_window,

    // framer descriptor
    input  logic        desc_valid,
    output logic        desc_ready,
    input  logic [9:0]  desc_window_start,
    input  logic [1:0]  desc_code,
    input  logic [15:0] desc_burst_id,

    // framer result
    output logic        res_valid,
    input  logic        res_ready,
    output logic [95:0] res_data,

    // AXI4-Lite registers
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic        irq
);

    // Scan chains are stitched in the layout; until then the outputs are tied low.
    assign scan_out = 8'h00;

    // clocks and resets
    logic core_clk;
    logic cfg_clk;
    logic adc_clk;
    logic core_reset;
    logic core_adc_reset;
    logic cfg_reset;
    logic adc_reset_n;
    logic adc_core_reset_n;

    clock_reset u_clocks (
        .clk_core         (clk_core),
        .clk_cfg          (clk_cfg),
        .clk_adc          (clk_adc),
        .scan_clk         (scan_clk),
        .scan_mode        (scan_mode),
        .rst_core_n       (rst_core_n),
        .rst_cfg_n        (rst_cfg_n),
        .rst_adc_n        (rst_adc_n),
        .core_clk         (core_clk),
        .cfg_clk          (cfg_clk),
        .adc_clk          (adc_clk),
        .core_reset       (core_reset),
        .core_adc_reset   (core_adc_reset),
        .cfg_reset        (cfg_reset),
        .adc_reset_n      (adc_reset_n),
        .adc_core_reset_n (adc_core_reset_n)
    );

    // sample capture and FIFO
    logic        capture_write;
    logic [25:0] capture_data;
    logic [47:0] coarse_count;
    logic        fifo_valid;
    logic [25:0] fifo_data;
    logic        fifo_read;

    sample_capture u_capture (
        .clk          (adc_clk),
        .reset_n      (adc_reset_n),
        .adc_data     (adc_data),
        .adc_window   (adc_window),
        .fifo_write   (capture_write),
        .fifo_data    (capture_data),
        .coarse_count (coarse_count)
    );

    async_fifo #(
        .WIDTH      (26),
        .DEPTH_LOG2 (4)
    ) u_fifo (
        .write_clk     (adc_clk),
        .write_reset_n (adc_reset_n & adc_core_reset_n),
        .write_enable  (capture_write),
        .write_data    (capture_data),
        .read_clk      (core_clk),
        .read_reset    (core_reset | core_adc_reset),
        .read_valid    (fifo_valid),
        .read_data     (fifo_data),
        .read_enable   (fifo_read)
    );

    // frame ring
    logic        fill_armed;
    logic [1:0]  fill_slot;
    logic        fill_abort;
    logic        window_start;
    logic        window_taken;
    logic [47:0] window_coarse;
    logic        fill_done;
    logic        fill_short;
    logic [1:0]  read_slot;
    logic        corr_ring_request;
    logic [8:0]  corr_ring_address;
    logic        dft_ring_request;
    logic [8:0]  dft_ring_address;
    logic [23:0] ring_data;
    logic        ring_valid;

    frame_ring u_ring (
        .clk                 (core_clk),
        .reset               (core_reset | core_adc_reset),
        .scan_mode           (scan_mode),
        .fifo_valid          (fifo_valid),
        .fifo_data           (fifo_data),
        .fifo_read           (fifo_read),
        .coarse_count        (coarse_count),
        .fill_armed          (fill_armed),
        .fill_slot           (fill_slot),
        .fill_abort          (fill_abort),
        .window_start        (window_start),
        .window_taken        (window_taken),
        .window_coarse       (window_coarse),
        .fill_done           (fill_done),
        .fill_short          (fill_short),
        .read_slot           (read_slot),
        .corr_request        (corr_ring_request),
        .corr_address        (corr_ring_address),
        .dft_request         (dft_ring_request),
        .dft_address         (dft_ring_address),
        .read_data           (ring_data),
        .read_valid          (ring_valid)
    );

    // engine
    logic        engine_abort;
    logic [1:0]  code_set;
    logic        corr_start;
    logic [9:0]  corr_window_start;
    logic        corr_done;
    logic [9:0]  peak_lag;
    logic [27:0] peak_magnitude;
    logic        corr_code_request;
    logic [7:0]  corr_code_address;
    logic        dft_start;
    logic        dft_done;
    logic        dft_code_request;
    logic [7:0]  dft_code_address;
    logic        fit_start;
    logic        fit_done;
    logic        fit_error;
    logic [31:0] fraction;
    logic [11:0] metric;
    logic        fit_code_request;
    logic [7:0]  fit_code_address;
    logic [31:0] code_data;
    logic        code_valid;
    logic        bin_write;
    logic [7:0]  bin_address;
    logic [31:0] bin_data;
    logic        twiddle_request;
    logic        twiddle_write;
    logic [8:0]  twiddle_address;
    logic [31:0] twiddle_wdata;
    logic        twiddle_copy;
    logic        twiddle_done;
    logic [31:0] twiddle_rdata;

    correlator #(
        .LAGS (LAGS)
    ) u_corr (
        .clk            (core_clk),
        .reset          (core_reset),
        .abort          (engine_abort),
        .scan_en        (scan_en),
        .start          (corr_start),
        .window_start   (corr_window_start),
        .code_set       (code_set),
        .done           (corr_done),
        .peak_lag       (peak_lag),
        .peak_magnitude (peak_magnitude),
        .ring_request   (corr_ring_request),
        .ring_address   (corr_ring_address),
        .ring_data      (ring_data),
        .ring_valid     (ring_valid),
        .code_request   (corr_code_request),
        .code_address   (corr_code_address),
        .code_data      (code_data),
        .code_valid     (code_valid)
    );

    bin_transform u_dft (
        .clk           (core_clk),
        .reset         (core_reset),
        .abort         (engine_abort),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .start         (dft_start),
        .peak_lag      (peak_lag),
        .code_set      (code_set),
        .done          (dft_done),
        .ring_request  (dft_ring_request),
        .ring_address  (dft_ring_address),
        .ring_data     (ring_data),
        .ring_valid    (ring_valid),
        .code_request  (dft_code_request),
        .code_address  (dft_code_address),
        .code_data     (code_data),
        .code_valid    (code_valid),
        .bin_write     (bin_write),
        .bin_address   (bin_address),
        .bin_data      (bin_data),
        .table_request (twiddle_request),
        .table_write   (twiddle_write),
        .table_address (twiddle_address),
        .table_wdata   (twiddle_wdata),
        .table_copy    (twiddle_copy),
        .table_done    (twiddle_done),
        .table_rdata   (twiddle_rdata)
    );

    phase_fit u_fit (
        .clk          (core_clk),
        .reset        (core_reset),
        .abort        (engine_abort),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .start        (fit_start),
        .code_set     (code_set),
        .done         (fit_done),
        .fit_error    (fit_error),
        .fraction     (fraction),
        .metric       (metric),
        .bin_write    (bin_write),
        .bin_address  (bin_address),
        .bin_data     (bin_data),
        .code_request (fit_code_request),
        .code_address (fit_code_address),
        .code_data    (code_data),
        .code_valid   (code_valid)
    );

    // sequencer and registers
    logic        cfg_enable;
    logic [10:0] cfg_prefix;
    logic [23:0] cfg_window_timeout;
    logic        table_request;
    logic        table_write;
    logic [11:0] table_address;
    logic [31:0] table_wdata;
    logic        table_copy;
    logic        table_ack;
    logic        table_error;
    logic [31:0] table_rdata;
    logic [15:0] core_status;
    logic        event_result;
    logic        event_discard;
    logic        event_flagged;

    frame_sequencer u_seq (
        .clk                (core_clk),
        .reset              (core_reset),
        .adc_reset          (core_adc_reset),
        .scan_mode          (scan_mode),
        .desc_valid         (desc_valid),
        .desc_ready         (desc_ready),
        .desc_window_start  (desc_window_start),
        .desc_code          (desc_code),
        .desc_burst_id      (desc_burst_id),
        .res_valid          (res_valid),
        .res_ready          (res_ready),
        .res_data           (res_data),
        .fill_armed         (fill_armed),
        .fill_slot          (fill_slot),
        .fill_abort         (fill_abort),
        .window_start       (window_start),
        .window_taken       (window_taken),
        .window_coarse      (window_coarse),
        .fill_done          (fill_done),
        .fill_short         (fill_short),
        .read_slot          (read_slot),
        .engine_abort       (engine_abort),
        .code_set           (code_set),
        .corr_start         (corr_start),
        .corr_window_start  (corr_window_start),
        .corr_done          (corr_done),
        .peak_lag           (peak_lag),
        .peak_magnitude     (peak_magnitude),
        .dft_start          (dft_start),
        .dft_done           (dft_done),
        .fit_start          (fit_start),
        .fit_done           (fit_done),
        .fit_error          (fit_error),
        .fraction           (fraction),
        .metric             (metric),
        .corr_code_request  (corr_code_request),
        .corr_code_address  (corr_code_address),
        .dft_code_request   (dft_code_request),
        .dft_code_address   (dft_code_address),
        .fit_code_request   (fit_code_request),
        .fit_code_address   (fit_code_address),
        .code_data          (code_data),
        .code_valid         (code_valid),
        .twiddle_request    (twiddle_request),
        .twiddle_write      (twiddle_write),
        .twiddle_address    (twiddle_address),
        .twiddle_wdata      (twiddle_wdata),
        .twiddle_copy       (twiddle_copy),
        .twiddle_done       (twiddle_done),
        .twiddle_rdata      (twiddle_rdata),
        .cfg_enable         (cfg_enable),
        .cfg_prefix         (cfg_prefix),
        .cfg_window_timeout (cfg_window_timeout),
        .table_request      (table_request),
        .table_write        (table_write),
        .table_address      (table_address),
        .table_wdata        (table_wdata),
        .table_copy         (table_copy),
        .table_ack          (table_ack),
        .table_error        (table_error),
        .table_rdata        (table_rdata),
        .status             (core_status),
        .event_result       (event_result),
        .event_discard      (event_discard),
        .event_flagged      (event_flagged)
    );

    axi_regs #(
        .LAGS (LAGS)
    ) u_regs (
        .clk                (cfg_clk),
        .reset              (cfg_reset),
        .core_reset         (core_reset),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (s_axi_awready),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (s_axi_wready),
        .s_axi_bresp        (s_axi_bresp),
        .s_axi_bvalid       (s_axi_bvalid),
        .s_axi_bready       (s_axi_bready),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (s_axi_arready),
        .s_axi_rdata        (s_axi_rdata),
        .s_axi_rresp        (s_axi_rresp),
        .s_axi_rvalid       (s_axi_rvalid),
        .s_axi_rready       (s_axi_rready),
        .irq                (irq),
        .cfg_enable         (cfg_enable),
        .cfg_prefix         (cfg_prefix),
        .cfg_window_timeout (cfg_window_timeout),
        .table_request      (table_request),
        .table_write        (table_write),
        .table_address      (table_address),
        .table_wdata        (table_wdata),
        .table_copy         (table_copy),
        .table_ack          (table_ack),
        .table_error        (table_error),
        .table_rdata        (table_rdata),
        .core_status        (core_status),
        .event_result       (event_result),
        .event_discard      (event_discard),
        .event_flagged      (event_flagged)
    );

endmodule
