// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    // Each test cycle drives scan_in and strobes scan_out while scan_clk is low, then pulses the
    // clock high from 10 to 30 ns. Falling-edge flops at a chain's head then take their bit late
    // in the same cycle, so every flop in a chain moves its bit on by one place each cycle.
    localparam real PERIOD = 40.0;
    localparam real RISE = 10.0;
    localparam real FALL = 30.0;
    localparam int  EXTRA_CYCLES = 256;
    localparam real TIMEOUT_NS = 2.0e6;

    logic        scan_clk = 1'b0;
    logic [7:0]  scan_in = 8'h00;
    logic [7:0]  scan_out;

    pignut_tde dut (
        .clk_core          (1'b0),
        .clk_cfg           (1'b0),
        .clk_adc           (1'b0),
        .scan_clk          (scan_clk),
        .rst_core_n        (1'b1),
        .rst_cfg_n         (1'b1),
        .rst_adc_n         (1'b1),
        .scan_mode         (1'b1),
        .scan_en           (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .adc_data          (24'h000000),
        .adc_window        (1'b0),
        .desc_valid        (1'b0),
        .desc_ready        (),
        .desc_window_start (10'd0),
        .desc_code         (2'd0),
        .desc_burst_id     (16'h0000),
        .res_valid         (),
        .res_ready         (1'b0),
        .res_data          (),
        .s_axi_awaddr      (12'h000),
        .s_axi_awvalid     (1'b0),
        .s_axi_awready     (),
        .s_axi_wdata       (32'h0),
        .s_axi_wstrb       (4'h0),
        .s_axi_wvalid      (1'b0),
        .s_axi_wready      (),
        .s_axi_bresp       (),
        .s_axi_bvalid      (),
        .s_axi_bready      (1'b0),
        .s_axi_araddr      (12'h000),
        .s_axi_arvalid     (1'b0),
        .s_axi_arready     (),
        .s_axi_rdata       (),
        .s_axi_rresp       (),
        .s_axi_rvalid      (),
        .s_axi_rready      (1'b0),
        .irq               ()
    );

    // chain tables and element taps
    // The script writes this file from the chain report. It sets CHAINS, ELEMENTS, MAX_LENGTH,
    // chain_start, chain_elements, chain_length, element_lockup and element_name, and ties each
    // element's Q to a bit of element_q.
    `include "scan_chains.svh"

    localparam int CYCLES = MAX_LENGTH + EXTRA_CYCLES;

    logic pattern [CHAINS][CYCLES];
    int   out_errors [CHAINS];
    int   state_errors [CHAINS];
    int   failed_chains;

    // make each chain's pattern
    // A 32-bit xorshift with its own seed for each chain, so that swapped chains differ.
    task automatic make_patterns();
        logic [31:0] state;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                pattern[chain][cycle] = state[0];
            end
        end
    endtask

    // strobe scan_out
    // The bit driven in cycle k leaves a chain of length n at the strobe of cycle k + n.
    task automatic strobe(input int cycle);
        int source;
        for (int chain = 0; chain < CHAINS; chain++) begin
            source = cycle - chain_length[chain];
            if (source >= 0 && scan_out[chain] !== pattern[chain][source]) begin
                if (out_errors[chain] < 3) begin
                    $display("scan_shift: chain %0d scan_out is %b at cycle %0d, expected %b from cycle %0d",
                             chain, scan_out[chain], cycle, pattern[chain][source], source);
                end
                out_errors[chain]++;
            end
        end
    endtask

    // check every element's state
    // After the last cycle, the flop in place j (from 1) holds the bit driven j cycles before the end.
    // A lockup latch is open while scan_clk is low, so it shows the flop ahead of it.
    task automatic check_elements();
        int place;
        logic expected;
        for (int chain = 0; chain < CHAINS; chain++) begin
            place = 0;
            expected = 1'bx;
            for (int index = 0; index < chain_elements[chain]; index++) begin
                int element;
                element = chain_start[chain] + index;
                if (!element_lockup[element]) begin
                    place++;
                    expected = pattern[chain][CYCLES - place];
                end
                if (element_q[element] !== expected) begin
                    if (state_errors[chain] < 3) begin
                        $display("scan_shift: chain %0d position %0d %s holds %b, expected %b",
                                 chain, index, element_name[element], element_q[element], expected);
                    end
                    state_errors[chain]++;
                end
            end
        end
    endtask

    // time out
    initial begin
        #(TIMEOUT_NS);
        $display("SCAN_SHIFT FAIL time-out after %0.0f ns", TIMEOUT_NS);
        $finish;
    end

    // shift
    initial begin
        make_patterns();
        for (int chain = 0; chain < CHAINS; chain++) begin
            out_errors[chain] = 0;
            state_errors[chain] = 0;
        end
        $display("scan_shift: %0d chains, %0d elements, %0d cycles of %0.1f ns", CHAINS, ELEMENTS, CYCLES, PERIOD);
        #(PERIOD);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            strobe(cycle);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][cycle];
            end
            #(RISE);
            scan_clk = 1'b1;
            #(FALL - RISE);
            scan_clk = 1'b0;
            #(PERIOD - FALL);
            if (cycle % 200 == 199) begin
                $display("scan_shift: %0d cycles shifted", cycle + 1);
            end
        end
        strobe(CYCLES);
        check_elements();

        // report each chain
        failed_chains = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (out_errors[chain] == 0 && state_errors[chain] == 0) begin
                $display("scan_shift: chain %0d PASS, %0d flops, scan_out matched %0d cycles, %0d elements checked",
                         chain, chain_length[chain], CYCLES + 1 - chain_length[chain], chain_elements[chain]);
            end else begin
                $display("scan_shift: chain %0d FAIL, %0d flops, %0d scan_out misses, %0d element misses",
                         chain, chain_length[chain], out_errors[chain], state_errors[chain]);
                failed_chains++;
            end
        end
        if (failed_chains == 0) begin
            $display("SCAN_SHIFT PASS %0d chains", CHAINS);
        end else begin
            $display("SCAN_SHIFT FAIL %0d of %0d chains", failed_chains, CHAINS);
        end
        $finish;
    end

endmodule
