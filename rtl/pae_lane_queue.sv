// Lane descriptor queue: a 512-word SRAM used through port 0, with a two-entry head buffer in front of it.
// Reads have priority. A write that meets a read stays in the ingress write register and wins the port in the next
// cycle. A word that arrives while the SRAM is empty and no read is in flight goes straight into the head buffer.
// The SRAM's data, which follows the falling edge, is captured every cycle by a read register with no logic in front;
// that register is the head while the buffer is empty, and otherwise moves into the buffer.
module pae_lane_queue (
    input  logic        clk,
    input  logic        rst_n,

    // ingress write register
    input  logic        write_valid,
    input  logic [31:0] write_word,
    output logic        write_accept,

    // head to the scheduler
    output logic        head_valid,
    output logic [31:0] head_word,
    input  logic        head_take
);

    logic [9:0]       stored;
    logic [8:0]       read_pointer;
    logic [8:0]       write_pointer;
    logic             read_issued;
    logic             read_valid;
    logic [31:0]      read_register;
    logic [31:0]      sram_read_data;
    logic [1:0]       buffer_valid;
    logic [1:0][31:0] buffer_word;
    logic             write_waited;

    logic       read_possible;
    logic       read_now;
    logic       bypass;
    logic       write_to_sram;
    logic [2:0] in_flight;

    // Port arbitration
    // A read is issued only if the buffer can take its word two cycles later without counting on a later take.
    // A write goes only when no read can happen in this cycle, take or not, so it does not wait for the issue
    // decision; after losing once it has priority.
    logic read_possible_least;
    logic read_possible_most;
    logic write_first;

    assign in_flight = 3'(buffer_valid[0]) + 3'(buffer_valid[1]) + 3'(read_issued) + 3'(read_valid);
    assign read_possible_least = (stored != 10'd0) & (in_flight <= 3'd1);
    assign read_possible_most = (stored != 10'd0) & (in_flight <= 3'd2);
    assign read_possible = read_possible_least | (head_take & read_possible_most);
    assign write_first = write_valid & write_waited & (stored != 10'd512);
    assign read_now = read_possible & ~write_first;
    assign bypass = write_valid & (stored == 10'd0) & ~read_issued & ~read_valid & ~buffer_valid[1];
    assign write_to_sram = write_valid & ~bypass & (stored != 10'd512) & (write_waited | ~read_possible_most);
    assign write_accept = bypass | write_to_sram;

    // Counter steps are formed ahead of the late read decision.
    logic [9:0] stored_up;
    logic [9:0] stored_down;
    logic [8:0] read_pointer_next;

    assign stored_up = stored + 10'd1;
    assign stored_down = stored - 10'd1;
    assign read_pointer_next = read_pointer + 9'd1;

    pae_sram_512x32 u_sram (
        .clk          (clk),
        .enable       (read_now | write_to_sram),
        .write_enable (write_to_sram),
        .address      (write_to_sram ? write_pointer : read_pointer),
        .write_data   (write_word),
        .read_data    (sram_read_data)
    );

    // Read register: data only, qualified by read_valid.
    always_ff @(posedge clk) begin
        read_register <= sram_read_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored <= '0;
            read_pointer <= '0;
            write_pointer <= '0;
            read_issued <= 1'b0;
            read_valid <= 1'b0;
            write_waited <= 1'b0;
        end else begin
            case ({write_to_sram, read_now})
                2'b10: stored <= stored_up;
                2'b01: stored <= stored_down;
                default: stored <= stored;
            endcase
            if (read_now) begin
                read_pointer <= read_pointer_next;
            end
            if (write_to_sram) begin
                write_pointer <= write_pointer + 9'd1;
            end
            read_issued <= read_now;
            read_valid <= read_issued;
            write_waited <= write_valid & ~write_accept;
        end
    end

    // Head buffer
    // Order is buffer 0, buffer 1, read register, bypass word. The read rule keeps buffer 1 empty whenever the
    // read register holds a word, so at most two words remain after a take.
    assign head_valid = buffer_valid[0] | read_valid;
    assign head_word = buffer_valid[0] ? buffer_word[0] : read_register;

    logic [1:0]  buffer_valid_next;
    logic [31:0] front_next;
    logic [31:0] second_next;

    always_comb begin
        front_next = buffer_word[0];
        second_next = buffer_word[1];
        buffer_valid_next = '0;
        if (buffer_valid[0]) begin
            if (!head_take) begin
                buffer_valid_next[0] = 1'b1;
                buffer_valid_next[1] = buffer_valid[1] | read_valid | bypass;
                if (!buffer_valid[1]) begin
                    second_next = read_valid ? read_register : write_word;
                end
            end else if (buffer_valid[1]) begin
                buffer_valid_next[0] = 1'b1;
                front_next = buffer_word[1];
            end else begin
                buffer_valid_next[0] = read_valid | bypass;
                front_next = read_valid ? read_register : write_word;
            end
        end else if (read_valid) begin
            buffer_valid_next[0] = ~head_take;
            front_next = read_register;
        end else begin
            buffer_valid_next[0] = bypass;
            front_next = write_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_valid <= '0;
        end else begin
            buffer_valid <= buffer_valid_next;
        end
    end

    // Buffer words: data only, qualified by their valid bits.
    always_ff @(posedge clk) begin
        buffer_word[0] <= front_next;
        buffer_word[1] <= second_next;
    end

endmodule
