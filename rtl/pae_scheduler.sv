// Ordering scoreboard and the one-cycle issue decision for all four lanes.
// Each scoreboard entry holds its waiter and its target as a lane and a distance, modulo 4096, from that lane's head
// or completed count, and counts the distance down as the lane issues or completes. The ingress makes entries, and an
// entry is freed when its target completes. Every cycle, from registered inputs only, a lane's head descriptor issues
// into a per-lane register (g_lane[N]) beside its expander when the expander's current descriptor ends in the next
// cycle (or it has none), the lane is not in a capture restart and, if the head carries the waits flag, no entry
// names it.
module pae_scheduler #(
    parameter int SCOREBOARD_DEPTH = 48
) (
    input  logic             clk,
    input  logic             rst_n,

    // lane queue heads
    input  logic [3:0]       head_valid,
    input  logic [3:0][31:0] head_word,
    output logic [3:0]       head_take,

    // expanders
    output logic [3:0]       issue,
    output logic [3:0][31:0] issue_word,
    output logic [3:0]       wait_done,
    input  logic [3:0]       last_next,
    input  logic [3:0]       idle,
    input  logic [3:0]       in_wait,
    input  logic [3:0]       wait_parity,
    input  logic [3:0]       complete,

    // deskew
    input  logic [3:0]       lane_run,
    input  logic [3:0]       ready,
    input  logic [3:0]       ready_parity,

    // entries from the ingress
    input  logic             entry_write,
    input  logic [1:0]       entry_waiter_lane,
    input  logic [11:0]      entry_waiter_seq,
    input  logic [1:0]       entry_target_lane,
    input  logic [11:0]      entry_target_seq,
    output logic [5:0]       entry_free
);

    localparam int DEPTH = SCOREBOARD_DEPTH;
    localparam int GROUPS = (DEPTH + 7) / 8;

    // Per-lane state
    logic [3:0][11:0] head_seq;
    logic [3:0][11:0] completed_seq;
    logic [3:0]       ready_held;
    logic [3:0]       ready_parity_held;
    logic [3:0]       ready_taken;
    logic [3:0]       issue_one_cycle;
    logic [3:0]       one_cycle_running;

    // Scoreboard
    // Each entry keeps registered flags that say whether its waiter is at the lane head or one behind it (as of the
    // previous cycle, so no issue decision feeds them), and whether its target is the next descriptor of its lane to
    // complete.
    logic [DEPTH-1:0]       entry_valid;
    logic [DEPTH-1:0][3:0]  waiter_lane;
    logic [DEPTH-1:0][11:0] waiter_distance;
    logic [DEPTH-1:0]       waiter_at_head;
    logic [DEPTH-1:0]       waiter_behind_head;
    logic [DEPTH-1:0][3:0]  target_lane;
    logic [DEPTH-1:0][11:0] target_distance;
    logic [DEPTH-1:0]       target_next;

    logic [3:0][11:0]       head_seq_plus;
    logic [3:0][11:0]       completed_seq_next;
    logic [DEPTH-1:0]       entry_freed;
    logic [DEPTH-1:0]       write_slot;
    logic [3:0]             new_waiter_lane;
    logic [3:0]             new_target_lane;
    logic [11:0]            new_waiter_distance;
    logic [11:0]            new_target_distance;
    logic                   new_at_head;
    logic                   new_behind_head;
    logic                   new_target_next;
    logic                   new_target_done;

    logic [3:0] blocked;
    logic [3:0] slot_free;
    logic [3:0] take_ready;
    logic [3:0] issue_now;

    // Head blocking
    // A lane that issued in the previous cycle has moved its head on by one, so its waiters one step behind are now
    // at the head. Both cases are gathered first, so the issue register only selects between them.
    logic [3:0] blocked_at_head;
    logic [3:0] blocked_behind_head;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            blocked_at_head[lane] = 1'b0;
            blocked_behind_head[lane] = 1'b0;
            for (int entry = 0; entry < DEPTH; entry++) begin
                blocked_at_head[lane] = blocked_at_head[lane]
                                      | (entry_valid[entry] & waiter_lane[entry][lane] & waiter_at_head[entry]);
                blocked_behind_head[lane] = blocked_behind_head[lane]
                                          | (entry_valid[entry] & waiter_lane[entry][lane] & waiter_behind_head[entry]);
            end
            blocked[lane] = issue[lane] ? blocked_behind_head[lane] : blocked_at_head[lane];
        end
    end

    // Issue decision
    // While issue is 1 the expander's flags still describe the descriptor being replaced, so the issued word's
    // own length stands in for last_next, and a ready in that cycle belongs to the old WAIT and is dropped.
    // The expander announces no one-cycle descriptor, so the cycle in which one runs also counts as its last.
    // Nothing issues into a lane whose restart has begun or begins in the next cycle (lane_run 0): the descriptor then
    // waits in the queue until the restart ends, and a ready taken meanwhile still ends its WAIT.
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            slot_free[lane] = issue[lane] ? issue_one_cycle[lane] : (last_next[lane] | idle[lane] | one_cycle_running[lane]);
            take_ready[lane] = ready_held[lane] & in_wait[lane] & (ready_parity_held[lane] == wait_parity[lane])
                             & ~issue[lane] & ~wait_done[lane] & ~ready_taken[lane];
            issue_now[lane] = head_valid[lane] & lane_run[lane] & ~(head_word[lane][29] & blocked[lane])
                            & (slot_free[lane] | take_ready[lane]);
        end
    end

    assign head_take = issue_now;

    // Issue registers, one set per lane
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic        issue_register;
        logic [31:0] word_register;
        logic        one_cycle_register;
        logic        wait_done_register;
        logic        head_one_cycle;

        // CONFIG, VOID and HOLD of length 0 end with the vector computed in the cycle after they are loaded.
        assign head_one_cycle = (head_word[lane][31:30] == 2'b10)
                              | ((head_word[lane][31:30] == 2'b11) & (head_word[lane][28] | (head_word[lane][15:0] == 16'd0)));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                issue_register <= 1'b0;
                one_cycle_register <= 1'b0;
                wait_done_register <= 1'b0;
            end else begin
                issue_register <= issue_now[lane];
                one_cycle_register <= issue_now[lane] & head_one_cycle;
                wait_done_register <= take_ready[lane];
            end
        end

        // Descriptor word: data only, read by the expander only with issue.
        always_ff @(posedge clk) begin
            if (issue_now[lane]) begin
                word_register <= head_word[lane];
            end
        end

        assign issue[lane] = issue_register;
        assign issue_word[lane] = word_register;
        assign wait_done[lane] = wait_done_register;
        assign issue_one_cycle[lane] = one_cycle_register;
    end

    // Lane counters and ready registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_seq <= '0;
            head_seq_plus <= {4{12'd1}};
            completed_seq <= '0;
            ready_held <= '0;
            ready_parity_held <= '0;
            ready_taken <= '0;
            one_cycle_running <= '0;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                if (issue_now[lane]) begin
                    head_seq[lane] <= head_seq_plus[lane];
                    head_seq_plus[lane] <= head_seq_plus[lane] + 12'd1;
                end
                completed_seq[lane] <= completed_seq_next[lane];
                ready_taken[lane] <= ~issue_now[lane] & (ready_taken[lane] | take_ready[lane]);
            end
            ready_held <= ready;
            ready_parity_held <= ready_parity;
            one_cycle_running <= issue & issue_one_cycle;
        end
    end

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            completed_seq_next[lane] = completed_seq[lane] + 12'(complete[lane]);
        end
    end

    // New entries
    // The ingress writes an entry a cycle after choosing it, so its target may complete in the write cycle; such an
    // entry is not made. The waiter reaches its queue no earlier than the write cycle, so it cannot issue in it.
    assign new_waiter_lane = 4'b0001 << entry_waiter_lane;
    assign new_target_lane = 4'b0001 << entry_target_lane;
    assign new_waiter_distance = entry_waiter_seq - head_seq[entry_waiter_lane];
    assign new_target_distance = entry_target_seq - completed_seq_next[entry_target_lane];
    assign new_at_head = (entry_waiter_seq == head_seq[entry_waiter_lane]);
    assign new_behind_head = (entry_waiter_seq == head_seq_plus[entry_waiter_lane]);
    assign new_target_next = (entry_target_seq == completed_seq_next[entry_target_lane]);
    assign new_target_done = complete[entry_target_lane] & (entry_target_seq == completed_seq[entry_target_lane]);

    // The lowest free slot takes the entry.
    assign write_slot = entry_write ? (~entry_valid & (entry_valid + DEPTH'(1))) : '0;

    // Lane events per entry
    logic [DEPTH-1:0] waiter_issue;
    logic [DEPTH-1:0] target_complete;

    always_comb begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            waiter_issue[entry] = |(issue & waiter_lane[entry]);
            target_complete[entry] = |(complete & target_lane[entry]);
            entry_freed[entry] = entry_valid[entry] & target_next[entry] & target_complete[entry];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= (entry_valid & ~entry_freed) | (write_slot & {DEPTH{~new_target_done}});
        end
    end

    // Entry fields and flags: data only, read only while the entry is valid.
    // The waiter distance counts from the head of the previous cycle, because it follows the registered issue rather
    // than issue_now, which keeps the issue decision out of the entries. Its compares add this cycle's issue to make
    // up for the lag. The target distance counts from the completed count of this cycle.
    always_ff @(posedge clk) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            if (write_slot[entry]) begin
                waiter_lane[entry] <= new_waiter_lane;
                waiter_distance[entry] <= new_waiter_distance;
                target_lane[entry] <= new_target_lane;
                target_distance[entry] <= new_target_distance;
                waiter_at_head[entry] <= new_at_head;
                waiter_behind_head[entry] <= new_behind_head;
                target_next[entry] <= new_target_next;
            end else begin
                waiter_distance[entry] <= waiter_distance[entry] - 12'(waiter_issue[entry]);
                target_distance[entry] <= target_distance[entry] - 12'(target_complete[entry]);
                waiter_at_head[entry] <= (waiter_distance[entry] == 12'(waiter_issue[entry]));
                waiter_behind_head[entry] <= (waiter_distance[entry] == 12'(waiter_issue[entry]) + 12'd1);
                target_next[entry] <= (target_distance[entry] == 12'(target_complete[entry]));
            end
        end
    end

    // Free entry count for the ingress
    // The count takes two cycles, so entry_free gives the free entries of two cycles ago. The ingress
    // subtracts the entries it has made since, and frees in between only add room.
    logic [GROUPS*8-1:0]     free_bits;
    logic [GROUPS-1:0][3:0]  group_count;
    logic [GROUPS-1:0][3:0]  group_free;
    logic [5:0]              free_sum;

    assign free_bits = (GROUPS*8)'(~entry_valid);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_free <= '0;
            entry_free <= '0;
        end else begin
            for (int group = 0; group < GROUPS; group++) begin
                group_free[group] <= group_count[group];
            end
            entry_free <= free_sum;
        end
    end

    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            group_count[group] = '0;
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                group_count[group] = group_count[group] + 4'(free_bits[group*8 + bit_index]);
            end
        end
    end

    always_comb begin
        free_sum = '0;
        for (int group = 0; group < GROUPS; group++) begin
            free_sum = free_sum + 6'(group_free[group]);
        end
    end

endmodule
