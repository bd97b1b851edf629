// Scheduler: allocates the FEC blocks of every pipe for the next interleaving
// frame. An allocation reads the descriptor set and the last history rows,
// models each receiver buffer, checks the shares and lets every lane step its
// own pipe budget one block per cycle, then hands unused cells out one pipe
// per cycle and steps again. It divides the IF into pacing intervals, merges
// the four paced sequences into the frame map one entry per cycle, writes the
// history rows and loads the staged signaling with the bank's ready flag.

module scheduler
  import yeppoon_pkg::*;
#(
  parameter int LANES = SCHED_LANES
) (
  input  logic                       clk,
  input  logic                       rst_n,
  // The lanes' clock gate takes scan_en alone as its test enable.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       scan_en,
  input  logic                       sched_en,
  input  logic [23:0]                if_cells,
  input  logic [23:0]                if_length,
  input  logic [4:0]                 desc_set,
  input  logic                       tick,
  input  logic                       target_bank,

  output logic                       desc_req,
  output logic                       desc_we,
  output logic [7:0]                 desc_addr,
  output logic [47:0]                desc_wdata,
  input  logic [47:0]                desc_rdata,
  // Read data arrives exactly two cycles after the request, which the
  // scheduler counts, so the wrappers' rvalid pulses are not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       desc_rvalid,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                       hist_req,
  output logic                       hist_we,
  output logic [7:0]                 hist_addr,
  output logic [63:0]                hist_wdata,
  input  logic [63:0]                hist_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       hist_rvalid,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                       host_req,
  input  logic                       host_we,
  input  logic                       host_hist,
  input  logic [7:0]                 host_row,
  // Bits 63:48 would only be written to u_hist, which the host cannot write.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                host_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                       host_done,
  output logic [63:0]                host_rdata,

  output logic                       map_we,
  output logic                       map_bank,
  output logic [8:0]                 map_addr,
  output logic [31:0]                map_wdata,

  output logic                       stage_load,
  output logic [NUM_PIPES-1:0][15:0] stage_blocks,
  output logic [15:0]                stage_total,
  output logic [NUM_PIPES-1:0][2:0]  stage_rates,
  output logic                       stage_share_err,
  output logic                       bank_done,

  output logic [11:0]                alloc_cycles,
  output logic                       share_err_event,
  output logic                       desc_err_event,
  output logic [NUM_PIPES-1:0]       desc_flags
);

  // With fewer lanes than pipes a lane serves pipes s and s + SLOTS in turn.
  // With more, LANES_PER_SLOT lanes test one and two blocks ahead.
  localparam int SLOTS = (LANES < NUM_PIPES) ? LANES : NUM_PIPES;
  localparam int LANES_PER_SLOT = LANES / SLOTS;
  localparam int PIPES_PER_SLOT = NUM_PIPES / SLOTS;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    STEP,
    LEFTOVER,
    SETTLE,
    MERGE,
    HISTORY,
    FINISH
  } state_t;

  // Per-pipe state
  logic [NUM_PIPES-1:0][23:0] share;
  logic [NUM_PIPES-1:0][19:0] cells;
  logic [NUM_PIPES-1:0][2:0]  rate;
  logic [NUM_PIPES-1:0]       valid;
  logic [NUM_PIPES-1:0][23:0] start_level;
  logic [NUM_PIPES-1:0][23:0] room;
  logic [NUM_PIPES-1:0][23:0] granted;
  logic [NUM_PIPES-1:0][7:0]  blocks;
  logic [NUM_PIPES-1:0][23:0] interval;
  logic [NUM_PIPES-1:0][23:0] due;
  logic [NUM_PIPES-1:0][7:0]  left;

  // Sequencing
  state_t      state;
  state_t      state_next;
  logic [4:0]  count;
  logic [4:0]  count_next;
  logic        second_pass;
  logic        sched_en_last;
  logic        start;
  logic        running;
  logic        busy;
  logic        enter_step;
  logic [11:0] cycle_count;
  logic [7:0]  alloc_number;
  logic        history_valid;
  logic        share_err;
  logic [SLOTS-1:0] slot_done;
  logic [NUM_PIPES-1:0] pending;

  assign start = sched_en && (tick || !sched_en_last);
  assign running = sched_en && !start;
  assign busy = (state != IDLE);

  always_comb begin
    state_next = state;
    if (start) begin
      state_next = SETUP;
    end else if (!sched_en) begin
      state_next = IDLE;
    end else begin
      case (state)
        SETUP: begin
          if (count == 5'd12)
            state_next = state_t'(share_err ? SETTLE : STEP);
        end
        STEP: begin
          if (&slot_done)
            state_next = state_t'(second_pass ? SETTLE : LEFTOVER);
        end
        LEFTOVER: begin
          if (count == 5'd6)
            state_next = STEP;
        end
        SETTLE: begin
          if (count == 5'd24)
            state_next = MERGE;
        end
        MERGE: begin
          if (pending == '0)
            state_next = HISTORY;
        end
        HISTORY: begin
          if (count == 5'd3)
            state_next = FINISH;
        end
        FINISH: begin
          state_next = IDLE;
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  assign enter_step = (state_next == STEP) && (state != STEP);
  assign count_next = (start || (state_next != state)) ? 5'd0 : (count + 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      second_pass <= 1'b0;
      sched_en_last <= 1'b0;
      cycle_count <= '0;
    end else begin
      state <= state_next;
      sched_en_last <= sched_en;
      count <= count_next;
      if (start) begin
        second_pass <= 1'b0;
      end else if (state == LEFTOVER) begin
        second_pass <= 1'b1;
      end
      if (start) begin
        cycle_count <= 12'd1;
      end else if (busy) begin
        cycle_count <= cycle_count + 12'd1;
      end
    end
  end

  // Completion
  // The history rows are written in the last four cycles before bank_done,
  // so an abandoned allocation rarely leaves any behind. A tick or SCHED_EN
  // falling in the last cycle wins, so the bank is never marked ready by an
  // allocation that was just abandoned.
  assign bank_done = (state == FINISH) && running;
  assign stage_load = bank_done;

  logic done_clk;

  clock_gate u_done_gate (
    .clk(clk),
    .enable(bank_done),
    .test_enable(scan_en),
    .clk_out(done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_cycles <= '0;
      alloc_number <= '0;
      history_valid <= 1'b0;
    end else begin
      alloc_cycles <= cycle_count;
      alloc_number <= alloc_number + 8'd1;
      history_valid <= 1'b1;
    end
  end

  // Setup schedule
  // Descriptor words B and A of pipe p arrive in cycles 2p + 2 and 2p + 3,
  // and its history row in 2p + 2. Each subtraction of the receiver model
  // has a cycle of its own: OCC - DRAIN in 2p + 3, BUF_SIZE - start in 2p + 4
  // and share - room in 2p + 5. The lane is written in 2p + 6.
  // A difference is registered before it is clamped, and the next stage
  // clamps it with the registered sign. This keeps the sign of a 24-bit
  // subtraction from fanning out across a word in the cycle that makes it.
  // The step flags of every sequence are registered one cycle ahead, so
  // each one is a flip-flop by the time it fans out.
  logic       setup_word_b;
  logic       setup_word_a;
  logic       setup_room;
  logic       setup_floor;
  logic       setup_lane;
  logic       setup_check;
  logic       pass_first;
  logic       pass_pool;
  logic       pass_avail;
  logic       pass_rest;
  logic       settle_occ;
  logic       divide_load;
  logic       divide_run;
  logic [NUM_PIPES-1:0] hand_pipe;
  logic [1:0] setup_read_pipe;
  logic [1:0] setup_late_pipe;
  logic [1:0] setup_lane_pipe;
  logic       in_setup;
  logic       in_leftover;
  logic       in_settle;
  logic       enter_leftover;
  logic       enter_settle;

  assign in_setup = (state == SETUP) && running;
  assign in_leftover = (state == LEFTOVER) && running;
  assign in_settle = (state == SETTLE) && running;
  assign enter_leftover = (state == STEP) && (&slot_done) && !second_pass && running;
  assign enter_settle = (((state == STEP) && (&slot_done) && second_pass) || ((state == SETUP) && (count == 5'd12) && share_err)) && running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_word_b <= 1'b0;
      setup_word_a <= 1'b0;
      setup_room <= 1'b0;
      setup_floor <= 1'b0;
      setup_lane <= 1'b0;
      setup_check <= 1'b0;
      pass_first <= 1'b0;
      pass_pool <= 1'b0;
      pass_avail <= 1'b0;
      pass_rest <= 1'b0;
      hand_pipe <= '0;
      settle_occ <= 1'b0;
      divide_load <= 1'b0;
      divide_run <= 1'b0;
    end else begin
      setup_word_b <= in_setup && count[0] && (count <= 5'd7);
      setup_word_a <= in_setup && !count[0] && (count >= 5'd2) && (count <= 5'd8);
      setup_room <= in_setup && count[0] && (count >= 5'd3) && (count <= 5'd9);
      setup_floor <= in_setup && !count[0] && (count >= 5'd4) && (count <= 5'd10);
      setup_lane <= in_setup && count[0] && (count >= 5'd5) && (count <= 5'd11);
      setup_check <= in_setup && (count == 5'd10);
      pass_first <= enter_leftover || enter_settle;
      pass_pool <= enter_leftover || (in_leftover && (count == 5'd0));
      pass_avail <= in_leftover && (count == 5'd0);
      pass_rest <= in_leftover && (count >= 5'd1) && (count <= 5'd4);
      hand_pipe <= {hand_pipe[NUM_PIPES-2:0], (count == 5'd2)} & {NUM_PIPES{in_leftover}};
      settle_occ <= in_settle && (count == 5'd0);
      divide_load <= enter_settle;
      divide_run <= in_settle && (count <= 5'd23);
    end
  end

  assign setup_read_pipe = count[2:1] - 2'd1;
  assign setup_late_pipe = count[2:1] - 2'd2;
  assign setup_lane_pipe = count[2:1] - 2'd3;

  // Descriptor word A
  logic [23:0] read_share;
  logic [19:0] read_cells;
  logic        read_normal;
  logic [2:0]  read_rate;
  logic        read_valid;
  logic [23:0] valid_share;

  assign read_share = desc_rdata[47:24];
  assign read_cells = desc_rdata[23:4];
  assign read_normal = desc_rdata[3];
  assign read_rate = desc_rdata[2:0];
  assign read_valid = !read_normal && (read_rate < 3'd6) && (read_cells != '0);
  assign valid_share = read_valid ? read_share : 24'd0;

  // Receiver model
  // The first allocation after reset finds no valid history row, so OCC is
  // copied as zero.
  logic [23:0] setup_occupancy;
  logic [23:0] setup_drain;
  logic [23:0] setup_buffer;
  logic [23:0] setup_share;
  logic [24:0] drain_diff;
  logic [24:0] room_diff;
  logic [24:0] floor_diff;
  logic [23:0] start_value;
  logic [23:0] room_value;
  logic [23:0] floor_value;

  assign start_value = drain_diff[24] ? 24'd0 : drain_diff[23:0];
  assign room_value = room_diff[24] ? 24'd0 : room_diff[23:0];
  assign floor_value = floor_diff[24] ? 24'd0 : floor_diff[23:0];

  // Allocation inputs. They are held from the start, so a host write during
  // an allocation takes effect at the next one. The first descriptor read is
  // issued in the start cycle and takes DESC_SET directly.
  logic [4:0]  alloc_desc_set;
  logic [23:0] alloc_if_cells;
  logic [23:0] alloc_if_length;

  // Share check
  // When the shares fit, the slack is below 2^24, so its low 24 bits are exact.
  logic [25:0] share_sum;
  logic        share_over;
  logic [23:0] share_slack;

  assign share_over = share_sum > {2'b00, alloc_if_cells};
  assign share_slack = alloc_if_cells - share_sum[23:0];

  // Leftover pass and settling
  // Both begin with granted += share - budget for every pipe. The leftover
  // pass then adds the lanes' budgets to the pool and turns each room into
  // what the pipe can still take. The pool is then reduced by each room in
  // pipe order, while room rotates down, and it stops once it goes negative.
  // Each hand is chosen a cycle after its subtraction, from the registered
  // sign: the room when the pool covered it, else what the pool held before.
  // The hand loads its pipe's lane at once and replaces its share. Settling
  // turns the start levels into OCC and runs the dividers.
  logic [NUM_PIPES-1:0][23:0] pipe_budget;
  logic [NUM_PIPES-1:0][23:0] granted_next;
  logic [24:0] pool;
  logic [23:0] pool_last;
  logic [23:0] pool_low;
  logic [23:0] pool_high;
  logic [24:0] pool_rest;
  logic [23:0] hand;

  function automatic logic [23:0] add_three(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] sum;
    logic [22:0] carry;
    sum = a ^ b ^ c;
    carry = (a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]);
    return sum + {carry, 1'b0};
  endfunction

  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_granted
    logic [23:0] sum;
    logic [22:0] carry;

    assign sum = granted[p] ^ share[p] ^ ~pipe_budget[p];
    assign carry = (granted[p][22:0] & share[p][22:0]) | ((granted[p][22:0] | share[p][22:0]) & ~pipe_budget[p][22:0]);
    assign granted_next[p] = sum + {carry, 1'b1};
  end

  // Both pairs of budgets have their own adder, so no select sits ahead of
  // the carry chain.
  assign pool_low = add_three(pool[23:0], pipe_budget[0], pipe_budget[1]);
  assign pool_high = add_three(pool[23:0], pipe_budget[2], pipe_budget[3]);
  assign pool_rest = pool - {1'b0, room[0]};
  assign hand = pool[24] ? pool_last : room[NUM_PIPES-1];

  // Per-pipe datapath
  // Every load below waits for a step flag or start, so one gate opens on
  // any of them. pass_avail is left out because it only comes with pass_pool.
  logic datapath_clk;
  logic datapath_load;

  assign datapath_load = start || setup_word_b || setup_word_a || setup_room || setup_floor
                         || setup_check || pass_first || pass_pool || pass_rest
                         || (|hand_pipe) || settle_occ;

  clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_load),
    .test_enable(scan_en),
    .clk_out(datapath_clk)
  );

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_desc_set <= '0;
      alloc_if_cells <= '0;
      alloc_if_length <= '0;
    end else if (start) begin
      alloc_desc_set <= desc_set;
      alloc_if_cells <= if_cells;
      alloc_if_length <= if_length;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      share_err_event <= 1'b0;
      desc_err_event <= 1'b0;
    end else begin
      share_err_event <= setup_check && share_over;
      desc_err_event <= setup_check && !(&valid);
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      share <= '0;
      cells <= '0;
      rate <= '0;
      valid <= '0;
      start_level <= '0;
      room <= '0;
      granted <= '0;
      share_sum <= '0;
      pool <= '0;
      pool_last <= '0;
      setup_occupancy <= '0;
      setup_drain <= '0;
      setup_buffer <= '0;
      setup_share <= '0;
      drain_diff <= '0;
      room_diff <= '0;
      floor_diff <= '0;
      share_err <= 1'b0;
      desc_flags <= '0;
    end else begin
      if (setup_word_b) begin
        setup_occupancy <= history_valid ? hist_rdata[63:40] : 24'd0;
        setup_drain <= desc_rdata[23:0];
        setup_buffer <= desc_rdata[47:24];
      end

      if (setup_word_a) begin
        cells[setup_read_pipe] <= read_cells;
        rate[setup_read_pipe] <= read_rate;
        valid[setup_read_pipe] <= read_valid;
        setup_share <= valid_share;
        drain_diff <= {1'b0, setup_occupancy} - {1'b0, setup_drain};
      end

      if (setup_room) begin
        share[setup_late_pipe] <= setup_share;
        share_sum <= share_sum + {2'b00, setup_share};
        start_level[setup_late_pipe] <= start_value;
        room_diff <= {1'b0, setup_buffer} - {1'b0, start_value};
      end

      // An invalid pipe gets no room, so the leftover pass hands it nothing.
      if (setup_floor) begin
        room[setup_late_pipe] <= valid[setup_late_pipe] ? room_value : 24'd0;
        floor_diff <= {1'b0, setup_share} - {1'b0, room_value};
      end

      if (setup_check) begin
        share_err <= share_over;
        pool <= {1'b0, share_slack};
        desc_flags <= ~valid;
      end

      if (pass_first) begin
        granted <= granted_next;
      end

      if (pass_pool) begin
        pool <= {1'b0, (pass_avail ? pool_high : pool_low)};
      end

      if (pass_avail) begin
        for (int p = 0; p < NUM_PIPES; p++) begin
          room[p] <= room[p] - granted[p];
        end
      end

      if (pass_rest) begin
        pool_last <= pool[24] ? 24'd0 : pool[23:0];
        room <= {room[0], room[NUM_PIPES-1:1]};
        if (!pool[24]) begin
          pool <= pool_rest;
        end
      end

      for (int p = 0; p < NUM_PIPES; p++) begin
        if (hand_pipe[p]) begin
          share[p] <= hand;
        end
      end

      if (settle_occ) begin
        for (int p = 0; p < NUM_PIPES; p++) begin
          start_level[p] <= start_level[p] + granted[p];
        end
      end

      // A stale step flag can still be high in the cycle of a restart, so
      // the clears come last.
      if (start) begin
        granted <= '0;
        share_sum <= '0;
      end
    end
  end

  // Lane writes
  logic [NUM_PIPES-1:0]       lane_write;
  logic [NUM_PIPES-1:0][23:0] lane_write_budget;
  logic [23:0]                lane_write_floor;

  always_comb begin
    lane_write = hand_pipe;
    if (setup_lane) begin
      lane_write[setup_lane_pipe] = 1'b1;
    end
  end

  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_lane_budget
    assign lane_write_budget[p] = hand_pipe[p] ? hand : share[p];
  end

  assign lane_write_floor = setup_lane ? floor_value : 24'd0;

  // Lane clock
  logic lane_clk;
  logic lane_clock_on;

  assign lane_clock_on = (state == SETUP) || (state == STEP) || (state == LEFTOVER);

  clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_clock_on),
    .test_enable(scan_en),
    .clk_out(lane_clk)
  );

  // Slots and lanes
  logic [PIPES_PER_SLOT-1:0] slot_select [SLOTS];
  logic [SLOTS-1:0]                     slot_step;
  logic [SLOTS-1:0]                     slot_double;
  logic [SLOTS-1:0][23:0]               slot_budget;
  logic [LANES-1:0]                     lane_fits;
  logic [LANES-1:0][23:0]               lane_less;
  logic [LANES-1:0][PIPES_PER_SLOT-1:0][23:0] lane_budget;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [7:0] held;
    logic       allowed;
    logic       one_fits;
    logic       two_fits;
    logic       active;
    logic       last;

    always_comb begin
      held = '0;
      allowed = 1'b0;
      for (int e = 0; e < PIPES_PER_SLOT; e++) begin
        held = held | (blocks[s + e * SLOTS] & {8{slot_select[s][e]}});
        allowed = allowed | (valid[s + e * SLOTS] & slot_select[s][e]);
      end
    end

    assign active = (state == STEP) && !slot_done[s];
    assign one_fits = allowed && lane_fits[s * LANES_PER_SLOT] && (held < 8'(MAX_BLOCKS));
    assign last = slot_select[s][PIPES_PER_SLOT-1];

    if (LANES_PER_SLOT == 2) begin : g_double
      assign two_fits = allowed && lane_fits[s * LANES_PER_SLOT + 1] && (held < 8'(MAX_BLOCKS - 1));
      assign slot_budget[s] = two_fits ? lane_less[s * LANES_PER_SLOT + 1] : lane_less[s * LANES_PER_SLOT];
    end else begin : g_single
      assign two_fits = 1'b0;
      assign slot_budget[s] = lane_less[s * LANES_PER_SLOT];
    end

    assign slot_step[s] = active && one_fits;
    assign slot_double[s] = two_fits;

    if (PIPES_PER_SLOT == 2) begin : g_turn
      logic turn;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          turn <= 1'b0;
        end else if (enter_step) begin
          turn <= 1'b0;
        end else if (active && !one_fits) begin
          turn <= 1'b1;
        end
      end

      assign slot_select[s] = {turn, !turn};
    end else begin : g_fixed
      assign slot_select[s] = 1'b1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_done[s] <= 1'b0;
      end else if (enter_step) begin
        slot_done[s] <= 1'b0;
      end else if (active && !one_fits && last) begin
        slot_done[s] <= 1'b1;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int SLOT = l / LANES_PER_SLOT;
    logic [PIPES_PER_SLOT-1:0]       write;
    logic [PIPES_PER_SLOT-1:0][23:0] write_budget;
    logic [PIPES_PER_SLOT-1:0][19:0] lane_cells;

    for (genvar e = 0; e < PIPES_PER_SLOT; e++) begin : g_entry
      assign write[e] = lane_write[SLOT + e * SLOTS];
      assign write_budget[e] = lane_write_budget[SLOT + e * SLOTS];
      assign lane_cells[e] = cells[SLOT + e * SLOTS];
    end

    sched_lane #(
      .PIPES(PIPES_PER_SLOT),
      .AHEAD(l % LANES_PER_SLOT + 1)
    ) u_lane (
      .clk(lane_clk),
      .rst_n(rst_n),
      .write(write),
      .write_budget(write_budget),
      .write_floor(lane_write_floor),
      .select(slot_select[SLOT]),
      .cells(lane_cells),
      .step(slot_step[SLOT]),
      .step_budget(slot_budget[SLOT]),
      .budget(lane_budget[l]),
      .less(lane_less[l]),
      .fits(lane_fits[l])
    );
  end

  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_pipe_budget
    assign pipe_budget[p] = lane_budget[(p % SLOTS) * LANES_PER_SLOT][p / SLOTS];
  end

  // Block counts
  // The gate opens for the whole STEP state, because slot_step comes from
  // the lanes' budget compare and is too late for it.
  logic blocks_clk;
  logic blocks_load;

  assign blocks_load = start || (state == STEP);

  clock_gate u_blocks_gate (
    .clk(clk),
    .enable(blocks_load),
    .test_enable(scan_en),
    .clk_out(blocks_clk)
  );

  always_ff @(posedge blocks_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks <= '0;
    end else if (start) begin
      blocks <= '0;
    end else begin
      for (int p = 0; p < NUM_PIPES; p++) begin
        if (slot_step[p % SLOTS] && slot_select[p % SLOTS][p / SLOTS]) begin
          blocks[p] <= blocks[p] + (slot_double[p % SLOTS] ? 8'd2 : 8'd1);
        end
      end
    end
  end

  // Pacing
  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_pace
    sched_divider u_divider (
      .clk(clk),
      .rst_n(rst_n),
      .load(divide_load),
      .run(divide_run),
      .dividend(alloc_if_length),
      .divisor(blocks[p]),
      .quotient(interval[p])
    );
  end

  // Merge
  // Pipe p goes first when its due time is lower, or equal with p lower. The
  // six pairwise compares work on registers, and each pipe adds its own
  // interval, so only one compare and a select lie between the due registers.
  logic [NUM_PIPES-1:0]                ahead_of [NUM_PIPES];
  logic [NUM_PIPES-1:0]                wins;
  logic [1:0]                          winner;
  logic [9:0]                          map_count;

  always_comb begin
    for (int p = 0; p < NUM_PIPES; p++) begin
      ahead_of[p] = '0;
    end
    for (int p = 0; p < NUM_PIPES; p++) begin
      for (int q = p + 1; q < NUM_PIPES; q++) begin
        ahead_of[p][q] = (due[p] <= due[q]);
        ahead_of[q][p] = !ahead_of[p][q];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PIPES; p++) begin
      pending[p] = (left[p] != 8'd0);
    end
    for (int p = 0; p < NUM_PIPES; p++) begin
      wins[p] = pending[p];
      for (int q = 0; q < NUM_PIPES; q++) begin
        if (q != p) begin
          wins[p] = wins[p] && (!pending[q] || ahead_of[p][q]);
        end
      end
    end
    winner = '0;
    for (int p = 0; p < NUM_PIPES; p++) begin
      if (wins[p]) begin
        winner = 2'(p);
      end
    end
  end

  // Merge clock
  // One gate covers the due times, the entry counts and the frame-map write
  // address, data and count. The due times and counts load in every open
  // cycle, since the gate is open only at a start, a divider load or in MERGE.
  // The map registers keep their own conditions.
  logic merge_clk;
  logic merge_load;

  assign merge_load = start || divide_load || (state == MERGE);

  clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_load),
    .test_enable(scan_en),
    .clk_out(merge_clk)
  );

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      due <= '0;
      left <= '0;
    end else if (start || divide_load) begin
      due <= '0;
      left <= divide_load ? blocks : '0;
    end else begin
      for (int p = 0; p < NUM_PIPES; p++) begin
        if (wins[p]) begin
          due[p] <= due[p] + interval[p];
          left[p] <= left[p] - 8'd1;
        end
      end
    end
  end

  // Frame-map writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_we <= 1'b0;
      map_bank <= 1'b0;
    end else begin
      map_we <= (state == MERGE) && (pending != '0) && running;
      if (state == SETTLE) begin
        map_bank <= target_bank;
      end
    end
  end

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_addr <= '0;
      map_wdata <= '0;
      map_count <= '0;
    end else begin
      if (start) begin
        map_count <= '0;
      end else if ((state == MERGE) && (pending != '0)) begin
        map_addr <= map_count[8:0];
        map_wdata <= {winner, rate[winner], 3'b000, due[winner]};
        map_count <= map_count + 10'd1;
      end
    end
  end

  // Staged signaling
  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_stage
    assign stage_blocks[p] = {8'd0, blocks[p]};
    assign stage_rates[p] = rate[p];
  end

  assign stage_total = {6'd0, map_count};
  assign stage_share_err = share_err;

  // Memory requests
  // The scheduler's own accesses go first. A host access waits for a cycle
  // in which its memory is free, which comes within a few cycles because the
  // scheduler uses u_desc only in the first 8 cycles of an allocation and
  // u_hist in 8 more.
  logic       sched_desc_next;
  logic [2:0] setup_next;
  logic [2:0] sched_desc_row;
  logic       sched_hist_read;
  logic       sched_hist_write;
  logic       host_pending;
  logic       host_access_hist;
  logic       host_access_we;
  logic [7:0] host_access_row;
  logic       host_desc_issue;
  logic       host_hist_issue;
  logic [1:0] host_desc_read;
  logic [1:0] host_hist_read;
  logic [1:0] history_pipe;
  logic [5:0] previous_number;

  assign sched_desc_next = start || ((state == SETUP) && (count <= 5'd6) && running);
  assign setup_next = count[2:0] + 3'd1;
  assign sched_desc_row = start ? 3'd1 : {setup_next[2:1], !setup_next[0]};
  assign sched_hist_read = start || ((state == SETUP) && count[0] && (count <= 5'd5) && running);
  assign sched_hist_write = (state == HISTORY) && running;
  assign host_desc_issue = host_pending && !host_access_hist && !sched_desc_next;
  assign host_hist_issue = host_pending && host_access_hist && !sched_hist_read && !sched_hist_write;
  assign history_pipe = count[1:0];
  assign previous_number = alloc_number[5:0] - 6'd1;
  assign desc_wdata = host_wdata[47:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_req <= 1'b0;
      desc_we <= 1'b0;
      desc_addr <= '0;
      hist_req <= 1'b0;
      hist_we <= 1'b0;
      hist_addr <= '0;
      hist_wdata <= '0;
    end else begin
      desc_req <= sched_desc_next || host_desc_issue;
      desc_we <= host_desc_issue && host_access_we;
      if (sched_desc_next) begin
        desc_addr <= {start ? desc_set : alloc_desc_set, sched_desc_row};
      end else if (host_desc_issue) begin
        desc_addr <= host_access_row;
      end

      hist_req <= sched_hist_read || sched_hist_write || host_hist_issue;
      hist_we <= sched_hist_write;
      if (sched_hist_read) begin
        hist_addr <= {previous_number, (start ? 2'd0 : setup_next[2:1])};
      end else if (sched_hist_write) begin
        hist_addr <= {alloc_number[5:0], history_pipe};
      end else if (host_hist_issue) begin
        hist_addr <= host_access_row;
      end
    end
  end

  logic history_clk;

  clock_gate u_history_gate (
    .clk(clk),
    .enable(sched_hist_write),
    .test_enable(scan_en),
    .clk_out(history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_wdata <= '0;
    end else begin
      hist_wdata <= {start_level[history_pipe], granted[history_pipe], blocks[history_pipe], alloc_number};
    end
  end

  // Host access
  // A host write to u_hist is carried out as a read, so it changes nothing
  // and ends like any other access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_access_hist <= 1'b0;
      host_access_we <= 1'b0;
      host_access_row <= '0;
      host_desc_read <= '0;
      host_hist_read <= '0;
      host_done <= 1'b0;
    end else begin
      if (host_req && !host_pending) begin
        host_pending <= 1'b1;
        host_access_hist <= host_hist;
        host_access_we <= host_we;
        host_access_row <= host_row;
      end else if (host_desc_issue || host_hist_issue) begin
        host_pending <= 1'b0;
      end
      host_desc_read <= {host_desc_read[0], host_desc_issue && !host_access_we};
      host_hist_read <= {host_hist_read[0], host_hist_issue};
      host_done <= (host_desc_issue && host_access_we) || host_desc_read[1] || host_hist_read[1];
    end
  end

  assign host_rdata = host_access_hist ? hist_rdata : {16'd0, desc_rdata};

endmodule
