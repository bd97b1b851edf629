// Host register file.
// A request from the SPI slave is answered one cycle later with reg_ack, and
// writes take effect in that cycle. Status bits are set by unit pulses and
// cleared by writing ones, and irq follows the enabled ones. MEM_CTRL hands a
// descriptor or history access to the scheduler and stays busy until it ends.

module reg_file (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            reg_req,
  input  logic            reg_we,
  input  logic [14:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic [31:0]     reg_rdata,
  output logic            reg_ack,

  output logic            sched_en,
  output logic [3:0]      pipe_reset,
  output logic [23:0]     if_cells,
  output logic [23:0]     if_length,
  output logic [4:0]      desc_set,

  output logic            host_req,
  output logic            host_we,
  output logic            host_hist,
  output logic [7:0]      host_row,
  output logic [63:0]     host_wdata,
  input  logic            host_done,
  input  logic [63:0]     host_rdata,

  input  logic [11:0]     alloc_cycles,
  input  logic            bank_done,
  input  logic [3:0]      desc_flags,
  input  logic            share_err_event,
  input  logic            desc_err_event,

  input  logic [31:0]     if_count,
  input  logic            empty_event,
  input  logic            map_drop_event,
  input  logic            words_event,
  input  logic            eligible_event,

  input  logic [21:0]     pps_iscr,
  input  logic [31:0]     pps_count,
  input  logic            pps_event,

  input  logic [3:0][12:0] queue_level,
  input  logic [3:0]      pkt_event,
  input  logic [3:0]      null_event,
  input  logic [3:0]      drop_event,
  input  logic [3:0]      ovf_event,

  output logic            irq
);

  localparam logic [31:0] ID_VALUE = 32'h5954_3201;

  localparam logic [14:0] ADDR_ID = 15'h00;
  localparam logic [14:0] ADDR_CTRL = 15'h01;
  localparam logic [14:0] ADDR_STATUS = 15'h02;
  localparam logic [14:0] ADDR_IRQ_EN = 15'h03;
  localparam logic [14:0] ADDR_PIPE_RESET = 15'h04;
  localparam logic [14:0] ADDR_IF_CELLS = 15'h05;
  localparam logic [14:0] ADDR_IF_LENGTH = 15'h06;
  localparam logic [14:0] ADDR_DESC_SET = 15'h07;
  localparam logic [14:0] ADDR_MEM_CTRL = 15'h08;
  localparam logic [14:0] ADDR_MEM_DATA_HI = 15'h09;
  localparam logic [14:0] ADDR_MEM_DATA_LO = 15'h0A;
  localparam logic [14:0] ADDR_ALLOC_CYCLES = 15'h0B;
  localparam logic [14:0] ADDR_ALLOC_MAX = 15'h0C;
  localparam logic [14:0] ADDR_PACK_WORDS = 15'h0D;
  localparam logic [14:0] ADDR_PACK_ELIGIBLE = 15'h0E;
  localparam logic [14:0] ADDR_IF_COUNT = 15'h0F;
  localparam logic [14:0] ADDR_DESC_FLAGS = 15'h10;
  localparam logic [14:0] ADDR_PPS_ISCR = 15'h11;
  localparam logic [14:0] ADDR_PPS_COUNT = 15'h12;

  // Decode
  logic       write_en;
  logic       level_addr;
  logic       counter_addr;
  logic [1:0] addr_pipe;
  logic [1:0] addr_counter;

  assign write_en = reg_req & reg_we;
  assign level_addr = reg_addr[14:2] == 13'h0005;
  assign counter_addr = reg_addr[14:4] == 11'h002;
  assign addr_pipe = reg_addr[3:2];
  assign addr_counter = reg_addr[1:0];

  // Configuration
  // One gate serves the five registers, which keep their own address checks.
  logic config_clk;
  logic config_write;

  assign config_write = write_en && (reg_addr == ADDR_CTRL || reg_addr == ADDR_PIPE_RESET
                                     || reg_addr == ADDR_IF_CELLS || reg_addr == ADDR_IF_LENGTH
                                     || reg_addr == ADDR_DESC_SET);

  clock_gate u_config_gate (
    .clk(clk),
    .enable(config_write),
    .test_enable(scan_en),
    .clk_out(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_en <= 1'b0;
      pipe_reset <= '0;
      if_cells <= '0;
      if_length <= '0;
      desc_set <= '0;
    end else begin
      if (reg_addr == ADDR_CTRL) begin
        sched_en <= reg_wdata[0];
      end
      if (reg_addr == ADDR_PIPE_RESET) begin
        pipe_reset <= reg_wdata[3:0];
      end
      if (reg_addr == ADDR_IF_CELLS) begin
        if_cells <= reg_wdata[23:0];
      end
      if (reg_addr == ADDR_IF_LENGTH) begin
        if_length <= reg_wdata[23:0];
      end
      if (reg_addr == ADDR_DESC_SET) begin
        desc_set <= reg_wdata[4:0];
      end
    end
  end

  // Status and interrupt
  // STATUS keeps bits 4:0 and 11:8. An event in the cycle of a clearing
  // write leaves its bit set.
  logic [4:0]  status_event;
  logic [4:0]  status_low;
  logic [3:0]  status_ovf;
  logic [4:0]  irq_en_low;
  logic [3:0]  irq_en_ovf;
  logic [31:0] status_value;
  logic [31:0] irq_en_value;
  logic        status_write;

  assign status_event = {pps_event, map_drop_event, desc_err_event, empty_event, share_err_event};
  assign status_write = write_en && (reg_addr == ADDR_STATUS);
  assign status_value = {20'd0, status_ovf, 3'd0, status_low};
  assign irq_en_value = {20'd0, irq_en_ovf, 3'd0, irq_en_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_low <= '0;
      status_ovf <= '0;
    end else if (status_write) begin
      status_low <= (status_low & ~reg_wdata[4:0]) | status_event;
      status_ovf <= (status_ovf & ~reg_wdata[11:8]) | ovf_event;
    end else begin
      status_low <= status_low | status_event;
      status_ovf <= status_ovf | ovf_event;
    end
  end

  logic irq_en_clk;
  logic irq_en_write;

  assign irq_en_write = write_en && (reg_addr == ADDR_IRQ_EN);

  clock_gate u_irq_en_gate (
    .clk(clk),
    .enable(irq_en_write),
    .test_enable(scan_en),
    .clk_out(irq_en_clk)
  );

  always_ff @(posedge irq_en_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_en_low <= '0;
      irq_en_ovf <= '0;
    end else begin
      irq_en_low <= reg_wdata[4:0];
      irq_en_ovf <= reg_wdata[11:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status_value & irq_en_value);
    end
  end

  // Memory access
  // A host write to u_hist ends at once without an access. Writes to
  // MEM_CTRL and the data registers are ignored while an access is busy.
  logic        mem_busy;
  logic        mem_write;
  logic        mem_hist;
  logic [7:0]  mem_row;
  logic [31:0] mem_data_hi;
  logic [31:0] mem_data_lo;
  logic        mem_ctrl_write;
  logic        mem_go;

  assign mem_ctrl_write = write_en && (reg_addr == ADDR_MEM_CTRL) && !mem_busy;
  assign mem_go = mem_ctrl_write && reg_wdata[31] && !(reg_wdata[30] && reg_wdata[28]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_busy <= 1'b0;
      host_req <= 1'b0;
    end else begin
      host_req <= mem_go;
      if (mem_go) begin
        mem_busy <= 1'b1;
      end else if (host_done) begin
        mem_busy <= 1'b0;
      end
    end
  end

  // Access setup
  logic mem_ctrl_clk;

  clock_gate u_mem_ctrl_gate (
    .clk(clk),
    .enable(mem_ctrl_write),
    .test_enable(scan_en),
    .clk_out(mem_ctrl_clk)
  );

  always_ff @(posedge mem_ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_write <= 1'b0;
      mem_hist <= 1'b0;
      mem_row <= '0;
    end else begin
      mem_write <= reg_wdata[30];
      mem_hist <= reg_wdata[28];
      mem_row <= reg_wdata[7:0];
    end
  end

  // Data registers, loaded by the host or by a finished read
  logic mem_read_done;
  logic data_hi_clk;
  logic data_hi_load;
  logic data_lo_clk;
  logic data_lo_load;

  assign mem_read_done = host_done && !mem_write;
  assign data_hi_load = mem_busy ? mem_read_done : write_en && (reg_addr == ADDR_MEM_DATA_HI);
  assign data_lo_load = mem_busy ? mem_read_done : write_en && (reg_addr == ADDR_MEM_DATA_LO);

  clock_gate u_data_hi_gate (
    .clk(clk),
    .enable(data_hi_load),
    .test_enable(scan_en),
    .clk_out(data_hi_clk)
  );

  clock_gate u_data_lo_gate (
    .clk(clk),
    .enable(data_lo_load),
    .test_enable(scan_en),
    .clk_out(data_lo_clk)
  );

  always_ff @(posedge data_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_data_hi <= '0;
    end else if (mem_busy) begin
      mem_data_hi <= mem_hist ? host_rdata[63:32] : {16'd0, host_rdata[47:32]};
    end else begin
      mem_data_hi <= reg_wdata;
    end
  end

  always_ff @(posedge data_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_data_lo <= '0;
    end else if (mem_busy) begin
      mem_data_lo <= host_rdata[31:0];
    end else begin
      mem_data_lo <= reg_wdata;
    end
  end

  assign host_we = mem_write;
  assign host_hist = mem_hist;
  assign host_row = mem_row;
  assign host_wdata = {mem_data_hi, mem_data_lo};

  // Allocation time
  // The scheduler updates alloc_cycles with bank_done, so the maximum is
  // taken one cycle later.
  logic        alloc_update;
  logic [11:0] alloc_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_update <= 1'b0;
      alloc_max <= '0;
    end else begin
      alloc_update <= bank_done;
      if (write_en && (reg_addr == ADDR_ALLOC_MAX)) begin
        alloc_max <= '0;
      end else if (alloc_update && (alloc_cycles > alloc_max)) begin
        alloc_max <= alloc_cycles;
      end
    end
  end

  // Packer counters
  logic [31:0] pack_words;
  logic [31:0] pack_eligible;
  logic        pack_clear;

  assign pack_clear = write_en && (reg_addr == ADDR_PACK_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_words <= '0;
      pack_eligible <= '0;
    end else if (pack_clear) begin
      pack_words <= {31'd0, words_event};
      pack_eligible <= {31'd0, eligible_event};
    end else begin
      pack_words <= pack_words + {31'd0, words_event};
      pack_eligible <= pack_eligible + {31'd0, eligible_event};
    end
  end

  // Pipe counters
  // Each counts to 65,535 and stays there. A write to any of a pipe's four
  // counters clears all four, and an event in the same cycle counts as one.
  logic [15:0] pkt_count [4];
  logic [15:0] null_count [4];
  logic [15:0] drop_count [4];
  logic [15:0] ovf_count [4];
  logic [3:0]  counter_clear;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      counter_clear[p] = write_en && counter_addr && (addr_pipe == 2'(p));
    end
  end

  // One gate per pipe, open on a clear or any of the pipe's events. The
  // counters keep their own event and saturation checks.
  for (genvar p = 0; p < 4; p++) begin : g_counter
    logic counter_clk;
    logic counter_load;

    assign counter_load = counter_clear[p] || pkt_event[p] || null_event[p] || drop_event[p]
                          || ovf_event[p];

    clock_gate u_counter_gate (
      .clk(clk),
      .enable(counter_load),
      .test_enable(scan_en),
      .clk_out(counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        pkt_count[p] <= '0;
        null_count[p] <= '0;
        drop_count[p] <= '0;
        ovf_count[p] <= '0;
      end else if (counter_clear[p]) begin
        pkt_count[p] <= {15'd0, pkt_event[p]};
        null_count[p] <= {15'd0, null_event[p]};
        drop_count[p] <= {15'd0, drop_event[p]};
        ovf_count[p] <= {15'd0, ovf_event[p]};
      end else begin
        if (pkt_event[p] && (pkt_count[p] != 16'hFFFF)) begin
          pkt_count[p] <= pkt_count[p] + 16'd1;
        end
        if (null_event[p] && (null_count[p] != 16'hFFFF)) begin
          null_count[p] <= null_count[p] + 16'd1;
        end
        if (drop_event[p] && (drop_count[p] != 16'hFFFF)) begin
          drop_count[p] <= drop_count[p] + 16'd1;
        end
        if (ovf_event[p] && (ovf_count[p] != 16'hFFFF)) begin
          ovf_count[p] <= ovf_count[p] + 16'd1;
        end
      end
    end
  end

  // Read data
  logic [31:0] read_data;
  logic [15:0] counter_value;

  always_comb begin
    case (addr_counter)
      2'd0: counter_value = pkt_count[addr_pipe];
      2'd1: counter_value = null_count[addr_pipe];
      2'd2: counter_value = drop_count[addr_pipe];
      default: counter_value = ovf_count[addr_pipe];
    endcase
  end

  always_comb begin
    read_data = '0;
    case (reg_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data = {31'd0, sched_en};
      ADDR_STATUS: read_data = status_value;
      ADDR_IRQ_EN: read_data = irq_en_value;
      ADDR_PIPE_RESET: read_data = {28'd0, pipe_reset};
      ADDR_IF_CELLS: read_data = {8'd0, if_cells};
      ADDR_IF_LENGTH: read_data = {8'd0, if_length};
      ADDR_DESC_SET: read_data = {27'd0, desc_set};
      ADDR_MEM_CTRL: read_data = {mem_busy, mem_write, 1'b0, mem_hist, 20'd0, mem_row};
      ADDR_MEM_DATA_HI: read_data = mem_data_hi;
      ADDR_MEM_DATA_LO: read_data = mem_data_lo;
      ADDR_ALLOC_CYCLES: read_data = {20'd0, alloc_cycles};
      ADDR_ALLOC_MAX: read_data = {20'd0, alloc_max};
      ADDR_PACK_WORDS: read_data = pack_words;
      ADDR_PACK_ELIGIBLE: read_data = pack_eligible;
      ADDR_IF_COUNT: read_data = if_count;
      ADDR_DESC_FLAGS: read_data = {28'd0, desc_flags};
      ADDR_PPS_ISCR: read_data = {10'd0, pps_iscr};
      ADDR_PPS_COUNT: read_data = pps_count;
      default: begin
        if (level_addr) begin
          read_data = {19'd0, queue_level[reg_addr[1:0]]};
        end
        if (counter_addr) begin
          read_data = {16'd0, counter_value};
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_req;
      if (reg_req) begin
        reg_rdata <= read_data;
      end
    end
  end

endmodule
