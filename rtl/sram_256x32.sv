// 256 x 32 SRAM wrapper

module sram_256x32 (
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
            port1_csb_q <= 1'b1;
        end else begin
            port0_csb_q <= ~port0_select;
            port1_csb_q <= ~port1_select;
        end
    end

    always_ff @(posedge clk) begin
        port0_web_q     <= ~port0_write;
        port0_mask_q    <= port0_mask;
        port0_address_q <= port0_address;
        port0_wdata_q   <= port0_wdata;
        port1_address_q <= port1_address;
    end

    // track reads to the output registers
    always_ff @(posedge clk) begin
        if (reset) begin
            port0_reading <= 1'b0;
            port1_reading <= 1'b0;
            port0_valid   <= 1'b0;
            port1_valid   <= 1'b0;
        end else begin
            port0_reading <= ~port0_csb_q & port0_web_q & ~scan_mode;
            port1_reading <= ~port1_csb_q & ~scan_mode;
            port0_valid   <= port0_reading;
            port1_valid   <= port1_reading;
        end
    end

    // capture read data next to the macro
    always_ff @(posedge clk) begin
        if (port0_reading) begin
            port0_rdata <= port0_dout;
        end
        if (port1_reading) begin
            port1_rdata <= port1_dout;
        end
    end

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (port0_csb_q | scan_mode),
        .web0   (port0_web_q),
        .wmask0 (port0_mask_q),
        .addr0  (port0_address_q),
        .din0   (port0_wdata_q),
        .dout0  (port0_dout),
        .clk1   (clk),
        .csb1   (port1_csb_q | scan_mode),
        .addr1  (port1_address_q),
        .dout1  (port1_dout)
    );

endmodule
