// Baseband frame packer. It takes the map entry offered by the formatter when
// the entry is due or its pipe already holds a full data field, fixes DFL and
// SYNCD from the queue state of that cycle, and builds the header and its CRC
// in a short setup pass while the first queue words are fetched. The frame
// then leaves as 32-bit scrambled words, one in every cycle that the
// formatter FIFO has room, with data realigned from a buffer of 32-bit halves.
// The queue bytes of a frame are popped only once its first byte is at the
// pins, so a frame that a tick drops before that leaves them in the queue.
module bb_packer
  import yeppoon_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       entry_valid,
  input  logic [1:0]                 entry_pipe,
  input  logic [2:0]                 entry_rate,
  input  logic                       entry_due,
  output logic                       entry_take,
  input  logic                       frame_started,
  input  logic                       frame_abort,

  input  logic [NUM_PIPES-1:0][12:0] queue_level,
  input  logic [NUM_PIPES-1:0][7:0]  queue_unit_offset,
  input  logic [NUM_PIPES-1:0]       pipe_hold,
  output logic [NUM_PIPES-1:0]       frame_begin,
  output logic [NUM_PIPES-1:0]       fetch,
  output logic [NUM_PIPES-1:0]       pop,
  output logic [4:0]                 pop_bytes,
  input  logic [NUM_PIPES-1:0]       fetch_valid,
  input  logic [NUM_PIPES-1:0][63:0] fetch_data,
  output logic [NUM_PIPES-1:0]       in_frame,

  output logic                       word_valid,
  output logic [31:0]                word_data,
  output logic                       word_first,
  output logic                       word_last,
  output logic [2:0]                 word_bytes,
  output logic [1:0]                 word_pipe,
  input  logic                       word_ready,
  output logic                       words_event,
  output logic                       eligible_event
);

  // Eight halves cover the four-cycle fetch latency at one half per cycle,
  // with one to spare for the byte shifter's second half.
  localparam int HALVES = 8;

  // Word 0 loads in the sixth cycle after the take. By then the first two
  // queue words can have arrived, so the data words never wait.
  localparam logic [2:0] SETUP_CYCLES = 3'd5;

  // Scrambler register s1..s15 as bits 0..14, loaded with 100101010000000
  localparam logic [14:0] PRBS_INIT = 15'h00A9;

  // TS, multiple streams, ACM, ISSYI, NPD
  localparam logic [7:0] MATYPE1 = 8'hCC;

  function automatic logic [31:0] prbs_bits(input logic [14:0] state);
    logic [14:0] shift;
    shift = state;
    for (int i = 31; i >= 0; i--) begin
      prbs_bits[i] = shift[13] ^ shift[14];
      shift = {shift[13:0], shift[13] ^ shift[14]};
    end
  endfunction

  function automatic logic [14:0] prbs_advance(input logic [14:0] state);
    logic [14:0] shift;
    shift = state;
    for (int i = 0; i < 32; i++) begin
      shift = {shift[13:0], shift[13] ^ shift[14]};
    end
    prbs_advance = shift;
  endfunction

  // Header CRC over bytes 0 to 6, before SYNCD is known
  function automatic logic [7:0] header_crc_head(input logic [1:0] pipe,
                                                 input logic [15:0] dfl_bits);
    logic [7:0] crc;
    crc = crc8_byte(8'h00, MATYPE1);
    crc = crc8_byte(crc, {6'b0, pipe});
    crc = crc8_byte(crc, 8'h06);
    crc = crc8_byte(crc, 8'h00);
    crc = crc8_byte(crc, dfl_bits[15:8]);
    crc = crc8_byte(crc, dfl_bits[7:0]);
    header_crc_head = crc8_byte(crc, 8'h47);
  endfunction

  logic              busy;
  logic [2:0]        setup_left;
  logic              all_loaded;
  logic              frame_open;
  logic [1:0]        pipe_sel;
  logic [10:0]       dfl;
  logic [7:0]        unit_gap;
  logic [2:0]        start_byte;
  logic [8:0]        last_word;
  logic [2:0]        last_bytes;
  logic [15:0]       syncd;
  logic [7:0]        crc;
  logic [10:0]       data_left;
  logic [7:0]        fetch_left;
  logic              fetch_wait;
  logic              fetch_arrive;
  logic [1:0]        rotation;
  logic              skip_half;
  logic [3:0]        half_count;
  logic [2:0]        half_write;
  logic [2:0]        half_read;
  logic [31:0]       half [HALVES];
  logic [8:0]        word_index;
  logic [14:0]       prbs;
  logic [2:0]        word_pop;
  logic [15:0]       dfl_bits;

  assign dfl_bits = {2'b0, dfl, 3'b0};

  // Start decision on the offered entry
  logic [10:0]       frame_len;
  logic [10:0]       field_max;
  logic [12:0]       level_now;
  logic [7:0]        offset_now;
  logic              hold_now;
  logic              full_now;

  assign frame_len = frame_bytes(entry_rate);
  assign field_max = frame_len - 11'(HEADER_BYTES);
  assign level_now = queue_level[entry_pipe];
  assign offset_now = queue_unit_offset[entry_pipe];
  assign hold_now = pipe_hold[entry_pipe];
  assign full_now = level_now >= {2'b0, field_max};
  assign entry_take = ~busy & entry_valid & (entry_due | (~hold_now & full_now));

  // Word movement
  logic accept;
  logic load;
  logic data_ready;
  logic pop_half;

  assign accept = word_valid & word_ready;

  // Frame control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      setup_left <= '0;
      all_loaded <= 1'b0;
      frame_open <= 1'b0;
      pipe_sel <= '0;
      dfl <= '0;
      unit_gap <= '0;
      start_byte <= '0;
      last_word <= '0;
      last_bytes <= '0;
      in_frame <= '0;
      frame_begin <= '0;
    end else begin
      frame_begin <= '0;
      if (frame_abort) begin
        busy <= 1'b0;
        frame_open <= 1'b0;
        in_frame <= '0;
      end else if (entry_take) begin
        busy <= 1'b1;
        setup_left <= SETUP_CYCLES;
        all_loaded <= 1'b0;
        pipe_sel <= entry_pipe;
        if (hold_now) begin
          dfl <= '0;
        end else if (full_now) begin
          dfl <= field_max;
        end else begin
          dfl <= level_now[10:0];
        end
        if (offset_now == 8'd0) begin
          unit_gap <= 8'd0;
        end else begin
          unit_gap <= 8'(UNIT_BYTES) - offset_now;
        end
        start_byte <= offset_now[2:0];
        last_word <= 9'((frame_len - 11'd1) >> 2);
        if (frame_len[1:0] == 2'd0) begin
          last_bytes <= 3'd4;
        end else begin
          last_bytes <= {1'b0, frame_len[1:0]};
        end
        in_frame[entry_pipe] <= ~hold_now;
        frame_begin[entry_pipe] <= ~hold_now;
      end else begin
        if (setup_left != 3'd0) begin
          setup_left <= setup_left - 3'd1;
        end
        if (load) begin
          frame_open <= 1'b1;
        end
        if (load && word_index == last_word) begin
          all_loaded <= 1'b1;
        end
        if (accept && word_last) begin
          busy <= 1'b0;
          frame_open <= 1'b0;
          in_frame <= '0;
        end
      end
    end
  end

  // Header fields and setup of the data path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syncd <= '0;
      crc <= '0;
      rotation <= '0;
    end else begin
      if (busy && setup_left == SETUP_CYCLES) begin
        if ({3'b0, unit_gap} < dfl) begin
          syncd <= {5'b0, unit_gap, 3'b0};
        end else begin
          syncd <= 16'hFFFF;
        end
        crc <= header_crc_head(pipe_sel, dfl_bits);
        rotation <= start_byte[1:0] + 2'd2;
      end
      if (busy && setup_left == SETUP_CYCLES - 3'd1) begin
        crc <= crc8_byte(crc8_byte(crc, syncd[15:8]), syncd[7:0]);
      end
    end
  end

  // Queue fetches, two cycles apart and only with room for the reply
  logic [1:0] pending;
  logic       fetch_go;

  assign pending = 2'(|fetch) + 2'(fetch_wait) + 2'(fetch_arrive);
  assign fetch_go = busy && setup_left < SETUP_CYCLES && fetch_left != 8'd0 && !(|fetch)
                    && ({1'b0, half_count} + {2'b0, pending, 1'b0}) <= 5'(HALVES - 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= '0;
      fetch_wait <= 1'b0;
      fetch_arrive <= 1'b0;
      fetch_left <= '0;
    end else begin
      fetch <= '0;
      fetch_wait <= |fetch;
      fetch_arrive <= fetch_wait;
      if (busy && setup_left == SETUP_CYCLES) begin
        if (dfl == 11'd0) begin
          fetch_left <= 8'd0;
        end else begin
          fetch_left <= 8'(({8'b0, start_byte} + dfl + 11'd7) >> 3);
        end
      end else if (fetch_go) begin
        fetch[pipe_sel] <= 1'b1;
        fetch_left <= fetch_left - 8'd1;
      end
    end
  end

  // Ring of 32-bit halves. The head and the half behind it feed the byte
  // shifter. A frame whose data starts in the first two bytes of a queue word
  // begins with one filler half, and one that starts in the last two bytes
  // skips the first half, so that every data word pops exactly one half.
  logic        arrive;
  logic [63:0] arrive_data;
  logic [3:0]  half_added;

  assign arrive = fetch_valid[pipe_sel];
  assign arrive_data = fetch_data[pipe_sel];
  assign half_added = arrive ? (skip_half ? 4'd1 : 4'd2) : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_count <= '0;
      half_write <= '0;
      half_read <= '0;
      skip_half <= 1'b0;
    end else begin
      if (busy && setup_left == SETUP_CYCLES) begin
        half_read <= '0;
        if (start_byte < 3'd2) begin
          half_count <= 4'd1;
          half_write <= 3'd1;
        end else begin
          half_count <= 4'd0;
          half_write <= 3'd0;
        end
        skip_half <= start_byte >= 3'd6;
      end else begin
        if (arrive) begin
          skip_half <= 1'b0;
          half_write <= half_write + half_added[2:0];
        end
        if (pop_half) begin
          half_read <= half_read + 3'd1;
        end
        half_count <= half_count + half_added - 4'(pop_half);
      end
    end
  end

  // One clock gate per half, open in the cycle that writes it. The arriving
  // word fills the half at half_write and, unless the first half is skipped,
  // the one after it.
  logic setup_start;

  assign setup_start = busy && setup_left == SETUP_CYCLES;

  for (genvar i = 0; i < HALVES; i++) begin : g_half
    logic half_clk;
    logic first_half;
    logic second_half;
    logic half_load;

    assign first_half = half_write == 3'(i);
    assign second_half = !skip_half && half_write + 3'd1 == 3'(i);
    assign half_load = !setup_start && arrive && (first_half || second_half);

    clock_gate u_half_gate (
      .clk(clk),
      .enable(half_load),
      .test_enable(scan_en),
      .clk_out(half_clk)
    );

    always_ff @(posedge half_clk or negedge rst_n) begin
      if (!rst_n) begin
        half[i] <= '0;
      end else if (first_half && !skip_half) begin
        half[i] <= arrive_data[63:32];
      end else begin
        half[i] <= arrive_data[31:0];
      end
    end
  end

  // Word assembly
  logic [63:0] window;
  logic [31:0] shifted;
  logic [31:0] raw;
  logic [2:0]  data_count;
  logic [3:0]  lane_data;
  logic        header_word;

  assign window = {half[half_read], half[half_read + 3'd1]};
  assign shifted = window[63 - 8 * rotation -: 32];
  assign header_word = word_index < 9'd2;
  always_comb begin
    if (word_index == 9'd2) begin
      lane_data = {2'b00, data_left != 11'd0, data_left > 11'd1};
      data_count = data_left > 11'd1 ? 3'd2 : 3'(data_left != 11'd0);
    end else if (header_word) begin
      lane_data = 4'b0000;
      data_count = 3'd0;
    end else begin
      lane_data = {data_left != 11'd0, data_left > 11'd1, data_left > 11'd2, data_left > 11'd3};
      data_count = data_left > 11'd3 ? 3'd4 : 3'(data_left[1:0]);
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      raw[31 - 8 * j -: 8] = lane_data[3 - j] ? shifted[31 - 8 * j -: 8] : 8'h00;
    end
    if (word_index == 9'd0) begin
      raw = {MATYPE1, 6'b0, pipe_sel, 8'h06, 8'h00};
    end else if (word_index == 9'd1) begin
      raw = {dfl_bits, 8'h47, syncd[15:8]};
    end else if (word_index == 9'd2) begin
      raw[31:16] = {syncd[7:0], crc};
    end
  end

  assign data_ready = header_word || data_left == 11'd0 || half_count >= 4'd2
                      || (fetch_left == 8'd0 && pending == 2'd0);
  assign load = busy && setup_left == 3'd0 && !all_loaded && (!word_valid || word_ready)
                && data_ready;
  assign pop_half = load && !header_word && data_left != 11'd0;

  // Output word through the scrambler
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      data_left <= '0;
      prbs <= PRBS_INIT;
      word_valid <= 1'b0;
      word_data <= '0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_bytes <= 3'd4;
      word_pipe <= '0;
      word_pop <= '0;
    end else begin
      if (busy && setup_left == SETUP_CYCLES) begin
        word_index <= '0;
        data_left <= dfl;
        prbs <= PRBS_INIT;
      end
      if (frame_abort) begin
        word_valid <= 1'b0;
      end else if (load) begin
        word_index <= word_index + 9'd1;
        data_left <= data_left - {8'b0, data_count};
        prbs <= prbs_advance(prbs);
        word_valid <= 1'b1;
        word_data <= raw ^ prbs_bits(prbs);
        word_first <= word_index == 9'd0;
        word_last <= word_index == last_word;
        word_bytes <= word_index == last_word ? last_bytes : 3'd4;
        word_pipe <= pipe_sel;
        word_pop <= data_count;
      end else if (accept) begin
        word_valid <= 1'b0;
      end
    end
  end

  // Queue pops go with the word that carries the bytes once the frame is at
  // the pins. Until then the bytes are counted, and popped together in the
  // cycle after the first byte leaves. The formatter's FIFO holds at most
  // 22 data bytes of a frame that has not started, two header words and six
  // more, so five bits cover them with the word accepted in that cycle. The
  // sum is formed ahead of accept, which comes late in the cycle.
  logic       frame_live;
  logic [4:0] held_bytes;
  logic [4:0] held_next;

  assign held_next = held_bytes + {2'b00, word_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_live <= 1'b0;
      held_bytes <= '0;
    end else if (entry_take) begin
      frame_live <= 1'b0;
      held_bytes <= '0;
    end else if (frame_started) begin
      frame_live <= 1'b1;
      held_bytes <= '0;
    end else if (!frame_live && accept) begin
      held_bytes <= held_next;
    end
  end

  always_comb begin
    pop = '0;
    if (frame_started) begin
      pop_bytes = accept ? held_next : held_bytes;
    end else begin
      pop_bytes = accept ? {2'b00, word_pop} : 5'd0;
    end
    pop[word_pipe] = (frame_live || frame_started) && pop_bytes != 5'd0;
  end

  // Throughput events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_event <= 1'b0;
      eligible_event <= 1'b0;
    end else begin
      words_event <= accept;
      eligible_event <= frame_open && word_ready;
    end
  end

endmodule
