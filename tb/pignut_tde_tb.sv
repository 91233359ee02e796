// PIGNUT-TDE top-level testbench

`timescale 1ns/1ps

// The specification's datapath for frames that the bench checks or builds. It stands outside the module as
// a class, so that the simulator compiles it once instead of copying it into every caller.
class frame_model;

    // wrap a value into a signed field of some width
    static function longint wrap_signed(input longint value, input int width);
        longint span;
        span = longint'(1) << width;
        value = value & (span - 1);
        if (value >= span / 2) begin
            value = value - span;
        end
        return value;
    endfunction

    static function void run(input longint samples [1024], input logic [31:0] code_words [64],
                             input logic [31:0] twiddle_words [512], input int start,
                             output logic [15:0] quality, output logic [9:0] peak, output longint fraction,
                             output longint slope_sum, output longint magnitude);
        longint      chips [1024];
        longint      stored_real [32];
        longint      stored_imaginary [32];
        longint      theta [32];
        longint      bin_magnitude [32];
        longint      bin_index [32];
        longint      reference [32];
        longint      unwrapped [32];
        longint      correction [32];
        bit          used [32];
        int          atan_table [16];
        int          lag;
        int          twiddle;
        longint      sum;
        longint      real_sum;
        longint      imaginary_sum;
        longint      cosine;
        longint      sine;
        longint      x;
        longint      y;
        longint      z;
        longint      x_next;
        longint      largest;
        longint      residual;
        longint      previous_residual;
        longint      count;
        longint      sum_index;
        longint      sum_phase;
        longint      sum_square;
        longint      sum_product;
        longint      denominator;
        longint      slope_first;
        longint      offset_first;
        longint      sum_correction;
        longint      sum_index_correction;
        longint      slope_second;
        longint      offset_second;
        longint      error_sum;
        longint      term;
        atan_table = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};
        for (int n = 0; n < 1024; n++) begin
            chips[n] = code_words[n / 32][n % 32] ? -1 : 1;
        end

        // peak search, the smaller j winning a tie
        peak = 10'(start);
        magnitude = -1;
        for (int j = 0; j < 256; j++) begin
            lag = (start + j) % 1024;
            sum = 0;
            for (int n = 0; n < 1024; n++) begin
                sum += samples[(n + lag) % 1024] * chips[n];
            end
            if (sum < 0) begin
                sum = -sum;
            end
            if (sum > magnitude) begin
                magnitude = sum;
                peak = 10'(lag);
            end
        end

        // transform of the aligned window, stored as acc >>> 8 in 32 bits
        for (int i = 0; i < 32; i++) begin
            bin_index[i] = longint'(code_words[32 + i][25:16]);
            reference[i] = longint'($signed(code_words[32 + i][15:0]));
            real_sum = 0;
            imaginary_sum = 0;
            for (int n = 0; n < 1024; n++) begin
                twiddle = int'((bin_index[i] * n) % 1024);
                cosine = longint'($signed(twiddle_words[twiddle % 512][15:0]));
                sine = longint'($signed(twiddle_words[twiddle % 512][31:16]));
                if (twiddle >= 512) begin
                    cosine = -cosine;
                    sine = -sine;
                end
                real_sum += samples[(n + int'(peak)) % 1024] * cosine;
                imaginary_sum -= samples[(n + int'(peak)) % 1024] * sine;
            end
            stored_real[i] = wrap_signed(real_sum >>> 8, 32);
            stored_imaginary[i] = wrap_signed(imaginary_sum >>> 8, 32);
        end

        // CORDIC in 34 bits
        largest = 0;
        for (int i = 0; i < 32; i++) begin
            x = stored_real[i];
            y = stored_imaginary[i];
            z = 0;
            if (x < 0) begin
                x = wrap_signed(-x, 34);
                y = wrap_signed(-y, 34);
                z = 32768;
            end
            for (int step = 0; step < 16; step++) begin
                if (y >= 0) begin
                    x_next = x + (y >>> step);
                    y = y - (x >>> step);
                    z = z + atan_table[step];
                end else begin
                    x_next = x - (y >>> step);
                    y = y + (x >>> step);
                    z = z - atan_table[step];
                end
                x = wrap_signed(x_next, 34);
                y = wrap_signed(y, 34);
            end
            theta[i] = wrap_signed(z, 16);
            bin_magnitude[i] = x & 64'hFFFF_FFFF;
            if (bin_magnitude[i] > largest) begin
                largest = bin_magnitude[i];
            end
        end

        // mask, then unwrap the used bins in table order
        count = 0;
        sum_index = 0;
        sum_phase = 0;
        sum_square = 0;
        sum_product = 0;
        previous_residual = 0;
        for (int i = 0; i < 32; i++) begin
            used[i] = 8 * bin_magnitude[i] >= largest;
            if (used[i]) begin
                residual = wrap_signed(theta[i] - reference[i], 16);
                unwrapped[i] = count == 0 ? residual : unwrapped[i - 1] + wrap_signed(residual - previous_residual, 16);
                previous_residual = residual;
                count++;
                sum_index += bin_index[i];
                sum_phase += unwrapped[i];
                sum_square += bin_index[i] * bin_index[i];
                sum_product += bin_index[i] * unwrapped[i];
            end else begin
                unwrapped[i] = i > 0 ? unwrapped[i - 1] : 0;
            end
        end
        denominator = count * sum_square - sum_index * sum_index;
        quality = 16'h2000;
        fraction = 0;
        slope_sum = 0;
        if (count < 4 || denominator == 0) begin
            return;
        end

        // two fits and the residual sum, divisions truncating toward zero
        slope_first = ((count * sum_product - sum_index * sum_phase) * 1024) / denominator;
        offset_first = (sum_phase * 1024 - slope_first * sum_index) / count;
        sum_correction = 0;
        sum_index_correction = 0;
        for (int i = 0; i < 32; i++) begin
            if (used[i]) begin
                correction[i] = wrap_signed(((unwrapped[i] * 1024 - slope_first * bin_index[i] - offset_first) + 512) >>> 10, 16);
                sum_correction += correction[i];
                sum_index_correction += bin_index[i] * correction[i];
            end
        end
        slope_second = ((count * sum_index_correction - sum_index * sum_correction) * 1024) / denominator;
        offset_second = (sum_correction * 1024 - slope_second * sum_index) / count;
        error_sum = 0;
        for (int i = 0; i < 32; i++) begin
            if (used[i]) begin
                term = correction[i] * 1024 - slope_second * bin_index[i] - offset_second;
                if (term < 0) begin
                    term = -term;
                end
                error_sum += term >>> 10;
            end
        end
        quality = 16'((error_sum >>> 5) > 4095 ? 4095 : (error_sum >>> 5));
        slope_sum = slope_first + slope_second;
        fraction = -slope_sum;
        if (fraction > 8388607) begin
            fraction = 8388607;
        end else if (fraction < -8388608) begin
            fraction = -8388608;
        end
    endfunction

endclass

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
    localparam int BASE_SYNTHETIC = 43008;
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
            "pairing": begin
                test_pairing();
                test_long_windows(1'b0);
            end
            "prefix":      test_prefix();
            "adc_reset": begin
                test_adc_reset();
                test_abort_restart(1'b0);
                test_restart_gaps(1'b0);
            end
            "reset_phase": begin
                test_reset_phase();
                test_crossing_resets(1'b0);
                test_reset_in_flight(1'b0);
            end
            "reset_random": test_reset_random();
            "cfg_early":   test_cfg_window();
            "cfg_late":    test_cfg_window();
            "fit":         test_fit();
            "enable":      test_enable();
            "long_windows": test_long_windows(1'b1);
            "abort_restart": test_abort_restart(1'b1);
            "reset_in_flight": test_reset_in_flight(1'b1);
            "restart_gaps": test_restart_gaps(1'b1);
            "crossing_resets": test_crossing_resets(1'b1);
            default: begin
                miss($sformatf("unknown test %s", test_name));
            end
        endcase

        finish_run();
    end

endmodule
