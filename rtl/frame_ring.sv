// Frame ring

module frame_ring (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_mode,

    // FIFO read side
    input  logic        fifo_valid,
    input  logic [25:0] fifo_data,
    output logic        fifo_read,
    input  logic [47:0] coarse_count,

    // fill control
    input  logic        fill_armed,
    input  logic [1:0]  fill_slot,
    input  logic        fill_abort,
    output logic        window_start,
    output logic        window_taken,
    output logic [47:0] window_coarse,
    output logic        fill_done,
    output logic        fill_short,

    // engine reads
    input  logic [1:0]  read_slot,
    input  logic        corr_request,
    input  logic [8:0]  corr_address,
    input  logic        dft_request,
    input  logic [8:0]  dft_address,
    output logic [23:0] read_data,
    output logic        read_valid
);

    logic        word_valid;
    logic [25:0] word_data;
    logic        word_first;
    logic        word_last;
    logic        filling;
    logic        fill_live;
    logic [1:0]  filling_slot;
    logic [8:0]  word_count;
    logic        end_pending;
    logic        filling_next;
    logic [1:0]  filling_slot_next;
    logic [8:0]  word_count_next;
    logic        end_pending_next;
    logic        write_enable;
    logic [1:0]  write_slot;
    logic [8:0]  write_address;
    logic        read_request;
    logic [8:0]  read_address;
    logic [3:0]  slot_select;
    logic [3:0]  slot_write;
    logic [8:0]  slot_address [4];
    logic [31:0] slot_rdata [4];
    logic [3:0]  slot_valid;
    logic [31:0] unused_rdata [4];
    logic [3:0]  unused_valid;

    // pop every word as it appears; the ring takes one word per cycle, faster than the sample port
    assign fifo_read = fifo_valid;

    // register the popped word
    always_ff @(posedge clk) begin
        if (reset) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= fifo_valid;
        end
    end

    always_ff @(posedge clk) begin
        word_data <= fifo_data;
    end

    // The coarse count is held in clk_adc from the first window sample until well after the
    // FIFO delivers that word, so it is sampled only in the cycle that pops a first word.
    always_ff @(posedge clk) begin
        if (fifo_valid & fifo_data[25]) begin
            window_coarse <= coarse_count;
        end
    end

    assign word_first = word_valid & word_data[25];
    assign word_last  = word_valid & word_data[24];

    // announce each window start
    assign window_start = word_first;
    assign window_taken = fill_armed;

    // An abort stops the current fill without a fill_done. A window that starts in the same
    // cycle is not affected by the abort.
    assign fill_live = filling & ~fill_abort;

    // fill the slot
    always_comb begin
        fill_done         = 1'b0;
        fill_short        = 1'b0;
        write_enable      = 1'b0;
        write_slot        = filling_slot;
        write_address     = word_count;
        filling_next      = fill_live;
        filling_slot_next = filling_slot;
        word_count_next   = word_count;
        end_pending_next  = 1'b0;

        // continue or end the current fill
        if (fill_live) begin
            if (end_pending | word_first) begin
                fill_done    = 1'b1;
                fill_short   = 1'b1;
                filling_next = 1'b0;
            end else if (word_valid) begin
                write_enable    = 1'b1;
                word_count_next = word_count + 9'd1;
                if (word_count == 9'd511) begin
                    fill_done    = 1'b1;
                    filling_next = 1'b0;
                end else if (word_last) begin
                    fill_done    = 1'b1;
                    fill_short   = 1'b1;
                    filling_next = 1'b0;
                end
            end
        end

        // Start a new fill. A one-word window reports its short end one cycle later, so a
        // fill_done in the cycle of a window start always belongs to the previous fill.
        if (word_first & fill_armed) begin
            write_enable      = 1'b1;
            write_slot        = fill_slot;
            write_address     = 9'd0;
            filling_next      = 1'b1;
            filling_slot_next = fill_slot;
            word_count_next   = 9'd1;
            end_pending_next  = word_last;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            filling     <= 1'b0;
            end_pending <= 1'b0;
        end else begin
            filling     <= filling_next;
            end_pending <= end_pending_next;
        end
    end

    always_ff @(posedge clk) begin
        filling_slot <= filling_slot_next;
        word_count   <= word_count_next;
    end

    // merge the engine read requests
    assign read_request = corr_request | dft_request;
    assign read_address = corr_request ? corr_address : dft_address;

    // route each slot's port
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            slot_write[i]   = write_enable & (write_slot == 2'(i));
            slot_select[i]  = slot_write[i] | (read_request & (read_slot == 2'(i)));
            slot_address[i] = slot_write[i] ? write_address : read_address;
        end
    end

    // the fill and the engine never share a slot
    slot_exclusive : assert property (@(posedge clk) disable iff (reset)
        !(write_enable && read_request && (write_slot == read_slot)));

    // ring slots
    sram_512x32 u_slot0 (
        .clk           (clk),
        .reset         (reset),
        .scan_mode     (scan_mode),
        .port0_select  (slot_select[0]),
        .port0_write   (slot_write[0]),
        .port0_mask    (4'hF),
        .port0_address (slot_address[0]),
        .port0_wdata   ({8'h00, word_data[23:0]}),
        .port0_rdata   (slot_rdata[0]),
        .port0_valid   (slot_valid[0]),
        .port1_select  (1'b0),
        .port1_address (9'd0),
        .port1_rdata   (unused_rdata[0]),
        .port1_valid   (unused_valid[0])
    );

    sram_512x32 u_slot1 (
        .clk           (clk),
        .reset         (reset),
        .scan_mode     (scan_mode),
        .port0_select  (slot_select[1]),
        .port0_write   (slot_write[1]),
        .port0_mask    (4'hF),
        .port0_address (slot_address[1]),
        .port0_wdata   ({8'h00, word_data[23:0]}),
        .port0_rdata   (slot_rdata[1]),
        .port0_valid   (slot_valid[1]),
        .port1_select  (1'b0),
        .port1_address (9'd0),
        .port1_rdata   (unused_rdata[1]),
        .port1_valid   (unused_valid[1])
    );

    sram_512x32 u_slot2 (
        .clk           (clk),
        .reset         (reset),
        .scan_mode     (scan_mode),
        .port0_select  (slot_select[2]),
        .port0_write   (slot_write[2]),
        .port0_mask    (4'hF),
        .port0_address (slot_address[2]),
        .port0_wdata   ({8'h00, word_data[23:0]}),
        .port0_rdata   (slot_rdata[2]),
        .port0_valid   (slot_valid[2]),
        .port1_select  (1'b0),
        .port1_address (9'd0),
        .port1_rdata   (unused_rdata[2]),
        .port1_valid   (unused_valid[2])
    );

    sram_512x32 u_slot3 (
        .clk           (clk),
        .reset         (reset),
        .scan_mode     (scan_mode),
        .port0_select  (slot_select[3]),
        .port0_write   (slot_write[3]),
        .port0_mask    (4'hF),
        .port0_address (slot_address[3]),
        .port0_wdata   ({8'h00, word_data[23:0]}),
        .port0_rdata   (slot_rdata[3]),
        .port0_valid   (slot_valid[3]),
        .port1_select  (1'b0),
        .port1_address (9'd0),
        .port1_rdata   (unused_rdata[3]),
        .port1_valid   (unused_valid[3])
    );

    // return the slot being read
    always_comb begin
        read_valid = |slot_valid;
        read_data  = 24'h000000;
        for (int i = 0; i < 4; i++) begin
            if (slot_valid[i]) begin
                read_data = read_data | slot_rdata[i][23:0];
            end
        end
    end

endmodule
