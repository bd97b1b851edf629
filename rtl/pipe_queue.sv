// Queue pointers and port arbitration for one pipe's 512 x 64 SRAM. Mode adaptation
// writes behind a committed pointer that moves on a whole unit at a time, the packer
// reads words and pops bytes, and a packer read takes the port ahead of a waiting write.
// A soft reset holds the pipe and clears the pointers only once the packer is outside
// a frame of this pipe.

module pipe_queue
  import yeppoon_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        soft_reset,
  input  logic        packer_in_frame,
  output logic        hold,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic        wr_ready,
  input  logic        commit,
  input  logic        rewind,
  output logic [9:0]  free_words,
  output logic [12:0] level,
  input  logic        frame_begin,
  input  logic        fetch,
  output logic        fetch_valid,
  output logic [63:0] fetch_data,
  input  logic        pop,
  input  logic [4:0]  pop_bytes,
  output logic [7:0]  unit_offset,
  output logic        mem_req,
  output logic        mem_we,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,
  input  logic        mem_rvalid
);

  logic        hold_reg;
  logic [9:0]  wr_ptr_reg;
  logic [9:0]  commit_ptr_reg;
  logic [9:0]  visible_ptr_reg;
  logic [12:0] rd_ptr_reg;
  logic [9:0]  visible_next;
  logic [12:0] rd_next;
  logic [12:0] level_reg;
  logic [7:0]  unit_offset_reg;
  logic [8:0]  fetch_ptr_reg;
  logic        buffer_valid_reg;
  logic [8:0]  buffer_addr_reg;
  logic        mem_req_reg;
  logic        mem_we_reg;
  logic [8:0]  mem_addr_reg;
  logic [63:0] mem_wdata_reg;
  logic        fetch_delay_reg;
  logic        fetch_valid_reg;

  logic        clear;
  logic        accept;
  logic        read_now;
  logic [8:0]  read_addr;
  logic [8:0]  offset_sum;
  logic        rvalid_unused;

  // Soft reset
  assign clear = hold_reg && !packer_in_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_reg <= 1'b0;
    end else begin
      hold_reg <= soft_reset || (hold_reg && !clear);
    end
  end

  // Write pointers
  assign wr_ready = !buffer_valid_reg && !hold_reg;
  assign accept = wr_valid && wr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_reg <= '0;
      commit_ptr_reg <= '0;
    end else if (clear) begin
      wr_ptr_reg <= '0;
      commit_ptr_reg <= '0;
    end else begin
      if (rewind) begin
        wr_ptr_reg <= commit_ptr_reg;
      end else if (accept) begin
        wr_ptr_reg <= wr_ptr_reg + 10'd1;
      end
      if (commit) begin
        commit_ptr_reg <= commit_ptr_reg + 10'(UNIT_WORDS);
      end
    end
  end

  // The last word of a unit can still sit in the holding register when the unit is
  // committed. The level follows the committed pointer only while the holding register
  // is empty, so the packer never reads a word that is not in the SRAM yet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visible_ptr_reg <= '0;
    end else if (clear) begin
      visible_ptr_reg <= '0;
    end else if (!buffer_valid_reg) begin
      visible_ptr_reg <= commit_ptr_reg;
    end
  end

  // Read pointer
  assign offset_sum = {1'b0, unit_offset_reg} + {4'd0, pop_bytes};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr_reg <= '0;
      unit_offset_reg <= '0;
    end else if (clear) begin
      rd_ptr_reg <= '0;
      unit_offset_reg <= '0;
    end else if (pop) begin
      rd_ptr_reg <= rd_ptr_reg + {8'd0, pop_bytes};
      if (offset_sum >= 9'(UNIT_BYTES)) begin
        unit_offset_reg <= 8'(offset_sum - 9'(UNIT_BYTES));
      end else begin
        unit_offset_reg <= offset_sum[7:0];
      end
    end
  end

  assign free_words = 10'(QUEUE_WORDS) - (wr_ptr_reg - rd_ptr_reg[12:3]);

  // Level register
  // The level is registered from the pointers' next values, so it is exact in
  // every cycle and the packer's frame-start decision starts from a flop.
  always_comb begin
    visible_next = visible_ptr_reg;
    if (clear) begin
      visible_next = '0;
    end else if (!buffer_valid_reg) begin
      visible_next = commit_ptr_reg;
    end
  end

  always_comb begin
    rd_next = rd_ptr_reg;
    if (clear) begin
      rd_next = '0;
    end else if (pop) begin
      rd_next = rd_ptr_reg + {8'd0, pop_bytes};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_reg <= '0;
    end else begin
      level_reg <= {visible_next, 3'b000} - rd_next;
    end
  end

  assign level = level_reg;
  assign unit_offset = unit_offset_reg;

  // Holding register
  // The write data waits in mem_wdata_reg itself, since a read does not use it.
  // Its gate opens on accept alone, because accept needs hold_reg low and clear
  // needs it high, so the two never meet.
  logic buffer_clk;

  clock_gate u_buffer_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .clk_out(buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_addr_reg <= '0;
      mem_wdata_reg <= '0;
    end else begin
      buffer_addr_reg <= wr_ptr_reg[8:0];
      mem_wdata_reg <= wr_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid_reg <= 1'b0;
    end else if (clear) begin
      buffer_valid_reg <= 1'b0;
    end else if (accept) begin
      buffer_valid_reg <= 1'b1;
    end else if (!read_now) begin
      buffer_valid_reg <= 1'b0;
    end
  end

  // SRAM port
  // The word at the fetch pointer is read one step ahead, at frame_begin and then at
  // every fetch, so it is in the wrapper's capture register two cycles after the fetch
  // that asks for it while the request still comes from a register.
  assign read_now = frame_begin || fetch;
  assign read_addr = frame_begin ? rd_ptr_reg[11:3] : fetch_ptr_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req_reg <= 1'b0;
      mem_we_reg <= 1'b0;
      mem_addr_reg <= '0;
      fetch_ptr_reg <= '0;
    end else begin
      mem_req_reg <= read_now || buffer_valid_reg;
      mem_we_reg <= !read_now && buffer_valid_reg;
      if (read_now) begin
        mem_addr_reg <= read_addr;
        fetch_ptr_reg <= read_addr + 9'd1;
      end else if (buffer_valid_reg) begin
        mem_addr_reg <= buffer_addr_reg;
      end
    end
  end

  assign mem_req = mem_req_reg;
  assign mem_we = mem_we_reg;
  assign mem_addr = mem_addr_reg;
  assign mem_wdata = mem_wdata_reg;

  // Fetch result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_delay_reg <= 1'b0;
      fetch_valid_reg <= 1'b0;
    end else begin
      fetch_delay_reg <= fetch;
      fetch_valid_reg <= fetch_delay_reg;
    end
  end

  assign fetch_valid = fetch_valid_reg;
  assign fetch_data = mem_rdata;

  // The fetch timing comes from the fixed read latency, so the read strobe is not needed.
  assign rvalid_unused = mem_rvalid;

  assign hold = hold_reg;

endmodule
