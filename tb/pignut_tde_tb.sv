// PIGNUT-TDE top-level testbench

`timescale 1ns/1ps

module pignut_tde_tb;

    // result kinds
    localparam int KIND_CASE = 0;
    localparam int KIND_NO_WINDOW = 1;
    localparam int KIND_WINDOW_ERROR = 2;
    localparam int KIND_ABORTED = 3;

    // register map
    localparam logic [11:0] REG_CTRL = 12'h000;
    localparam logic [11:0] REG_STATUS = 12'h004;
    localparam logic [11:0] REG_PREFIX = 12'h008;
    localparam logic [11:0] REG_WINDOW_TIMEOUT = 12'h00C;
    localparam logic [11:0] REG_WINDOW_DISCARDS = 12'h010;
    localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
    localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
    localparam logic [11:0] REG_ID = 12'h01C;
    localparam logic [11:0] CODE_TABLE = 12'h400;
    localparam logic [11:0] TWIDDLE_TABLE = 12'h800;

    // AXI responses
    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;
    localparam int EXPECT_OKAY = 0;
    localparam int EXPECT_SLVERR = 1;
    localparam int EXPECT_EITHER = 2;

    // Cycles that a reset takes to pass its synchronizer and act. The specification gives no figure, so the
    // bench allows this many cycles after an asynchronous assertion before it judges the outputs.
    localparam int CORE_GRACE = 6;
    localparam int CFG_GRACE = 4;

    // case files, one region each
    localparam int FILE_WORDS = 8192;
    localparam int BASE_WORKLOAD = 0;
    localparam int BASE_PREFIX = 8192;
    localparam int BASE_UNWRAP = 16384;
    localparam int BASE_TONE = 24576;
    localparam int BASE_EXTREMES = 32768;
    localparam int BASE_LANES = 40960;
    localparam int RECORD_WORDS = 520;
    localparam int MAX_TAGS = 4096;

    // run options
    string test_name = "workload";
    int    seed = 1;
    real   period_ns = 12.121;
    int    cfg_offset_ps = 0;

    // design ports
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
    logic [9:0]  desc_window_start = 10'h000;
    logic [1:0]  desc_code = 2'b00;
    logic [15:0] desc_burst_id = 16'h0000;
    logic        res_valid;
    logic        res_ready = 1'b0;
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
    logic        s_axi_bready = 1'b0;
    logic [11:0] s_axi_araddr = 12'h000;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1'b0;
    logic        irq;

    pignut_tde dut (.*);

    // tables and cases
    logic [31:0] code_image [0:255];
    logic [31:0] twiddle_image [0:511];
    logic [31:0] case_words [0:49151];

    // run state
    int          misses = 0;
    string       first_miss = "";
    int unsigned random_state = 32'h1234_5678;
    longint      core_cycle = 0;
    longint      cfg_cycle = 0;
    int          lags = 32;
    real         watchdog_ns = 4.0e6;
    real         framer_delay_ns = 0.5;
    real         axi_delay_ns = 1.0;
    longint      core_period_ps = 12121;
    real         adc_phase_ns = 3.0;
    bit          adc_clock_running = 1'b1;
    bit          core_clocks_running = 1'b1;
    bit          cfg_phase = 1'b0;
    realtime     adc_last_rise = 0.0;

    // miss report
    task automatic miss(input string text);
        if (misses == 0) begin
            first_miss = text;
        end
        misses++;
        $display("MISS %0.3f ns cycle %0d: %s", $realtime, core_cycle, text);
    endtask

    // random numbers
    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(random_word() % (high - low + 1));
    endfunction

    // clocks
    task automatic run_clocks();
        core_period_ps = longint'(period_ns * 1000.0 + 0.5);
        fork
            begin
                #(10.0);
                // a stopped clock is held low and keeps its phase
                forever begin
                    clk_core = core_clocks_running;
                    #((core_period_ps / 2) / 1000.0);
                    clk_core = 1'b0;
                    #((core_period_ps - core_period_ps / 2) / 1000.0);
                end
            end
            begin
                // clk_cfg rises with every other clk_core edge, moved by the divider's offset
                #(10.0 + cfg_offset_ps / 1000.0);
                forever begin
                    cfg_phase = ~cfg_phase;
                    clk_cfg = cfg_phase & core_clocks_running;
                    #(core_period_ps / 1000.0);
                end
            end
            begin
                #(adc_phase_ns);
                forever begin
                    if (!adc_clock_running) begin
                        wait (adc_clock_running);
                    end
                    clk_adc = 1'b1;
                    adc_last_rise = $realtime;
                    #(8.0);
                    clk_adc = 1'b0;
                    #(8.0);
                end
            end
        join_none
    endtask

    // cycle counts
    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
    end

    always @(posedge clk_cfg) begin
        cfg_cycle <= cfg_cycle + 1;
    end

    `include "pignut_tde_tb_agents.svh"
    `include "pignut_tde_tb_tests.svh"

    // run
    initial begin
        int hash;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("cfg_offset_ps=%d", cfg_offset_ps));

        // seed from the test name and the seed
        hash = 0;
        for (int i = 0; i < test_name.len(); i++) begin
            hash = hash * 31 + test_name[i];
        end
        random_state = 32'h9E37_79B9 ^ hash ^ (seed * 32'h0101_0FD3);
        if (random_state == 0) begin
            random_state = 1;
        end
        repeat (8) void'(random_word());
        adc_phase_ns = random_range(100, 15900) / 1000.0;
        framer_delay_ns = random_range(300, 1500) / 1000.0;
        $display("RUN test=%s seed=%0d period_ns=%0.3f cfg_offset_ps=%0d adc_phase_ns=%0.3f framer_delay_ns=%0.3f",
                 test_name, seed, period_ns, cfg_offset_ps, adc_phase_ns, framer_delay_ns);

        run_clocks();
        start_agents();

        case (test_name)
            "workload":    test_workload();
            "results":     test_results();
            "tables":      test_tables();
            "pairing":     test_pairing();
            "prefix":      test_prefix();
            "adc_reset":   test_adc_reset();
            "reset_phase": test_reset_phase();
            "reset_random": test_reset_random();
            "cfg_early":   test_cfg_window();
            "cfg_late":    test_cfg_window();
            "fit":         test_fit();
            "enable":      test_enable();
            default: begin
                miss($sformatf("unknown test %s", test_name));
            end
        endcase

        finish_run();
    end

endmodule
