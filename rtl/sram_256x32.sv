// 256 x 32 SRAM wrapper

module sram_256x32 #(
    parameter bit DUAL_PORT = 1'b0
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_mode,

    input  logic        port0_select,
    input  logic        port0_write,
    input  logic [3:0]  port0_mask,
    input  logic [7:0]  port0_address,
    input  logic [31:0] port0_wdata,
    output logic [31:0] port0_rdata,
    output logic        port0_valid,

    input  logic        port1_select,
    input  logic [7:0]  port1_address,
    output logic [31:0] port1_rdata,
    output logic        port1_valid
);

    logic        port0_csb_q;
    logic        port0_web_q;
    logic [3:0]  port0_mask_q;
    logic [7:0]  port0_address_q;
    logic [31:0] port0_wdata_q;
    logic        port1_csb_q;
    logic [7:0]  port1_address_q;
    logic        port0_reading;
    logic        port1_reading;
    logic [31:0] port0_dout;
    logic [31:0] port1_dout;

    // register the pins; reset is synchronous so a reset never moves a pin inside the macro's setup window
    always_ff @(posedge clk) begin
        if (reset) begin
            port0_csb_q <= 1'b1;
        end else begin
            port0_csb_q <= ~port0_select;
        end
    end

    always_ff @(posedge clk) begin
        port0_web_q     <= ~port0_write;
        port0_mask_q    <= port0_mask;
        port0_address_q <= port0_address;
        port0_wdata_q   <= port0_wdata;
    end

    // track reads to the output registers
    always_ff @(posedge clk) begin
        if (reset) begin
            port0_reading <= 1'b0;
            port0_valid   <= 1'b0;
        end else begin
            port0_reading <= ~port0_csb_q & port0_web_q & ~scan_mode;
            port0_valid   <= port0_reading;
        end
    end

    // capture read data next to the macro
    always_ff @(posedge clk) begin
        if (port0_reading) begin
            port0_rdata <= port0_dout;
        end
    end

    // Port 1 of a single-port memory is tied off: deselected, with its clock pin held low, so that
    // it adds no clock sink and no read path.
    logic       port1_clk;
    logic [7:0] port1_address_pin;

    if (DUAL_PORT) begin : g_port1
        always_ff @(posedge clk) begin
            if (reset) begin
                port1_csb_q <= 1'b1;
            end else begin
                port1_csb_q <= ~port1_select;
            end
        end

        always_ff @(posedge clk) begin
            port1_address_q <= port1_address;
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                port1_reading <= 1'b0;
                port1_valid   <= 1'b0;
            end else begin
                port1_reading <= ~port1_csb_q & ~scan_mode;
                port1_valid   <= port1_reading;
            end
        end

        always_ff @(posedge clk) begin
            if (port1_reading) begin
                port1_rdata <= port1_dout;
            end
        end

        assign port1_clk         = clk;
        assign port1_address_pin = port1_address_q;
    end else begin : g_port1_tied
        assign port1_csb_q       = 1'b1;
        assign port1_reading     = 1'b0;
        assign port1_valid       = 1'b0;
        assign port1_rdata       = 32'h00000000;
        assign port1_address_q   = '0;
        assign port1_clk         = 1'b0;
        assign port1_address_pin = '0;
    end

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (port0_csb_q | scan_mode),
        .web0   (port0_web_q),
        .wmask0 (port0_mask_q),
        .addr0  (port0_address_q),
        .din0   (port0_wdata_q),
        .dout0  (port0_dout),
        .clk1   (port1_clk),
        .csb1   (port1_csb_q | scan_mode),
        .addr1  (port1_address_pin),
        .dout1  (port1_dout)
    );

endmodule
