// Four-state reset simulation

`timescale 1ns/1ps

module four_state_tb;

    localparam real CORE_HALF   = 6.0605;
    localparam real ADC_HALF    = 8.0;
    localparam real SCAN_HALF   = 20.0;
    localparam real RESET_NS    = 200.0;
    localparam real CHECK_NS    = 12000.0;
    localparam real REPORT_NS   = 1000.0;
    localparam int  AXI_TIMEOUT = 64;

    logic        clk_core = 1'b0;
    logic        clk_cfg = 1'b0;
    logic        clk_adc = 1'b0;
    logic        scan_clk = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_cfg_n = 1'b0;
    logic        rst_adc_n = 1'b0;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = 8'h00;
    logic [7:0]  scan_out;
    logic [23:0] adc_data = 24'h000000;
    logic        adc_window = 1'b0;
    logic        desc_valid = 1'b0;
    logic        desc_ready;
    logic [9:0]  desc_window_start = 10'd0;
    logic [1:0]  desc_code = 2'd0;
    logic [15:0] desc_burst_id = 16'h0000;
    logic        res_valid;
    logic        res_ready = 1'b1;
    logic [95:0] res_data;
    logic [11:0] s_axi_awaddr = 12'h000;
    logic        s_axi_awvalid = 1'b0;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata = 32'h0;
    logic [3:0]  s_axi_wstrb = 4'h0;
    logic        s_axi_wvalid = 1'b0;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready = 1'b1;
    logic [11:0] s_axi_araddr = 12'h000;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1'b1;
    logic        irq;

    pignut_tde dut (
        .clk_core          (clk_core),
        .clk_cfg           (clk_cfg),
        .clk_adc           (clk_adc),
        .scan_clk          (scan_clk),
        .rst_core_n        (rst_core_n),
        .rst_cfg_n         (rst_cfg_n),
        .rst_adc_n         (rst_adc_n),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .adc_data          (adc_data),
        .adc_window        (adc_window),
        .desc_valid        (desc_valid),
        .desc_ready        (desc_ready),
        .desc_window_start (desc_window_start),
        .desc_code         (desc_code),
        .desc_burst_id     (desc_burst_id),
        .res_valid         (res_valid),
        .res_ready         (res_ready),
        .res_data          (res_data),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .irq               (irq)
    );

    // drive clk_core and clk_cfg
    // Both clocks change in one process, so that clk_cfg flops sample the same values as clk_core flops.
    initial begin
        forever begin
            #(CORE_HALF);
            clk_core = 1'b1;
            clk_cfg  = ~clk_cfg;
            #(CORE_HALF);
            clk_core = 1'b0;
        end
    end

    // drive clk_adc and scan_clk
    initial begin
        #(3.1);
        forever begin
            clk_adc = 1'b1;
            #(ADC_HALF);
            clk_adc = 1'b0;
            #(ADC_HALF);
        end
    end

    always begin
        #(SCAN_HALF);
        scan_clk = ~scan_clk;
    end

    // send windows on the sample port
    // Each word starts 2 ns after the rising edge: a short window, a gap and a full window, repeated.
    int adc_word = 0;

    always @(posedge clk_adc) begin
        adc_word <= adc_word + 1;
        adc_data <= #2 {adc_word[11:0], ~adc_word[11:0]};
        adc_window <= #2 ((adc_word % 800) >= 20 && (adc_word % 800) < 80) || ((adc_word % 800) >= 120 && (adc_word % 800) < 700);
    end

    // check the control outputs
    logic [15:0] control;
    real         release_time = 0.0;
    bit          checking = 1'b0;
    int          checks = 0;
    int          failures = 0;

    assign control = {desc_ready, res_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq, scan_out};

    task automatic check_controls();
        if ($isunknown(desc_ready)) report_unknown("desc_ready", desc_ready);
        if ($isunknown(res_valid)) report_unknown("res_valid", res_valid);
        if ($isunknown(s_axi_awready)) report_unknown("s_axi_awready", s_axi_awready);
        if ($isunknown(s_axi_wready)) report_unknown("s_axi_wready", s_axi_wready);
        if ($isunknown(s_axi_bvalid)) report_unknown("s_axi_bvalid", s_axi_bvalid);
        if ($isunknown(s_axi_arready)) report_unknown("s_axi_arready", s_axi_arready);
        if ($isunknown(s_axi_rvalid)) report_unknown("s_axi_rvalid", s_axi_rvalid);
        if ($isunknown(irq)) report_unknown("irq", irq);
        if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
        checks++;
    endtask

    task automatic report_unknown(input string name, input logic [7:0] value);
        failures++;
        if (failures <= 20) begin
            $display("FAIL four-state: %s is %0b at %0.3f ns, %0.3f ns after reset release", name, value, $realtime, $realtime - release_time);
        end
    endtask

    // Sample in the middle of the clk_core cycle, and on any change, so that a glitch to X between edges is also caught.
    always @(negedge clk_core) begin
        if (checking) begin
            check_controls();
        end
    end

    always @(control) begin
        if (checking) begin
            #0;
            if ($isunknown(control)) begin
                check_controls();
            end
        end
    end

    // write one register
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        int cycles;
        @(posedge clk_cfg);
        s_axi_awaddr  <= address;
        s_axi_awvalid <= 1'b1;
        s_axi_wdata   <= data;
        s_axi_wstrb   <= 4'hF;
        s_axi_wvalid  <= 1'b1;
        cycles = 0;
        while ((s_axi_awvalid || s_axi_wvalid) && cycles < AXI_TIMEOUT) begin
            @(posedge clk_cfg);
            if (s_axi_awready === 1'b1) begin
                s_axi_awvalid <= 1'b0;
            end
            if (s_axi_wready === 1'b1) begin
                s_axi_wvalid <= 1'b0;
            end
            cycles++;
        end
        while (s_axi_bvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
            @(posedge clk_cfg);
            cycles++;
        end
        if (cycles >= AXI_TIMEOUT) begin
            failures++;
            $display("FAIL four-state: write to 0x%03h had no response in %0d clk_cfg cycles", address, AXI_TIMEOUT);
        end else begin
            $display("four-state: wrote 0x%08h to 0x%03h, response %b", data, address, s_axi_bresp);
        end
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid  <= 1'b0;
    endtask

    // read one register
    task automatic axi_read(input logic [11:0] address);
        int cycles;
        @(posedge clk_cfg);
        s_axi_araddr  <= address;
        s_axi_arvalid <= 1'b1;
        cycles = 0;
        while (s_axi_arvalid && cycles < AXI_TIMEOUT) begin
            @(posedge clk_cfg);
            if (s_axi_arready === 1'b1) begin
                s_axi_arvalid <= 1'b0;
            end
            cycles++;
        end
        while (s_axi_rvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
            @(posedge clk_cfg);
            cycles++;
        end
        if (cycles >= AXI_TIMEOUT) begin
            failures++;
            $display("FAIL four-state: read of 0x%03h had no response in %0d clk_cfg cycles", address, AXI_TIMEOUT);
        end else begin
            $display("four-state: read 0x%08h from 0x%03h, response %b", s_axi_rdata, address, s_axi_rresp);
        end
        s_axi_arvalid <= 1'b0;
    endtask

    // report progress
    initial begin
        wait (checking);
        forever begin
            #(REPORT_NS);
            $display("four-state: %0.0f ns after release, %0d checks, %0d unknown", $realtime - release_time, checks, failures);
        end
    end

    // run the sequence
    initial begin
        $display("four-state: resets asserted for %0.0f ns", RESET_NS);
        #(RESET_NS);
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;
        rst_adc_n  = 1'b1;
        release_time = $realtime;
        checking = 1'b1;
        $display("four-state: resets released at %0.3f ns, checking for %0.0f ns", release_time, CHECK_NS);
        check_controls();

        // enable descriptors and the discard interrupt
        #(500.0);
        axi_read(12'h01C);
        axi_write(12'h018, 32'h0000_0002);
        axi_write(12'h000, 32'h0000_0001);
        axi_read(12'h004);

        // read the discard count after both windows
        #(release_time + CHECK_NS - 1000.0 - $realtime);
        $display("four-state: irq is %b", irq);
        axi_read(12'h010);
        axi_write(12'h014, 32'h0000_0007);

        #(release_time + CHECK_NS - $realtime);
        if (failures == 0 && checks > 0) begin
            $display("FOUR_STATE PASS: %0d checks over %0.0f ns after reset release, no control output unknown", checks, CHECK_NS);
        end else begin
            $display("FOUR_STATE FAIL: %0d unknown values in %0d checks", failures, checks);
        end
        $finish;
    end

endmodule
