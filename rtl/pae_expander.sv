// Lane expander: turns the lane's descriptors into one 32-bit vector per core cycle.
// The E stage computes the vector of the current cycle from the descriptor register, the phase and bus-cycle counters
// and the lane's configuration, and the V stage registers it with its strobe record. A WAIT runs poll bus cycles on
// its own until the scheduler ends it or its limit runs out, and last_next tells the scheduler one cycle ahead when a
// descriptor ends. During a capture restart no new bus cycle starts, and two flush bus cycles follow before recording.
module pae_expander (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        issue,
    input  logic [31:0] issue_word,
    input  logic        wait_done,
    output logic        last_next,
    output logic        idle,
    output logic        in_wait,
    output logic        wait_parity,
    output logic        complete,
    output logic        fail,
    output logic        config_write,
    output logic [31:0] config_word,
    input  logic [1:0]  protocol,
    input  logic [6:0]  ratio,
    input  logic [15:0] wait_limit,
    input  logic [15:0] tset_lane,
    input  logic [1:0]  capture_state,
    output logic        stopped,
    output logic        flush_done,
    output logic        strobe,
    output logic [6:0]  strobe_record,
    output logic [31:0] lane_vector
);

    localparam logic [1:0] KIND_SHIFT = 2'b00;
    localparam logic [1:0] KIND_WAIT = 2'b01;
    localparam logic [1:0] KIND_CONFIG = 2'b10;
    localparam logic [1:0] KIND_HOLD = 2'b11;

    localparam logic [1:0] PROTOCOL_PARALLEL = 2'b00;
    localparam logic [1:0] PROTOCOL_SPI = 2'b01;
    localparam logic [1:0] PROTOCOL_I2C = 2'b10;
    localparam logic [1:0] PROTOCOL_JTAG = 2'b11;

    localparam logic [1:0] WAIT_STRETCH = 2'b01;
    localparam logic [1:0] WAIT_RETURNED = 2'b10;

    localparam logic [1:0] CAPTURE_HOLD = 2'b01;
    localparam logic [1:0] CAPTURE_FLUSH = 2'b10;

    localparam logic [1:0] MODE_RUN = 2'b00;
    localparam logic [1:0] MODE_STOPPING = 2'b01;
    localparam logic [1:0] MODE_STOPPED = 2'b10;
    localparam logic [1:0] MODE_FLUSHING = 2'b11;

    localparam logic [1:0] CYCLE_SHIFT = 2'b00;
    localparam logic [1:0] CYCLE_POLL = 2'b01;
    localparam logic [1:0] CYCLE_FLUSH = 2'b10;

    // Descriptor register, loaded only on issue
    logic        word_clk;
    logic [31:0] word;
    logic        active;
    logic [1:0]  kind;
    logic        hold_kind;
    logic        void_kind;
    logic [1:0]  wait_kind;

    pae_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (issue),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    // Read only while a descriptor is active, so it needs no reset.
    always_ff @(posedge word_clk) begin
        word <= issue_word;
    end

    assign kind = word[31:30];
    assign hold_kind = (kind == KIND_HOLD) && !word[28];
    assign void_kind = (kind == KIND_HOLD) && word[28];
    assign wait_kind = word[28:27];
    assign config_word = word;

    // Timing set fields
    logic [6:0] rise;
    logic [6:0] fall;
    logic       cpol;
    logic [6:0] strobe_select;

    assign rise = tset_lane[6:0];
    assign fall = tset_lane[13:7];
    assign cpol = tset_lane[14];
    assign strobe_select = tset_lane[15] ? fall : rise;

    // Bus cycle of this cycle
    logic [1:0] mode;
    logic       running;
    logic [1:0] flush_strobes;
    logic       cycle_open;
    logic [1:0] cycle_type;
    logic [6:0] phase;
    logic [6:0] phase_left;
    logic       descriptor_start;
    logic       flush_start;
    logic       in_cycle;
    logic [1:0] current_type;
    logic [6:0] current_phase;
    logic [6:0] current_left;
    logic       last_phase;
    logic       left_two;
    logic       shift_cycle;
    logic       poll_cycle;
    logic       flush_cycle;

    assign running = (mode == MODE_RUN);
    assign descriptor_start = running && active && ((kind == KIND_SHIFT) || (kind == KIND_WAIT));
    assign flush_start = (mode == MODE_FLUSHING) && (flush_strobes != 2'd2);
    assign in_cycle = cycle_open || descriptor_start || flush_start;

    always_comb begin
        if (cycle_open) begin
            current_type = cycle_type;
            current_phase = phase;
            current_left = phase_left;
        end else begin
            current_type = flush_start ? CYCLE_FLUSH : ((kind == KIND_SHIFT) ? CYCLE_SHIFT : CYCLE_POLL);
            current_phase = '0;
            current_left = ratio - 7'd1;
        end
    end

    // Ratio is at least 2, so a bus cycle that starts in this cycle never ends in it.
    assign last_phase = cycle_open && (phase_left == 7'd0);
    assign left_two = cycle_open ? (phase_left == 7'd2) : (ratio == 7'd3);
    assign shift_cycle = in_cycle && (current_type == CYCLE_SHIFT);
    assign poll_cycle = in_cycle && (current_type == CYCLE_POLL);
    assign flush_cycle = in_cycle && (current_type == CYCLE_FLUSH);

    // Placements within the bus cycle
    logic strobe_phase;
    logic clock_level;

    assign strobe_phase = (strobe_select >= ratio) ? last_phase : (current_phase == strobe_select);
    assign clock_level = ((current_phase >= rise) && (current_phase < fall)) ^ cpol;

    // Serial data and wait polls
    logic [3:0] bits_left;
    logic       data_bit;
    logic       tms_high;
    logic       poll_odd;
    logic       frame_open;
    logic       stretch_poll;
    logic       returned_poll;
    logic       idle_clock_level;
    logic       returned_level;

    assign data_bit = word[{1'b0, bits_left}];
    assign tms_high = word[28] && (bits_left == 4'd0);
    assign stretch_poll = poll_cycle && (wait_kind == WAIT_STRETCH);
    assign returned_poll = poll_cycle && (wait_kind == WAIT_RETURNED);
    assign idle_clock_level = ((protocol == PROTOCOL_SPI) || (protocol == PROTOCOL_JTAG)) ? cpol : 1'b1;
    assign returned_level = !idle_clock_level ^ poll_odd;

    // Pin states
    logic [15:0] pin_off;
    logic [15:0] pin_high;
    logic        driven_clock;

    assign driven_clock = shift_cycle ? clock_level : (returned_poll ? returned_level : cpol);

    always_comb begin
        pin_off = 16'hffff;
        pin_high = 16'h0000;
        unique case (protocol)
            PROTOCOL_PARALLEL: begin
                if (shift_cycle) begin
                    pin_off = word[15:0];
                end
                if (returned_poll) begin
                    pin_off[0] = returned_level;
                end
            end
            PROTOCOL_SPI: begin
                pin_off[0] = stretch_poll;
                pin_high[0] = driven_clock;
                pin_off[1] = 1'b0;
                pin_high[1] = shift_cycle && data_bit;
                pin_off[3] = 1'b0;
                pin_high[3] = !shift_cycle && !frame_open;
            end
            PROTOCOL_I2C: begin
                if (shift_cycle) begin
                    pin_off[0] = clock_level;
                    pin_off[1] = data_bit;
                end
                if (returned_poll) begin
                    pin_off[0] = returned_level;
                end
            end
            default: begin
                pin_off[0] = stretch_poll;
                pin_high[0] = driven_clock;
                pin_off[1] = 1'b0;
                pin_high[1] = shift_cycle && tms_high;
                pin_off[2] = 1'b0;
                pin_high[2] = shift_cycle && data_bit;
            end
        endcase
    end

    // Strobe
    logic       strobe_now;
    logic [6:0] record_value;
    logic [3:0] record_pin;
    logic       record_expected;

    // A poll cut short in its strobe phase shows no strobe, so that strobes stay two cycles apart.
    logic cut_poll;

    assign cut_poll = poll_cycle && (issue || wait_done);
    assign strobe_now = in_cycle && strobe_phase && (|pin_off) && !(flush_cycle && (flush_strobes == 2'd2)) && !cut_poll;

    always_comb begin
        if (stretch_poll) begin
            record_pin = 4'd0;
            record_expected = 1'b1;
        end else if (returned_poll) begin
            record_pin = word[25:22];
            record_expected = returned_level;
        end else begin
            record_pin = word[25:22];
            record_expected = word[26];
        end
    end

    assign record_value = poll_cycle ? {1'b1, wait_parity, record_pin, record_expected} : 7'd0;

    // V stage
    logic [31:0] vector_now;

    always_comb begin
        for (int pin = 0; pin < 16; pin++) begin
            vector_now[2*pin+1] = pin_off[pin];
            vector_now[2*pin] = pin_off[pin] ? strobe_now : pin_high[pin];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_vector <= {16{2'b10}};
            strobe <= 1'b0;
            strobe_record <= '0;
        end else begin
            lane_vector <= vector_now;
            strobe <= strobe_now && !flush_cycle;
            strobe_record <= record_value;
        end
    end

    // Descriptor progress
    logic [15:0] remaining;
    logic        advance;
    logic        last_now;
    logic        end_now;
    logic        active_next;
    logic [1:0]  kind_next;
    logic        last_due;

    // A vector announced as the last one is emitted even if a restart begins in its cycle.
    assign advance = running || last_due;

    // The scheduler issues nothing into a lane whose restart has begun, so a descriptor's first cycle is a running
    // one, and a one-cycle descriptor runs in it.
    always_comb begin
        unique case (kind)
            KIND_SHIFT: last_now = shift_cycle && last_phase && (bits_left == 4'd0);
            KIND_WAIT: last_now = (remaining == 16'd1);
            KIND_CONFIG: last_now = 1'b1;
            default: last_now = void_kind || ((remaining == 16'd0) && (advance || (word[15:0] == 16'd0)));
        endcase
    end

    assign end_now = active && (last_now || issue || ((kind == KIND_WAIT) && wait_done));
    assign active_next = issue || (active && !end_now);
    assign kind_next = issue ? issue_word[31:30] : kind;
    assign config_write = active && (kind == KIND_CONFIG);

    // A CONFIG that executes in this cycle is not yet seen on the configuration inputs.
    // A limit of 1 is taken as 2, because last_next cannot announce a WAIT that ends in its first cycle.
    logic [15:0] limit_given;
    logic [15:0] limit_next;
    logic        ratio_two_next;

    assign limit_given = config_write ? word[19:4] : wait_limit;
    assign limit_next = (limit_given == 16'd1) ? 16'd2 : limit_given;
    assign ratio_two_next = config_write ? (word[26:20] <= 7'd2) : (ratio == 7'd2);

    // Limit and length counter
    logic        count_clk;
    logic        count_enable;
    logic [15:0] remaining_next;

    assign count_enable = issue || (active && ((kind == KIND_WAIT) || (hold_kind && advance)));
    assign remaining_next = issue ? ((issue_word[31:30] == KIND_WAIT) ? limit_next : issue_word[15:0]) : (remaining - 16'd1);

    pae_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (count_enable),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= '0;
        end else begin
            remaining <= remaining_next;
        end
    end

    // Bus cycle counters
    logic       cut;
    logic       cycle_open_next;
    logic [3:0] bits_left_next;

    assign cut = end_now && (current_type != CYCLE_FLUSH);
    assign cycle_open_next = in_cycle && !last_phase && !cut;

    always_comb begin
        if (issue) begin
            bits_left_next = issue_word[27:24];
        end else if (shift_cycle && last_phase) begin
            bits_left_next = bits_left - 4'd1;
        end else begin
            bits_left_next = bits_left;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_open <= 1'b0;
            cycle_type <= CYCLE_SHIFT;
            phase <= '0;
            phase_left <= '0;
            bits_left <= '0;
            poll_odd <= 1'b0;
        end else begin
            cycle_open <= cycle_open_next;
            if (in_cycle) begin
                cycle_type <= current_type;
                phase <= current_phase + 7'd1;
                phase_left <= current_left - 7'd1;
            end
            bits_left <= bits_left_next;
            if (issue) begin
                poll_odd <= 1'b0;
            end else if (poll_cycle && last_phase) begin
                poll_odd <= !poll_odd;
            end
        end
    end

    // Capture restart
    logic [1:0] mode_next;
    logic       flush_finish;
    logic       mode_next_run;

    assign flush_finish = flush_cycle && last_phase && ((flush_strobes == 2'd2) || ((flush_strobes == 2'd1) && strobe_now));

    always_comb begin
        mode_next = mode;
        unique case (mode)
            MODE_RUN: begin
                if (capture_state == CAPTURE_HOLD) begin
                    mode_next = cycle_open_next ? MODE_STOPPING : MODE_STOPPED;
                end
            end
            MODE_STOPPING: begin
                if (!cycle_open_next) begin
                    mode_next = MODE_STOPPED;
                end
            end
            MODE_STOPPED: begin
                if (capture_state == CAPTURE_FLUSH) begin
                    mode_next = MODE_FLUSHING;
                end
            end
            default: begin
                if (capture_state == CAPTURE_HOLD) begin
                    mode_next = cycle_open_next ? MODE_STOPPING : MODE_STOPPED;
                end else if (flush_finish) begin
                    mode_next = MODE_RUN;
                end
            end
        endcase
    end

    assign mode_next_run = (mode_next == MODE_RUN);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= MODE_STOPPED;
            flush_strobes <= '0;
            stopped <= 1'b1;
            flush_done <= 1'b0;
        end else begin
            mode <= mode_next;
            if ((mode == MODE_FLUSHING) && (mode_next == MODE_FLUSHING) && flush_cycle && strobe_now) begin
                flush_strobes <= flush_strobes + 2'd1;
            end else if (mode_next != MODE_FLUSHING) begin
                flush_strobes <= '0;
            end
            stopped <= (mode_next == MODE_STOPPED);
            flush_done <= (mode == MODE_FLUSHING) && mode_next_run;
        end
    end

    // Announcement of the last vector, one cycle ahead
    logic last_next_now;

    always_comb begin
        last_next_now = 1'b0;
        if (issue) begin
            unique case (issue_word[31:30])
                KIND_SHIFT: last_next_now = (issue_word[27:24] == 4'd0) && ratio_two_next && mode_next_run;
                KIND_WAIT: last_next_now = (limit_next == 16'd2);
                KIND_CONFIG: last_next_now = 1'b0;
                default: last_next_now = !issue_word[28] && (issue_word[15:0] == 16'd1) && mode_next_run;
            endcase
        end else if (active && !end_now && !last_next) begin
            unique case (kind)
                KIND_SHIFT: begin
                    if (cycle_open_next) begin
                        last_next_now = (current_type == CYCLE_SHIFT) && (bits_left_next == 4'd0) && left_two;
                    end else begin
                        last_next_now = (bits_left_next == 4'd0) && (ratio == 7'd2) && mode_next_run;
                    end
                end
                KIND_WAIT: last_next_now = (remaining == 16'd3);
                KIND_CONFIG: last_next_now = 1'b0;
                default: last_next_now = hold_kind && mode_next_run && (advance ? (remaining == 16'd2) : (remaining == 16'd1));
            endcase
        end
    end

    // Flags to the scheduler
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            last_next <= 1'b0;
            last_due <= 1'b0;
            idle <= 1'b0;
            in_wait <= 1'b0;
            wait_parity <= 1'b0;
            complete <= 1'b0;
            fail <= 1'b0;
            frame_open <= 1'b0;
        end else begin
            active <= active_next;
            last_next <= last_next_now;
            last_due <= last_next && !issue;
            idle <= !active_next && mode_next_run;
            in_wait <= active_next && (kind_next == KIND_WAIT);
            if (issue && (issue_word[31:30] == KIND_WAIT)) begin
                wait_parity <= !wait_parity;
            end
            complete <= end_now;
            fail <= end_now && (void_kind || ((kind == KIND_WAIT) && !wait_done));
            if (end_now && last_now && (kind == KIND_SHIFT) && word[28]) begin
                frame_open <= 1'b0;
            end else if (shift_cycle && (protocol == PROTOCOL_SPI)) begin
                frame_open <= 1'b1;
            end
        end
    end

endmodule
