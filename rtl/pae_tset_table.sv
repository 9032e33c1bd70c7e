// Timing-set table: two 256x32 SRAMs holding entry bits 31:0 and 63:32, and the entry in force with its index.
// A select reads both halves. Their data follows the falling edge, so read registers beside the SRAM pins take it
// with no logic in front, and the entry in force is loaded from them one cycle later.
module pae_tset_table (
    input  logic        clk,
    input  logic        rst_n,

    // writes and selects from the ingress
    input  logic        write,
    input  logic        write_half,
    input  logic [7:0]  write_index,
    input  logic [31:0] write_data,
    input  logic        select,
    input  logic [7:0]  select_index,

    // set in force
    output logic [63:0] entry,
    output logic [7:0]  index
);

    logic [31:0] low_read_data;
    logic [31:0] high_read_data;
    logic [31:0] low_read_register;
    logic [31:0] high_read_register;
    logic        select_issued;
    logic        select_captured;
    logic [7:0]  selected_index;
    logic [7:0]  address;

    assign address = select ? select_index : write_index;

    pae_sram_256x32 u_sram_low (
        .clk          (clk),
        .enable       (select | (write & ~write_half)),
        .write_enable (write & ~write_half),
        .address      (address),
        .write_data   (write_data),
        .read_data    (low_read_data)
    );

    pae_sram_256x32 u_sram_high (
        .clk          (clk),
        .enable       (select | (write & write_half)),
        .write_enable (write & write_half),
        .address      (address),
        .write_data   (write_data),
        .read_data    (high_read_data)
    );

    // Read registers: data only, used only in the cycle after a select's read.
    always_ff @(posedge clk) begin
        low_read_register <= low_read_data;
        high_read_register <= high_read_data;
    end

    // After reset the set in force is index 0 with all fields 0, whatever the table holds.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_issued <= 1'b0;
            select_captured <= 1'b0;
            selected_index <= '0;
            entry <= '0;
            index <= '0;
        end else begin
            select_issued <= select;
            select_captured <= select_issued;
            if (select) begin
                selected_index <= select_index;
            end
            if (select_captured) begin
                entry <= {high_read_register, low_read_register};
                index <= selected_index;
            end
        end
    end

endmodule
