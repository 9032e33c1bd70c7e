// Lane queue memory, port 0 only.
module pae_sram_512x32 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [8:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic [31:0] unused_read_data;

    // Port 1 faces away from the logic and is tied off.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~enable),
        .web0   (~write_enable),
        .wmask0 (4'b1111),
        .addr0  (address),
        .din0   (write_data),
        .dout0  (read_data),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  (unused_read_data)
    );

endmodule
