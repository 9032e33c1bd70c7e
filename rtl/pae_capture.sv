// Lane capture: elastic buffer between rclkN and clk_core.
// Each lane clock edge writes capN_data into the 16-entry buffer and advances a Gray write pointer, which reaches the
// core half through a two-flop synchronizer. The core half presents the word at its read pointer once the synchronized
// write pointer shows it, and the deskew pops it. The capture half is held in reset by the core reset and by the
// deskew's restart hold, and released on the lane clock, so its first two edges after a restart write nothing.
module pae_capture (
    input  logic        rclk,
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic [15:0] cap_data,
    input  logic        capture_reset_n,
    input  logic        sample_clear,
    input  logic        sample_take,
    output logic        sample_valid,
    output logic [15:0] sample_data
);

    logic        lane_clk;
    logic        hold_request_n;
    logic        port_lane_rst_n;
    logic        hold_lane_rst_n;
    logic        lane_rst_n;
    logic [4:0]  write_binary;
    logic [4:0]  write_gray;
    logic [4:0]  write_next;
    logic [4:0]  write_gray_core;
    logic [4:0]  read_binary;
    logic [4:0]  read_gray;
    logic [4:0]  read_next;
    logic [4:0]  read_gray_lane;
    logic        buffer_full;
    logic [15:0] buffer [16];

    // Lane clock and capture-half reset
    pae_clock_mux u_clock_mux (
        .clk0    (rclk),
        .clk1    (clk_core),
        .select  (test_mode),
        .clk_out (lane_clk)
    );

    // The port reset and the restart hold each get a synchronizer, and their outputs form one reset of the lane side.
    // The hold flop powers up at random, so that reset may be low from the start and never fall. In silicon the level
    // holds the lane side cleared; a simulated flop sees no asserting edge then and clears only on a lane clock edge
    // while the reset is held. In scan test the hold flop is on a chain, so only the port reset passes.
    assign hold_request_n = test_mode ? capture_reset_n : (capture_reset_n && !sample_clear);

    pae_reset_sync u_reset_sync (
        .clk       (lane_clk),
        .rst_in_n  (capture_reset_n),
        .test_mode (test_mode),
        .rst_out_n (port_lane_rst_n)
    );

    pae_reset_sync u_restart_sync (
        .clk       (lane_clk),
        .rst_in_n  (hold_request_n),
        .test_mode (test_mode),
        .rst_out_n (hold_lane_rst_n)
    );

    assign lane_rst_n = port_lane_rst_n && hold_lane_rst_n;

    // Write side
    pae_sync #(
        .WIDTH (5)
    ) u_read_sync (
        .clk   (lane_clk),
        .rst_n (lane_rst_n),
        .d     (read_gray),
        .q     (read_gray_lane)
    );

    assign buffer_full = (write_gray == {~read_gray_lane[4:3], read_gray_lane[2:0]});
    assign write_next = write_binary + 5'd1;

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            write_binary <= '0;
            write_gray <= '0;
        end else if (!buffer_full) begin
            write_binary <= write_next;
            write_gray <= write_next ^ (write_next >> 1);
        end
    end

    // Buffer words are read only behind the synchronized write pointer, so they need no reset.
    always_ff @(posedge lane_clk) begin
        if (!buffer_full) begin
            buffer[write_binary[3:0]] <= cap_data;
        end
    end

    // Read side
    pae_sync #(
        .WIDTH (5)
    ) u_write_sync (
        .clk   (clk_core),
        .rst_n (rst_n),
        .d     (write_gray),
        .q     (write_gray_core)
    );

    assign sample_valid = (write_gray_core != read_gray);
    assign sample_data = buffer[read_binary[3:0]];
    assign read_next = read_binary + 5'd1;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (sample_clear) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (sample_take && sample_valid) begin
            read_binary <= read_next;
            read_gray <= read_next ^ (read_next >> 1);
        end
    end

endmodule
