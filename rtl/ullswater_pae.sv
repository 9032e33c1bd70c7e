// Ullswater-PAE: protocol-aware multi-bus arbitration engine for one 64-pin quadrant.
module ullswater_pae #(
    parameter int SCOREBOARD_DEPTH = 48
) (
    input  logic         clk_core,
    input  logic         rst_core_n,

    // descriptor stream, west edge
    input  logic         desc_valid,
    input  logic [63:0]  desc_data,
    output logic         desc_ready,
    output logic [3:0]   cpl_credit,
    output logic [3:0]   cpl_fail,

    // vector stream, east edge
    output logic         vec_valid,
    output logic [127:0] vec_state,
    output logic [7:0]   vec_tset,

    // capture lanes, south edge
    input  logic         rclk0,
    input  logic         rclk1,
    input  logic         rclk2,
    input  logic         rclk3,
    input  logic         rst_cap0_n,
    input  logic         rst_cap1_n,
    input  logic         rst_cap2_n,
    input  logic         rst_cap3_n,
    input  logic [15:0]  cap0_data,
    input  logic [15:0]  cap1_data,
    input  logic [15:0]  cap2_data,
    input  logic [15:0]  cap3_data,

    // test
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Core reset
    logic rst_n;

    pae_reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_n)
    );

    // Lane ports as arrays
    logic [3:0]       rclk;
    logic [3:0]       rst_cap_n;
    logic [3:0][15:0] cap_data;

    assign rclk = {rclk3, rclk2, rclk1, rclk0};
    assign rst_cap_n = {rst_cap3_n, rst_cap2_n, rst_cap1_n, rst_cap0_n};
    assign cap_data = {cap3_data, cap2_data, cap1_data, cap0_data};

    // Scan chains are stitched by the flow.
    logic unused_scan_in;

    assign unused_scan_in = ^scan_in;
    assign scan_out = '0;

    // Nets between units
    logic [3:0]       queue_write;
    logic [3:0][31:0] queue_word;
    logic [3:0]       queue_accept;
    logic [3:0]       head_valid;
    logic [3:0][31:0] head_word;
    logic [3:0]       head_take;

    logic             entry_write;
    logic [1:0]       entry_waiter_lane;
    logic [11:0]      entry_waiter_seq;
    logic [1:0]       entry_target_lane;
    logic [11:0]      entry_target_seq;
    logic [5:0]       entry_free;

    logic [15:0]      rules;
    logic             rules_write;
    logic [15:0]      rules_word;

    logic             tset_write;
    logic             tset_write_half;
    logic [7:0]       tset_write_index;
    logic [31:0]      tset_write_data;
    logic             tset_select;
    logic [7:0]       tset_select_index;
    logic [63:0]      tset_entry;
    logic [7:0]       tset_index;

    logic [3:0]       issue;
    logic [3:0][31:0] issue_word;
    logic [3:0]       wait_done;
    logic [3:0]       last_next;
    logic [3:0]       idle;
    logic [3:0]       in_wait;
    logic [3:0]       wait_parity;
    logic [3:0]       complete;
    logic [3:0]       fail;
    logic [3:0]       ready;
    logic [3:0]       ready_parity;

    logic [3:0]       config_write;
    logic [3:0][31:0] config_word;
    logic [3:0][1:0]  protocol;
    logic [3:0][6:0]  ratio;
    logic [3:0][15:0] wait_limit;

    logic [3:0][31:0] lane_vector;
    logic [3:0]       lane_run;
    logic [3:0]       flush_near;

    // Shared units
    pae_ingress u_ingress (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .desc_valid        (desc_valid),
        .desc_data         (desc_data),
        .desc_ready        (desc_ready),
        .cpl_credit        (cpl_credit),
        .cpl_fail          (cpl_fail),
        .complete          (complete),
        .fail              (fail),
        .queue_write       (queue_write),
        .queue_word        (queue_word),
        .queue_accept      (queue_accept),
        .entry_write       (entry_write),
        .entry_waiter_lane (entry_waiter_lane),
        .entry_waiter_seq  (entry_waiter_seq),
        .entry_target_lane (entry_target_lane),
        .entry_target_seq  (entry_target_seq),
        .entry_free        (entry_free),
        .rules             (rules),
        .rules_write       (rules_write),
        .rules_word        (rules_word),
        .tset_write        (tset_write),
        .tset_write_half   (tset_write_half),
        .tset_write_index  (tset_write_index),
        .tset_write_data   (tset_write_data),
        .tset_select       (tset_select),
        .tset_select_index (tset_select_index),
        .flush_near        (flush_near)
    );

    pae_config u_config (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .config_write (config_write),
        .config_word  (config_word),
        .rules_write  (rules_write),
        .rules_word   (rules_word),
        .protocol     (protocol),
        .ratio        (ratio),
        .wait_limit   (wait_limit),
        .rules        (rules)
    );

    pae_tset_table u_tset (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .write        (tset_write),
        .write_half   (tset_write_half),
        .write_index  (tset_write_index),
        .write_data   (tset_write_data),
        .select       (tset_select),
        .select_index (tset_select_index),
        .entry        (tset_entry),
        .index        (tset_index)
    );

    pae_scheduler #(
        .SCOREBOARD_DEPTH (SCOREBOARD_DEPTH)
    ) u_scheduler (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .head_valid        (head_valid),
        .head_word         (head_word),
        .head_take         (head_take),
        .issue             (issue),
        .issue_word        (issue_word),
        .wait_done         (wait_done),
        .last_next         (last_next),
        .idle              (idle),
        .in_wait           (in_wait),
        .wait_parity       (wait_parity),
        .complete          (complete),
        .lane_run          (lane_run),
        .ready             (ready),
        .ready_parity      (ready_parity),
        .entry_write       (entry_write),
        .entry_waiter_lane (entry_waiter_lane),
        .entry_waiter_seq  (entry_waiter_seq),
        .entry_target_lane (entry_target_lane),
        .entry_target_seq  (entry_target_seq),
        .entry_free        (entry_free)
    );

    pae_merger u_merger (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .lane_vector (lane_vector),
        .tset_index  (tset_index),
        .vec_valid   (vec_valid),
        .vec_state   (vec_state),
        .vec_tset    (vec_tset)
    );

    // Lanes
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic [1:0]  capture_state;
        logic        stopped;
        logic        flush_done;
        logic        strobe;
        logic [6:0]  strobe_record;
        logic        capture_reset_n;
        logic        sample_clear;
        logic        sample_take;
        logic        sample_valid;
        logic [15:0] sample_data;

        pae_lane_queue u_queue (
            .clk          (clk_core),
            .rst_n        (rst_n),
            .write_valid  (queue_write[lane]),
            .write_word   (queue_word[lane]),
            .write_accept (queue_accept[lane]),
            .head_valid   (head_valid[lane]),
            .head_word    (head_word[lane]),
            .head_take    (head_take[lane])
        );

        pae_expander u_expander (
            .clk           (clk_core),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .issue         (issue[lane]),
            .issue_word    (issue_word[lane]),
            .wait_done     (wait_done[lane]),
            .last_next     (last_next[lane]),
            .idle          (idle[lane]),
            .in_wait       (in_wait[lane]),
            .wait_parity   (wait_parity[lane]),
            .complete      (complete[lane]),
            .fail          (fail[lane]),
            .config_write  (config_write[lane]),
            .config_word   (config_word[lane]),
            .protocol      (protocol[lane]),
            .ratio         (ratio[lane]),
            .wait_limit    (wait_limit[lane]),
            .tset_lane     (tset_entry[16*lane +: 16]),
            .capture_state (capture_state),
            .stopped       (stopped),
            .flush_done    (flush_done),
            .strobe        (strobe),
            .strobe_record (strobe_record),
            .lane_vector   (lane_vector[lane])
        );

        pae_capture u_capture (
            .rclk            (rclk[lane]),
            .clk_core        (clk_core),
            .rst_n           (rst_n),
            .test_mode       (test_mode),
            .cap_data        (cap_data[lane]),
            .capture_reset_n (capture_reset_n),
            .sample_clear    (sample_clear),
            .sample_take     (sample_take),
            .sample_valid    (sample_valid),
            .sample_data     (sample_data)
        );

        pae_deskew u_deskew (
            .clk             (clk_core),
            .rst_n           (rst_n),
            .test_mode       (test_mode),
            .rst_core_n      (rst_core_n),
            .rst_cap_n       (rst_cap_n[lane]),
            .strobe          (strobe),
            .strobe_record   (strobe_record),
            .wait_parity     (wait_parity[lane]),
            .stopped         (stopped),
            .flush_done      (flush_done),
            .capture_state   (capture_state),
            .lane_run        (lane_run[lane]),
            .flush_near      (flush_near[lane]),
            .ready           (ready[lane]),
            .ready_parity    (ready_parity[lane]),
            .capture_reset_n (capture_reset_n),
            .sample_clear    (sample_clear),
            .sample_take     (sample_take),
            .sample_valid    (sample_valid),
            .sample_data     (sample_data)
        );
    end

endmodule
