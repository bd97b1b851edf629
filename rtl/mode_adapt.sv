// Mode adaptation turns each packet from the receiver FIFO into a 24-word queue unit:
// the CRC-8 of the previous unit in place of the sync byte, packet bytes 1 to 187, ISSY
// and DNP. Words go into the queue behind its committed pointer, which we move on only
// once the whole unit is in, and a packet cut short is taken back with a rewind. Null
// packets are counted instead of written, and packets with a bad sync byte or no room
// are skipped up to the next start of packet.

module mode_adapt
  import yeppoon_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        fifo_valid,
  input  logic [7:0]  fifo_data,
  input  logic        fifo_sop,
  output logic        fifo_pop,
  input  logic [21:0] iscr,
  input  logic [9:0]  free_words,
  output logic        wr_valid,
  output logic [63:0] wr_data,
  input  logic        wr_ready,
  output logic        commit,
  output logic        rewind,
  output logic        pkt_event,
  output logic        null_event,
  output logic        drop_event,
  output logic        ovf_event
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    NULL_PACKET
  } state_t;

  localparam logic [7:0] SYNC_BYTE = 8'h47;
  localparam logic [12:0] NULL_PID = 13'h1FFF;
  localparam logic [7:0] LAST_BYTE = 8'(PACKET_BYTES - 1);
  localparam logic [11:0] STALL_LAST = 12'(STALL_CYCLES - 1);

  state_t      state_reg;
  logic        byte_valid_reg;
  logic [7:0]  byte_reg;
  logic        byte_sop_reg;
  logic [21:0] issy_reg;
  logic [7:0]  byte_count_reg;
  logic [55:0] word_reg;
  logic [7:0]  crc_run_reg;
  logic [7:0]  crc_stored_reg;
  logic [7:0]  dnp_reg;
  logic [11:0] stall_reg;
  logic        room_reg;
  logic        quiet_reg;
  logic        wr_valid_reg;
  logic [63:0] wr_data_reg;
  logic        last_word_reg;
  logic        commit_reg;
  logic        rewind_reg;
  logic        null_event_reg;
  logic        drop_event_reg;
  logic        ovf_event_reg;

  logic        in_packet;
  logic        handle;
  logic        cut;
  logic        start;
  logic        accept;
  logic        data_byte;
  logic        null_byte;
  logic        last_byte;
  logic        word_end;
  logic        null_pid;
  logic        written;
  logic [7:0]  crc_next;

  // Byte decode
  assign in_packet = (state_reg != IDLE);
  assign last_byte = (byte_count_reg == LAST_BYTE);
  assign word_end = (byte_count_reg[2:0] == 3'd7);
  assign null_pid = (byte_count_reg == 8'd2) && ({word_reg[4:0], byte_reg} == NULL_PID);
  assign written = wr_valid_reg && wr_ready;
  assign crc_next = crc8_byte(crc_run_reg, byte_reg);

  // A start of packet waits for quiet_reg, so that room_reg has seen every write and
  // rewind of the packet before it.
  assign handle = byte_valid_reg && !wr_valid_reg && (!byte_sop_reg || quiet_reg);
  assign start = handle && byte_sop_reg && !in_packet;
  assign accept = start && (byte_reg == SYNC_BYTE) && room_reg;
  assign data_byte = handle && !byte_sop_reg && (state_reg == DATA);
  assign null_byte = handle && !byte_sop_reg && (state_reg == NULL_PACKET);

  // Cut packets
  always_comb begin
    cut = 1'b0;
    if (in_packet) begin
      if (handle && byte_sop_reg) begin
        cut = 1'b1;
      end
      if (!byte_valid_reg && !fifo_valid && !wr_valid_reg && (stall_reg == STALL_LAST)) begin
        cut = 1'b1;
      end
    end
  end

  // Input byte
  assign fifo_pop = fifo_valid && !byte_valid_reg && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid_reg <= 1'b0;
    end else if (hold) begin
      byte_valid_reg <= 1'b0;
    end else if (fifo_pop) begin
      byte_valid_reg <= 1'b1;
    end else if (handle && !cut) begin
      byte_valid_reg <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_reg <= '0;
      byte_sop_reg <= 1'b0;
      issy_reg <= '0;
    end else if (fifo_pop) begin
      byte_reg <= fifo_data;
      byte_sop_reg <= fifo_sop;
      if (fifo_sop) begin
        issy_reg <= iscr;
      end
    end
  end

  // Queue room and stall timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_reg <= 1'b0;
      quiet_reg <= 1'b0;
      stall_reg <= '0;
    end else begin
      room_reg <= (free_words >= 10'(UNIT_WORDS));
      quiet_reg <= !written && !rewind_reg && !cut;
      if (hold || fifo_pop || !in_packet) begin
        stall_reg <= '0;
      end else if (stall_reg != STALL_LAST) begin
        stall_reg <= stall_reg + 12'd1;
      end
    end
  end

  // Packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_reg <= IDLE;
      byte_count_reg <= '0;
      crc_run_reg <= '0;
      crc_stored_reg <= '0;
      dnp_reg <= '0;
    end else if (hold) begin
      state_reg <= IDLE;
      byte_count_reg <= '0;
      crc_run_reg <= '0;
      crc_stored_reg <= '0;
      dnp_reg <= '0;
    end else if (cut) begin
      state_reg <= IDLE;
    end else if (accept) begin
      state_reg <= DATA;
      byte_count_reg <= 8'd1;
      crc_run_reg <= '0;
    end else if (data_byte) begin
      byte_count_reg <= byte_count_reg + 8'd1;
      crc_run_reg <= crc_next;
      if (null_pid) begin
        state_reg <= NULL_PACKET;
      end
      if (last_byte) begin
        state_reg <= IDLE;
        crc_stored_reg <= crc_next;
        dnp_reg <= '0;
      end
    end else if (null_byte) begin
      byte_count_reg <= byte_count_reg + 8'd1;
      if (last_byte) begin
        state_reg <= IDLE;
        if (dnp_reg != 8'hFF) begin
          dnp_reg <= dnp_reg + 8'd1;
        end
      end
    end
  end

  // Word assembly
  logic word_clk;
  logic word_load;

  assign word_load = accept | data_byte;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(word_load),
    .test_enable(scan_en),
    .clk_out(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_reg <= '0;
    end else if (accept) begin
      word_reg <= {word_reg[47:0], crc_stored_reg};
    end else begin
      word_reg <= {word_reg[47:0], byte_reg};
    end
  end

  // Queue write
  logic write_clk;
  logic write_load;

  assign write_load = !hold && data_byte && (last_byte || word_end);

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load),
    .test_enable(scan_en),
    .clk_out(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_data_reg <= '0;
    end else if (last_byte) begin
      wr_data_reg <= {word_reg[23:0], byte_reg, 2'b10, issy_reg, dnp_reg};
    end else begin
      wr_data_reg <= {word_reg, byte_reg};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid_reg <= 1'b0;
      last_word_reg <= 1'b0;
    end else if (hold) begin
      wr_valid_reg <= 1'b0;
      last_word_reg <= 1'b0;
    end else if (data_byte && last_byte) begin
      wr_valid_reg <= 1'b1;
      last_word_reg <= 1'b1;
    end else if (data_byte && word_end) begin
      wr_valid_reg <= 1'b1;
      last_word_reg <= 1'b0;
    end else if (written) begin
      wr_valid_reg <= 1'b0;
    end
  end

  // Queue control and counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_reg <= 1'b0;
      rewind_reg <= 1'b0;
      null_event_reg <= 1'b0;
      drop_event_reg <= 1'b0;
      ovf_event_reg <= 1'b0;
    end else if (hold) begin
      commit_reg <= 1'b0;
      rewind_reg <= 1'b0;
      null_event_reg <= 1'b0;
      drop_event_reg <= 1'b0;
      ovf_event_reg <= 1'b0;
    end else begin
      commit_reg <= written && last_word_reg;
      rewind_reg <= cut && (state_reg == DATA);
      null_event_reg <= null_byte && last_byte;
      drop_event_reg <= cut || (start && (byte_reg != SYNC_BYTE));
      ovf_event_reg <= start && (byte_reg == SYNC_BYTE) && !room_reg;
    end
  end

  assign wr_valid = wr_valid_reg;
  assign wr_data = wr_data_reg;
  assign commit = commit_reg;
  assign rewind = rewind_reg;
  assign pkt_event = commit_reg;
  assign null_event = null_event_reg;
  assign drop_event = drop_event_reg;
  assign ovf_event = ovf_event_reg;

endmodule
