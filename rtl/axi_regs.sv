// AXI4-Lite registers

module axi_regs #(
    parameter int LAGS = 32
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        core_reset,

    // AXI4-Lite slave
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic        irq,

    // sequencer, clk_core
    output logic        cfg_enable,
    output logic [10:0] cfg_prefix,
    output logic [23:0] cfg_window_timeout,
    output logic        table_request,
    output logic        table_write,
    output logic [11:0] table_address,
    output logic [31:0] table_wdata,
    output logic        table_copy,
    input  logic        table_ack,
    input  logic        table_error,
    input  logic [31:0] table_rdata,
    input  logic [15:0] core_status,
    input  logic        event_result,
    input  logic        event_discard,
    input  logic        event_flagged
);

    typedef enum logic [1:0] {
        TABLE_IDLE,
        TABLE_REQUEST,
        TABLE_RELEASE
    } table_state_t;

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    localparam logic [9:0] WORD_CTRL            = 10'd0;
    localparam logic [9:0] WORD_STATUS          = 10'd1;
    localparam logic [9:0] WORD_PREFIX          = 10'd2;
    localparam logic [9:0] WORD_WINDOW_TIMEOUT  = 10'd3;
    localparam logic [9:0] WORD_WINDOW_DISCARDS = 10'd4;
    localparam logic [9:0] WORD_IRQ_STATUS      = 10'd5;
    localparam logic [9:0] WORD_IRQ_ENABLE      = 10'd6;
    localparam logic [9:0] WORD_ID              = 10'd7;

    // write channel
    logic        write_address_full;
    logic [11:0] write_address;
    logic        write_data_full;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        write_response_valid;
    logic        write_pending;
    logic        write_is_table;
    logic        write_register;
    logic        write_done;
    logic        write_failed;

    // read channel
    logic        read_address_full;
    logic [11:0] read_address;
    logic        read_data_valid;
    logic        read_pending;
    logic        read_is_table;
    logic        read_register;
    logic        read_done;
    logic        read_failed;
    logic [31:0] register_rdata;

    // table handshake
    table_state_t table_state;
    logic        table_for_read;
    logic        table_write_start;
    logic        table_read_start;
    logic        table_finish;
    logic        table_failed;

    // registers
    logic        ctrl_copy;
    logic [15:0] window_discards;
    logic [2:0]  irq_status;
    logic [2:0]  irq_enable;
    logic [2:0]  irq_clear;
    logic [2:0]  irq_events;

    // hold every ready and valid low in reset
    assign s_axi_awready = ~reset & ~write_address_full;
    assign s_axi_wready  = ~reset & ~write_data_full;
    assign s_axi_bvalid  = ~reset & write_response_valid;
    assign s_axi_arready = ~reset & ~read_address_full;
    assign s_axi_rvalid  = ~reset & read_data_valid;

    // take the write address and data in either order
    always_ff @(posedge clk) begin
        if (reset) begin
            write_address_full <= 1'b0;
            write_data_full    <= 1'b0;
        end else begin
            if (s_axi_awvalid & s_axi_awready) begin
                write_address_full <= 1'b1;
            end else if (s_axi_bvalid & s_axi_bready) begin
                write_address_full <= 1'b0;
            end
            if (s_axi_wvalid & s_axi_wready) begin
                write_data_full <= 1'b1;
            end else if (s_axi_bvalid & s_axi_bready) begin
                write_data_full <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (s_axi_awvalid & s_axi_awready) begin
            write_address <= s_axi_awaddr;
        end
        if (s_axi_wvalid & s_axi_wready) begin
            write_data   <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
        end
    end

    // take the read address
    always_ff @(posedge clk) begin
        if (reset) begin
            read_address_full <= 1'b0;
        end else if (s_axi_arvalid & s_axi_arready) begin
            read_address_full <= 1'b1;
        end else if (s_axi_rvalid & s_axi_rready) begin
            read_address_full <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (s_axi_arvalid & s_axi_arready) begin
            read_address <= s_axi_araddr;
        end
    end

    // decode the pending accesses
    assign write_pending  = write_address_full & write_data_full & ~write_response_valid;
    assign write_is_table = write_address[11] | write_address[10];
    assign write_register = write_pending & ~write_is_table;
    assign read_pending   = read_address_full & ~read_data_valid;
    assign read_is_table  = read_address[11] | read_address[10];
    assign read_register  = read_pending & ~read_is_table;

    // Writes go first when both channels want a table. While the core is in reset a table
    // access completes at once with SLVERR and never raises the request.
    assign table_write_start = (table_state == TABLE_IDLE) & write_pending & write_is_table;
    assign table_read_start  = (table_state == TABLE_IDLE) & ~(write_pending & write_is_table)
                               & read_pending & read_is_table;
    assign table_finish      = (table_state == TABLE_REQUEST) & (table_ack | core_reset);
    assign table_failed      = core_reset | table_error;

    // Run the four-phase handshake. The request and its fields hold until table_ack is seen,
    // and the next request waits for table_ack to fall. A request that meets the assertion of
    // rst_core_n completes with SLVERR once this side sees core_reset, whether or not the core
    // had finished it; a write that the core had started has then been done completely.
    always_ff @(posedge clk) begin
        if (reset) begin
            table_state   <= TABLE_IDLE;
            table_request <= 1'b0;
        end else begin
            case (table_state)
                TABLE_IDLE: begin
                    if ((table_write_start | table_read_start) & ~core_reset) begin
                        table_request <= 1'b1;
                        table_state   <= TABLE_REQUEST;
                    end
                end
                TABLE_REQUEST: begin
                    if (table_finish) begin
                        table_request <= 1'b0;
                        table_state   <= TABLE_RELEASE;
                    end
                end
                default: begin
                    if (~table_ack) begin
                        table_state <= TABLE_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (table_write_start) begin
            table_for_read <= 1'b0;
            table_write    <= 1'b1;
            table_address  <= write_address;
            table_wdata    <= write_data;
        end else if (table_read_start) begin
            table_for_read <= 1'b1;
            table_write    <= 1'b0;
            table_address  <= read_address;
            table_copy     <= ctrl_copy;
        end
    end

    // complete the write
    assign write_done   = write_register
                        | (table_write_start & core_reset)
                        | (table_finish & ~table_for_read);
    assign write_failed = write_is_table & (core_reset | (table_finish & table_failed));

    always_ff @(posedge clk) begin
        if (reset) begin
            write_response_valid <= 1'b0;
            s_axi_bresp          <= RESP_OKAY;
        end else if (write_done) begin
            write_response_valid <= 1'b1;
            s_axi_bresp          <= write_failed ? RESP_SLVERR : RESP_OKAY;
        end else if (s_axi_bvalid & s_axi_bready) begin
            write_response_valid <= 1'b0;
        end
    end

    // complete the read
    assign read_done   = read_register
                       | (table_read_start & core_reset)
                       | (table_finish & table_for_read);
    assign read_failed = read_is_table & (core_reset | (table_finish & table_failed));

    always_ff @(posedge clk) begin
        if (reset) begin
            read_data_valid <= 1'b0;
            s_axi_rresp     <= RESP_OKAY;
            s_axi_rdata     <= 32'h00000000;
        end else if (read_done) begin
            read_data_valid <= 1'b1;
            s_axi_rresp     <= read_failed ? RESP_SLVERR : RESP_OKAY;
            if (read_failed) begin
                s_axi_rdata <= 32'h00000000;
            end else if (read_is_table) begin
                s_axi_rdata <= table_rdata;
            end else begin
                s_axi_rdata <= register_rdata;
            end
        end else if (s_axi_rvalid & s_axi_rready) begin
            read_data_valid <= 1'b0;
        end
    end

    // read the registers
    always_comb begin
        register_rdata = 32'h00000000;
        if (read_address[11:10] == 2'b00) begin
            case (read_address[11:2])
                WORD_CTRL:            register_rdata = {23'd0, ctrl_copy, 7'd0, cfg_enable};
                WORD_STATUS:          register_rdata = {16'd0, core_status};
                WORD_PREFIX:          register_rdata = {21'd0, cfg_prefix};
                WORD_WINDOW_TIMEOUT:  register_rdata = {8'd0, cfg_window_timeout};
                WORD_WINDOW_DISCARDS: register_rdata = {16'd0, window_discards};
                WORD_IRQ_STATUS:      register_rdata = {29'd0, irq_status};
                WORD_IRQ_ENABLE:      register_rdata = {29'd0, irq_enable};
                WORD_ID:              register_rdata = {16'h5444, 8'h00, 8'(LAGS)};
                default:              register_rdata = 32'h00000000;
            endcase
        end
    end

    // write the registers
    always_ff @(posedge clk) begin
        if (reset) begin
            cfg_enable         <= 1'b0;
            ctrl_copy          <= 1'b0;
            cfg_prefix         <= 11'h100;
            cfg_window_timeout <= 24'h00FFFF;
            irq_enable         <= 3'b000;
        end else if (write_register) begin
            case (write_address[11:2])
                WORD_CTRL: begin
                    if (write_strobe[0]) begin
                        cfg_enable <= write_data[0];
                    end
                    if (write_strobe[1]) begin
                        ctrl_copy <= write_data[8];
                    end
                end
                WORD_PREFIX: begin
                    if (write_strobe[0]) begin
                        cfg_prefix[7:0] <= write_data[7:0];
                    end
                    if (write_strobe[1]) begin
                        cfg_prefix[10:8] <= write_data[10:8];
                    end
                end
                WORD_WINDOW_TIMEOUT: begin
                    if (write_strobe[0]) begin
                        cfg_window_timeout[7:0] <= write_data[7:0];
                    end
                    if (write_strobe[1]) begin
                        cfg_window_timeout[15:8] <= write_data[15:8];
                    end
                    if (write_strobe[2]) begin
                        cfg_window_timeout[23:16] <= write_data[23:16];
                    end
                end
                WORD_IRQ_ENABLE: begin
                    if (write_strobe[0]) begin
                        irq_enable <= write_data[2:0];
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Each core event is high for two clk_core cycles, which one clk_cfg edge samples,
    // so every sample counts as one event.
    assign irq_events = {event_flagged, event_discard, event_result};
    assign irq_clear  = (write_register & (write_address[11:2] == WORD_IRQ_STATUS) & write_strobe[0])
                      ? write_data[2:0] : 3'b000;

    // set or clear the interrupt status; a new event wins over a clear
    always_ff @(posedge clk) begin
        if (reset) begin
            irq_status <= 3'b000;
            irq        <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            irq        <= |(irq_status & irq_enable);
        end
    end

    // count discarded windows; any write clears the count
    always_ff @(posedge clk) begin
        if (reset) begin
            window_discards <= 16'd0;
        end else if (write_register & (write_address[11:2] == WORD_WINDOW_DISCARDS)) begin
            window_discards <= {15'd0, event_discard};
        end else if (event_discard & (window_discards != 16'hFFFF)) begin
            window_discards <= window_discards + 16'd1;
        end
    end

endmodule
