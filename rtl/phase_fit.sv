// Phase fit

module phase_fit (
    input  logic        clk,
    input  logic        reset,
    input  logic        abort,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic        start,
    input  logic [1:0]  code_set,
    output logic        done,
    output logic        fit_error,
    output logic [31:0] fraction,
    output logic [11:0] metric,
    input  logic        bin_write,
    input  logic [7:0]  bin_address,
    input  logic [31:0] bin_data,
    output logic        code_request,
    output logic [7:0]  code_address,
    input  logic [31:0] code_data,
    input  logic        code_valid
);

    localparam logic [3:0] STEP_IDLE     = 4'd0;
    localparam logic [3:0] STEP_CORDIC   = 4'd1;
    localparam logic [3:0] STEP_UNWRAP   = 4'd2;
    localparam logic [3:0] STEP_PRODUCT  = 4'd3;
    localparam logic [3:0] STEP_DIVIDE   = 4'd4;
    localparam logic [3:0] STEP_CORRECT  = 4'd5;
    localparam logic [3:0] STEP_RESIDUAL = 4'd6;
    localparam logic [3:0] STEP_FINISH   = 4'd7;
    localparam logic [3:0] STEP_OUTPUT   = 4'd8;

    localparam logic [1:0] KIND_CROSS    = 2'd0;
    localparam logic [1:0] KIND_SQUARE   = 2'd1;
    localparam logic [1:0] KIND_CORRECT  = 2'd2;
    localparam logic [1:0] KIND_RESIDUAL = 2'd3;

    // atan(2^-i) in binary angle units
    function automatic logic [15:0] arctangent(input logic [3:0] index);
        unique case (index)
            4'd0:    arctangent = 16'd8192;
            4'd1:    arctangent = 16'd4836;
            4'd2:    arctangent = 16'd2555;
            4'd3:    arctangent = 16'd1297;
            4'd4:    arctangent = 16'd651;
            4'd5:    arctangent = 16'd326;
            4'd6:    arctangent = 16'd163;
            4'd7:    arctangent = 16'd81;
            4'd8:    arctangent = 16'd41;
            4'd9:    arctangent = 16'd20;
            4'd10:   arctangent = 16'd10;
            4'd11:   arctangent = 16'd5;
            4'd12:   arctangent = 16'd3;
            4'd13:   arctangent = 16'd1;
            4'd14:   arctangent = 16'd1;
            default: arctangent = 16'd0;
        endcase
    endfunction

    // sequence state
    logic [3:0]  step;
    logic [5:0]  slot;
    logic [1:0]  phase;
    logic        second_fit;
    logic        intercept;
    logic        error_flag;
    logic [1:0]  code_base;
    logic        busy;
    logic        step_end;
    logic [1:0]  phase_last;
    logic [5:0]  quotient_bits;

    // bin store port
    logic        store_select;
    logic        store_write;
    logic [7:0]  store_address;
    logic [31:0] store_wdata;
    logic [31:0] store_rdata;
    logic        store_valid;
    logic        fit_select;
    logic        fit_write;
    logic [7:0]  fit_address;
    logic [31:0] fit_wdata;
    logic        port1_unused_valid;
    logic [31:0] port1_unused_rdata;

    // CORDIC
    logic signed [33:0] cordic_x [4];
    logic signed [33:0] cordic_y [4];
    logic        [15:0] cordic_z [4];
    logic signed [33:0] next_x [4];
    logic signed [33:0] next_y [4];
    logic        [15:0] next_z [4];
    logic        [1:0]  iteration_phase;
    logic        [31:0] real_part;
    logic signed [33:0] input_x;
    logic signed [33:0] input_y;
    logic        [15:0] phase_out;
    logic        [31:0] magnitude_out;
    logic        [31:0] magnitude_max;

    // unwrap
    logic        [15:0] residual_new;
    logic        [9:0]  index_new;
    logic        [15:0] residual_previous;
    logic signed [20:0] unwrapped;
    logic signed [20:0] unwrapped_candidate;
    logic        [15:0] residual_step;
    logic        [9:0]  index_used;
    logic               bin_used;
    logic               first_bin;
    logic               bin_in_range;

    // sums
    logic        [5:0]  used_count;
    logic        [14:0] index_sum;
    logic signed [25:0] phase_sum;
    logic signed [35:0] cross_sum;
    logic        [24:0] square_sum;
    logic        [5:0]  write_pointer;

    // bin multiplier
    logic               issue_valid;
    logic        [1:0]  issue_kind;
    logic        [9:0]  issue_index;
    logic        [31:0] issue_operand;
    logic        [35:0] issue_tag;
    logic               multiply_valid;
    logic        [1:0]  multiply_kind;
    logic        [9:0]  multiply_index;
    logic        [31:0] multiply_operand;
    logic        [35:0] multiply_tag;
    logic               partial_valid;
    logic        [1:0]  partial_kind;
    logic        [31:0] partial_0;
    logic        [31:0] partial_1;
    logic        [31:0] partial_2;
    logic        [31:0] partial_3;
    logic        [35:0] partial_tag;
    logic               product_valid;
    logic        [1:0]  product_kind;
    logic        [31:0] product;
    logic        [35:0] product_tag;
    logic        [31:0] sum_0;
    logic        [31:0] sum_1;
    logic        [31:0] sum_2;
    logic        [31:0] sum_3;

    // correction and residual
    logic        [25:0] correct_offset;
    logic        [25:0] corrected;
    logic signed [15:0] wrapped_phase;
    logic signed [15:0] wrapped_hold;
    logic        [9:0]  index_hold;
    logic               write_pending;
    logic        [31:0] residual_offset;
    logic signed [31:0] residual;
    logic               residual_valid;
    logic        [21:0] residual_magnitude;
    logic               magnitude_valid;

    // products and division
    logic [3:0]         sum_bit;
    logic               size_bit;
    logic               multiplier_bit;
    logic               addend_select;
    logic signed [51:0] product_operand;
    logic signed [51:0] addend_operand;
    logic signed [51:0] accumulator;
    logic signed [51:0] accumulator_next;
    logic signed [31:0] denominator;
    logic signed [31:0] denominator_next;
    logic        [51:0] dividend_magnitude;
    logic        [29:0] remainder;
    logic        [30:0] remainder_shifted;
    logic        [29:0] divisor;
    logic signed [31:0] difference;
    logic               quotient_negative;
    logic        [35:0] quotient;
    logic signed [35:0] slope_first;
    logic signed [31:0] slope_second;
    logic        [31:0] offset;
    logic signed [36:0] slope_total;
    logic signed [37:0] fraction_wide;

    // clock gate
    logic gated_clk;
    logic clock_enable;

    assign busy = step != STEP_IDLE;
    assign clock_enable = reset | abort | start | busy | done | bin_write;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // step timing
    always_comb begin
        unique case (step)
            STEP_CORDIC:  phase_last = 2'd3;
            STEP_UNWRAP:  phase_last = 2'd2;
            STEP_CORRECT: phase_last = 2'd1;
            default:      phase_last = 2'd0;
        endcase
    end

    always_comb begin
        unique case ({second_fit, intercept})
            2'b00:   quotient_bits = 6'd35;
            2'b01:   quotient_bits = 6'd45;
            2'b10:   quotient_bits = 6'd30;
            default: quotient_bits = 6'd40;
        endcase
    end

    always_comb begin
        unique case (step)
            STEP_CORDIC:   step_end = (slot == 6'd36) && (phase == 2'd3);
            STEP_UNWRAP:   step_end = (slot == 6'd34) && (phase == 2'd0);
            STEP_PRODUCT:  step_end = slot == 6'd14;
            STEP_DIVIDE:   step_end = slot == quotient_bits + 6'd1;
            STEP_CORRECT:  step_end = (slot == used_count + 6'd3) && (phase == 2'd1);
            STEP_RESIDUAL: step_end = slot == used_count + 6'd7;
            default:       step_end = 1'b1;
        endcase
    end

    // sequence
    always_ff @(posedge gated_clk) begin
        if (reset || abort) begin
            step <= STEP_IDLE;
            slot <= '0;
            phase <= '0;
            done <= 1'b0;
        end else if (start) begin
            step <= STEP_CORDIC;
            slot <= '0;
            phase <= '0;
            second_fit <= 1'b0;
            intercept <= 1'b0;
            error_flag <= 1'b0;
            code_base <= code_set;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (busy) begin
                if (phase == phase_last) begin
                    phase <= '0;
                    slot <= slot + 6'd1;
                end else begin
                    phase <= phase + 2'd1;
                end
            end
            if (busy && step_end) begin
                slot <= '0;
                phase <= '0;
                unique case (step)
                    STEP_CORDIC: begin
                        step <= STEP_UNWRAP;
                    end
                    STEP_UNWRAP: begin
                        if (used_count < 6'd4) begin
                            error_flag <= 1'b1;
                            step <= STEP_OUTPUT;
                        end else begin
                            step <= STEP_PRODUCT;
                        end
                    end
                    STEP_PRODUCT: begin
                        if (!second_fit && !intercept && denominator_next == '0) begin
                            error_flag <= 1'b1;
                            step <= STEP_OUTPUT;
                        end else begin
                            step <= STEP_DIVIDE;
                        end
                    end
                    STEP_DIVIDE: begin
                        if (!intercept) begin
                            intercept <= 1'b1;
                            step <= STEP_PRODUCT;
                        end else if (!second_fit) begin
                            intercept <= 1'b0;
                            second_fit <= 1'b1;
                            step <= STEP_CORRECT;
                        end else begin
                            step <= STEP_RESIDUAL;
                        end
                    end
                    STEP_CORRECT: begin
                        step <= STEP_PRODUCT;
                    end
                    STEP_RESIDUAL: begin
                        step <= STEP_FINISH;
                    end
                    STEP_FINISH: begin
                        step <= STEP_OUTPUT;
                    end
                    STEP_OUTPUT: begin
                        done <= 1'b1;
                        step <= STEP_IDLE;
                    end
                    default: begin
                        step <= STEP_IDLE;
                    end
                endcase
            end
        end
    end

    // bin store schedule
    always_comb begin
        fit_select = 1'b0;
        fit_write = 1'b0;
        fit_address = '0;
        fit_wdata = '0;
        unique case (step)
            STEP_CORDIC: begin
                unique case (phase)
                    2'd0: begin
                        fit_select = slot < 6'd32;
                        fit_address = {2'b00, slot[4:0], 1'b0};
                    end
                    2'd1: begin
                        fit_select = slot < 6'd32;
                        fit_address = {2'b00, slot[4:0], 1'b1};
                    end
                    2'd2: begin
                        fit_select = slot >= 6'd5;
                        fit_write = 1'b1;
                        fit_address = {2'b01, slot[4:0] - 5'd5, 1'b0};
                        fit_wdata = {{16{phase_out[15]}}, phase_out};
                    end
                    default: begin
                        fit_select = slot >= 6'd5;
                        fit_write = 1'b1;
                        fit_address = {2'b01, slot[4:0] - 5'd5, 1'b1};
                        fit_wdata = magnitude_out;
                    end
                endcase
            end
            STEP_UNWRAP: begin
                unique case (phase)
                    2'd0: begin
                        fit_select = slot < 6'd32;
                        fit_address = {2'b01, slot[4:0], 1'b0};
                    end
                    2'd1: begin
                        fit_select = slot < 6'd32;
                        fit_address = {2'b01, slot[4:0], 1'b1};
                    end
                    default: begin
                        fit_select = bin_used;
                        fit_write = 1'b1;
                        fit_address = {2'b10, write_pointer};
                        fit_wdata = {1'b0, index_used, unwrapped};
                    end
                endcase
            end
            STEP_CORRECT: begin
                if (phase == 2'd0) begin
                    fit_select = slot < used_count;
                    fit_address = {2'b10, slot};
                end else begin
                    fit_select = write_pending;
                    fit_write = 1'b1;
                    fit_address = {2'b10, write_pointer};
                    fit_wdata = {1'b0, index_hold, 5'd0, wrapped_hold};
                end
            end
            STEP_RESIDUAL: begin
                fit_select = slot < used_count;
                fit_address = {2'b10, slot};
            end
            default: begin
            end
        endcase
    end

    // bin store, written by the transform while idle
    assign store_select  = busy ? fit_select : bin_write;
    assign store_write   = busy ? fit_write : 1'b1;
    assign store_address = busy ? fit_address : bin_address;
    assign store_wdata   = busy ? fit_wdata : bin_data;

    sram_256x32 u_bin_store (
        .clk           (clk),
        .reset         (reset),
        .scan_mode     (scan_mode),
        .port0_select  (store_select),
        .port0_write   (store_write),
        .port0_mask    (4'hF),
        .port0_address (store_address),
        .port0_wdata   (store_wdata),
        .port0_rdata   (store_rdata),
        .port0_valid   (store_valid),
        .port1_select  (1'b0),
        .port1_address (8'd0),
        .port1_rdata   (port1_unused_rdata),
        .port1_valid   (port1_unused_valid)
    );

    // request reference phases
    assign code_request = (step == STEP_UNWRAP) && (phase == 2'd0) && (slot < 6'd32);
    assign code_address = code_request ? {code_base, 1'b1, slot[4:0]} : 8'd0;

    // CORDIC iterations, four per stage
    assign iteration_phase = phase - 2'd1;

    always_comb begin
        for (int stage = 0; stage < 4; stage++) begin
            logic signed [33:0] x_shifted;
            logic signed [33:0] y_shifted;
            logic        [15:0] angle;
            unique case (iteration_phase)
                2'd0: begin
                    x_shifted = cordic_x[stage] >>> (4 * stage);
                    y_shifted = cordic_y[stage] >>> (4 * stage);
                    angle = arctangent(4'(4 * stage));
                end
                2'd1: begin
                    x_shifted = cordic_x[stage] >>> (4 * stage + 1);
                    y_shifted = cordic_y[stage] >>> (4 * stage + 1);
                    angle = arctangent(4'(4 * stage + 1));
                end
                2'd2: begin
                    x_shifted = cordic_x[stage] >>> (4 * stage + 2);
                    y_shifted = cordic_y[stage] >>> (4 * stage + 2);
                    angle = arctangent(4'(4 * stage + 2));
                end
                default: begin
                    x_shifted = cordic_x[stage] >>> (4 * stage + 3);
                    y_shifted = cordic_y[stage] >>> (4 * stage + 3);
                    angle = arctangent(4'(4 * stage + 3));
                end
            endcase
            if (cordic_y[stage][33]) begin
                next_x[stage] = cordic_x[stage] - y_shifted;
                next_y[stage] = cordic_y[stage] + x_shifted;
                next_z[stage] = cordic_z[stage] - angle;
            end else begin
                next_x[stage] = cordic_x[stage] + y_shifted;
                next_y[stage] = cordic_y[stage] - x_shifted;
                next_z[stage] = cordic_z[stage] + angle;
            end
        end
    end

    // rotate by pi when the real part is negative
    always_comb begin
        input_x = {{2{real_part[31]}}, real_part};
        input_y = {{2{store_rdata[31]}}, store_rdata};
        if (real_part[31]) begin
            input_x = -input_x;
            input_y = -input_y;
        end
    end

    // the real part arrives in phase 3 and the imaginary part in phase 0, when the stages advance
    always_ff @(posedge gated_clk) begin
        if (step == STEP_CORDIC) begin
            if (phase == 2'd3) begin
                real_part <= store_rdata;
            end
            if (phase == 2'd0) begin
                cordic_x[0] <= input_x;
                cordic_y[0] <= input_y;
                cordic_z[0] <= real_part[31] ? 16'h8000 : 16'h0000;
                for (int stage = 1; stage < 4; stage++) begin
                    cordic_x[stage] <= next_x[stage - 1];
                    cordic_y[stage] <= next_y[stage - 1];
                    cordic_z[stage] <= next_z[stage - 1];
                end
                phase_out <= next_z[3];
                magnitude_out <= next_x[3][31:0];
            end else begin
                for (int stage = 0; stage < 4; stage++) begin
                    cordic_x[stage] <= next_x[stage];
                    cordic_y[stage] <= next_y[stage];
                    cordic_z[stage] <= next_z[stage];
                end
            end
        end
    end

    // largest magnitude
    always_ff @(posedge gated_clk) begin
        if (start) begin
            magnitude_max <= '0;
        end else if (step == STEP_CORDIC && phase == 2'd1 && slot >= 6'd5) begin
            if (magnitude_out > magnitude_max) begin
                magnitude_max <= magnitude_out;
            end
        end
    end

    // unwrap used bins in table order
    assign bin_in_range = (slot >= 6'd1) && (slot <= 6'd32);
    assign residual_step = residual_new - residual_previous;
    assign unwrapped_candidate = first_bin ? 21'(signed'(residual_new)) : unwrapped + 21'(signed'(residual_step));

    always_ff @(posedge gated_clk) begin
        if (step == STEP_UNWRAP) begin
            if (phase == 2'd0) begin
                residual_new <= store_rdata[15:0] - code_data[15:0];
                index_new <= code_data[25:16];
            end
            if (phase == 2'd1) begin
                bin_used <= 1'b0;
                if (bin_in_range && {store_rdata, 3'b000} >= {3'b000, magnitude_max}) begin
                    bin_used <= 1'b1;
                    first_bin <= 1'b0;
                    unwrapped <= unwrapped_candidate;
                    residual_previous <= residual_new;
                    index_used <= index_new;
                end
            end
        end else begin
            bin_used <= 1'b0;
            first_bin <= 1'b1;
        end
    end

    // issue products to the bin multiplier
    assign correct_offset = {unsigned'(store_rdata[15:0]), 10'd0} - offset[25:0] + 26'd512;
    assign residual_offset = {{6{store_rdata[15]}}, store_rdata[15:0], 10'd0} - offset;

    always_comb begin
        issue_valid = 1'b0;
        issue_kind = KIND_CROSS;
        issue_index = index_used;
        issue_operand = 32'(signed'(unwrapped));
        issue_tag = '0;
        unique case (step)
            STEP_UNWRAP: begin
                if (phase == 2'd2) begin
                    issue_valid = bin_used;
                end
                if (phase == 2'd0) begin
                    issue_valid = bin_used;
                    issue_kind = KIND_SQUARE;
                    issue_operand = {22'd0, index_used};
                end
            end
            STEP_CORRECT: begin
                if (phase == 2'd1) begin
                    issue_valid = (slot >= 6'd1) && (slot <= used_count);
                    issue_kind = KIND_CORRECT;
                    issue_index = store_rdata[30:21];
                    issue_operand = {6'd0, slope_first[25:0]};
                    issue_tag = {store_rdata[30:21], correct_offset};
                end else begin
                    issue_valid = product_valid && product_kind == KIND_CORRECT;
                    issue_kind = KIND_CROSS;
                    issue_index = product_tag[35:26];
                    issue_operand = 32'(wrapped_phase);
                end
            end
            STEP_RESIDUAL: begin
                issue_valid = (slot >= 6'd3) && (slot <= used_count + 6'd2);
                issue_kind = KIND_RESIDUAL;
                issue_index = store_rdata[30:21];
                issue_operand = slope_second;
                issue_tag = {4'd0, residual_offset};
            end
            default: begin
            end
        endcase
    end

    // bin multiplier, index times operand modulo 2^32 in three stages
    // The ten index rows form four partial sums of at most three rows each, so that neither stage
    // adds more than four operands. Two sums of five rows missed the slow corner after routing.
    always_comb begin
        sum_0 = '0;
        sum_1 = '0;
        sum_2 = '0;
        sum_3 = '0;
        for (int row = 0; row < 3; row++) begin
            if (multiply_index[row]) begin
                sum_0 = sum_0 + (multiply_operand << row);
            end
        end
        for (int row = 3; row < 5; row++) begin
            if (multiply_index[row]) begin
                sum_1 = sum_1 + (multiply_operand << row);
            end
        end
        for (int row = 5; row < 8; row++) begin
            if (multiply_index[row]) begin
                sum_2 = sum_2 + (multiply_operand << row);
            end
        end
        for (int row = 8; row < 10; row++) begin
            if (multiply_index[row]) begin
                sum_3 = sum_3 + (multiply_operand << row);
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (reset || abort || start) begin
            multiply_valid <= 1'b0;
            partial_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            multiply_valid <= issue_valid;
            partial_valid <= multiply_valid;
            product_valid <= partial_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (issue_valid) begin
            multiply_kind <= issue_kind;
            multiply_index <= issue_index;
            multiply_operand <= issue_operand;
            multiply_tag <= issue_tag;
        end
        if (multiply_valid) begin
            partial_kind <= multiply_kind;
            partial_0 <= sum_0;
            partial_1 <= sum_1;
            partial_2 <= sum_2;
            partial_3 <= sum_3;
            partial_tag <= multiply_tag;
        end
        if (partial_valid) begin
            product_kind <= partial_kind;
            product <= (partial_0 + partial_1) + (partial_2 + partial_3);
            product_tag <= partial_tag;
        end
    end

    // remove the first fit and wrap
    assign corrected = product_tag[25:0] - product[25:0];
    assign wrapped_phase = signed'(corrected[25:10]);

    always_ff @(posedge gated_clk) begin
        if (step == STEP_CORRECT && product_valid && product_kind == KIND_CORRECT) begin
            write_pending <= 1'b1;
            wrapped_hold <= wrapped_phase;
            index_hold <= product_tag[35:26];
        end else begin
            write_pending <= 1'b0;
        end
    end

    // residual of the second fit
    always_ff @(posedge gated_clk) begin
        if (step == STEP_RESIDUAL && product_valid && product_kind == KIND_RESIDUAL) begin
            residual <= signed'(product_tag[31:0] - product);
            residual_valid <= 1'b1;
        end else begin
            residual_valid <= 1'b0;
        end
        if (residual_valid) begin
            residual_magnitude <= residual[31] ? 22'((-residual) >>> 10) : 22'(residual >>> 10);
        end
        magnitude_valid <= residual_valid;
    end

    // sums of used bins
    always_ff @(posedge gated_clk) begin
        if (step == STEP_CORDIC) begin
            used_count <= '0;
            index_sum <= '0;
            phase_sum <= '0;
            cross_sum <= '0;
            square_sum <= '0;
            write_pointer <= '0;
        end else if (step == STEP_UNWRAP) begin
            if (phase == 2'd2 && bin_used) begin
                used_count <= used_count + 6'd1;
                index_sum <= index_sum + 15'(index_used);
                phase_sum <= phase_sum + 26'(unwrapped);
                write_pointer <= write_pointer + 6'd1;
            end
            if (product_valid && product_kind == KIND_CROSS) begin
                cross_sum <= cross_sum + 36'(signed'(product));
            end
            if (product_valid && product_kind == KIND_SQUARE) begin
                square_sum <= square_sum + product[24:0];
            end
        end else if (step == STEP_DIVIDE && intercept && !second_fit) begin
            phase_sum <= '0;
            cross_sum <= '0;
            write_pointer <= '0;
        end else if (step == STEP_CORRECT) begin
            if (write_pending) begin
                phase_sum <= phase_sum + 26'(wrapped_hold);
                write_pointer <= write_pointer + 6'd1;
            end
            if (product_valid && product_kind == KIND_CROSS) begin
                cross_sum <= cross_sum + 36'(signed'(product));
            end
        end else if (step == STEP_DIVIDE && intercept && second_fit) begin
            square_sum <= '0;
        end else if (step == STEP_RESIDUAL) begin
            if (magnitude_valid) begin
                square_sum <= square_sum + 25'(residual_magnitude);
            end
        end
    end

    // Horner products over the bits of the index sum, most significant first
    assign sum_bit = 4'd14 - slot[3:0];
    assign multiplier_bit = index_sum[sum_bit];
    assign size_bit = (sum_bit < 4'd6) ? used_count[sum_bit[2:0]] : 1'b0;
    assign addend_select = intercept ? (sum_bit == 4'd0) : size_bit;

    always_comb begin
        if (intercept) begin
            product_operand = second_fit ? 52'(slope_second) : 52'(slope_first);
            addend_operand = 52'(phase_sum) <<< 10;
        end else begin
            product_operand = 52'(phase_sum);
            addend_operand = 52'(cross_sum);
        end
        accumulator_next = (slot == 6'd0) ? '0 : accumulator <<< 1;
        if (multiplier_bit) begin
            accumulator_next = accumulator_next - product_operand;
        end
        if (addend_select) begin
            accumulator_next = accumulator_next + addend_operand;
        end
        denominator_next = (slot == 6'd0) ? '0 : denominator <<< 1;
        if (multiplier_bit) begin
            denominator_next = denominator_next - 32'(index_sum);
        end
        if (size_bit) begin
            denominator_next = denominator_next + 32'(square_sum);
        end
    end

    // restoring division, one quotient bit per cycle
    assign dividend_magnitude = accumulator[51] ? unsigned'(-accumulator) : unsigned'(accumulator);
    assign divisor = intercept ? {24'd0, used_count} : denominator[29:0];
    assign remainder_shifted = {remainder, accumulator[51]};
    assign difference = signed'({1'b0, remainder_shifted}) - signed'({2'b00, divisor});
    assign quotient = quotient_negative ? -accumulator[35:0] : accumulator[35:0];

    always_ff @(posedge gated_clk) begin
        if (step == STEP_PRODUCT) begin
            accumulator <= accumulator_next;
            if (!intercept && !second_fit) begin
                denominator <= denominator_next;
            end
        end
        if (step == STEP_DIVIDE) begin
            if (slot == 6'd0) begin
                quotient_negative <= accumulator[51];
                unique case ({second_fit, intercept})
                    2'b00: begin
                        remainder <= 30'(dividend_magnitude >> 25);
                        accumulator <= signed'(dividend_magnitude << 27);
                    end
                    2'b01: begin
                        remainder <= 30'(dividend_magnitude >> 45);
                        accumulator <= signed'(dividend_magnitude << 7);
                    end
                    2'b10: begin
                        remainder <= 30'(dividend_magnitude >> 20);
                        accumulator <= signed'(dividend_magnitude << 32);
                    end
                    default: begin
                        remainder <= 30'(dividend_magnitude >> 40);
                        accumulator <= signed'(dividend_magnitude << 12);
                    end
                endcase
            end else if (slot <= quotient_bits) begin
                if (difference[31]) begin
                    remainder <= remainder_shifted[29:0];
                    accumulator <= {accumulator[50:0], 1'b0};
                end else begin
                    remainder <= difference[29:0];
                    accumulator <= {accumulator[50:0], 1'b1};
                end
            end else begin
                unique case ({second_fit, intercept})
                    2'b00:   slope_first <= signed'(quotient);
                    2'b10:   slope_second <= signed'(quotient[31:0]);
                    default: offset <= quotient[31:0];
                endcase
            end
        end
    end

    // fraction and metric
    assign fraction_wide = -38'(slope_total);

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            fit_error <= 1'b0;
            fraction <= '0;
            metric <= '0;
        end else if (step == STEP_FINISH) begin
            slope_total <= 37'(slope_first) + 37'(slope_second);
        end else if (step == STEP_OUTPUT) begin
            fit_error <= error_flag;
            if (error_flag) begin
                fraction <= '0;
                metric <= '0;
            end else begin
                if (fraction_wide > 38'sd8388607) begin
                    fraction <= 32'sd8388607;
                end else if (fraction_wide < -38'sd8388608) begin
                    fraction <= -32'sd8388608;
                end else begin
                    fraction <= 32'(fraction_wide);
                end
                if (square_sum[24:5] > 20'd4095) begin
                    metric <= 12'd4095;
                end else begin
                    metric <= square_sum[16:5];
                end
            end
        end
    end

endmodule
