`timescale 1ns / 1ps
// Scan shift through every chain of the layout netlist

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_BITS = 16384;
    localparam int EXTRA = 128;
    localparam real PERIOD = 50.0;

    logic         clk_core = 1'b0;
    logic [3:0]   rclk = '0;
    logic         rst_core_n = 1'b0;
    logic [3:0]   rst_cap_n = '0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;
    wire          desc_ready;
    wire  [3:0]   cpl_credit;
    wire  [3:0]   cpl_fail;
    wire          vec_valid;
    wire  [127:0] vec_state;
    wire  [7:0]   vec_tset;

    ullswater_pae dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .desc_valid (1'b0),
        .desc_data  (64'd0),
        .desc_ready (desc_ready),
        .cpl_credit (cpl_credit),
        .cpl_fail   (cpl_fail),
        .vec_valid  (vec_valid),
        .vec_state  (vec_state),
        .vec_tset   (vec_tset),
        .rclk0      (rclk[0]),
        .rclk1      (rclk[1]),
        .rclk2      (rclk[2]),
        .rclk3      (rclk[3]),
        .rst_cap0_n (rst_cap_n[0]),
        .rst_cap1_n (rst_cap_n[1]),
        .rst_cap2_n (rst_cap_n[2]),
        .rst_cap3_n (rst_cap_n[3]),
        .cap0_data  (16'd0),
        .cap1_data  (16'd0),
        .cap2_data  (16'd0),
        .cap3_data  (16'd0),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Clocks
    // The lane clocks keep running at their own rates, so a lane mux that failed to select clk_core shows up.
    always #(PERIOD / 2) clk_core = ~clk_core;
    always #10.0 rclk[0] = ~rclk[0];
    always #11.3 rclk[1] = ~rclk[1];
    always #13.7 rclk[2] = ~rclk[2];
    always #17.1 rclk[3] = ~rclk[3];

    int   latency [CHAINS];
    logic pattern [CHAINS][MAX_BITS];
    int   compared [CHAINS];
    int   errors [CHAINS];
    int   first_error [CHAINS];
    int   cycles;
    int   value;
    int   seed;
    int   bit_index;
    logic expected;
    string argument;

    initial begin
        // Chain latencies from the listing, in shift cycles
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            argument = $sformatf("latency%0d=%%d", chain);
            if (!$value$plusargs(argument, value)) begin
                $display("error: no +latency%0d", chain);
                $finish;
            end
            latency[chain] = value;
            if (latency[chain] + EXTRA > cycles) begin
                cycles = latency[chain] + EXTRA;
            end
            compared[chain] = 0;
            errors[chain] = 0;
            first_error[chain] = -1;
        end
        if (cycles > MAX_BITS) begin
            $display("error: chains longer than %0d", MAX_BITS - EXTRA);
            $finish;
        end

        // Patterns
        seed = 11;
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int index = 0; index < cycles; index++) begin
                pattern[chain][index] = $random(seed);
            end
        end

        // Test mode is set while every reset is asserted, then the resets are released.
        repeat (4) @(posedge clk_core);
        #(PERIOD / 4);
        test_mode = 1'b1;
        scan_en = 1'b1;
        repeat (4) @(posedge clk_core);
        #(PERIOD / 4);
        rst_core_n = 1'b1;
        rst_cap_n = '1;
        repeat (2) @(posedge clk_core);

        // Shift: drive a quarter period after the edge, sample a quarter period before the next
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk_core);
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][cycle];
            end
            #(PERIOD / 2);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= latency[chain]) begin
                    bit_index = cycle - latency[chain];
                    expected = pattern[chain][bit_index];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        errors[chain]++;
                        if (first_error[chain] < 0) begin
                            first_error[chain] = cycle;
                        end
                    end
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d latency %0d compared %0d errors %0d first %0d",
                     chain, latency[chain], compared[chain], errors[chain], first_error[chain]);
        end
        $display("shift done");
        $finish;
    end

endmodule
