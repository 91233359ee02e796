// Correlator and peak search

module correlator #(
    parameter int LAGS = 32
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        abort,
    input  logic        scan_en,
    input  logic        start,
    input  logic [9:0]  window_start,
    input  logic [1:0]  code_set,
    output logic        done,
    output logic [9:0]  peak_lag,
    output logic [27:0] peak_magnitude,
    output logic        ring_request,
    output logic [8:0]  ring_address,
    input  logic [23:0] ring_data,
    input  logic        ring_valid,
    output logic        code_request,
    output logic [7:0]  code_address,
    input  logic [31:0] code_data,
    input  logic        code_valid
);

    // Pass schedule, in cycles from the start of a pass. Passes overlap: the chip
    // preload and first reads of a pass run while the previous pass shifts out.
    localparam int GROUPS      = LAGS / 8;
    localparam int PASSES      = (256 + LAGS - 1) / LAGS;
    localparam int PERIOD      = 512 + LAGS;
    localparam int FIRST_READ  = LAGS / 2 + 2;
    localparam int FIRST_ADD   = FIRST_READ + 5;
    localparam int LAST_ADD    = FIRST_ADD + 511;
    localparam int CODE_WORDS  = (LAGS + 1023) / 32 + 1;
    localparam int CHIPS       = LAGS + 2;

    logic        gated_clk;
    logic        busy;
    logic [4:0]  pass;
    logic [9:0]  pass_cycle;
    logic        running;
    logic        pass_end;
    logic        code_next;
    logic        ring_next;
    logic        shift_next;
    logic [1:0]  code_set_q;
    logic        parity;
    logic [8:0]  pass_word;
    logic [2:0]  code_pending;
    logic [2:0]  ring_pending;
    logic [31:0] code_word;
    logic [CHIPS-1:0] chips;
    logic [23:0] sample;
    logic        sample_valid;
    logic [12:0] plus  [GROUPS];
    logic [12:0] minus [GROUPS];
    logic [LAGS-1:0] select_minus;
    logic [LAGS-1:0] negate;
    logic [GROUPS-1:0] clear_group;
    logic [GROUPS-1:0] shift_group;
    // Packed, so that synthesis keeps a register for each lag's bit: as an unpacked array it
    // becomes a memory whose mapped bits are named by word, not by lag.
    logic [LAGS-1:0][27:0] accumulator;
    logic        compare_shift;
    logic [8:0]  compare_index;
    logic [9:0]  compare_lag;
    logic [27:0] magnitude;
    logic [9:0]  magnitude_lag;
    logic        magnitude_valid;

    // Kogge-Stone adder, so that the accumulator loop does not depend on how
    // synthesis maps a plain sum
    function automatic logic [28:0] prefix_add(input logic [28:0] a, input logic [28:0] b);
        logic [28:0] generate_bits;
        logic [28:0] propagate_bits;
        generate_bits  = a & b;
        propagate_bits = a ^ b;
        for (int span = 1; span < 29; span = span * 2) begin
            generate_bits  = generate_bits | (propagate_bits & (generate_bits << span));
            propagate_bits = propagate_bits & (propagate_bits << span);
        end
        return a ^ b ^ {generate_bits[27:0], 1'b0};
    endfunction

    // gate the unit clock
    clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | abort | start | busy),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // pass counter
    assign running  = busy & ~done & (pass < 5'(PASSES));
    assign pass_end = (pass_cycle == 10'(PERIOD - 1));

    always_ff @(posedge gated_clk) begin
        if (reset | abort) begin
            busy       <= 1'b0;
            done       <= 1'b0;
            pass       <= '0;
            pass_cycle <= '0;
        end else if (start) begin
            busy       <= 1'b1;
            done       <= 1'b0;
            pass       <= '0;
            pass_cycle <= '0;
        end else if (done) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else if (busy) begin
            done <= (pass == 5'(PASSES)) & (pass_cycle == 10'(FIRST_ADD));
            if (pass_end) begin
                pass_cycle <= '0;
                pass       <= pass + 5'd1;
            end else begin
                pass_cycle <= pass_cycle + 10'd1;
            end
        end
    end

    // latch the descriptor
    always_ff @(posedge gated_clk) begin
        if (start) begin
            code_set_q <= code_set;
            parity     <= window_start[0];
            pass_word  <= window_start[9:1] + 9'(LAGS / 2);
        end else if (busy & pass_end) begin
            pass_word <= pass_word + 9'(LAGS / 2);
        end
    end

    // Each pass streams the chips from chip 0 and starts its reads at the word
    // that lines the chips up with the pass's first lag.
    assign code_next  = running & (pass_cycle[3:0] == 4'd0) & (pass_cycle[9:4] < 6'(CODE_WORDS));
    assign ring_next  = running & (pass_cycle >= 10'(FIRST_READ - 1)) & (pass_cycle <= 10'(FIRST_READ + 510));
    assign shift_next = busy & ~done & (((pass < 5'(PASSES)) & (pass_cycle >= 10'(LAST_ADD)))
                                        | ((pass != 5'd0) & (pass_cycle <= 10'(FIRST_ADD - 2))));

    // issue requests
    always_ff @(posedge gated_clk) begin
        if (reset | abort | start) begin
            code_request <= 1'b0;
            code_address <= '0;
            ring_request <= 1'b0;
            ring_address <= '0;
            code_pending <= '0;
            ring_pending <= '0;
        end else begin
            code_request <= code_next;
            code_address <= code_next ? {code_set_q, 1'b0, pass_cycle[8:4]} : 8'd0;
            ring_request <= ring_next;
            if (!ring_next) begin
                ring_address <= '0;
            end else if (pass_cycle == 10'(FIRST_READ - 1)) begin
                ring_address <= pass_word;
            end else begin
                ring_address <= ring_address + 9'd1;
            end
            code_pending <= {code_pending[1:0], code_request};
            ring_pending <= {ring_pending[1:0], ring_request};
        end
    end

    // Stream the chips two per cycle. They are cleared at the start so that the
    // words before the first sample add exact zeros, also in four-state simulation.
    always_ff @(posedge gated_clk) begin
        if (start) begin
            code_word <= '0;
            chips     <= '0;
        end else begin
            if (code_valid & code_pending[2]) begin
                code_word <= code_data;
            end else begin
                code_word <= {2'b00, code_word[31:2]};
            end
            chips <= {chips[CHIPS-3:0], code_word[0], code_word[1]};
        end
    end

    // capture samples
    always_ff @(posedge gated_clk) begin
        if (reset | abort | start) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= ring_valid & ring_pending[2];
        end
        sample <= ring_data;
    end

    // Copy the pair sum and difference once per group of eight lags to bound
    // the fan-out. The keep attribute stops synthesis from merging the copies.
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [12:0] plus_copy;
        logic [12:0] minus_copy;

        (* keep *)
        always_ff @(posedge gated_clk) begin
            if (sample_valid) begin
                plus_copy  <= 13'($signed(sample[11:0])) + 13'($signed(sample[23:12]));
                minus_copy <= 13'($signed(sample[11:0])) - 13'($signed(sample[23:12]));
            end else begin
                plus_copy  <= '0;
                minus_copy <= '0;
            end
            clear_group[group] <= start;
            shift_group[group] <= shift_next;
        end

        assign plus[group]  = plus_copy;
        assign minus[group] = minus_copy;
    end

    // select sum or difference and sign for each lag
    always_ff @(posedge gated_clk) begin
        for (int lag = 0; lag < LAGS; lag++) begin
            if (parity) begin
                select_minus[lag] <= chips[lag + 1] ^ chips[lag + 2];
                negate[lag]       <= chips[lag + 2];
            end else begin
                select_minus[lag] <= chips[lag] ^ chips[lag + 1];
                negate[lag]       <= chips[lag + 1];
            end
        end
    end

    // Accumulate one word per cycle. The negation is the one's complement plus a
    // carry into bit 0, taken in through the extra low bit of the adder.
    for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
        logic [12:0] term;
        logic [28:0] total;

        assign term  = (select_minus[lag] ? minus[lag / 8] : plus[lag / 8]) ^ {13{negate[lag]}};
        assign total = prefix_add({accumulator[lag], 1'b1}, {{15{term[12]}}, term, negate[lag]});

        always_ff @(posedge gated_clk) begin
            if (clear_group[lag / 8]) begin
                accumulator[lag] <= '0;
            end else if (shift_group[lag / 8]) begin
                if (lag == LAGS - 1) begin
                    accumulator[lag] <= '0;
                end else begin
                    accumulator[lag] <= accumulator[(lag + 1) % LAGS];
                end
            end else begin
                accumulator[lag] <= total[28:1];
            end
        end
    end

    // Shift each pass's sums through one magnitude stage. Lags past the
    // 256-lag window in the last pass are not searched.
    always_ff @(posedge gated_clk) begin
        if (reset | abort | start) begin
            compare_shift   <= 1'b0;
            magnitude_valid <= 1'b0;
        end else begin
            compare_shift   <= shift_next;
            magnitude_valid <= compare_shift & (compare_index < 9'd256);
        end
        if (start) begin
            compare_index <= '0;
            compare_lag   <= window_start;
        end else if (compare_shift) begin
            compare_index <= compare_index + 9'd1;
            compare_lag   <= compare_lag + 10'd1;
        end
        magnitude     <= accumulator[0][27] ? -accumulator[0] : accumulator[0];
        magnitude_lag <= compare_lag;
    end

    // keep the first largest magnitude
    always_ff @(posedge gated_clk) begin
        if (start) begin
            peak_magnitude <= '0;
            peak_lag       <= window_start;
        end else if (magnitude_valid & (magnitude > peak_magnitude)) begin
            peak_magnitude <= magnitude;
            peak_lag       <= magnitude_lag;
        end
    end

endmodule
