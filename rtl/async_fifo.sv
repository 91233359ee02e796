// Dual-clock FIFO

module async_fifo #(
    parameter int WIDTH      = 26,
    parameter int DEPTH_LOG2 = 4
) (
    input  logic             write_clk,
    input  logic             write_reset_n,
    input  logic             write_enable,
    input  logic [WIDTH-1:0] write_data,
    input  logic             read_clk,
    input  logic             read_reset,
    output logic             read_valid,
    output logic [WIDTH-1:0] read_data,
    input  logic             read_enable
);

    localparam int DEPTH        = 1 << DEPTH_LOG2;
    localparam int POINTER_BITS = DEPTH_LOG2 + 1;

    logic [WIDTH-1:0]        storage [DEPTH];
    logic [POINTER_BITS-1:0] write_binary;
    logic [POINTER_BITS-1:0] write_binary_next;
    logic [POINTER_BITS-1:0] write_gray;
    logic [POINTER_BITS-1:0] write_gray_next;
    logic [POINTER_BITS-1:0] write_gray_synced;
    logic [POINTER_BITS-1:0] read_binary;
    logic [POINTER_BITS-1:0] read_binary_next;
    logic [POINTER_BITS-1:0] read_gray;
    logic [POINTER_BITS-1:0] read_gray_next;
    logic [POINTER_BITS-1:0] read_gray_synced;
    logic [POINTER_BITS-1:0] full_gray;
    logic                    write_full;
    logic                    write_accept;
    logic                    read_accept;

    // advance the write pointer
    // A write into a full FIFO is dropped, so the pointers stay consistent. Full is set
    // during reset, so the storage is not written while the read side may still show it.
    assign write_accept      = write_enable & ~write_full;
    assign write_binary_next = write_binary + POINTER_BITS'(write_accept);
    assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);
    assign full_gray         = {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2], read_gray_synced[POINTER_BITS-3:0]};

    always_ff @(posedge write_clk or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_binary <= '0;
            write_gray   <= '0;
            write_full   <= 1'b1;
        end else begin
            write_binary <= write_binary_next;
            write_gray   <= write_gray_next;
            write_full   <= (write_gray_next == full_gray);
        end
    end

    // store the word
    always_ff @(posedge write_clk) begin
        if (write_accept) begin
            storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
        end
    end

    // synchronize the pointers
    for (genvar i = 0; i < POINTER_BITS; i++) begin : g_pointer_sync
        sync_cell u_write_pointer_sync (
            .clk (read_clk),
            .d   (write_gray[i]),
            .q   (write_gray_synced[i])
        );

        sync_cell u_read_pointer_sync (
            .clk (write_clk),
            .d   (read_gray[i]),
            .q   (read_gray_synced[i])
        );
    end

    // advance the read pointer
    assign read_accept      = read_enable & read_valid;
    assign read_binary_next = read_binary + POINTER_BITS'(read_accept);
    assign read_gray_next   = read_binary_next ^ (read_binary_next >> 1);

    always_ff @(posedge read_clk) begin
        if (read_reset) begin
            read_binary <= '0;
            read_gray   <= '0;
            read_valid  <= 1'b0;
        end else begin
            read_binary <= read_binary_next;
            read_gray   <= read_gray_next;
            read_valid  <= (read_gray_next != write_gray_synced);
        end
    end

    // show the head word
    // The storage is read across clocks. A word is stable from before its write pointer
    // reaches this side until it is popped.
    assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];

endmodule
