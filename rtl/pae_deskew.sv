// Lane deskew: pairs the k-th captured sample with the k-th strobe record and releases it 16 cycles after its strobe.
// Records wait in a 16-entry FIFO, and a delay line marks each one due in the cycle before its ready instant. A due
// record is released with the sample at the buffer's read pointer, and a poll that matched raises ready. The unit also
// runs the capture restart: hold the expander, count 16 cycles, release the capture half, then wait for the flush.
module pae_deskew (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        rst_core_n,
    input  logic        rst_cap_n,
    input  logic        strobe,
    input  logic [6:0]  strobe_record,
    input  logic        stopped,
    input  logic        flush_done,
    input  logic        wait_parity,
    output logic [1:0]  capture_state,
    output logic        lane_run,
    output logic        flush_near,
    output logic        ready,
    output logic        ready_parity,
    output logic        capture_reset_n,
    output logic        sample_clear,
    output logic        sample_take,
    input  logic        sample_valid,
    input  logic [15:0] sample_data
);

    localparam logic [1:0] STATE_RUN = 2'b00;
    localparam logic [1:0] STATE_HOLD = 2'b01;
    localparam logic [1:0] STATE_FLUSH = 2'b10;

    // Due marks leave the delay line one cycle before the release decision, which registers ready 16 cycles after strobe.
    localparam int DELAY = 14;

    logic              lane_released;
    logic              lane_in_reset;
    logic [1:0]        state;
    logic [1:0]        state_next;
    logic [3:0]        hold_count;
    logic              capture_enable;
    logic [5:0]        records [16];
    logic [4:0]        record_write;
    logic [4:0]        record_read;
    logic              records_full;
    logic              record_now;
    logic [DELAY-1:0]  due_line;
    logic [4:0]        due_count;
    logic              release_now;
    logic [5:0]        head;
    logic              head_poll;
    logic              head_parity;
    logic [3:0]        head_pin;
    logic              head_expected;
    logic              sampled_level;
    logic [15:0]       poll_live;
    logic              parity_seen;
    logic              wait_loaded;

    // Capture reset from the port, in step with clk_core
    pae_sync u_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rst_cap_n),
        .q     (lane_released)
    );

    assign lane_in_reset = !lane_released;

    // Restart sequence
    always_comb begin
        state_next = state;
        if (lane_in_reset) begin
            state_next = STATE_HOLD;
        end else begin
            unique case (state)
                STATE_HOLD: begin
                    if (stopped && hold_count == 4'd15) begin
                        state_next = STATE_FLUSH;
                    end
                end
                STATE_FLUSH: begin
                    if (flush_done) begin
                        state_next = STATE_RUN;
                    end
                end
                default: begin
                    state_next = STATE_RUN;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_HOLD;
            hold_count <= '0;
            capture_enable <= 1'b0;
        end else begin
            state <= state_next;
            capture_enable <= (state_next != STATE_HOLD);
            if (state != STATE_HOLD || lane_in_reset || !stopped) begin
                hold_count <= '0;
            end else begin
                hold_count <= hold_count + 4'd1;
            end
        end
    end

    assign capture_state = state;

    // The scheduler issues into the lane only when it runs in the next cycle, so that no descriptor is issued into a
    // restart, including one decided in the cycle in which the restart begins.
    assign lane_run = (state_next == STATE_RUN);

    // A select waits while the lane flushes or may start its flush before the new set reaches the expander (four
    // cycles after the select leaves the ingress), so that every flush runs under one set. This also covers a flush
    // bus cycle that a new restart lets finish.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_near <= 1'b1;
        end else begin
            flush_near <= (state == STATE_FLUSH) || ((state == STATE_HOLD) && (!stopped || (hold_count >= 4'd12)));
        end
    end
    assign sample_clear = !capture_enable;

    // The capture half takes the port reset here and the restart hold from sample_clear, each through its own
    // synchronizer on the lane clock. In scan test both port resets drive it, since the hold flop is on a chain.
    assign capture_reset_n = test_mode ? (rst_core_n && rst_cap_n) : rst_core_n;

    // Strobe records
    assign records_full = (record_write == {~record_read[4], record_read[3:0]});
    assign record_now = strobe && (state != STATE_HOLD) && !records_full;

    // Record words are read only between write and release, so they need no reset.
    always_ff @(posedge clk) begin
        if (record_now) begin
            records[record_write[3:0]] <= strobe_record[5:0];
        end
    end

    assign head = records[record_read[3:0]];
    assign head_poll = poll_live[record_read[3:0]];
    assign head_parity = head[5];
    assign head_pin = head[4:1];
    assign head_expected = head[0];

    // A new WAIT voids the polls still in flight, so that no earlier WAIT's poll can end it: the flags clear at the
    // end of the cycle in which the WAIT is loaded, and a release in that cycle raises no ready. The strobe that
    // reaches the records in the same edge still belongs to the descriptor before the new WAIT.
    assign wait_loaded = (wait_parity != parity_seen);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_seen <= 1'b0;
            poll_live <= '0;
        end else begin
            parity_seen <= wait_parity;
            if (state_next == STATE_HOLD || wait_loaded) begin
                poll_live <= '0;
            end else if (record_now) begin
                poll_live[record_write[3:0]] <= strobe_record[6];
            end
        end
    end

    // Release at the ready instant, or when a late sample comes
    assign release_now = (due_count != 5'd0) && sample_valid;
    assign sample_take = release_now;
    assign sampled_level = sample_data[head_pin];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_write <= '0;
            record_read <= '0;
            due_line <= '0;
            due_count <= '0;
        end else if (state_next == STATE_HOLD) begin
            record_write <= '0;
            record_read <= '0;
            due_line <= '0;
            due_count <= '0;
        end else begin
            if (record_now) begin
                record_write <= record_write + 5'd1;
            end
            if (release_now) begin
                record_read <= record_read + 5'd1;
            end
            due_line <= {due_line[DELAY-2:0], record_now};
            due_count <= due_count + {4'd0, due_line[DELAY-1]} - {4'd0, release_now};
        end
    end

    // Ready to the scheduler
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
            ready_parity <= 1'b0;
        end else begin
            ready <= release_now && head_poll && !wait_loaded && (sampled_level == head_expected)
                     && (state_next != STATE_HOLD);
            if (release_now) begin
                ready_parity <= head_parity;
            end
        end
    end

endmodule
