`timescale 1ns / 1ps
// Four-state reset check of the layout netlist: no control output may be unknown after reset

module xcheck_tb;

    localparam real PERIOD = 12.0;
    localparam int RESET_CYCLES = 8;
    localparam int RUN_CYCLES = 400;
    localparam int NONE = RUN_CYCLES;

    logic         clk_core = 1'b0;
    logic [3:0]   rclk = '0;
    logic         rst_core_n = 1'b1;
    logic [3:0]   rst_cap_n = '1;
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
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    // Clocks, the lane clocks at their own rates and phases
    always #(PERIOD / 2) clk_core = ~clk_core;
    initial begin
        #3.0 forever #10.0 rclk[0] = ~rclk[0];
    end
    initial begin
        #7.0 forever #11.5 rclk[1] = ~rclk[1];
    end
    initial begin
        #1.0 forever #14.5 rclk[2] = ~rclk[2];
    end
    initial begin
        #5.0 forever #18.5 rclk[3] = ~rclk[3];
    end

    // Unknown cycles of each output, counted at every falling edge of clk_core
    // Cycles count from the reset release, so those in reset are negative.
    localparam int GROUPS = 13;
    int    unknown [GROUPS];
    int    first_unknown [GROUPS];
    int    samples;
    logic  [GROUPS-1:0] is_unknown;
    string names [GROUPS];

    initial begin
        names[0] = "desc_ready";
        names[1] = "cpl_credit";
        names[2] = "cpl_fail";
        names[3] = "vec_valid";
        for (int chain = 0; chain < 8; chain++) begin
            names[4 + chain] = $sformatf("scan_out[%0d]", chain);
        end
        names[12] = "vec_state/vec_tset";
        for (int group = 0; group < GROUPS; group++) begin
            unknown[group] = 0;
            first_unknown[group] = NONE;
        end
        samples = 0;

        // Every reset asserted with the clocks running, then released together
        @(posedge clk_core);
        #(PERIOD / 4);
        rst_core_n = 1'b0;
        rst_cap_n = '0;
        repeat (2) @(posedge clk_core);

        for (int cycle = -RESET_CYCLES + 2; cycle < RUN_CYCLES; cycle++) begin
            if (cycle == 0) begin
                @(posedge clk_core);
                #(PERIOD / 4);
                rst_core_n = 1'b1;
                rst_cap_n = '1;
            end
            @(negedge clk_core);
            // Icarus 13 gives $isunknown of a concatenation as 1, so the reduction XOR is used instead.
            is_unknown[0] = (^desc_ready) === 1'bx;
            is_unknown[1] = (^cpl_credit) === 1'bx;
            is_unknown[2] = (^cpl_fail) === 1'bx;
            is_unknown[3] = (^vec_valid) === 1'bx;
            for (int chain = 0; chain < 8; chain++) begin
                is_unknown[4 + chain] = scan_out[chain] === 1'bx || scan_out[chain] === 1'bz;
            end
            is_unknown[12] = (^{vec_state, vec_tset}) === 1'bx;
            for (int group = 0; group < GROUPS; group++) begin
                if (is_unknown[group]) begin
                    unknown[group]++;
                    if (first_unknown[group] == NONE) begin
                        first_unknown[group] = cycle;
                    end
                end
            end
            samples++;
        end

        for (int group = 0; group < GROUPS; group++) begin
            $display("output %s unknown %0d of %0d first %0d", names[group], unknown[group], samples, first_unknown[group]);
        end
        $display("xcheck done");
        $finish;
    end

endmodule
