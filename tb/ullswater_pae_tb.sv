// Self-checking top-level testbench of ullswater_pae
`timescale 1ns/1ps

module ullswater_pae_tb;

  localparam int MEM_WORDS = 1 << 21;
  localparam int RECW = 24;
  localparam int MAXCAND = 64;
  localparam int NEVER = 32'h3fffffff;
  localparam int BEFORE = -32'h3fffffff;

  // Latency bounds of the interface document and the bench's own bounds
  localparam int HEAD_LIMIT = 9;
  localparam int HEAD_IDLE = 5;
  localparam int HEAD_ENTRIES = 6;
  localparam int VALID_EDGE = 5;
  localparam int READY_TO_LAST = 19;
  localparam int DEP_SLACK = 9;
  localparam int DEP_OWN = 4;
  localparam int PAUSE_MAX = 9;
  localparam int RESUME_MAX = 4;
  localparam int CPL_EARLY = 2;
  localparam int CPL_LATE = 4;
  localparam int CLASS_MARGIN = 4;
  localparam int AFTER_CAP = 16;

  // Candidate modes
  localparam int M_GAP = 0;
  localparam int M_RUN = 1;
  localparam int M_HOLD = 2;
  localparam int M_FLUSH = 3;
  localparam int M_RESUME = 4;

  localparam int K_SHIFT = 0;
  localparam int K_WAIT = 1;
  localparam int K_CONFIG = 2;
  localparam int K_HOLD = 3;
  localparam int K_VOID = 4;

  // Start of the next descriptor after a WAIT whose last cycle fell on the strobe phase
  localparam int NEXT_FREE = 0;
  localparam int NEXT_AT_ONCE = 1;
  localparam int NEXT_NOT_AT_ONCE = 2;

  localparam int S_NONE = 0;
  localparam int S_POLL = 1;
  localparam int S_FLUSH = 2;

  // Ports
  logic clk_core;
  logic rst_core_n;
  logic desc_valid;
  logic [63:0] desc_data;
  wire desc_ready;
  wire [3:0] cpl_credit;
  wire [3:0] cpl_fail;
  wire vec_valid;
  wire [127:0] vec_state;
  wire [7:0] vec_tset;
  logic [3:0] rclk;
  logic [3:0] rst_cap_n;
  logic [15:0] cap_data [4];
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  ullswater_pae dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .cpl_credit(cpl_credit),
    .cpl_fail(cpl_fail),
    .vec_valid(vec_valid),
    .vec_state(vec_state),
    .vec_tset(vec_tset),
    .rclk0(rclk[0]),
    .rclk1(rclk[1]),
    .rclk2(rclk[2]),
    .rclk3(rclk[3]),
    .rst_cap0_n(rst_cap_n[0]),
    .rst_cap1_n(rst_cap_n[1]),
    .rst_cap2_n(rst_cap_n[2]),
    .rst_cap3_n(rst_cap_n[3]),
    .cap0_data(cap_data[0]),
    .cap1_data(cap_data[1]),
    .cap2_data(cap_data[2]),
    .cap3_data(cap_data[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Lane checker state. The interface leaves some timing free (head to vector, the slip behind a
  // run of short descriptors, dependency release, capture restart), so each lane keeps every timing
  // (candidate) that the rules allow and the port has not yet contradicted; a cycle that leaves no
  // candidate is an error.
  typedef struct packed {
    int d;
    int mode;
    int pos;
    int start;
    int bus;
    int poll;
    int after;
    int inwait;
    int ready_end;
    int limit_off;
    int prev_end;
    int prev_ready;
    int next_rule;
    int paused;
    int restart;
    int hold_start;
    int fl_pos;
    int fl_ratio;
    int since;
    int last_r;
    int last_t;
  } cand_t;

  typedef struct packed {
    cand_t c;
    logic [31:0] v;
    int tset;
    int strobe;
    int started;
    int ended;
    int fail;
    int resume;
    int srec;
    int spoll;
    int safter;
    int sinwait;
    int desc;
  } succ_t;

  // Test data
  logic [31:0] mem [MEM_WORDS];
  string test_name;
  string case_file;
  real period_ns;
  int cmd_base;
  int cmd_words;
  int rec_base;
  int rec_count;
  int watchdog;
  int flags;

  // Per-record results
  int acc_cycle [];
  int stall [];
  int start_first [];
  int start_last [];
  int end_first [];
  int end_last [];
  int cpl_cycle [];
  int cpl_failed [];
  int outcome [];
  int head_candidate [];

  // Per-lane state
  int lane_list [4][$];
  cand_t cand [4][MAXCAND];
  int ncand [4];
  int lane_dead [4];
  int acc_count [4];
  int cpl_index [4];
  int check_index [4];
  int credits [4];
  int rs_assert [4];
  int rs_deassert [4];
  int lane_drove [4];

  // Pin electronics
  realtime pe_base [4];
  realtime pe_jitter [4];
  int pe_poison [4];
  int pe_gen [4];
  realtime pe_last_edge [4];
  int pe_free [4];
  int pe_edges [4];
  int pe_min_spacing_hits [4];
  realtime pe_max_delay [4];
  realtime pe_min_delay [4];

  // Timing sets
  logic [63:0] table_entry [256];
  int cur_index;
  logic [63:0] cur_entry;
  int pend_index [$];
  logic [63:0] pend_entry [$];

  // Drains
  int drain_acc [$];
  int drain_is_select [$];
  logic [127:0] drain_limit [$];
  int drain_rise;

  // Global
  int cyc;
  realtime edge_time;
  int errors;
  int first_error_cycle;
  int phase;
  int core_in_reset;
  int core_deassert;
  int vec_valid_seen;
  int ready_low_run;
  int recent_target_beat;
  int pressure_count;
  int recent [$];
  int finish_count;
  int driver_done;

  // Driver
  int pc;
  int idle_left;
  int quiet_left;
  int quiet_wait;
  int offer;
  int offer_rec;
  logic [63:0] offer_beat;
  int reset_pending;
  int skip_to_phase;
  int waiting_deassert;

  // Figures
  int head_max;
  int head_count;
  int head_held [4][2];
  int resume_max;
  int resume_count;
  int fill_start;
  int fill_end;
  int fill_count;
  int cpl_lat_min;
  int cpl_lat_max;
  int vec_valid_delay;
  int polls_ready;
  int polls_total;
  int waits_failed;
  int restarts_seen;
  int ready_low_cycles;
  int beats_taken;

  // Reporting

  function automatic void error(string msg);
    errors++;
    if (first_error_cycle == NEVER)
      first_error_cycle = cyc;
    if (errors <= 40)
      $display("BENCH ERROR cycle %0d: %s", cyc, msg);
  endfunction

  // Record fields

  function automatic int rw(int r, int i);
    return int'(mem[rec_base + r * RECW + i]);
  endfunction

  function automatic int rkind(int r);
    return rw(r, 0) & 15;
  endfunction

  function automatic int rlane(int r);
    return (rw(r, 0) >> 4) & 3;
  endfunction

  function automatic int rphase(int r);
    return (rw(r, 0) >> 8) & 255;
  endfunction

  function automatic int rvbase(int r);
    return rw(r, 2);
  endfunction

  function automatic int rvlen(int r);
    return rw(r, 3);
  endfunction

  function automatic int rratio(int r);
    return rw(r, 4);
  endfunction

  function automatic int rfail(int r);
    return rw(r, 5);
  endfunction

  function automatic int rtset(int r);
    return rw(r, 6);
  endfunction

  function automatic logic [31:0] ridle_in(int r, int cpol);
    return mem[rec_base + r * RECW + 7 + cpol];
  endfunction

  function automatic logic [31:0] ridle_after(int r, int cpol);
    return mem[rec_base + r * RECW + 9 + cpol];
  endfunction

  function automatic logic [31:0] ridle_pause(int r, int cpol);
    return mem[rec_base + r * RECW + 22 + cpol];
  endfunction

  function automatic int rratio_after(int r);
    return rw(r, 11);
  endfunction

  function automatic int rlimit(int r);
    return rw(r, 12);
  endfunction

  function automatic int rsp(int r);
    return rw(r, 13);
  endfunction

  function automatic int rwait_kind(int r);
    return rw(r, 14) & 15;
  endfunction

  function automatic int rpin(int r);
    return (rw(r, 14) >> 4) & 15;
  endfunction

  function automatic int rlevel(int r);
    return (rw(r, 14) >> 8) & 1;
  endfunction

  function automatic int rfirst(int r);
    return (rw(r, 14) >> 9) & 1;
  endfunction

  function automatic int rdev_mode(int r);
    return rw(r, 15) & 255;
  endfunction

  function automatic int rdev_k(int r);
    return (rw(r, 15) >> 8) & 32'hffff;
  endfunction

  function automatic int rtarget(int r, int i);
    return rw(r, 16 + i) - 1;
  endfunction

  function automatic int rdep_valid(int r);
    return (rw(r, 0) >> 16) & 1;
  endfunction

  function automatic int rhead_check(int r);
    return (rw(r, 0) >> 17) & 1;
  endfunction

  function automatic int rslip(int r);
    return (rw(r, 0) >> 24) & 255;
  endfunction

  function automatic int rrule_slot(int r, int i);
    return (rw(r, 0) >> (20 + i)) & 1;
  endfunction

  function automatic int rhas_targets(int r);
    int any;
    any = 0;
    for (int i = 0; i < 4; i++)
      if (rtarget(r, i) >= 0)
        any = 1;
    return any;
  endfunction

  // Timing set in force

  function automatic logic [15:0] lane_bits(int lane);
    return cur_entry[16 * lane +: 16];
  endfunction

  function automatic int lane_cpol(int lane);
    return int'(cur_entry[16 * lane + 14]);
  endfunction

  function automatic int strobe_phase(int lane, int ratio);
    logic [15:0] bits;
    int phase;
    bits = lane_bits(lane);
    phase = bits[15] ? int'(bits[13:7]) : int'(bits[6:0]);
    if (phase >= ratio)
      phase = ratio - 1;
    return phase;
  endfunction

  function automatic logic [31:0] add_strobe(logic [31:0] v);
    logic [31:0] s;
    s = v;
    for (int j = 0; j < 16; j++)
      if (v[2 * j +: 2] == 2'b10)
        s[2 * j +: 2] = 2'b11;
    return s;
  endfunction

  function automatic logic [31:0] drop_strobe(logic [31:0] v);
    logic [31:0] s;
    s = v;
    for (int j = 0; j < 16; j++)
      if (v[2 * j +: 2] == 2'b11)
        s[2 * j +: 2] = 2'b10;
    return s;
  endfunction

  function automatic int has_strobe(logic [31:0] v);
    for (int j = 0; j < 16; j++)
      if (v[2 * j +: 2] == 2'b11)
        return 1;
    return 0;
  endfunction

  // Idle vectors of a lane before its descriptor d

  function automatic logic [31:0] idle_before(int lane, int d);
    if (d == 0)
      return 32'haaaaaaaa;
    return ridle_after(lane_list[lane][d - 1], lane_cpol(lane));
  endfunction

  function automatic int ratio_before(int lane, int d);
    if (d == 0)
      return 2;
    return rratio_after(lane_list[lane][d - 1]);
  endfunction

  function automatic logic [31:0] idle_now(int lane, cand_t c);
    if (c.paused != 0)
      return ridle_pause(lane_list[lane][c.d], lane_cpol(lane));
    return idle_before(lane, c.d);
  endfunction

  // Successor generation

  function automatic void push(ref succ_t out[$], input cand_t c, logic [31:0] v, int tset, int strobe,
                               int started, int ended, int fail, int resume);
    succ_t s;
    s.c = c;
    s.v = v;
    s.tset = tset;
    s.strobe = strobe;
    s.started = started;
    s.ended = ended;
    s.fail = fail;
    s.resume = resume;
    s.srec = -1;
    s.spoll = 0;
    s.safter = 0;
    s.sinwait = 0;
    s.desc = 0;
    out.push_back(s);
  endfunction

  function automatic void finish_descriptor(ref cand_t n, input int r, input int t, input int ready);
    n.last_r = r;
    n.last_t = t;
    n.mode = M_GAP;
    n.d = n.d + 1;
    n.prev_end = t;
    n.prev_ready = ready;
    n.next_rule = NEXT_FREE;
    n.pos = 0;
    n.start = 0;
    n.bus = 0;
    n.poll = 0;
    n.ready_end = -1;
    n.limit_off = 0;
    n.inwait = 0;
  endfunction

  // Emits the next vector of the descriptor in progress
  function automatic void run_vector(int lane, cand_t c, int t, int started, int resume,
                                     ref succ_t out[$]);
    cand_t n;
    int r;
    int kind;
    int ratio;
    logic [31:0] v;
    int strobe;
    int last;
    int fail;
    int ready;
    int spoll;
    int safter;
    int sinwait;
    n = c;
    r = lane_list[lane][n.d];
    kind = rkind(r);
    strobe = S_NONE;

    // Fields that only a gap reads, cleared so that equal candidates merge
    if (started != 0) begin
      n.prev_end = 0;
      n.prev_ready = 0;
      n.next_rule = NEXT_FREE;
      n.since = BEFORE;
    end
    if (kind == K_WAIT) begin
      int limit_end;
      ratio = rratio(r);
      // Polls after a restart are counted up to AFTER_CAP only, so that the two timings of a WAIT
      // ready in the last cycles of its limit, which differ by a cut poll, merge again
      if (n.bus == 0) begin
        n.poll++;
        n.inwait++;
        if (n.after < AFTER_CAP)
          n.after++;
      end
      v = mem[rvbase(r) + ((n.poll - 1) & 1) * ratio + n.bus];
      if (n.bus == rsp(r))
        strobe = S_POLL;
      n.bus = (n.bus + 1) % ratio;
      n.pos++;
      ready = (n.ready_end == t) ? 1 : 0;
      limit_end = (n.limit_off == 0 && t - n.start + 1 == rlimit(r)) ? 1 : 0;
      last = ready || limit_end;
      fail = ready ? 0 : 1;
      spoll = n.poll - 1;
      safter = n.after - 1;
      sinwait = n.inwait - 1;
      if (last)
        finish_descriptor(n, r, t, ready);

      // A poll cut by a ready shows no strobe in its last cycle. One cut by its limit shows it only
      // when the next descriptor does not follow at once, which the next cycle tells.
      if (strobe == S_POLL && last != 0) begin
        cand_t cut;
        cut = n;
        cut.next_rule = (ready != 0) ? NEXT_FREE : NEXT_AT_ONCE;
        push(out, cut, drop_strobe(v), rtset(r), S_NONE, started, r + 1, fail, resume);
        out[out.size() - 1].desc = 1;
        if (ready != 0)
          return;
        n.next_rule = NEXT_NOT_AT_ONCE;
      end
      push(out, n, v, rtset(r), strobe, started, last ? r + 1 : 0, fail, resume);
      out[out.size() - 1].desc = 1;
      if (strobe == S_POLL) begin
        out[out.size() - 1].srec = r;
        out[out.size() - 1].spoll = spoll;
        out[out.size() - 1].safter = safter;
        out[out.size() - 1].sinwait = sinwait;
      end
    end else begin
      v = mem[rvbase(r) + n.pos];
      n.pos++;
      last = (n.pos == rvlen(r)) ? 1 : 0;
      fail = (kind == K_VOID) ? 1 : 0;
      if (last)
        finish_descriptor(n, r, t, 0);
      push(out, n, v, rtset(r), S_NONE, started, last ? r + 1 : 0, fail, resume);
      out[out.size() - 1].desc = 1;
    end
  endfunction

  function automatic int at_boundary(int lane, cand_t c);
    int r;
    int kind;
    r = lane_list[lane][c.d];
    kind = rkind(r);
    if (kind == K_SHIFT)
      return (c.pos % rratio(r) == 0) ? 1 : 0;
    if (kind == K_HOLD)
      return 1;
    if (kind == K_WAIT)
      return (c.bus == 0) ? 1 : 0;
    return 0;
  endfunction

  // A paused WAIT's limit keeps counting through the restart
  function automatic int paused_wait_ends(int lane, cand_t c, int t);
    int r;
    if (c.paused == 0)
      return 0;
    r = lane_list[lane][c.d];
    if (rkind(r) != K_WAIT || c.limit_off != 0)
      return 0;
    return (t - c.start + 1 == rlimit(r)) ? r + 1 : 0;
  endfunction

  // The restart goes on after the paused WAIT ends
  function automatic void end_paused(int lane, ref cand_t n, input int t);
    int mode;
    mode = n.mode;
    finish_descriptor(n, lane_list[lane][n.d], t, 0);
    n.mode = (mode == M_RESUME) ? M_GAP : mode;
    n.paused = 0;
  endfunction

  // Head to vector

  // A descriptor that met an idle, running lane with an empty queue and was not held in the skid
  // register is held to the exact figure
  function automatic int head_exact(int r, cand_t c);
    return (head_candidate[r] != 0 && stall[r] == 0 && c.restart == 0) ? 1 : 0;
  endfunction

  // Cycles in which its first vector may be at the port. The ingress classifies a target against
  // counts that the port shows only through cpl_credit, so a target that completed within
  // CLASS_MARGIN cycles of the acceptance leaves both figures open. A beat that may need two
  // entries keeps the limit of 9.
  function automatic void head_window(int r, output int first, output int last);
    int acc;
    int entries;
    int waits_sure;
    int waits_maybe;
    acc = acc_cycle[r];
    entries = 0;
    waits_sure = rdep_valid(r);
    waits_maybe = rdep_valid(r);
    for (int i = 0; i < 4; i++) begin
      int tg;
      int done;
      int open;
      tg = rtarget(r, i);
      if (tg < 0)
        continue;
      done = (cpl_cycle[tg] != NEVER && cpl_cycle[tg] <= acc - CLASS_MARGIN) ? 1 : 0;
      open = (cpl_cycle[tg] == NEVER || cpl_cycle[tg] > acc + CLASS_MARGIN) ? 1 : 0;
      if (done == 0)
        entries++;
      if (rrule_slot(r, i) != 0 && open != 0)
        waits_sure = 1;
      if (rrule_slot(r, i) != 0 && done == 0)
        waits_maybe = 1;
    end
    first = acc + 3 + ((waits_sure != 0) ? HEAD_ENTRIES : HEAD_IDLE);
    last = acc + 3 + ((waits_maybe != 0) ? HEAD_ENTRIES : HEAD_IDLE);
    if (entries >= 2)
      last = acc + 3 + HEAD_LIMIT;
  endfunction

  // The record that a lane holds to an exact head-to-vector figure in cycle t, or -1
  function automatic int head_due(int lane, int t);
    for (int i = 0; i < ncand[lane]; i++) begin
      cand_t c;
      int r;
      int first;
      int last;
      c = cand[lane][i];
      if (c.mode != M_GAP || c.d >= lane_list[lane].size())
        continue;
      r = lane_list[lane][c.d];
      if (acc_cycle[r] < 0 || head_exact(r, c) == 0)
        continue;
      head_window(r, first, last);
      if (first == last && t <= last)
        return r;
    end
    return -1;
  endfunction

  function automatic void gen_gap(int lane, cand_t c, int t, ref succ_t out[$]);
    cand_t n;
    int r;
    int avail;
    int smin;
    int smax;
    int targets_done;
    int tg;
    int slack;
    logic [31:0] idle;
    int binding;
    int at_once;
    int not_at_once;
    int head_first;
    int head_last;
    idle = idle_before(lane, c.d);
    at_once = (c.next_rule == NEXT_AT_ONCE && t == c.prev_end + 1) ? 1 : 0;
    not_at_once = (c.next_rule == NEXT_NOT_AT_ONCE && t == c.prev_end + 1) ? 1 : 0;
    c.next_rule = NEXT_FREE;

    // Restart pause of an idle lane, whose bus-cycle boundaries do not show
    if (c.restart == 1 && t >= rs_assert[lane] + 1 && at_once == 0) begin
      n = c;
      n.mode = M_HOLD;
      n.paused = 0;
      n.restart = 2;
      n.hold_start = -1;
      push(out, n, idle, -1, S_NONE, 0, 0, 0, 0);
      if (t > rs_assert[lane] + PAUSE_MAX + ratio_before(lane, c.d))
        return;
    end

    r = (c.d < lane_list[lane].size()) ? lane_list[lane][c.d] : -1;
    avail = (r >= 0) ? ((acc_cycle[r] >= 0) ? 1 : 0) : 0;
    if (avail == 0 || c.restart == 2) begin
      if (at_once == 0)
        push(out, c, idle, -1, S_NONE, 0, 0, 0, 0);
      return;
    end

    if (head_exact(r, c) != 0) begin
      head_window(r, head_first, head_last);
    end else begin
      head_first = acc_cycle[r] + 4;
      head_last = acc_cycle[r] + HEAD_LIMIT + 3 + stall[r];
    end
    smin = c.prev_end + 1;
    if (head_first > smin)
      smin = head_first;
    smax = c.prev_end + 1;
    binding = 1;
    if (head_last > smax) begin
      smax = head_last;
      binding = 0;
    end
    if (c.since + 5 > smax) begin
      smax = c.since + 5;
      binding = 0;
    end
    // Behind k one-cycle descriptors in a run of short ones the queue may fall k - 1 cycles behind
    if (rslip(r) != 0 && c.prev_end + 1 + rslip(r) > smax) begin
      smax = c.prev_end + 1 + rslip(r);
      binding = 0;
    end

    // A dependency on the lane's previous descriptor is held to the interface's 4 cycles
    targets_done = 1;
    for (int i = 0; i < 4; i++) begin
      tg = rtarget(r, i);
      if (tg >= 0) begin
        if (end_first[tg] == NEVER) begin
          targets_done = 0;
        end else begin
          slack = (c.d > 0 && lane_list[lane][c.d - 1] == tg) ? DEP_OWN : DEP_SLACK;
          if (end_first[tg] + 1 > smin)
            smin = end_first[tg] + 1;
          if (end_last[tg] + slack > smax) begin
            smax = end_last[tg] + slack;
            binding = 0;
          end
        end
      end
    end
    if (targets_done != 0 && t >= smin && not_at_once == 0) begin
      n = c;
      n.mode = M_RUN;
      n.start = t;
      n.pos = 0;
      n.bus = 0;
      n.poll = 0;
      n.ready_end = -1;
      n.limit_off = 0;
      n.inwait = -1000000;
      run_vector(lane, n, t, r + 1, (binding != 0 && c.prev_ready != 0) ? t - (c.prev_end - 5) : 0,
                 out);
    end
    if ((targets_done == 0 || t < smax) && at_once == 0)
      push(out, c, idle, -1, S_NONE, 0, 0, 0, 0);
  endfunction

  function automatic void gen_succ(int lane, cand_t c, int t, ref succ_t out[$]);
    cand_t n;
    int ended;
    int fmin;
    int fmax;
    int ratio;
    int sp;
    logic [31:0] idle;
    logic [31:0] v;
    case (c.mode)
      M_GAP: gen_gap(lane, c, t, out);

      M_RUN: begin
        if (c.restart == 1 && t >= rs_assert[lane] + 1 && at_boundary(lane, c) != 0) begin
          int latest;
          latest = rs_assert[lane] + PAUSE_MAX;
          if (rkind(lane_list[lane][c.d]) == K_HOLD)
            latest = latest + rratio(lane_list[lane][c.d]);
          n = c;
          n.mode = M_HOLD;
          n.paused = 1;
          n.restart = 2;
          n.hold_start = t;
          idle = idle_now(lane, n);
          ended = paused_wait_ends(lane, n, t);
          if (ended != 0)
            end_paused(lane, n, t);
          push(out, n, idle, -1, S_NONE, 0, ended, 1, 0);
          if (t > latest)
            return;
        end
        run_vector(lane, c, t, 0, 0, out);
      end

      M_HOLD: begin
        idle = idle_now(lane, c);
        ended = paused_wait_ends(lane, c, t);
        n = c;
        if (ended != 0)
          end_paused(lane, n, t);
        if (rs_deassert[lane] != NEVER) begin
          int stop_first;
          int stop_last;
          stop_first = (c.hold_start >= 0) ? c.hold_start : rs_assert[lane] + 1;
          stop_last = (c.hold_start >= 0) ? c.hold_start : rs_assert[lane] + PAUSE_MAX + 80;
          fmin = stop_first + 13;
          if (rs_deassert[lane] + 16 > fmin)
            fmin = rs_deassert[lane] + 16;
          fmax = (stop_last > rs_deassert[lane] + 4 ? stop_last : rs_deassert[lane] + 4) + 26;
        end else begin
          fmin = NEVER;
          fmax = NEVER;
        end
        if (t >= fmin) begin
          cand_t f;
          f = n;
          ratio = (c.paused != 0) ? rratio(lane_list[lane][c.d]) : ratio_before(lane, c.d);
          f.mode = M_FLUSH;
          f.fl_ratio = ratio;
          f.fl_pos = 1;
          f.hold_start = 0;
          f.after = 0;
          f.inwait = 0;
          sp = strobe_phase(lane, ratio);
          v = (sp == 0) ? add_strobe(idle) : idle;
          push(out, f, v, -1, (sp == 0) ? S_FLUSH : S_NONE, 0, ended, 1, 0);
        end
        if (t < fmax)
          push(out, n, idle, -1, S_NONE, 0, ended, 1, 0);
      end

      M_FLUSH: begin
        idle = idle_now(lane, c);
        ended = paused_wait_ends(lane, c, t);
        n = c;
        if (ended != 0)
          end_paused(lane, n, t);
        sp = strobe_phase(lane, c.fl_ratio);
        v = ((c.fl_pos % c.fl_ratio) == sp) ? add_strobe(idle) : idle;
        n.fl_pos++;
        if (n.fl_pos == 2 * c.fl_ratio) begin
          n.mode = (n.paused != 0) ? M_RESUME : M_GAP;
          n.since = t;
          if (n.paused == 0)
            n.restart = 0;
        end
        push(out, n, v, -1, ((c.fl_pos % c.fl_ratio) == sp) ? S_FLUSH : S_NONE, 0, ended, 1, 0);
      end

      M_RESUME: begin
        idle = idle_now(lane, c);
        ended = paused_wait_ends(lane, c, t);
        if (ended != 0) begin
          n = c;
          end_paused(lane, n, t);
          n.restart = 0;
          push(out, n, idle, -1, S_NONE, 0, ended, 1, 0);
        end else begin
          n = c;
          n.mode = M_RUN;
          n.paused = 0;
          n.restart = 0;
          n.fl_pos = 0;
          n.fl_ratio = 0;
          run_vector(lane, n, t, 0, 0, out);
          if (t < c.since + RESUME_MAX)
            push(out, c, idle, -1, S_NONE, 0, 0, 0, 0);
        end
      end

      default: ;
    endcase
  endfunction

  // Device answer to a strobe

  function automatic logic [15:0] device_sample(int lane, logic [31:0] v, int strobe, int r, int poll,
                                                int after, int inwait);
    logic [15:0] s;
    int ready;
    int watched;
    int target;
    int kind;
    for (int j = 0; j < 16; j++) begin
      case (v[2 * j +: 2])
        2'b00: s[j] = 1'b0;
        2'b01: s[j] = 1'b1;
        default: s[j] = (pe_poison[lane] != 0) ? 1'b1 : 1'($urandom);
      endcase
    end
    if (strobe == S_FLUSH)
      return 16'($urandom);
    if (strobe != S_POLL)
      return s;
    kind = rwait_kind(r);
    case (rdev_mode(r))
      0: ready = (poll >= rdev_k(r)) ? 1 : 0;
      2: ready = (after >= rdev_k(r)) ? 1 : 0;
      3: ready = (inwait >= rdev_k(r)) ? 1 : 0;
      default: ready = 0;
    endcase
    if (kind == 1) begin
      watched = 0;
      target = 1;
    end else if (kind == 2) begin
      watched = rpin(r);
      target = rfirst(r) ^ (poll & 1);
    end else begin
      watched = rpin(r);
      target = rlevel(r);
    end
    if (v[2 * watched + 1])
      s[watched] = (ready != 0) ? 1'(target) : 1'(1 - target);
    return s;
  endfunction

  function automatic int sample_ready(int r, int poll, logic [15:0] s);
    int kind;
    kind = rwait_kind(r);
    if (kind == 1)
      return int'(s[0]);
    if (kind == 2)
      return (int'(s[rpin(r)]) == (rfirst(r) ^ (poll & 1))) ? 1 : 0;
    return (int'(s[rpin(r)]) == rlevel(r)) ? 1 : 0;
  endfunction

  // Pin electronics

  task automatic pe_drive(int lane, int gen, realtime data_at, realtime edge_at, logic [15:0] s);
    #(data_at - $realtime);
    if (gen != pe_gen[lane])
      return;
    cap_data[lane] = s;
    #(edge_at - $realtime);
    if (gen != pe_gen[lane])
      return;
    rclk[lane] = 1'b1;
    pe_edges[lane]++;
    #10.0;
    rclk[lane] = 1'b0;
  endtask

  function automatic realtime rmax(realtime a, realtime b);
    return (a > b) ? a : b;
  endfunction

  function automatic realtime jitter(realtime span);
    return span * (real'($urandom % 10001) / 10000.0);
  endfunction

  // Plans the edge that answers a strobe cycle which began at cycle_at
  task automatic pe_plan(int lane, realtime cycle_at, logic [15:0] s);
    realtime now;
    realtime delay;
    realtime data_at;
    realtime edge_at;
    realtime low;
    now = $realtime;
    delay = pe_base[lane] - pe_jitter[lane] + jitter(2.0 * pe_jitter[lane]);
    if (delay < 12.0)
      delay = 12.0;
    if (delay > 108.0)
      delay = 108.0;
    if (now <= pe_last_edge[lane] + 9.0) begin
      low = rmax(now + 0.001, pe_last_edge[lane] + 1.0);
      data_at = low + jitter(pe_last_edge[lane] + 9.0 - low);
    end else begin
      data_at = now + 0.25;
    end
    edge_at = rmax(cycle_at + delay, rmax(pe_last_edge[lane] + 20.0, data_at + 11.0));
    if (edge_at == pe_last_edge[lane] + 20.0)
      pe_min_spacing_hits[lane]++;
    if (edge_at > cycle_at + 108.0)
      error($sformatf("bench pin electronics of lane %0d cannot answer a strobe within 108 ns", lane));
    if (edge_at - cycle_at > pe_max_delay[lane])
      pe_max_delay[lane] = edge_at - cycle_at;
    if (edge_at - cycle_at < pe_min_delay[lane])
      pe_min_delay[lane] = edge_at - cycle_at;
    pe_last_edge[lane] = edge_at;
    spawn_drive(lane, pe_gen[lane], data_at, edge_at, s);
  endtask

  // A lane clock that runs freely while its capture path is held in reset
  task automatic pe_free_run(int lane, int gen);
    realtime step;
    while (gen == pe_gen[lane] && pe_free[lane] != 0) begin
      step = 10.0 + jitter(7.0);
      #(step);
      if (gen != pe_gen[lane] || pe_free[lane] == 0)
        break;
      rclk[lane] = 1'b1;
      pe_last_edge[lane] = $realtime;
      #(1.0 + jitter(8.0));
      cap_data[lane] = 16'($urandom);
      #10.0;
      rclk[lane] = 1'b0;
    end
  endtask

  // A forked child reads its parent's variables when it runs, so every spawn goes through a task
  // whose own arguments stay fixed
  task automatic spawn_free_run(int lane, int gen);
    fork
      pe_free_run(lane, gen);
    join_none
  endtask

  task automatic spawn_drive(int lane, int gen, realtime data_at, realtime edge_at, logic [15:0] s);
    fork
      pe_drive(lane, gen, data_at, edge_at, s);
    join_none
  endtask

  task automatic spawn_core_reset(int delay, int length, int running, int access, int off_assert,
                                  int off_deassert);
    fork
      core_reset_seq(delay, length, running, access, off_assert, off_deassert);
    join_none
  endtask

  task automatic spawn_cap_reset(int lane, int delay, int length, int running, int access, int off_assert,
                                 int off_deassert);
    fork
      cap_reset_seq(lane, delay, length, running, access, off_assert, off_deassert);
    join_none
  endtask

  // One edge in the first core cycle after a capture reset ends
  task automatic pe_access(int lane);
    realtime edge_at;
    edge_at = rmax($realtime + 4.0, pe_last_edge[lane] + 20.0);
    pe_last_edge[lane] = edge_at;
    spawn_drive(lane, pe_gen[lane], $realtime + 0.5, edge_at, 16'hffff);
  endtask

  // Phase set-up

  function automatic void start_phase(int c_d);
    for (int lane = 0; lane < 4; lane++) begin
      cand_t c;
      lane_list[lane].delete();
      c = '0;
      c.mode = M_HOLD;
      c.restart = 2;
      c.hold_start = c_d - 13;
      c.prev_end = BEFORE;
      c.since = BEFORE;
      c.ready_end = -1;
      c.last_r = -1;
      cand[lane][0] = c;
      ncand[lane] = 1;
      acc_count[lane] = 0;
      cpl_index[lane] = 0;
      check_index[lane] = 0;
      credits[lane] = 512;
      rs_assert[lane] = c_d - 20;
      rs_deassert[lane] = c_d;
    end
    for (int r = 0; r < rec_count; r++)
      if (rphase(r) == phase)
        lane_list[rlane(r)].push_back(r);
    cur_index = 0;
    cur_entry = '0;
    pressure_count = 0;
    recent.delete();
    pend_index.delete();
    pend_entry.delete();
    drain_acc.delete();
    drain_is_select.delete();
    drain_limit.delete();
    drain_rise = NEVER;
  endfunction

  // Lane step

  function automatic void dump_lane(int lane, logic [31:0] v, int ti, ref succ_t all[$]);
    $display("  lane %0d observed %08h vec_tset %0d, %0d candidates:", lane, v, ti, ncand[lane]);
    for (int i = 0; i < all.size() && i < 6; i++) begin
      int r;
      r = (all[i].c.d < lane_list[lane].size()) ? lane_list[lane][all[i].c.d] : -1;
      $display("    expected %08h tset %0d (mode %0d, descriptor %0d record %0d kind %0d pos %0d start %0d word %08h)",
               all[i].v, all[i].tset, all[i].c.mode, all[i].c.d, r,
               (r >= 0) ? rkind(r) : -1, all[i].c.pos, all[i].c.start,
               (r >= 0) ? rw(r, 20) : 0);
    end
  endfunction

  task automatic lane_step(int lane, logic [31:0] v, int ti, int t);
    succ_t all [$];
    succ_t keep [$];
    int strobe_kind;
    int agree;
    int all_started;
    logic [15:0] s;
    lane_drove[lane] = 0;
    if (lane_dead[lane] != 0) begin
      if (has_strobe(v) && rst_cap_n[lane])
        pe_plan(lane, edge_time, 16'($urandom));
      return;
    end
    for (int i = 0; i < ncand[lane]; i++)
      gen_succ(lane, cand[lane][i], t, all);
    foreach (all[i])
      if (all[i].v == v && (all[i].tset < 0 || all[i].tset == ti))
        keep.push_back(all[i]);
    if (keep.size() == 0) begin
      int due;
      due = head_due(lane, t);
      if (due >= 0)
        error($sformatf("lane %0d head to vector: record %0d, accepted at cycle %0d into an idle lane, misses its cycle",
                        lane, due, acc_cycle[due]));
      else
        error($sformatf("lane %0d vector mismatch", lane));
      dump_lane(lane, v, ti, all);
      lane_dead[lane] = 1;
      return;
    end

    // Strobe: device answer and ready instants
    if (has_strobe(v)) begin
      strobe_kind = keep[0].strobe;
      agree = 1;
      foreach (keep[i])
        if (keep[i].strobe != strobe_kind ||
            (strobe_kind == S_POLL && (keep[i].srec != keep[0].srec || keep[i].spoll != keep[0].spoll ||
                                       keep[i].safter != keep[0].safter ||
                                       keep[i].sinwait != keep[0].sinwait)))
          agree = 0;
      if (agree == 0) begin
        error($sformatf("lane %0d strobe is ambiguous for the bench (test case fault)", lane));
        lane_dead[lane] = 1;
        return;
      end
      if (strobe_kind == S_POLL) begin
        s = device_sample(lane, v, S_POLL, keep[0].srec, keep[0].spoll, keep[0].safter, keep[0].sinwait);
        polls_total++;
      end else begin
        s = device_sample(lane, v, strobe_kind, -1, 0, 0, 0);
      end
      if (rst_cap_n[lane] && rst_core_n)
        pe_plan(lane, edge_time, s);
      if (strobe_kind == S_POLL) begin
        int rr;
        int ready;
        rr = keep[0].srec;
        ready = sample_ready(rr, keep[0].spoll, s);
        if (ready != 0)
          polls_ready++;
        if (ready != 0) begin
          int n;
          n = keep.size();
          for (int i = 0; i < n; i++) begin
            if (keep[i].ended == 0 && keep[i].c.mode == M_RUN && keep[i].c.ready_end < 0 &&
                keep[i].c.limit_off == 0) begin
              int rel;
              rel = t + 14 - keep[i].c.start;
              if (rel <= rlimit(rr) - 7) begin
                keep[i].c.ready_end = t + READY_TO_LAST;
              end else if (rel <= rlimit(rr) - 1) begin
                succ_t x;
                x = keep[i];
                x.c.ready_end = t + READY_TO_LAST;
                x.c.limit_off = 1;
                keep.push_back(x);
              end
            end
          end
        end
      end
    end

    // Completions seen so far rule out some timings
    begin
      succ_t valid [$];
      foreach (keep[i]) begin
        cand_t c;
        int r;
        int ok;
        c = keep[i].c;
        ok = 1;
        if (c.mode == M_RUN || c.paused != 0) begin
          r = lane_list[lane][c.d];
          if (cpl_cycle[r] != NEVER && t > cpl_cycle[r] + CPL_EARLY)
            ok = 0;
        end
        if (c.last_r >= 0) begin
          if (cpl_cycle[c.last_r] != NEVER) begin
            if (cpl_cycle[c.last_r] < c.last_t - CPL_EARLY)
              ok = 0;
            keep[i].c.last_r = -1;
            keep[i].c.last_t = 0;
          end else if (t > c.last_t + CPL_LATE) begin
            ok = 0;
          end
        end
        if (ok != 0)
          valid.push_back(keep[i]);
      end
      if (valid.size() == 0) begin
        error($sformatf("lane %0d: vectors and completions disagree in timing", lane));
        dump_lane(lane, v, ti, keep);
        lane_dead[lane] = 1;
        return;
      end
      keep = valid;
    end

    // Record starts and ends
    all_started = 1;
    foreach (keep[i])
      if (keep[i].started == 0 || keep[i].started != keep[0].started)
        all_started = 0;
    foreach (keep[i]) begin
      if (keep[i].started != 0) begin
        int r;
        r = keep[i].started - 1;
        if (start_first[r] == NEVER) begin
          start_first[r] = t;
          if (rhas_targets(r) != 0)
            pressure_count--;
        end
        start_last[r] = t;
        // A HOLD, CONFIG or VOID shows only idle vectors, so the port does not tell when it started
        if (all_started != 0 && head_candidate[r] == 1 && head_exact(r, keep[i].c) != 0 &&
            (rkind(r) == K_SHIFT || rkind(r) == K_WAIT)) begin
          int first;
          int last;
          head_candidate[r] = 2;
          head_window(r, first, last);
          if (first == last) begin
            head_candidate[r] = 3;
            head_held[lane][(first == acc_cycle[r] + 3 + HEAD_IDLE) ? 0 : 1]++;
          end
          if (last == acc_cycle[r] + 3 + HEAD_IDLE) begin
            head_count++;
            if (t - (acc_cycle[r] + 3) > head_max)
              head_max = t - (acc_cycle[r] + 3);
          end
        end
      end
      if (keep[i].ended != 0) begin
        int r;
        r = keep[i].ended - 1;
        if (end_first[r] == NEVER)
          end_first[r] = t;
        end_last[r] = t;
        outcome[r] = outcome[r] | (keep[i].fail != 0 ? 2 : 1);
      end
    end

    // Merge identical candidates
    ncand[lane] = 0;
    foreach (keep[i]) begin
      int dup;
      dup = 0;
      for (int j = 0; j < ncand[lane]; j++)
        if (cand[lane][j] == keep[i].c)
          dup = 1;
      if (dup == 0) begin
        if (ncand[lane] == MAXCAND) begin
          error($sformatf("lane %0d: more than %0d timing candidates (test case fault)", lane, MAXCAND));
          lane_dead[lane] = 1;
          return;
        end
        cand[lane][ncand[lane]] = keep[i].c;
        ncand[lane]++;
      end
    end

    lane_drove[lane] = 1;
    foreach (keep[i])
      if (keep[i].desc == 0)
        lane_drove[lane] = 0;

    // Figures that need one candidate
    if (keep.size() == 1 && keep[0].resume > 0) begin
      resume_count++;
      if (keep[0].resume > resume_max)
        resume_max = keep[0].resume;
    end
  endtask

  // Completions

  function automatic int lane_past(int lane, int index);
    for (int i = 0; i < ncand[lane]; i++)
      if (cand[lane][i].d <= index)
        return 0;
    return 1;
  endfunction

  task automatic completion_step(int t, logic [3:0] credit, logic [3:0] failed);
    for (int lane = 0; lane < 4; lane++) begin
      if (failed[lane] && !credit[lane])
        error($sformatf("cpl_fail[%0d] without cpl_credit", lane));
      if (credit[lane]) begin
        if (cpl_index[lane] >= acc_count[lane]) begin
          error($sformatf("cpl_credit[%0d] with no outstanding descriptor", lane));
        end else begin
          int r;
          r = lane_list[lane][cpl_index[lane]];
          cpl_cycle[r] = t;
          cpl_failed[r] = failed[lane] ? 1 : 0;
          cpl_index[lane]++;
          credits[lane]++;
          if (credits[lane] > 512)
            error($sformatf("lane %0d credits above 512", lane));
        end
      end

      // Timing and outcome, once no candidate can still end the record
      while (lane_dead[lane] == 0 && check_index[lane] < acc_count[lane] &&
             lane_past(lane, check_index[lane]) != 0) begin
        int r;
        r = lane_list[lane][check_index[lane]];
        if (cpl_cycle[r] == NEVER) begin
          if (t > end_last[r] + CPL_LATE)
            error($sformatf("lane %0d descriptor %0d (record %0d) ended at cycle %0d without completion",
                            lane, check_index[lane], r, end_last[r]));
          else
            break;
        end else begin
          int expect_fail;
          if (cpl_cycle[r] < end_first[r] - CPL_EARLY || cpl_cycle[r] > end_last[r] + CPL_LATE)
            error($sformatf("lane %0d descriptor %0d completion at cycle %0d, its last vector at %0d",
                            lane, check_index[lane], cpl_cycle[r], end_last[r]));
          if (end_first[r] == end_last[r]) begin
            if (cpl_cycle[r] - end_last[r] < cpl_lat_min)
              cpl_lat_min = cpl_cycle[r] - end_last[r];
            if (cpl_cycle[r] - end_last[r] > cpl_lat_max)
              cpl_lat_max = cpl_cycle[r] - end_last[r];
          end
          // Either outcome is allowed for a ready instant in the last 6 cycles of the limit
          expect_fail = rfail(r);
          if (expect_fail != 2 && (outcome[r] & (cpl_failed[r] != 0 ? 2 : 1)) == 0)
            error($sformatf("lane %0d descriptor %0d: cpl_fail %0d disagrees with its vectors",
                            lane, check_index[lane], cpl_failed[r]));
          if (expect_fail != 2 && expect_fail != cpl_failed[r])
            error($sformatf("lane %0d descriptor %0d (word %08h): cpl_fail %0d, model expects %0d",
                            lane, check_index[lane], rw(r, 20), cpl_failed[r], expect_fail));
          if (cpl_failed[r] != 0 && rkind(r) == K_WAIT)
            waits_failed++;
        end
        check_index[lane]++;
      end
    end
  endtask


  // Drain checks

  // A lane completes in order, so its last beat before the drain decides; the result is the
  // cycle by which every lane had completed them, or NEVER
  function automatic int drain_done(int index);
    int latest;
    latest = BEFORE;
    for (int lane = 0; lane < 4; lane++) begin
      int i;
      i = int'(drain_limit[index][32 * lane +: 32]) - 1;
      if (i >= 0) begin
        if (cpl_cycle[lane_list[lane][i]] == NEVER)
          return NEVER;
        if (cpl_cycle[lane_list[lane][i]] > latest)
          latest = cpl_cycle[lane_list[lane][i]];
      end
    end
    return latest;
  endfunction

  // desc_ready is low from the cycle after a drain beat until every lane beat accepted before it has
  // completed, which it may rise with
  task automatic drain_step(int t, logic ready);
    int done;
    int bound;
    if (drain_acc.size() > 0 && drain_rise != NEVER && t > drain_rise) begin
      done = drain_done(0);
      if (done == NEVER || done > drain_rise)
        error($sformatf("desc_ready high at cycle %0d before the drain of the beat accepted at %0d", drain_rise,
                        drain_acc[0]));
      if (drain_is_select[0] != 0 && pend_index.size() > 0 && pend_index[0] == cur_index) begin
        cur_entry = pend_entry[0];
        void'(pend_index.pop_front());
        void'(pend_entry.pop_front());
      end
      void'(drain_acc.pop_front());
      void'(drain_is_select.pop_front());
      drain_limit.delete(0);
      drain_rise = NEVER;
    end
    if (drain_acc.size() == 0)
      return;
    if (drain_rise == NEVER && t >= drain_acc[0] + 1 && ready) begin
      if (t == drain_acc[0] + 1)
        error($sformatf("desc_ready high in the cycle after the drain beat accepted at %0d", drain_acc[0]));
      drain_rise = t;
    end else if (!ready) begin
      done = drain_done(0);
      // A select also waits for the capture restart flushes near it (interface, Drain): two bus cycles of up to
      // ratio 80 on each lane, and the bus cycle that a lane finishes as its restart begins
      bound = (drain_is_select[0] != 0) ? 16 + 4 * (2 * 80 + 6) + 80 : 16;
      if (done != NEVER && t > done + bound && t > drain_acc[0] + bound) begin
        error($sformatf("drain of the beat accepted at %0d does not finish (lanes drained at %0d)",
                        drain_acc[0], done));
        void'(drain_acc.pop_front());
        void'(drain_is_select.pop_front());
        drain_limit.delete(0);
      end
    end
  endtask

  // Driver

  function automatic int cmd(int i);
    return int'(mem[cmd_base + i]);
  endfunction

  function automatic int lane_quiet();
    for (int lane = 0; lane < 4; lane++) begin
      if (cpl_index[lane] < acc_count[lane])
        return 0;
    end
    return 1;
  endfunction

  task automatic core_reset_seq(int delay, int length, int running, int access, int off_assert,
                                int off_deassert);
    repeat (delay) @(posedge clk_core);
    #(real'(off_assert) / 1000.0);
    rst_core_n = 1'b0;
    core_in_reset = 1;
    reset_pending = 0;
    skip_to_phase = 1;
    for (int lane = 0; lane < 4; lane++) begin
      pe_gen[lane]++;
      pe_free[lane] = running;
      ncand[lane] = 0;
      if (running != 0)
        spawn_free_run(lane, pe_gen[lane]);
    end
    repeat (length) @(posedge clk_core);
    #(real'(off_deassert) / 1000.0);
    for (int lane = 0; lane < 4; lane++) begin
      pe_free[lane] = 0;
      pe_gen[lane]++;
    end
    rst_core_n = 1'b1;
    core_in_reset = 0;
    core_deassert = cyc;
    vec_valid_seen = 0;
    phase++;
    start_phase(cyc);
    waiting_deassert = 0;
    if (access != 0)
      for (int lane = 0; lane < 4; lane++)
        pe_access(lane);
  endtask

  task automatic cap_reset_seq(int lane, int delay, int length, int running, int access, int off_assert,
                               int off_deassert);
    repeat (delay) @(posedge clk_core);
    #(real'(off_assert) / 1000.0);
    rst_cap_n[lane] = 1'b0;
    restarts_seen++;
    rs_assert[lane] = cyc;
    rs_deassert[lane] = NEVER;
    for (int i = 0; i < ncand[lane]; i++)
      if (cand[lane][i].restart == 0)
        cand[lane][i].restart = 1;
    pe_gen[lane]++;
    pe_free[lane] = running;
    if (running != 0)
      spawn_free_run(lane, pe_gen[lane]);
    repeat (length) @(posedge clk_core);
    #(real'(off_deassert) / 1000.0);
    pe_free[lane] = 0;
    pe_gen[lane]++;
    rst_cap_n[lane] = 1'b1;
    rs_deassert[lane] = cyc;
    if (access != 0)
      pe_access(lane);
  endtask

  task automatic driver_step(int t, logic ready);
    logic [63:0] beat;

    // Acceptance of the beat offered in this cycle
    if (desc_valid && ready && rst_core_n) begin
      int r;
      beat = desc_data;
      r = offer_rec;
      if (r >= 0) begin
        int lane;
        lane = rlane(r);
        acc_cycle[r] = t;
        acc_count[lane]++;
        credits[lane]--;
        if (lane_list[lane][acc_count[lane] - 1] != r)
          error($sformatf("bench: record %0d accepted out of its lane order", r));
        if (rhas_targets(r) != 0) begin
          recent_target_beat = t;
          pressure_count++;
        end
        recent.push_back(r);
        if (recent.size() > 8)
          void'(recent.pop_front());
      end else if (beat[63:62] == 2'b10) begin
        if (beat[61])
          table_entry[beat[39:32]][63:32] = beat[31:0];
        else
          table_entry[beat[39:32]][31:0] = beat[31:0];
      end
      if (beat[63:62] == 2'b10 || (beat[63:62] == 2'b11 && beat[61] == 1'b0)) begin
        drain_acc.push_back(t);
        drain_is_select.push_back((beat[63:62] == 2'b11 && beat[60] == 1'b0) ? 1 : 0);
        drain_limit.push_back({acc_count[3], acc_count[2], acc_count[1], acc_count[0]});
        if (beat[63:62] == 2'b11 && beat[60] == 1'b0) begin
          pend_index.push_back(int'(beat[7:0]));
          pend_entry.push_back(table_entry[beat[7:0]]);
        end
      end
      offer = 0;
      beats_taken++;
    end
  endtask

  // Chooses the beat for the next cycle
  task automatic driver_next();
    int op;
    int arg;
    if (core_in_reset != 0 || waiting_deassert != 0) begin
      desc_valid = 1'b0;
      return;
    end
    if (skip_to_phase != 0) begin
      while (((cmd(pc) >> 24) & 255) != 6 && pc < cmd_words)
        pc += cmd_len(pc);
      pc += 1;
      skip_to_phase = 0;
      offer = 0;
      idle_left = 0;
      quiet_wait = 0;
    end
    forever begin
      if (offer != 0) begin
        if (offer_rec >= 0 && credits[rlane(offer_rec)] <= 0) begin
          desc_valid = 1'b0;
          return;
        end
        desc_valid = 1'b1;
        desc_data = offer_beat;
        return;
      end
      if (idle_left > 0) begin
        idle_left--;
        desc_valid = 1'b0;
        desc_data = {$urandom, $urandom};
        return;
      end
      if (quiet_wait != 0) begin
        if (lane_quiet() == 0) begin
          desc_valid = 1'b0;
          return;
        end
        quiet_wait = 0;
        idle_left = quiet_left;
        continue;
      end
      if (pc >= cmd_words) begin
        desc_valid = 1'b0;
        driver_done = 1;
        return;
      end
      op = (cmd(pc) >> 24) & 255;
      arg = cmd(pc) & 32'hffffff;
      case (op)
        1: begin
          offer = 1;
          offer_rec = arg - 1;
          offer_beat = {mem[cmd_base + pc + 1], mem[cmd_base + pc + 2]};
        end
        2: idle_left = arg;
        3: begin
          quiet_wait = 1;
          quiet_left = arg;
        end
        4: begin
          reset_pending = 1;
          spawn_core_reset(arg, cmd(pc + 1) & 16'hffff, (cmd(pc + 1) >> 16) & 1, (cmd(pc + 1) >> 17) & 1,
                           cmd(pc + 2) & 16'hffff, (cmd(pc + 2) >> 16) & 16'hffff);
        end
        5: begin
          spawn_cap_reset((cmd(pc + 1) >> 24) & 3, arg, cmd(pc + 1) & 16'hffff, (cmd(pc + 1) >> 16) & 1,
                          (cmd(pc + 1) >> 17) & 1, cmd(pc + 2) & 16'hffff, (cmd(pc + 2) >> 16) & 16'hffff);
        end
        6: begin
          if (reset_pending != 0) begin
            desc_valid = 1'b0;
            return;
          end
        end
        7: begin
          pe_base[arg & 3] = real'(cmd(pc + 1)) / 1000.0;
          pe_jitter[arg & 3] = real'(cmd(pc + 2) & 32'hffffff) / 1000.0;
          pe_poison[arg & 3] = (cmd(pc + 2) >> 24) & 1;
        end
        8: begin
          if (lane_quiet() == 0) begin
            desc_valid = 1'b0;
            return;
          end
          driver_done = 1;
          desc_valid = 1'b0;
          return;
        end
        default: begin
          error($sformatf("bench: unknown command %0d at %0d", op, pc));
          driver_done = 1;
          return;
        end
      endcase
      pc += cmd_len(pc);
    end
  endtask

  function automatic int cmd_len(int at);
    case ((cmd(at) >> 24) & 255)
      1, 4, 5, 7: return 3;
      default: return 1;
    endcase
  endfunction

  // Cycle monitor

  always @(posedge clk_core) begin
    cyc <= cyc + 1;
    edge_time = $realtime;
  end

  task automatic monitor(int t);
    logic ready;
    logic [3:0] credit;
    logic [3:0] failed;
    logic valid;
    logic [127:0] state;
    int ti;
    int checking;
    ready = desc_ready;
    credit = cpl_credit;
    failed = cpl_fail;
    valid = vec_valid;
    state = vec_state;
    ti = int'(vec_tset);

    // Reset window
    checking = (t >= 2) ? 1 : 0;
    if (rst_core_n == 1'b0 || t <= core_deassert + 2) begin
      if (checking != 0 && (ready !== 1'b0 || credit !== 4'b0 || failed !== 4'b0 || valid !== 1'b0))
        error($sformatf("outputs not idle in reset: desc_ready %b cpl_credit %b cpl_fail %b vec_valid %b",
                        ready, credit, failed, valid));
      ready_low_run = 0;
      return;
    end

    // Vector port, valid from the fifth rising edge after rst_core_n rises
    if (t < core_deassert + VALID_EDGE) begin
      if (valid !== 1'b0)
        error($sformatf("vec_valid %b at rising edge %0d after reset", valid, t - core_deassert));
    end else if (valid !== 1'b1) begin
      error($sformatf("vec_valid %b at rising edge %0d after reset", valid, t - core_deassert));
    end else begin
      if (vec_valid_seen == 0) begin
        vec_valid_seen = 1;
        vec_valid_delay = t - core_deassert;
      end
      if (ti != cur_index) begin
        if (pend_index.size() > 0 && ti == pend_index[0]) begin
          cur_index = pend_index[0];
          cur_entry = pend_entry[0];
          void'(pend_index.pop_front());
          void'(pend_entry.pop_front());
        end else begin
          error($sformatf("vec_tset %0d, set in force %0d", ti, cur_index));
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (trace_lanes[lane])
          $display("trace %0d lane %0d %08h tset %0d ready %b credit %b fail %b | %0d candidates, mode %0d d %0d pos %0d",
                   t, lane, state[32 * lane +: 32], ti, ready, credit, failed, ncand[lane], cand[lane][0].mode,
                   cand[lane][0].d, cand[lane][0].pos);
        lane_step(lane, state[32 * lane +: 32], ti, t);
      end
      fill_step(t);
    end

    // Stream and completions
    if (^{ready, credit, failed} === 1'bx)
      error("unknown value on desc_ready or cpl_*");
    completion_step(t, credit, failed);
    drain_step(t, ready);
    if (!ready && drain_acc.size() == 0 && pressure_count == 0 && t > recent_target_beat + 6) begin
      ready_low_run++;
      if (ready_low_run > 3)
        error("desc_ready low with no drain and no scoreboard entry outstanding");
    end else begin
      ready_low_run = 0;
    end
    if (!ready) begin
      stall_step(t);
      ready_low_cycles++;
    end
  endtask

  // Beats held in the skid register while desc_ready is low start late by as much
  task automatic stall_step(int t);
    foreach (recent[i]) begin
      int r;
      r = recent[i];
      if (acc_cycle[r] >= t - 3 - stall[r] && start_first[r] == NEVER)
        stall[r]++;
    end
  endtask

  task automatic fill_step(int t);
    int all_run;
    int any_done;
    if ((flags & 1) == 0)
      return;
    all_run = 1;
    any_done = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_drove[lane] == 0)
        all_run = 0;
      if (ncand[lane] >= 1 && cand[lane][0].d >= lane_list[lane].size() && lane_list[lane].size() > 0)
        any_done = 1;
    end
    if (fill_start == NEVER && all_run != 0)
      fill_start = t;
    if (fill_start != NEVER && fill_end == NEVER) begin
      if (any_done != 0)
        fill_end = t;
      else if (all_run != 0)
        fill_count++;
      else if (trace_lanes != 0)
        $display("trace %0d fill gap, lanes driving %0d%0d%0d%0d", t, lane_drove[3], lane_drove[2], lane_drove[1],
                 lane_drove[0]);
    end
  endtask

  // A descriptor that arrives at an idle, running, unblocked lane with an empty queue, whatever
  // timing the lane's earlier descriptors had
  task automatic head_mark(int t);
    for (int lane = 0; lane < 4; lane++) begin
      int r;
      int idx;
      int idle;
      idx = acc_count[lane] - 1;
      if (idx < 0)
        continue;
      r = lane_list[lane][idx];
      if (acc_cycle[r] != t || ncand[lane] == 0 || drain_acc.size() != 0)
        continue;
      idle = 1;
      for (int i = 0; i < ncand[lane]; i++) begin
        cand_t c;
        c = cand[lane][i];
        if (c.mode != M_GAP || c.d != idx || c.restart != 0 || c.prev_end >= t)
          idle = 0;
      end
      if (idle != 0)
        head_candidate[r] = 1;
    end
  endtask

  always @(negedge clk_core) begin
    if (finish_count == 0) begin
      monitor(cyc);
      driver_next();
      if (desc_valid && desc_ready && rst_core_n)
        driver_step_accept();
      scan_in = 8'($urandom);
      end_step(cyc);
    end
  end

  // Acceptance is decided with the beat chosen for this cycle
  task automatic driver_step_accept();
    driver_step(cyc, 1'b1);
    head_mark(cyc);
  endtask

  task automatic end_step(int t);
    int done;
    if (first_error_cycle != NEVER && t > first_error_cycle + 40) begin
      finish_run();
      return;
    end
    if (t > watchdog) begin
      error($sformatf("watchdog: the run did not finish within %0d cycles", watchdog));
      finish_run();
      return;
    end
    done = driver_done;
    if (done != 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (cpl_index[lane] < acc_count[lane] || check_index[lane] < acc_count[lane])
          done = 0;
        for (int i = 0; i < ncand[lane]; i++)
          if (cand[lane][i].mode != M_GAP || cand[lane][i].d < acc_count[lane])
            done = 0;
      end
    end
    if (done != 0) begin
      if (finish_wait == NEVER)
        finish_wait = t + 40;
      else if (t >= finish_wait)
        finish_run();
    end
  endtask

  int finish_wait;
  logic [3:0] trace_lanes;

  task automatic finish_run();
    finish_count = 1;
    for (int lane = 0; lane < 4; lane++)
      $display("lane %0d: %0d descriptors, %0d rclk edges, edge delay %0.1f to %0.1f ns, %0d edges at 20 ns",
               lane, acc_count[lane], pe_edges[lane], pe_min_delay[lane], pe_max_delay[lane],
               pe_min_spacing_hits[lane]);
    $display("%0d beats taken, desc_ready low in %0d cycles", beats_taken, ready_low_cycles);
    $display("polls %0d (ready %0d), waits failed %0d, capture resets %0d, cpl latency %0d to %0d, vec_valid after %0d",
             polls_total, polls_ready, waits_failed, restarts_seen, cpl_lat_min, cpl_lat_max, vec_valid_delay);
    if ((flags & 1) != 0) begin
      if (fill_start == NEVER) begin
        error("workload: the four lanes never ran together");
      end else begin
        if (fill_end == NEVER)
          fill_end = cyc;
        $display("fill window %0d to %0d, %0d of %0d cycles", fill_start, fill_end, fill_count,
                 fill_end - fill_start);
        $display("FIGURE vector_fill_permille %0d", (fill_count * 1000) / (fill_end - fill_start));
        // The workload keeps every lane's descriptors at 4 cycles or more on average, so each lane
        // must drive a vector in every cycle of the window
        if (fill_count != fill_end - fill_start)
          error($sformatf("workload: all four lanes drove vectors in only %0d of %0d cycles", fill_count,
                          fill_end - fill_start));
      end
    end
    $display("head to vector held exactly, lanes 0 to 3: at 5 cycles %0d %0d %0d %0d, at 6 cycles %0d %0d %0d %0d",
             head_held[0][0], head_held[1][0], head_held[2][0], head_held[3][0], head_held[0][1],
             head_held[1][1], head_held[2][1], head_held[3][1]);
    if (errors == 0)
      for (int r = 0; r < rec_count; r++)
        if (rhead_check(r) != 0 && head_candidate[r] != 3)
          error($sformatf("record %0d (lane %0d, accepted at cycle %0d) met no idle lane, so its head to vector went unchecked",
                          r, rlane(r), acc_cycle[r]));
    if (head_count > 0)
      $display("FIGURE head_to_vector_cycles %0d", head_max);
    if (resume_count > 0)
      $display("FIGURE ready_resume_cycles %0d", resume_max);
    if (head_max > HEAD_LIMIT)
      error($sformatf("head to vector %0d cycles", head_max));
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Start

  initial begin
    logic [31:0] header [16];
    clk_core = 1'b0;
    rst_core_n = 1'b1;
    desc_valid = 1'b0;
    desc_data = '0;
    rclk = '0;
    rst_cap_n = '1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < 4; lane++) begin
      cap_data[lane] = '0;
      pe_base[lane] = 40.0;
      pe_jitter[lane] = 0.0;
      pe_poison[lane] = 1;
      pe_gen[lane] = 0;
      pe_last_edge[lane] = -100.0;
      pe_free[lane] = 0;
      pe_edges[lane] = 0;
      pe_min_spacing_hits[lane] = 0;
      pe_max_delay[lane] = 0.0;
      pe_min_delay[lane] = 1000.0;
      lane_dead[lane] = 0;
      ncand[lane] = 0;
      head_held[lane][0] = 0;
      head_held[lane][1] = 0;
      acc_count[lane] = 0;
      cpl_index[lane] = 0;
      check_index[lane] = 0;
      credits[lane] = 512;
      rs_assert[lane] = BEFORE;
      rs_deassert[lane] = NEVER;
    end
    for (int i = 0; i < 256; i++)
      table_entry[i] = '0;
    cyc = 0;
    errors = 0;
    first_error_cycle = NEVER;
    phase = 0;
    core_in_reset = 1;
    core_deassert = NEVER;
    vec_valid_seen = 0;
    ready_low_run = 0;
    recent_target_beat = BEFORE;
    pressure_count = 0;
    finish_count = 0;
    finish_wait = NEVER;
    driver_done = 0;
    pc = 0;
    idle_left = 0;
    quiet_left = 0;
    quiet_wait = 0;
    offer = 0;
    offer_rec = -1;
    offer_beat = '0;
    reset_pending = 0;
    skip_to_phase = 0;
    waiting_deassert = 1;
    head_max = 0;
    head_count = 0;
    resume_max = 0;
    resume_count = 0;
    fill_start = NEVER;
    fill_end = NEVER;
    fill_count = 0;
    cpl_lat_min = NEVER;
    cpl_lat_max = BEFORE;
    vec_valid_delay = 0;
    polls_ready = 0;
    polls_total = 0;
    waits_failed = 0;
    restarts_seen = 0;
    ready_low_cycles = 0;
    beats_taken = 0;
    drain_rise = NEVER;
    cur_index = 0;
    cur_entry = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test= given");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.0;
    if (!$value$plusargs("trace=%h", trace_lanes))
      trace_lanes = '0;
    case_file = {"tests/cases/", test_name, ".hex"};
    for (int i = 0; i < 16; i++)
      mem[i] = 32'h0;
    $readmemh(case_file, mem);
    for (int i = 0; i < 16; i++)
      header[i] = mem[i];
    if (header[0] != 32'h50414531) begin
      $display("BENCH FAIL: %s is missing or has no case header", case_file);
      $finish;
    end
    cmd_base = int'(header[1]);
    cmd_words = int'(header[2]);
    rec_base = int'(header[3]);
    rec_count = int'(header[4]);
    watchdog = int'(header[7]);
    flags = int'(header[8]);
    acc_cycle = new[rec_count];
    stall = new[rec_count];
    start_first = new[rec_count];
    start_last = new[rec_count];
    end_first = new[rec_count];
    end_last = new[rec_count];
    cpl_cycle = new[rec_count];
    cpl_failed = new[rec_count];
    outcome = new[rec_count];
    head_candidate = new[rec_count];
    for (int r = 0; r < rec_count; r++) begin
      acc_cycle[r] = -1;
      stall[r] = 0;
      start_first[r] = NEVER;
      start_last[r] = NEVER;
      end_first[r] = NEVER;
      end_last[r] = BEFORE;
      cpl_cycle[r] = NEVER;
      cpl_failed[r] = 0;
      outcome[r] = 0;
      head_candidate[r] = 0;
    end
    $display("test %s: %0d commands, %0d records, clk_core %0.3f ns", test_name, cmd_words, rec_count,
             period_ns);

    // Power-on reset, then the first phase. Both resets fall after time 0, so that a gate-level start
    // from random flop values sees an asserting edge.
    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = ~clk_core;
      end
    join_none
    #1.0;
    rst_core_n = 1'b0;
    #0.5;
    rst_cap_n = '0;
    repeat (4) @(posedge clk_core);
    #3.1;
    rst_cap_n = 4'hf;
    repeat (4) @(posedge clk_core);
    #2.3;
    rst_core_n = 1'b1;
    core_in_reset = 0;
    core_deassert = cyc;
    start_phase(cyc);
    waiting_deassert = 0;
  end

endmodule
