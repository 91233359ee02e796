// DFT bin transform

module bin_transform (
    input  logic        clk,
    input  logic        reset,
    input  logic        abort,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic        start,
    input  logic [9:0]  peak_lag,
    input  logic [1:0]  code_set,
    output logic        done,
    output logic        ring_request,
    output logic [8:0]  ring_address,
    input  logic [23:0] ring_data,
    input  logic        ring_valid,
    output logic        code_request,
    output logic [7:0]  code_address,
    input  logic [31:0] code_data,
    input  logic        code_valid,
    output logic        bin_write,
    output logic [7:0]  bin_address,
    output logic [31:0] bin_data,
    input  logic        table_request,
    input  logic        table_write,
    input  logic [8:0]  table_address,
    input  logic [31:0] table_wdata,
    input  logic        table_copy,
    output logic        table_done,
    output logic [31:0] table_rdata
);

    // Pass schedule, in cycles from the start of a pass: bin indices are read in
    // cycles 1 and 2 and the 512 sample pairs are read in cycles 6 to 517, the
    // last of which is cycle 0 of the next pass.
    localparam int PASSES     = 16;
    localparam int PERIOD     = 517;
    localparam int FIRST_READ = 6;

    // Sign extension constant of the twelve partial product rows of a product
    // pair: minus 2^(16 + 2i) for each row i of each product, modulo 2^40.
    localparam logic [39:0] ROW_CONSTANT = 40'd0 - 40'd178913280;

    logic        gated_clk;
    logic        busy;
    logic [4:0]  pass;
    logic [9:0]  pass_cycle;
    logic        running;
    logic        pass_end;
    logic        code_next;
    logic        read_next;
    logic [1:0]  code_set_q;
    logic        parity;
    logic [8:0]  first_word;
    logic [2:0]  code_pending;
    logic [2:0]  code_bin;
    logic [9:0]  bin_index;
    logic [9:0]  step_a;
    logic [9:0]  step_b;
    logic [9:0]  index_a_even;
    logic [9:0]  index_a_odd;
    logic [9:0]  index_b_even;
    logic [9:0]  index_b_odd;
    logic        twiddle_read;
    logic        read_first;
    logic        read_last;
    logic [2:0]  pipe_valid;
    logic [2:0]  pipe_first;
    logic [2:0]  pipe_last;
    logic [2:0][3:0] pipe_negate;
    logic        table_active;
    logic        table_is_write;
    logic [8:0]  table_address_q;
    logic [31:0] table_wdata_q;
    logic        table_copy_q;
    logic [2:0]  table_pending;
    logic        table_busy;
    logic [31:0] twiddle0_rdata0;
    logic [31:0] twiddle0_rdata1;
    logic [31:0] twiddle1_rdata0;
    logic [31:0] twiddle1_rdata1;
    logic        twiddle0_valid0;
    logic        twiddle0_valid1;
    logic        twiddle1_valid0;
    logic        twiddle1_valid1;
    logic        stage_valid;
    logic        stage_first;
    logic        stage_last;
    logic [3:0]  stage_negate;
    logic [31:0] twiddle_a_even;
    logic [31:0] twiddle_a_odd;
    logic [31:0] twiddle_b_even;
    logic [31:0] twiddle_b_odd;
    logic [79:0] real_a;
    logic [79:0] imag_a;
    logic [79:0] real_b;
    logic [79:0] imag_b;
    logic        product_valid;
    logic        product_first;
    logic        product_last;
    // Packed, so that synthesis keeps a register for each bit under its own name: as unpacked arrays
    // these become memories, and the mapped words lose their constant bits and are named afresh.
    logic [3:0][39:0] product_sum;
    logic [3:0][39:0] product_carry;
    logic [3:0][39:0] accumulator;
    logic [39:0] write_word;
    logic        write_active;
    logic [1:0]  write_count;
    logic [3:0]  write_pass;
    logic        last_write;

    // Booth radix-4 digits of a sample, as {negative, two, one} per digit
    function automatic logic [17:0] booth_digits(input logic [11:0] value);
        logic [12:0] bits;
        logic [5:0]  one;
        logic [5:0]  two;
        logic [5:0]  negative;
        bits = {value, 1'b0};
        for (int digit = 0; digit < 6; digit++) begin
            one[digit]      = bits[2 * digit + 1] ^ bits[2 * digit];
            two[digit]      = (bits[2 * digit + 2] & ~bits[2 * digit + 1] & ~bits[2 * digit])
                            | (~bits[2 * digit + 2] & bits[2 * digit + 1] & bits[2 * digit]);
            negative[digit] = bits[2 * digit + 2] & ~(bits[2 * digit + 1] & bits[2 * digit]);
        end
        return {negative, two, one};
    endfunction

    // full adder on whole vectors, returned as {sum, carry}
    function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
        logic [39:0] carry;
        carry = (a & b) | (a & c) | (b & c);
        return {a ^ b ^ c, carry[38:0], 1'b0};
    endfunction

    // Reduce the partial products of two products to a sum and a carry. A set flip
    // negates its product by negating every Booth digit. Each row's sign is
    // extended by the inverted sign bit and the shared constant, and each row's
    // carry-in bit rides in the free low bits of the next row.
    function automatic logic [79:0] product_pair(
        input logic [17:0] digits0,
        input logic [15:0] factor0,
        input logic        flip0,
        input logic [17:0] digits1,
        input logic [15:0] factor1,
        input logic        flip1
    );
        logic [39:0] rows [13];
        logic [16:0] multiple;
        logic [5:0]  negate0;
        logic [5:0]  negate1;
        logic [79:0] level1 [4];
        logic [79:0] level2 [3];
        logic [79:0] level3 [2];
        logic [79:0] level4;

        // form the rows
        for (int digit = 0; digit < 6; digit++) begin
            negate0[digit] = digits0[12 + digit] ^ flip0;
            multiple = digits0[digit] ? {factor0[15], factor0} : (digits0[6 + digit] ? {factor0, 1'b0} : 17'd0);
            multiple = multiple ^ {17{negate0[digit]}};
            rows[digit] = (40'(multiple[15:0]) << (2 * digit)) | ({39'd0, ~multiple[16]} << (2 * digit + 16));
            if (digit > 0) begin
                rows[digit] = rows[digit] | (40'(negate0[digit - 1]) << (2 * digit - 2));
            end

            negate1[digit] = digits1[12 + digit] ^ flip1;
            multiple = digits1[digit] ? {factor1[15], factor1} : (digits1[6 + digit] ? {factor1, 1'b0} : 17'd0);
            multiple = multiple ^ {17{negate1[digit]}};
            rows[6 + digit] = (40'(multiple[15:0]) << (2 * digit)) | ({39'd0, ~multiple[16]} << (2 * digit + 16));
            if (digit > 0) begin
                rows[6 + digit] = rows[6 + digit] | (40'(negate1[digit - 1]) << (2 * digit - 2));
            end
        end
        rows[12] = ROW_CONSTANT
                 | (40'(negate0[5] ^ negate1[5]) << 10)
                 | (40'(negate0[5] & negate1[5]) << 11);

        // reduce 13 rows to 2 in five levels
        level1[0] = compress(rows[0], rows[1], rows[2]);
        level1[1] = compress(rows[3], rows[4], rows[5]);
        level1[2] = compress(rows[6], rows[7], rows[8]);
        level1[3] = compress(rows[9], rows[10], rows[11]);
        level2[0] = compress(level1[0][79:40], level1[0][39:0], level1[1][79:40]);
        level2[1] = compress(level1[1][39:0], level1[2][79:40], level1[2][39:0]);
        level2[2] = compress(level1[3][79:40], level1[3][39:0], rows[12]);
        level3[0] = compress(level2[0][79:40], level2[0][39:0], level2[1][79:40]);
        level3[1] = compress(level2[1][39:0], level2[2][79:40], level2[2][39:0]);
        level4    = compress(level3[0][79:40], level3[0][39:0], level3[1][79:40]);
        return compress(level4[79:40], level4[39:0], level3[1][39:0]);
    endfunction

    // Kogge-Stone adder, so that the accumulator loop does not depend on how
    // synthesis maps a plain sum
    function automatic logic [39:0] prefix_add(input logic [39:0] a, input logic [39:0] b);
        logic [39:0] generate_bits;
        logic [39:0] propagate_bits;
        generate_bits  = a & b;
        propagate_bits = a ^ b;
        for (int span = 1; span < 40; span = span * 2) begin
            generate_bits  = generate_bits | (propagate_bits & (generate_bits << span));
            propagate_bits = propagate_bits & (propagate_bits << span);
        end
        return a ^ b ^ {generate_bits[38:0], 1'b0};
    endfunction

    // gate the unit clock
    clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | abort | start | busy | table_request | table_busy),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // pass counter
    assign running  = busy & ~done & (pass < 5'(PASSES));
    assign pass_end = (pass_cycle == 10'(PERIOD - 1));

    always_ff @(posedge gated_clk) begin
        if (reset | abort) begin
            busy       <= 1'b0;
            pass       <= '0;
            pass_cycle <= '0;
        end else if (start) begin
            busy       <= 1'b1;
            pass       <= '0;
            pass_cycle <= '0;
        end else if (done) begin
            busy <= 1'b0;
        end else if (busy) begin
            if (pass_end) begin
                pass_cycle <= '0;
                pass       <= pass + 5'd1;
            end else begin
                pass_cycle <= pass_cycle + 10'd1;
            end
        end
    end

    // latch the peak and code set
    always_ff @(posedge gated_clk) begin
        if (start) begin
            code_set_q <= code_set;
            parity     <= peak_lag[0];
            first_word <= peak_lag[9:1];
        end
    end

    // Each pass reads words from the one holding sample p. For odd p the first
    // word's samples are y[1023] and y[0], so the even twiddle index starts at -k.
    assign code_next = running & (pass_cycle < 10'd2);
    assign read_next = running & (pass_cycle >= 10'(FIRST_READ - 1));

    // issue requests
    always_ff @(posedge gated_clk) begin
        if (reset | abort | start) begin
            code_request <= 1'b0;
            code_address <= '0;
            ring_request <= 1'b0;
            ring_address <= '0;
            twiddle_read <= 1'b0;
            read_first   <= 1'b0;
            read_last    <= 1'b0;
            code_pending <= '0;
        end else begin
            code_request <= code_next;
            code_address <= code_next ? {code_set_q, 1'b1, pass[3:0], pass_cycle[0]} : 8'd0;
            ring_request <= read_next;
            if (!read_next) begin
                ring_address <= '0;
            end else if (pass_cycle == 10'(FIRST_READ - 1)) begin
                ring_address <= first_word;
            end else begin
                ring_address <= ring_address + 9'd1;
            end
            twiddle_read <= read_next;
            read_first   <= read_next & (pass_cycle == 10'(FIRST_READ - 1));
            read_last    <= read_next & pass_end;
            code_pending <= {code_pending[1:0], code_request};
        end
        code_bin <= {code_bin[1:0], code_address[0]};
    end

    // step the twiddle indices by 2k per sample pair
    assign bin_index = code_data[25:16];

    always_ff @(posedge gated_clk) begin
        if (code_valid & code_pending[2] & ~code_bin[2]) begin
            step_a       <= bin_index;
            index_a_even <= parity ? 10'd0 - bin_index : 10'd0;
            index_a_odd  <= parity ? 10'd0 : bin_index;
        end else if (twiddle_read) begin
            index_a_even <= index_a_even + {step_a[8:0], 1'b0};
            index_a_odd  <= index_a_odd + {step_a[8:0], 1'b0};
        end
        if (code_valid & code_pending[2] & code_bin[2]) begin
            step_b       <= bin_index;
            index_b_even <= parity ? 10'd0 - bin_index : 10'd0;
            index_b_odd  <= parity ? 10'd0 : bin_index;
        end else if (twiddle_read) begin
            index_b_even <= index_b_even + {step_b[8:0], 1'b0};
            index_b_odd  <= index_b_odd + {step_b[8:0], 1'b0};
        end
    end

    // register table accesses
    assign table_busy = table_active | (|table_pending) | table_done;

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            table_active  <= 1'b0;
            table_pending <= '0;
            table_done    <= 1'b0;
        end else begin
            table_active  <= table_request;
            table_pending <= {table_pending[1:0], table_active & ~table_is_write};
            table_done    <= (table_active & table_is_write) | table_pending[2];
        end
        if (table_request) begin
            table_is_write  <= table_write;
            table_address_q <= table_address;
            table_wdata_q   <= table_wdata;
            table_copy_q    <= table_copy;
        end
        if (table_pending[2]) begin
            table_rdata <= table_copy_q ? twiddle1_rdata0 : twiddle0_rdata0;
        end
    end

    // Bin A reads port 0 of both copies and bin B port 1, even sample from copy 0
    // and odd sample from copy 1. Table accesses use port 0 while the unit is idle.
    sram_512x32 #(
        .DUAL_PORT (1'b1)
    ) u_twiddle0 (
        .clk           (clk),
        .reset         (reset),
        .scan_mode     (scan_mode),
        .port0_select  (twiddle_read | (table_active & (table_is_write | ~table_copy_q))),
        .port0_write   (table_active & table_is_write),
        .port0_mask    (4'hF),
        .port0_address (table_active ? table_address_q : index_a_even[8:0]),
        .port0_wdata   (table_wdata_q),
        .port0_rdata   (twiddle0_rdata0),
        .port0_valid   (twiddle0_valid0),
        .port1_select  (twiddle_read),
        .port1_address (index_b_even[8:0]),
        .port1_rdata   (twiddle0_rdata1),
        .port1_valid   (twiddle0_valid1)
    );

    sram_512x32 #(
        .DUAL_PORT (1'b1)
    ) u_twiddle1 (
        .clk           (clk),
        .reset         (reset),
        .scan_mode     (scan_mode),
        .port0_select  (twiddle_read | (table_active & (table_is_write | table_copy_q))),
        .port0_write   (table_active & table_is_write),
        .port0_mask    (4'hF),
        .port0_address (table_active ? table_address_q : index_a_odd[8:0]),
        .port0_wdata   (table_wdata_q),
        .port0_rdata   (twiddle1_rdata0),
        .port0_valid   (twiddle1_valid0),
        .port1_select  (twiddle_read),
        .port1_address (index_b_odd[8:0]),
        .port1_rdata   (twiddle1_rdata1),
        .port1_valid   (twiddle1_valid1)
    );

    // follow each read to its data
    always_ff @(posedge gated_clk) begin
        if (reset | abort | start) begin
            pipe_valid <= '0;
        end else begin
            pipe_valid <= {pipe_valid[1:0], twiddle_read};
        end
        pipe_first     <= {pipe_first[1:0], read_first};
        pipe_last      <= {pipe_last[1:0], read_last};
        pipe_negate[0] <= {index_b_odd[9], index_b_even[9], index_a_odd[9], index_a_even[9]};
        pipe_negate[1] <= pipe_negate[0];
        pipe_negate[2] <= pipe_negate[1];
    end

    // Encode the samples and register the twiddles. Bins A and B get their own
    // copy of the digits to bound the fan-out, and keep stops synthesis merging them.
    for (genvar copy = 0; copy < 2; copy++) begin : g_digits
        logic [17:0] even_digits;
        logic [17:0] odd_digits;

        (* keep *)
        always_ff @(posedge gated_clk) begin
            even_digits <= booth_digits(ring_data[11:0]);
            odd_digits  <= booth_digits(ring_data[23:12]);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (reset | abort | start) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= pipe_valid[2] & ring_valid;
        end
        stage_first    <= pipe_first[2];
        stage_last     <= pipe_last[2];
        stage_negate   <= pipe_negate[2];
        twiddle_a_even <= twiddle0_rdata0;
        twiddle_a_odd  <= twiddle1_rdata0;
        twiddle_b_even <= twiddle0_rdata1;
        twiddle_b_odd  <= twiddle1_rdata1;
    end

    // Multiply. The imaginary part is minus the sine sum, so its products are
    // flipped unless the twiddle entry is negated.
    assign real_a = product_pair(g_digits[0].even_digits, twiddle_a_even[15:0], stage_negate[0],
                                 g_digits[0].odd_digits, twiddle_a_odd[15:0], stage_negate[1]);
    assign imag_a = product_pair(g_digits[0].even_digits, twiddle_a_even[31:16], ~stage_negate[0],
                                 g_digits[0].odd_digits, twiddle_a_odd[31:16], ~stage_negate[1]);
    assign real_b = product_pair(g_digits[1].even_digits, twiddle_b_even[15:0], stage_negate[2],
                                 g_digits[1].odd_digits, twiddle_b_odd[15:0], stage_negate[3]);
    assign imag_b = product_pair(g_digits[1].even_digits, twiddle_b_even[31:16], ~stage_negate[2],
                                 g_digits[1].odd_digits, twiddle_b_odd[31:16], ~stage_negate[3]);

    always_ff @(posedge gated_clk) begin
        if (reset | abort | start) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= stage_valid;
        end
        product_first    <= stage_first;
        product_last     <= stage_last;
        product_sum[0]   <= real_a[79:40];
        product_carry[0] <= real_a[39:0];
        product_sum[1]   <= imag_a[79:40];
        product_carry[1] <= imag_a[39:0];
        product_sum[2]   <= real_b[79:40];
        product_carry[2] <= real_b[39:0];
        product_sum[3]   <= imag_b[79:40];
        product_carry[3] <= imag_b[39:0];
    end

    // accumulate, starting afresh with each pass's first pair
    for (genvar part = 0; part < 4; part++) begin : g_accumulate
        logic [39:0] base;
        logic [79:0] partial;

        assign base    = product_first ? 40'd0 : accumulator[part];
        assign partial = compress(base, product_sum[part], product_carry[part]);

        always_ff @(posedge gated_clk) begin
            if (product_valid) begin
                accumulator[part] <= prefix_add(partial[79:40], partial[39:0]);
            end
        end
    end

    // Write Re A, Im A, Re B and Im B, each >>> 8, once the pass's last pair is in.
    // The next pass's first pair reaches the accumulators after the fourth word.
    assign write_word = accumulator[write_count];

    always_ff @(posedge gated_clk) begin
        if (reset | abort | start) begin
            write_active <= 1'b0;
            write_count  <= '0;
            write_pass   <= '0;
            bin_write    <= 1'b0;
            bin_address  <= '0;
            bin_data     <= '0;
            last_write   <= 1'b0;
            done         <= 1'b0;
        end else begin
            if (product_valid & product_last) begin
                write_active <= 1'b1;
                write_count  <= '0;
            end else if (write_active) begin
                write_count <= write_count + 2'd1;
                if (write_count == 2'd3) begin
                    write_active <= 1'b0;
                    write_pass   <= write_pass + 4'd1;
                end
            end
            bin_write   <= write_active;
            bin_address <= write_active ? {2'b00, write_pass, write_count} : 8'd0;
            bin_data    <= write_active ? write_word[39:8] : 32'd0;
            last_write  <= write_active & (write_count == 2'd3) & (write_pass == 4'd15);
            done        <= last_write;
        end
    end

endmodule
