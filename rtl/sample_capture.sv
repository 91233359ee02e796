// Sample capture and window detector

module sample_capture (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [23:0] adc_data,
    input  logic        adc_window,
    output logic        fifo_write,
    output logic [25:0] fifo_data,
    output logic [47:0] coarse_count
);

    // The timebase holds the sample index of the word in the retime register, so the coarse
    // latch copies it without a subtractor. It restarts at -4, because sample 0 (the word
    // launched on the third edge after reset release) reaches the retime register two edges later.
    localparam logic [47:0] TIMEBASE_START = 48'hFFFF_FFFF_FFFC;

    logic [23:0] capture_data;
    logic        capture_window;
    logic [23:0] retime_data;
    logic        retime_window;
    logic        running;
    logic        retime_live;
    logic [47:0] timebase;
    logic        previous_window;
    logic        window_start;
    logic        in_window;
    logic [8:0]  word_count;
    logic        take_word;
    logic        pending_valid;
    logic        pending_first;
    logic        pending_final;
    logic [23:0] pending_data;

    // capture on the falling edge
    always_ff @(negedge clk) begin
        capture_data   <= adc_data;
        capture_window <= adc_window;
    end

    // retime to the rising edge
    always_ff @(posedge clk) begin
        retime_data   <= capture_data;
        retime_window <= capture_window;
    end

    // mark words from sample 0 on
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            running     <= 1'b0;
            retime_live <= 1'b0;
        end else begin
            running     <= 1'b1;
            retime_live <= running;
        end
    end

    // count samples
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            timebase <= TIMEBASE_START;
        end else begin
            timebase <= timebase + 48'd2;
        end
    end

    // detect the window start
    // previous_window resets high, so a window in progress at reset release is not taken.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            previous_window <= 1'b1;
        end else if (retime_live) begin
            previous_window <= retime_window;
        end
    end

    assign window_start = retime_live & retime_window & ~previous_window;

    // latch the coarse count
    always_ff @(posedge clk) begin
        if (window_start) begin
            coarse_count <= timebase;
        end
    end

    // count window words
    assign take_word = window_start | (in_window & retime_window);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            in_window  <= 1'b0;
            word_count <= 9'd0;
        end else if (window_start) begin
            in_window  <= 1'b1;
            word_count <= 9'd1;
        end else if (in_window) begin
            in_window  <= retime_window & (word_count != 9'd511);
            word_count <= word_count + 9'd1;
        end
    end

    // hold each word until the next one shows whether it is the last
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= take_word;
        end
    end

    always_ff @(posedge clk) begin
        if (take_word) begin
            pending_first <= window_start;
            pending_final <= ~window_start & (word_count == 9'd511);
            pending_data  <= retime_data;
        end
    end

    // write the tagged word
    assign fifo_write = pending_valid;
    assign fifo_data  = {pending_first, pending_final | ~retime_window, pending_data};

endmodule
