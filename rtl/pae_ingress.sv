// Descriptor ingress: skid buffer, beat decode, dependency classification, scoreboard entries, lane write
// registers, drain and completion credits.
// A beat waits in the two-entry skid buffer until the decode stage (B) takes it. There a lane beat gets its sequence
// number, its dependency is classified against the lane counts, and the entries it needs (its dependency and one per
// ordering rule) go to the entry stage, which makes one per cycle. The word waits in its lane's write register until
// its last entry is made and the queue takes it. Timing-set and ordering-rule beats wait in B until every lane has
// drained, with desc_ready low behind them, and a select also waits until no lane's restart flush is in progress.
module pae_ingress (
    input  logic             clk,
    input  logic             rst_n,

    // descriptor port
    input  logic             desc_valid,
    input  logic [63:0]      desc_data,
    output logic             desc_ready,
    output logic [3:0]       cpl_credit,
    output logic [3:0]       cpl_fail,

    // expanders
    input  logic [3:0]       complete,
    input  logic [3:0]       fail,

    // lane queues
    output logic [3:0]       queue_write,
    output logic [3:0][31:0] queue_word,
    input  logic [3:0]       queue_accept,

    // scoreboard
    output logic             entry_write,
    output logic [1:0]       entry_waiter_lane,
    output logic [11:0]      entry_waiter_seq,
    output logic [1:0]       entry_target_lane,
    output logic [11:0]      entry_target_seq,
    input  logic [5:0]       entry_free,

    // ordering rules
    input  logic [15:0]      rules,
    output logic             rules_write,
    output logic [15:0]      rules_word,

    // timing sets
    output logic             tset_write,
    output logic             tset_write_half,
    output logic [7:0]       tset_write_index,
    output logic [31:0]      tset_write_data,
    output logic             tset_select,
    output logic [7:0]       tset_select_index,

    // lanes whose restart flush is in progress or near
    input  logic [3:0]       flush_near
);

    localparam logic [31:0] VOID_WORD = 32'hD000_0000;

    function automatic logic drains(input logic [2:0] beat_top);
        return (beat_top[2:1] == 2'b10) | ((beat_top[2:1] == 2'b11) & ~beat_top[0]);
    endfunction

    // Skid buffer
    logic [1:0]       skid_valid;
    logic [1:0][63:0] skid_data;
    logic [1:0]       kept_valid;
    logic [1:0][63:0] kept_data;
    logic [1:0]       skid_valid_next;
    logic             ready_register;
    logic             drain_waiting;
    logic             drain_waiting_next;
    logic             accept;
    logic             advance;
    logic             pop;

    assign desc_ready = ready_register;
    assign accept = desc_valid & ready_register;
    assign pop = skid_valid[0] & advance;

    always_comb begin
        kept_valid[0] = pop ? skid_valid[1] : skid_valid[0];
        kept_data[0] = pop ? skid_data[1] : skid_data[0];
        kept_valid[1] = ~pop & skid_valid[1];
        kept_data[1] = skid_data[1];
        skid_valid_next[0] = kept_valid[0] | accept;
        skid_valid_next[1] = kept_valid[1] | (accept & kept_valid[0]);
    end

    // A drain beat is the last one taken until it leaves B, so it is always the youngest in the skid buffer.
    assign drain_waiting_next = (accept & drains(desc_data[63:61])) | (drain_waiting & ~(pop & drains(skid_data[0][63:61])));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= '0;
            ready_register <= 1'b0;
            drain_waiting <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
            ready_register <= ~skid_valid_next[1] & ~drain_waiting_next;
            drain_waiting <= drain_waiting_next;
        end
    end

    // Skid data: read only while its valid bit is set.
    always_ff @(posedge clk) begin
        skid_data[0] <= kept_valid[0] ? kept_data[0] : desc_data;
        skid_data[1] <= (accept & kept_valid[0]) ? desc_data : kept_data[1];
    end

    // Beat decode (B)
    logic [63:0] beat;
    logic        lane_beat;
    logic        tset_beat;
    logic        select_beat;
    logic        rules_beat;
    logic        drain_beat;
    logic [1:0]  beat_lane;
    logic        dep_valid;
    logic [1:0]  dep_lane;
    logic [11:0] dep_seq;
    logic        unused_beat_bits;

    assign beat = skid_data[0];
    assign lane_beat = (beat[63:62] == 2'b00);
    assign tset_beat = (beat[63:62] == 2'b10);
    assign select_beat = (beat[63:62] == 2'b11) & (beat[61:60] == 2'b00);
    assign rules_beat = (beat[63:62] == 2'b11) & (beat[61:60] == 2'b01);
    assign drain_beat = tset_beat | select_beat | rules_beat;
    assign beat_lane = beat[61:60];
    assign dep_valid = beat[59];
    assign dep_lane = beat[57:56];
    assign dep_seq = beat[55:44];
    assign unused_beat_bits = ^{beat[58], beat[43:40]};

    // Lane counts
    logic [3:0]       lane_taken;
    logic [3:0][11:0] next_seq;
    logic [3:0][11:0] last_seq;
    logic [3:0][11:0] completed_seq;
    logic [3:0][11:0] outstanding;
    logic [3:0][11:0] outstanding_up;
    logic [3:0][11:0] outstanding_down;
    logic [3:0]       lane_busy;
    logic [3:0]       lane_last_one;

    logic             drained;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            outstanding_up[lane] = outstanding[lane] + 12'd1;
            outstanding_down[lane] = outstanding[lane] - 12'd1;
        end
    end

    assign drained = ~|lane_busy;
    assign lane_taken = (pop & lane_beat) ? (4'b0001 << beat_lane) : 4'b0000;

    // Dependency classification
    // A target that completes in this very cycle counts as completed, because the entry would miss the
    // completion that frees it.
    logic [11:0] ahead;
    logic [11:0] behind;
    logic        forward;
    logic        completing_dep;
    logic        dep_entry;
    logic        void_beat;
    logic [3:0]  rule_row;
    logic [3:0]  rule_entry;
    logic        may_need;
    logic [31:0] lane_word;

    assign ahead = dep_seq - next_seq[dep_lane];
    assign behind = dep_seq - completed_seq[dep_lane];
    assign forward = (ahead < 12'd2048);
    assign completing_dep = complete[dep_lane] & (dep_seq == completed_seq[dep_lane]);
    assign dep_entry = dep_valid & ~forward & (behind < 12'd2048) & ~completing_dep;
    assign void_beat = dep_valid & forward;
    assign rule_row = rules[4*beat_lane +: 4] & ~(4'b0001 << beat_lane);

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            rule_entry[lane] = ~void_beat & rule_row[lane] & lane_busy[lane] & ~(complete[lane] & lane_last_one[lane]);
        end
    end

    assign may_need = dep_valid | |(rule_row & lane_busy);
    assign lane_word = void_beat ? VOID_WORD : {beat[31:30], dep_entry | |rule_entry, beat[28:0]};

    // Entry stage
    // Pending bit 0 is the dependency, bit 1+M the ordering rule on lane M. A beat starts only when the free count
    // covers all of its entries, then makes one per cycle; a target that completes meanwhile is dropped.
    logic [4:0]       pending;
    logic [2:0]       pending_count;
    logic             started;
    logic [1:0]       waiter_lane;
    logic [11:0]      waiter_seq;
    logic [1:0]       dep_target_lane;
    logic [11:0]      dep_target_seq;
    logic [3:0][11:0] rule_target_seq;
    logic [4:0]       pending_completing;
    logic [4:0]       pending_new;
    logic [4:0]       lowest;
    logic [4:0]       pending_after;
    logic [4:1]       space_ok;
    logic             start_ok;
    logic             write_command;
    logic             entry_stalled;
    logic             entry_free_next;
    logic             entries_done;
    logic             entry_command;
    logic [1:0]       commands_before;

    function automatic logic [2:0] count_bits(input logic [4:0] bits);
        logic [2:0] count;
        count = '0;
        for (int index = 0; index < 5; index++) begin
            count = count + 3'(bits[index]);
        end
        return count;
    endfunction

    always_comb begin
        pending_completing[0] = complete[dep_target_lane] & (dep_target_seq == completed_seq[dep_target_lane]);
        for (int lane = 0; lane < 4; lane++) begin
            pending_completing[1 + lane] = complete[lane] & (rule_target_seq[lane] == completed_seq[lane]);
        end
    end

    always_comb begin
        case (pending_count)
            3'd1: start_ok = space_ok[1];
            3'd2: start_ok = space_ok[2];
            3'd3: start_ok = space_ok[3];
            3'd4: start_ok = space_ok[4];
            default: start_ok = 1'b0;
        endcase
    end

    assign pending_new = {rule_entry, dep_entry};
    assign lowest = pending & (~pending + 5'd1);
    assign write_command = (pending_count != 3'd0) & (started | start_ok);
    assign entry_stalled = (pending_count != 3'd0) & ~started & ~start_ok;
    assign entry_free_next = (pending_count == 3'd0) | ((pending_count == 3'd1) & write_command);
    assign pending_after = (write_command ? (pending & ~lowest) : pending) & ~pending_completing;
    assign entries_done = (pending_after == 5'd0);

    assign entry_command = write_command & ~|(lowest & pending_completing);

    // The entry goes to the scoreboard from registers, one cycle after it is chosen.
    logic [1:0]  command_target_lane;
    logic [11:0] command_target_seq;

    always_comb begin
        command_target_lane = dep_target_lane;
        command_target_seq = dep_target_seq;
        for (int lane = 0; lane < 4; lane++) begin
            if (lowest[1 + lane]) begin
                command_target_lane = 2'(lane);
                command_target_seq = rule_target_seq[lane];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_write <= 1'b0;
        end else begin
            entry_write <= entry_command;
        end
    end

    // Entry output fields: data only, read only with entry_write.
    always_ff @(posedge clk) begin
        entry_waiter_lane <= waiter_lane;
        entry_waiter_seq <= waiter_seq;
        entry_target_lane <= command_target_lane;
        entry_target_seq <= command_target_seq;
    end

    // B advance
    // Each lane has two write registers, so B needs only the registered state of the second one.
    logic [3:0][1:0]  write_valid;
    logic [3:0][1:0]  write_held;
    logic [3:0][1:0][31:0] write_word;
    logic             load_entries;

    always_comb begin
        if (entry_stalled) begin
            advance = 1'b0;
        end else if (lane_beat) begin
            advance = ~write_valid[beat_lane][1] & (~may_need | entry_free_next);
        end else if (drain_beat) begin
            advance = drained & ~(select_beat & (|flush_near));
        end else begin
            advance = 1'b1;
        end
    end

    assign load_entries = pop & lane_beat & may_need;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
            pending_count <= '0;
            started <= 1'b0;
            space_ok <= '0;
            commands_before <= '0;
        end else begin
            if (load_entries) begin
                pending <= pending_new;
                pending_count <= count_bits(pending_new);
                started <= 1'b0;
            end else begin
                pending <= pending_after;
                pending_count <= count_bits(pending_after);
                started <= (started | write_command) & (pending_after != 5'd0);
            end
            for (int count = 1; count <= 4; count++) begin
                space_ok[count] <= (entry_free >= 6'(count) + 6'(entry_command) + 6'(entry_write)
                                                 + 6'(commands_before[0]) + 6'(commands_before[1]));
            end
            commands_before <= {commands_before[0], entry_write};
        end
    end

    // Entry fields: data only, read only under their pending bits.
    always_ff @(posedge clk) begin
        if (load_entries) begin
            waiter_lane <= beat_lane;
            waiter_seq <= next_seq[beat_lane];
            dep_target_lane <= dep_lane;
            dep_target_seq <= dep_seq;
            rule_target_seq <= last_seq;
        end
    end

    // Lane write registers
    // Register 0 faces the queue and register 1 queues behind it. A word that may need entries is held until the
    // entry stage has none left, and goes to its queue in the cycle after, so the scheduler sees every entry before
    // the word. Holding on may_need rather than on the classification keeps the classification off this path.
    logic [3:0][1:0]  write_valid_next;
    logic [3:0][1:0]  write_held_next;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            write_valid_next[lane] = write_valid[lane];
            write_held_next[lane] = write_held[lane] & ~{2{entries_done}};
            if (queue_accept[lane]) begin
                write_valid_next[lane] = {1'b0, write_valid[lane][1]};
                write_held_next[lane] = {1'b0, write_held[lane][1] & ~entries_done};
            end
            if (lane_taken[lane]) begin
                if (write_valid_next[lane][0]) begin
                    write_valid_next[lane][1] = 1'b1;
                    write_held_next[lane][1] = may_need;
                end else begin
                    write_valid_next[lane][0] = 1'b1;
                    write_held_next[lane][0] = may_need;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= '0;
            write_held <= '0;
        end else begin
            write_valid <= write_valid_next;
            write_held <= write_held_next;
        end
    end

    // Lane words: data only, read only while their register is valid.
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (queue_accept[lane]) begin
                write_word[lane][0] <= (lane_taken[lane] & ~write_valid[lane][1]) ? lane_word : write_word[lane][1];
            end else if (lane_taken[lane] & ~write_valid[lane][0]) begin
                write_word[lane][0] <= lane_word;
            end
            if (lane_taken[lane] & (write_valid[lane][0] & ~queue_accept[lane])) begin
                write_word[lane][1] <= lane_word;
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            queue_write[lane] = write_valid[lane][0] & ~write_held[lane][0];
            queue_word[lane] = write_word[lane][0];
        end
    end

    // Lane counts update
    // The busy and last-one flags are kept as registers beside the count, because B reads them in its first gates.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_seq <= '0;
            last_seq <= {4{12'hFFF}};
            completed_seq <= '0;
            outstanding <= '0;
            lane_busy <= '0;
            lane_last_one <= '0;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                if (lane_taken[lane]) begin
                    next_seq[lane] <= next_seq[lane] + 12'd1;
                    last_seq[lane] <= next_seq[lane];
                end
                if (complete[lane]) begin
                    completed_seq[lane] <= completed_seq[lane] + 12'd1;
                end
                case ({lane_taken[lane], complete[lane]})
                    2'b10: begin
                        outstanding[lane] <= outstanding_up[lane];
                        lane_busy[lane] <= 1'b1;
                        lane_last_one[lane] <= ~lane_busy[lane];
                    end
                    2'b01: begin
                        outstanding[lane] <= outstanding_down[lane];
                        lane_busy[lane] <= ~lane_last_one[lane];
                        lane_last_one[lane] <= (outstanding[lane] == 12'd2);
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // Drain effects (W)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tset_write <= 1'b0;
            tset_select <= 1'b0;
            rules_write <= 1'b0;
        end else begin
            tset_write <= pop & tset_beat;
            tset_select <= pop & select_beat;
            rules_write <= pop & rules_beat;
        end
    end

    // Drain fields: data only, read only with their write or select pulse.
    always_ff @(posedge clk) begin
        if (pop & drain_beat) begin
            tset_write_half <= beat[61];
            tset_write_index <= beat[39:32];
            tset_write_data <= beat[31:0];
            tset_select_index <= beat[7:0];
            rules_word <= beat[15:0];
        end
    end

    // Completion credits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cpl_credit <= '0;
            cpl_fail <= '0;
        end else begin
            cpl_credit <= complete;
            cpl_fail <= complete & fail;
        end
    end

endmodule
