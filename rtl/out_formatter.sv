// Output formatter. A frame tick swaps to the frame-map bank that the
// scheduler has finished, or sends an EMPTY block when it has not or
// SCHED_EN is clear, and then sends the signaling block and the map entries in
// every byte slot. After the map the entries are read again and offered to the
// packer in order, and the packer's words leave through an 8-word FIFO one
// byte per slot while out_ready allows, paused by the signaling and map of a
// later tick. A tick drops the packer's frame if its first byte is not out yet.
module out_formatter
  import yeppoon_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       tick_sync,
  input  logic                       ready_sync,
  input  logic                       sched_en,
  output logic                       tick,
  output logic                       target_bank,

  input  logic                       map_we,
  input  logic                       map_bank,
  input  logic [8:0]                 map_addr,
  input  logic [31:0]                map_wdata,
  input  logic                       stage_load,
  input  logic [NUM_PIPES-1:0][15:0] stage_blocks,
  input  logic [15:0]                stage_total,
  input  logic [NUM_PIPES-1:0][2:0]  stage_rates,
  input  logic                       stage_share_err,
  input  logic                       bank_done,

  output logic                       fmap0_req,
  output logic                       fmap0_we,
  output logic [8:0]                 fmap0_addr,
  output logic [31:0]                fmap0_wdata,
  input  logic [31:0]                fmap0_rdata,
  input  logic                       fmap0_rvalid,
  output logic                       fmap1_req,
  output logic                       fmap1_we,
  output logic [8:0]                 fmap1_addr,
  output logic [31:0]                fmap1_wdata,
  input  logic [31:0]                fmap1_rdata,
  input  logic                       fmap1_rvalid,

  output logic                       entry_valid,
  output logic [1:0]                 entry_pipe,
  output logic [2:0]                 entry_rate,
  output logic                       entry_due,
  input  logic                       entry_take,
  output logic                       frame_started,
  output logic                       frame_abort,

  input  logic                       word_valid,
  input  logic [31:0]                word_data,
  input  logic                       word_first,
  input  logic                       word_last,
  input  logic [2:0]                 word_bytes,
  input  logic [1:0]                 word_pipe,
  output logic                       word_ready,

  output logic                       out_clk,
  output logic [7:0]                 out_data,
  output logic                       out_valid,
  output logic                       out_frame_start,
  output logic                       out_sig_strobe,
  output logic [1:0]                 out_pipe_id,

  output logic [31:0]                if_count,
  output logic                       empty_event,
  output logic                       map_drop_event
);

  localparam int FIFO_WORDS = 8;

  // Output clock. The output registers load when slot is high, at the core
  // edge where out_clk falls.
  logic slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_clk <= 1'b0;
    end else begin
      out_clk <= ~out_clk;
    end
  end

  assign slot = out_clk;

  // Tick edge and select cycle. The scheduler's tick follows the select
  // cycle, so target_bank already names the bank to write when it sees it.
  logic tick_prev;
  logic select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_prev <= 1'b0;
      select <= 1'b0;
      tick <= 1'b0;
    end else begin
      tick_prev <= tick_sync;
      select <= tick_sync & ~tick_prev;
      tick <= select;
    end
  end

  // Bank ready flags. A bank_done in the select cycle still counts for the
  // swap. One in the following cycle, which the scheduler sees together with
  // tick, belongs to the aborted allocation and is ignored. The flags are
  // held clear while SCHED_EN is clear, so a bank finished before SCHED_EN
  // fell is never sent. Every allocation thus starts with both flags clear:
  // its start follows either a select or a cycle with SCHED_EN clear, and
  // bank_done needs SCHED_EN and no start.
  logic       send_bank;
  logic [1:0] bank_ready;
  logic       swap;

  assign target_bank = ~send_bank;
  assign swap = select & sched_en & (bank_ready[target_bank] | (bank_done & map_bank == target_bank));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_bank <= 1'b0;
      bank_ready <= '0;
    end else begin
      if (select || !sched_en) begin
        bank_ready <= '0;
        if (swap) begin
          send_bank <= ~send_bank;
        end
      end else if (bank_done && !tick) begin
        bank_ready[map_bank] <= 1'b1;
      end
    end
  end

  // Staged and send signaling sets
  logic [NUM_PIPES-1:0][15:0] staged_blocks;
  logic [15:0]                staged_total;
  logic [NUM_PIPES-1:0][2:0]  staged_rates;
  logic                       staged_share_err;
  logic [NUM_PIPES-1:0][15:0] send_blocks;
  logic [15:0]                send_total;
  logic [NUM_PIPES-1:0][2:0]  send_rates;
  logic                       send_share_err;
  logic                       send_empty;
  logic [9:0]                 map_count;

  // Signaling clocks
  logic staged_clk;
  logic send_clk;

  clock_gate u_staged_gate (
    .clk(clk),
    .enable(stage_load),
    .test_enable(scan_en),
    .clk_out(staged_clk)
  );

  clock_gate u_send_gate (
    .clk(clk),
    .enable(select),
    .test_enable(scan_en),
    .clk_out(send_clk)
  );

  always_ff @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_blocks <= '0;
      staged_total <= '0;
      staged_rates <= '0;
      staged_share_err <= 1'b0;
    end else begin
      staged_blocks <= stage_blocks;
      staged_total <= stage_total;
      staged_rates <= stage_rates;
      staged_share_err <= stage_share_err;
    end
  end

  // A stage_load in the select cycle is copied straight through, so that a
  // set loaded together with bank_done goes out with its own map.
  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_blocks <= '0;
      send_total <= '0;
      send_rates <= '0;
      send_share_err <= 1'b0;
      send_empty <= 1'b0;
      if_count <= '0;
    end else begin
      send_empty <= ~swap;
      if_count <= if_count + 32'd1;
      if (!swap) begin
        send_blocks <= '0;
        send_total <= '0;
        send_rates <= '0;
        send_share_err <= 1'b0;
      end else if (stage_load) begin
        send_blocks <= stage_blocks;
        send_total <= stage_total;
        send_rates <= stage_rates;
        send_share_err <= stage_share_err;
      end else begin
        send_blocks <= staged_blocks;
        send_total <= staged_total;
        send_rates <= staged_rates;
        send_share_err <= staged_share_err;
      end
    end
  end

  always_comb begin
    if (!swap) begin
      map_count = '0;
    end else if (stage_load) begin
      map_count = stage_total[9:0];
    end else begin
      map_count = staged_total[9:0];
    end
  end

  // Signaling bytes
  logic [7:0] sig_byte [SIG_BYTES];
  logic [15:0] blocks_word;

  always_comb begin
    sig_byte[0] = if_count[7:0];
    sig_byte[1] = {6'b0, send_share_err, send_empty};
    sig_byte[2] = send_total[15:8];
    sig_byte[3] = send_total[7:0];
    for (int p = 0; p < NUM_PIPES; p++) begin
      blocks_word = send_blocks[p];
      sig_byte[4 + 2 * p] = blocks_word[15:8];
      sig_byte[5 + 2 * p] = blocks_word[7:0];
    end
    sig_byte[12] = {1'b0, send_rates[0], 1'b0, send_rates[1]};
    sig_byte[13] = {1'b0, send_rates[2], 1'b0, send_rates[3]};
  end

  // Entry buffer, filled from the send bank
  logic [31:0] head;
  logic        head_valid;
  logic [31:0] spare;
  logic        spare_valid;
  logic        head_stable;
  logic        capture;
  logic [31:0] capture_data;
  logic        entry_pop;
  logic        map_pop;
  logic        head_change;

  // Signaling sequence
  logic       seq_active;
  logic       seq_map;
  logic [3:0] sig_index;
  logic [1:0] map_byte;
  logic [9:0] map_left;
  logic       seq_last;
  logic       send_sig;
  logic       send_bb;

  assign send_sig = seq_active;
  assign seq_last = seq_active && (seq_map ? map_byte == 2'd3 && map_left == 10'd1
                                           : sig_index == 4'(SIG_BYTES - 1) && map_left == 10'd0);
  assign map_pop = slot && seq_active && seq_map && map_byte == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      seq_map <= 1'b0;
      sig_index <= '0;
      map_byte <= '0;
      map_left <= '0;
    end else if (select) begin
      seq_active <= 1'b1;
      seq_map <= 1'b0;
      sig_index <= '0;
      map_byte <= '0;
      map_left <= map_count;
    end else if (slot && seq_active) begin
      if (seq_last) begin
        seq_active <= 1'b0;
      end else if (!seq_map) begin
        if (sig_index == 4'(SIG_BYTES - 1)) begin
          seq_map <= 1'b1;
        end else begin
          sig_index <= sig_index + 4'd1;
        end
      end else begin
        map_byte <= map_byte + 2'd1;
        if (map_byte == 2'd3) begin
          map_left <= map_left - 10'd1;
        end
      end
    end
  end

  // Entries not yet taken by the packer, and the drop at a tick
  logic [9:0] pending;
  logic       entries_left;
  logic       frame_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      entries_left <= 1'b0;
      empty_event <= 1'b0;
      map_drop_event <= 1'b0;
    end else begin
      entries_left <= select && pending != 10'd0;
      empty_event <= select & ~swap;
      map_drop_event <= tick & (entries_left | frame_waiting);
      if (select) begin
        pending <= map_count;
      end else if (entry_take) begin
        pending <= pending - 10'd1;
      end
    end
  end

  // Frame-map reads: one pass for the map bytes after each select, and a
  // second pass for the packer once the map is out. Replies in the two cycles
  // after a select belong to the old pass and are ignored.
  logic [8:0] read_addr;
  logic [9:0] read_left;
  logic [1:0] credit;
  logic [1:0] ignore;
  logic       issue;

  assign issue = read_left != 10'd0 && credit != 2'd0 && !select;
  assign capture = (send_bank ? fmap1_rvalid : fmap0_rvalid) && !ignore[0];
  assign capture_data = send_bank ? fmap1_rdata : fmap0_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
      read_left <= '0;
      credit <= 2'd2;
      ignore <= '0;
    end else begin
      ignore <= {1'b0, ignore[1]};
      if (select) begin
        read_addr <= '0;
        read_left <= map_count;
        credit <= 2'd2;
        ignore <= 2'b11;
      end else begin
        credit <= credit - 2'(issue) + 2'(entry_pop);
        if (slot && seq_last) begin
          read_addr <= '0;
          read_left <= pending;
        end else if (issue) begin
          read_addr <= read_addr + 9'd1;
          read_left <= read_left - 10'd1;
        end
      end
    end
  end

  // Frame-map ports. Reads go to the send bank, scheduler writes to the
  // other one, and a write aimed at the send bank is dropped. The two banks
  // sit side by side, so they share one write data register.
  logic        write0;
  logic        write1;
  logic [31:0] write_data;

  assign write0 = map_we && map_bank == 1'b0 && send_bank != 1'b0;
  assign write1 = map_we && map_bank == 1'b1 && send_bank != 1'b1;
  assign fmap0_wdata = write_data;
  assign fmap1_wdata = write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fmap0_req <= 1'b0;
      fmap0_we <= 1'b0;
      fmap0_addr <= '0;
      fmap1_req <= 1'b0;
      fmap1_we <= 1'b0;
      fmap1_addr <= '0;
      write_data <= '0;
    end else begin
      fmap0_req <= send_bank == 1'b0 ? issue : write0;
      fmap0_we <= write0;
      fmap0_addr <= send_bank == 1'b0 ? read_addr : map_addr;
      fmap1_req <= send_bank == 1'b1 ? issue : write1;
      fmap1_we <= write1;
      fmap1_addr <= send_bank == 1'b1 ? read_addr : map_addr;
      if (write0 || write1) begin
        write_data <= map_wdata;
      end
    end
  end

  // Two-entry buffer
  assign entry_pop = map_pop | entry_take;
  assign head_change = entry_pop | (capture & ~head_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      head_valid <= 1'b0;
      spare <= '0;
      spare_valid <= 1'b0;
      head_stable <= 1'b0;
    end else if (select) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      head_stable <= 1'b0;
    end else begin
      head_stable <= ~head_change;
      if (entry_pop) begin
        if (spare_valid) begin
          head <= spare;
          spare_valid <= capture;
          spare <= capture_data;
        end else begin
          head_valid <= capture;
          head <= capture_data;
        end
      end else if (capture) begin
        if (head_valid) begin
          spare_valid <= 1'b1;
          spare <= capture_data;
        end else begin
          head_valid <= 1'b1;
          head <= capture_data;
        end
      end
    end
  end

  // Offer to the packer, with the due flag of the head entry
  logic [23:0] since_tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_tick <= '0;
      entry_due <= 1'b0;
    end else begin
      if (select) begin
        since_tick <= '0;
      end else if (since_tick != 24'hFFFFFF) begin
        since_tick <= since_tick + 24'd1;
      end
      entry_due <= since_tick >= head[23:0];
    end
  end

  assign entry_valid = ~seq_active & head_valid & head_stable;
  assign entry_pipe = head[31:30];
  assign entry_rate = head[29:27];

  // Word FIFO
  logic [38:0] fifo_mem [FIFO_WORDS];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [3:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;
  logic [38:0] bb_word;
  logic [31:0] bb_data;
  logic        bb_first;
  logic        bb_last;
  logic [2:0]  bb_bytes;
  logic [1:0]  bb_pipe;
  logic [1:0]  bb_index;
  logic        bb_word_end;

  assign word_ready = ~fifo_count[3] & ~frame_abort;
  assign fifo_push = word_valid & word_ready;
  assign bb_word = fifo_mem[fifo_read];
  assign {bb_first, bb_last, bb_bytes, bb_pipe, bb_data} = bb_word;
  assign bb_word_end = bb_last ? {1'b0, bb_index} == bb_bytes - 3'd1 : bb_index == 2'd3;
  assign send_bb = ~seq_active & fifo_count != 4'd0 & ready_sync;
  assign fifo_pop = slot & send_bb & bb_word_end;

  // Packer frame not yet at the pins. The frame taken last is waiting until
  // its first byte leaves. A tick drops it, since the modulator would take it
  // for an entry of the new map: its words leave the FIFO again and the
  // packer releases its queue bytes. The tick cycle sends no byte, so only
  // the push has to be held off. Both pulses to the packer come from flops,
  // because they reach the queue levels through the pops. The abort is
  // decided in the select cycle for the tick cycle that follows it.
  logic [3:0] waiting_words;
  logic       first_out;

  assign first_out = slot & send_bb & bb_first & bb_index == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_waiting <= 1'b0;
      waiting_words <= '0;
      frame_started <= 1'b0;
      frame_abort <= 1'b0;
    end else begin
      frame_started <= first_out;
      frame_abort <= select & (entry_take | (frame_waiting & ~first_out));
      if (entry_take) begin
        frame_waiting <= 1'b1;
        waiting_words <= '0;
      end else if (first_out || frame_abort) begin
        frame_waiting <= 1'b0;
      end else if (fifo_push && frame_waiting) begin
        waiting_words <= waiting_words + 4'd1;
      end
    end
  end

  // One clock gate per entry, open in the cycle that pushes into it
  for (genvar i = 0; i < FIFO_WORDS; i++) begin : g_fifo
    logic entry_clk;
    logic entry_push;

    assign entry_push = fifo_push && fifo_write == 3'(i);

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_push),
      .test_enable(scan_en),
      .clk_out(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_mem[i] <= '0;
      end else begin
        fifo_mem[i] <= {word_first, word_last, word_bytes, word_pipe, word_data};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      bb_index <= '0;
    end else begin
      if (frame_abort) begin
        fifo_write <= fifo_write - waiting_words[2:0];
      end else if (fifo_push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 3'd1;
        bb_index <= '0;
      end else if (slot && send_bb) begin
        bb_index <= bb_index + 2'd1;
      end
      if (frame_abort) begin
        fifo_count <= fifo_count - waiting_words;
      end else begin
        fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
      end
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_valid <= 1'b0;
      out_frame_start <= 1'b0;
      out_sig_strobe <= 1'b0;
      out_pipe_id <= '0;
    end else if (slot) begin
      out_valid <= send_sig | send_bb;
      out_sig_strobe <= send_sig;
      if (send_sig) begin
        out_frame_start <= ~seq_map & sig_index == 4'd0;
        out_pipe_id <= '0;
        out_data <= seq_map ? head[31 - 8 * map_byte -: 8] : sig_byte[sig_index];
      end else if (send_bb) begin
        out_frame_start <= bb_first & bb_index == 2'd0;
        out_pipe_id <= bb_pipe;
        out_data <= bb_data[31 - 8 * bb_index -: 8];
      end else begin
        out_frame_start <= 1'b0;
        out_pipe_id <= '0;
        out_data <= '0;
      end
    end
  end

endmodule
