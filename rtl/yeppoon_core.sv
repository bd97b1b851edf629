// Yeppoon-T2G core.
// The four stream pipes run from their receivers through mode adaptation into
// their queue SRAMs, and the packer, scheduler and output formatter share the
// core clock. The host reaches the registers over SPI, and in test mode the
// BIST controller and the scan chain ends take over the output pins.

module yeppoon_core (
  input  logic       ts0_clk,
  input  logic       ts0_data,
  input  logic       ts0_valid,
  input  logic       ts0_sync,
  input  logic       ts1_clk,
  input  logic       ts1_data,
  input  logic       ts1_valid,
  input  logic       ts1_sync,
  input  logic       ts2_clk,
  input  logic       ts2_data,
  input  logic       ts2_valid,
  input  logic       ts2_sync,
  input  logic       ts3_clk,
  input  logic       ts3_data,
  input  logic       ts3_valid,
  input  logic       ts3_sync,
  input  logic       pps,
  input  logic       frame_tick,
  output logic       irq,
  output logic       bist_done,
  output logic       bist_fail,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       out_frame_start,
  output logic [1:0] out_pipe_id,
  output logic       out_sig_strobe,
  output logic       out_clk,
  input  logic       out_ready,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en
);

  // Clocks and resets
  logic [3:0] ts_clk_int;
  logic       spi_clk_int;
  logic       core_rst_n;
  logic [3:0] ts_rst_n;
  logic       spi_clr_n;
  logic       pps_sync;
  logic       tick_sync;
  logic       ready_sync;
  logic       bist_mode;
  logic [3:0] pipe_hold;

  clock_reset u_clocks (
    .clk_core(clk_core),
    .ts_clk({ts3_clk, ts2_clk, ts1_clk, ts0_clk}),
    .spi_sck(spi_sck),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .spi_cs_n(spi_cs_n),
    .pipe_hold(pipe_hold),
    .pps(pps),
    .frame_tick(frame_tick),
    .out_ready(out_ready),
    .ts_clk_int(ts_clk_int),
    .spi_clk_int(spi_clk_int),
    .core_rst_n(core_rst_n),
    .ts_rst_n(ts_rst_n),
    .spi_clr_n(spi_clr_n),
    .pps_sync(pps_sync),
    .tick_sync(tick_sync),
    .ready_sync(ready_sync),
    .bist_mode(bist_mode)
  );

  // Time base
  logic [21:0] iscr;
  logic [21:0] pps_iscr;
  logic [31:0] pps_count;
  logic        pps_event;

  timebase u_time (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .pps_sync(pps_sync),
    .iscr(iscr),
    .pps_iscr(pps_iscr),
    .pps_count(pps_count),
    .pps_event(pps_event)
  );

  // Register file outputs
  logic        sched_en;
  logic [3:0]  pipe_reset;
  logic [23:0] if_cells;
  logic [23:0] if_length;
  logic [4:0]  desc_set;

  // BIST broadcast
  logic       bist_en;
  logic       bist_we;
  logic       bist_re;
  logic [8:0] bist_addr;
  logic       bist_bg;
  logic       bist_cmp;
  logic       bist_exp;
  logic [7:0] mem_fail;

  // Stream pipes
  logic [3:0]       fifo_valid;
  logic [3:0][7:0]  fifo_data;
  logic [3:0]       fifo_sop;
  logic [3:0]       fifo_pop;
  logic [3:0]       wr_valid;
  logic [3:0][63:0] wr_data;
  logic [3:0]       wr_ready;
  logic [3:0]       commit;
  logic [3:0]       rewind;
  logic [3:0][9:0]  free_words;
  logic [3:0]       pkt_event;
  logic [3:0]       null_event;
  logic [3:0]       drop_event;
  logic [3:0]       ovf_event;
  logic [3:0][12:0] queue_level;
  logic [3:0][7:0]  unit_offset;
  logic [3:0]       frame_begin;
  logic [3:0]       fetch;
  logic [3:0]       fetch_valid;
  logic [3:0][63:0] fetch_data;
  logic [3:0]       pop;
  logic [4:0]       pop_bytes;
  logic [3:0]       in_frame;
  logic [3:0]       queue_req;
  logic [3:0]       queue_we;
  logic [3:0][8:0]  queue_addr;
  logic [3:0][63:0] queue_wdata;
  logic [3:0][63:0] queue_rdata;
  logic [3:0]       queue_rvalid;

  // Pipe 0
  ts_rx u_rx0 (
    .ts_clk(ts_clk_int[0]),
    .ts_rst_n(ts_rst_n[0]),
    .ts_data(ts0_data),
    .ts_valid(ts0_valid),
    .ts_sync(ts0_sync),
    .clk(clk_core),
    .rst_n(core_rst_n),
    .clear(pipe_hold[0]),
    .fifo_valid(fifo_valid[0]),
    .fifo_data(fifo_data[0]),
    .fifo_sop(fifo_sop[0]),
    .fifo_pop(fifo_pop[0])
  );

  mode_adapt u_adapt0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .hold(pipe_hold[0]),
    .fifo_valid(fifo_valid[0]),
    .fifo_data(fifo_data[0]),
    .fifo_sop(fifo_sop[0]),
    .fifo_pop(fifo_pop[0]),
    .iscr(iscr),
    .free_words(free_words[0]),
    .wr_valid(wr_valid[0]),
    .wr_data(wr_data[0]),
    .wr_ready(wr_ready[0]),
    .commit(commit[0]),
    .rewind(rewind[0]),
    .pkt_event(pkt_event[0]),
    .null_event(null_event[0]),
    .drop_event(drop_event[0]),
    .ovf_event(ovf_event[0])
  );

  pipe_queue u_queue0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .soft_reset(pipe_reset[0]),
    .packer_in_frame(in_frame[0]),
    .hold(pipe_hold[0]),
    .wr_valid(wr_valid[0]),
    .wr_data(wr_data[0]),
    .wr_ready(wr_ready[0]),
    .commit(commit[0]),
    .rewind(rewind[0]),
    .free_words(free_words[0]),
    .level(queue_level[0]),
    .frame_begin(frame_begin[0]),
    .fetch(fetch[0]),
    .fetch_valid(fetch_valid[0]),
    .fetch_data(fetch_data[0]),
    .pop(pop[0]),
    .pop_bytes(pop_bytes),
    .unit_offset(unit_offset[0]),
    .mem_req(queue_req[0]),
    .mem_we(queue_we[0]),
    .mem_addr(queue_addr[0]),
    .mem_wdata(queue_wdata[0]),
    .mem_rdata(queue_rdata[0]),
    .mem_rvalid(queue_rvalid[0])
  );

  sram_512x64 u_q0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .req(queue_req[0]),
    .we(queue_we[0]),
    .addr(queue_addr[0]),
    .wdata(queue_wdata[0]),
    .rdata(queue_rdata[0]),
    .rvalid(queue_rvalid[0]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_fail(mem_fail[0])
  );

  // Pipe 1
  ts_rx u_rx1 (
    .ts_clk(ts_clk_int[1]),
    .ts_rst_n(ts_rst_n[1]),
    .ts_data(ts1_data),
    .ts_valid(ts1_valid),
    .ts_sync(ts1_sync),
    .clk(clk_core),
    .rst_n(core_rst_n),
    .clear(pipe_hold[1]),
    .fifo_valid(fifo_valid[1]),
    .fifo_data(fifo_data[1]),
    .fifo_sop(fifo_sop[1]),
    .fifo_pop(fifo_pop[1])
  );

  mode_adapt u_adapt1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .hold(pipe_hold[1]),
    .fifo_valid(fifo_valid[1]),
    .fifo_data(fifo_data[1]),
    .fifo_sop(fifo_sop[1]),
    .fifo_pop(fifo_pop[1]),
    .iscr(iscr),
    .free_words(free_words[1]),
    .wr_valid(wr_valid[1]),
    .wr_data(wr_data[1]),
    .wr_ready(wr_ready[1]),
    .commit(commit[1]),
    .rewind(rewind[1]),
    .pkt_event(pkt_event[1]),
    .null_event(null_event[1]),
    .drop_event(drop_event[1]),
    .ovf_event(ovf_event[1])
  );

  pipe_queue u_queue1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .soft_reset(pipe_reset[1]),
    .packer_in_frame(in_frame[1]),
    .hold(pipe_hold[1]),
    .wr_valid(wr_valid[1]),
    .wr_data(wr_data[1]),
    .wr_ready(wr_ready[1]),
    .commit(commit[1]),
    .rewind(rewind[1]),
    .free_words(free_words[1]),
    .level(queue_level[1]),
    .frame_begin(frame_begin[1]),
    .fetch(fetch[1]),
    .fetch_valid(fetch_valid[1]),
    .fetch_data(fetch_data[1]),
    .pop(pop[1]),
    .pop_bytes(pop_bytes),
    .unit_offset(unit_offset[1]),
    .mem_req(queue_req[1]),
    .mem_we(queue_we[1]),
    .mem_addr(queue_addr[1]),
    .mem_wdata(queue_wdata[1]),
    .mem_rdata(queue_rdata[1]),
    .mem_rvalid(queue_rvalid[1])
  );

  sram_512x64 u_q1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .req(queue_req[1]),
    .we(queue_we[1]),
    .addr(queue_addr[1]),
    .wdata(queue_wdata[1]),
    .rdata(queue_rdata[1]),
    .rvalid(queue_rvalid[1]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_fail(mem_fail[1])
  );

  // Pipe 2
  ts_rx u_rx2 (
    .ts_clk(ts_clk_int[2]),
    .ts_rst_n(ts_rst_n[2]),
    .ts_data(ts2_data),
    .ts_valid(ts2_valid),
    .ts_sync(ts2_sync),
    .clk(clk_core),
    .rst_n(core_rst_n),
    .clear(pipe_hold[2]),
    .fifo_valid(fifo_valid[2]),
    .fifo_data(fifo_data[2]),
    .fifo_sop(fifo_sop[2]),
    .fifo_pop(fifo_pop[2])
  );

  mode_adapt u_adapt2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .hold(pipe_hold[2]),
    .fifo_valid(fifo_valid[2]),
    .fifo_data(fifo_data[2]),
    .fifo_sop(fifo_sop[2]),
    .fifo_pop(fifo_pop[2]),
    .iscr(iscr),
    .free_words(free_words[2]),
    .wr_valid(wr_valid[2]),
    .wr_data(wr_data[2]),
    .wr_ready(wr_ready[2]),
    .commit(commit[2]),
    .rewind(rewind[2]),
    .pkt_event(pkt_event[2]),
    .null_event(null_event[2]),
    .drop_event(drop_event[2]),
    .ovf_event(ovf_event[2])
  );

  pipe_queue u_queue2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .soft_reset(pipe_reset[2]),
    .packer_in_frame(in_frame[2]),
    .hold(pipe_hold[2]),
    .wr_valid(wr_valid[2]),
    .wr_data(wr_data[2]),
    .wr_ready(wr_ready[2]),
    .commit(commit[2]),
    .rewind(rewind[2]),
    .free_words(free_words[2]),
    .level(queue_level[2]),
    .frame_begin(frame_begin[2]),
    .fetch(fetch[2]),
    .fetch_valid(fetch_valid[2]),
    .fetch_data(fetch_data[2]),
    .pop(pop[2]),
    .pop_bytes(pop_bytes),
    .unit_offset(unit_offset[2]),
    .mem_req(queue_req[2]),
    .mem_we(queue_we[2]),
    .mem_addr(queue_addr[2]),
    .mem_wdata(queue_wdata[2]),
    .mem_rdata(queue_rdata[2]),
    .mem_rvalid(queue_rvalid[2])
  );

  sram_512x64 u_q2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .req(queue_req[2]),
    .we(queue_we[2]),
    .addr(queue_addr[2]),
    .wdata(queue_wdata[2]),
    .rdata(queue_rdata[2]),
    .rvalid(queue_rvalid[2]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_fail(mem_fail[2])
  );

  // Pipe 3
  ts_rx u_rx3 (
    .ts_clk(ts_clk_int[3]),
    .ts_rst_n(ts_rst_n[3]),
    .ts_data(ts3_data),
    .ts_valid(ts3_valid),
    .ts_sync(ts3_sync),
    .clk(clk_core),
    .rst_n(core_rst_n),
    .clear(pipe_hold[3]),
    .fifo_valid(fifo_valid[3]),
    .fifo_data(fifo_data[3]),
    .fifo_sop(fifo_sop[3]),
    .fifo_pop(fifo_pop[3])
  );

  mode_adapt u_adapt3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .hold(pipe_hold[3]),
    .fifo_valid(fifo_valid[3]),
    .fifo_data(fifo_data[3]),
    .fifo_sop(fifo_sop[3]),
    .fifo_pop(fifo_pop[3]),
    .iscr(iscr),
    .free_words(free_words[3]),
    .wr_valid(wr_valid[3]),
    .wr_data(wr_data[3]),
    .wr_ready(wr_ready[3]),
    .commit(commit[3]),
    .rewind(rewind[3]),
    .pkt_event(pkt_event[3]),
    .null_event(null_event[3]),
    .drop_event(drop_event[3]),
    .ovf_event(ovf_event[3])
  );

  pipe_queue u_queue3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .soft_reset(pipe_reset[3]),
    .packer_in_frame(in_frame[3]),
    .hold(pipe_hold[3]),
    .wr_valid(wr_valid[3]),
    .wr_data(wr_data[3]),
    .wr_ready(wr_ready[3]),
    .commit(commit[3]),
    .rewind(rewind[3]),
    .free_words(free_words[3]),
    .level(queue_level[3]),
    .frame_begin(frame_begin[3]),
    .fetch(fetch[3]),
    .fetch_valid(fetch_valid[3]),
    .fetch_data(fetch_data[3]),
    .pop(pop[3]),
    .pop_bytes(pop_bytes),
    .unit_offset(unit_offset[3]),
    .mem_req(queue_req[3]),
    .mem_we(queue_we[3]),
    .mem_addr(queue_addr[3]),
    .mem_wdata(queue_wdata[3]),
    .mem_rdata(queue_rdata[3]),
    .mem_rvalid(queue_rvalid[3])
  );

  sram_512x64 u_q3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .req(queue_req[3]),
    .we(queue_we[3]),
    .addr(queue_addr[3]),
    .wdata(queue_wdata[3]),
    .rdata(queue_rdata[3]),
    .rvalid(queue_rvalid[3]),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_fail(mem_fail[3])
  );

  // Packer
  logic        entry_valid;
  logic [1:0]  entry_pipe;
  logic [2:0]  entry_rate;
  logic        entry_due;
  logic        entry_take;
  logic        frame_started;
  logic        frame_abort;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_first;
  logic        word_last;
  logic [2:0]  word_bytes;
  logic [1:0]  word_pipe;
  logic        word_ready;
  logic        words_event;
  logic        eligible_event;

  bb_packer u_packer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .entry_valid(entry_valid),
    .entry_pipe(entry_pipe),
    .entry_rate(entry_rate),
    .entry_due(entry_due),
    .entry_take(entry_take),
    .frame_started(frame_started),
    .frame_abort(frame_abort),
    .queue_level(queue_level),
    .queue_unit_offset(unit_offset),
    .pipe_hold(pipe_hold),
    .frame_begin(frame_begin),
    .fetch(fetch),
    .pop(pop),
    .pop_bytes(pop_bytes),
    .fetch_valid(fetch_valid),
    .fetch_data(fetch_data),
    .in_frame(in_frame),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_first(word_first),
    .word_last(word_last),
    .word_bytes(word_bytes),
    .word_pipe(word_pipe),
    .word_ready(word_ready),
    .words_event(words_event),
    .eligible_event(eligible_event)
  );

  // Scheduler
  logic             tick;
  logic             target_bank;
  logic             desc_req;
  logic             desc_we;
  logic [7:0]       desc_addr;
  logic [47:0]      desc_wdata;
  logic [47:0]      desc_rdata;
  logic             desc_rvalid;
  logic             hist_req;
  logic             hist_we;
  logic [7:0]       hist_addr;
  logic [63:0]      hist_wdata;
  logic [63:0]      hist_rdata;
  logic             hist_rvalid;
  logic             host_req;
  logic             host_we;
  logic             host_hist;
  logic [7:0]       host_row;
  logic [63:0]      host_wdata;
  logic             host_done;
  logic [63:0]      host_rdata;
  logic             map_we;
  logic             map_bank;
  logic [8:0]       map_addr;
  logic [31:0]      map_wdata;
  logic             stage_load;
  logic [3:0][15:0] stage_blocks;
  logic [15:0]      stage_total;
  logic [3:0][2:0]  stage_rates;
  logic             stage_share_err;
  logic             bank_done;
  logic [11:0]      alloc_cycles;
  logic             share_err_event;
  logic             desc_err_event;
  logic [3:0]       desc_flags;

  scheduler u_sched (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .sched_en(sched_en),
    .if_cells(if_cells),
    .if_length(if_length),
    .desc_set(desc_set),
    .tick(tick),
    .target_bank(target_bank),
    .desc_req(desc_req),
    .desc_we(desc_we),
    .desc_addr(desc_addr),
    .desc_wdata(desc_wdata),
    .desc_rdata(desc_rdata),
    .desc_rvalid(desc_rvalid),
    .hist_req(hist_req),
    .hist_we(hist_we),
    .hist_addr(hist_addr),
    .hist_wdata(hist_wdata),
    .hist_rdata(hist_rdata),
    .hist_rvalid(hist_rvalid),
    .host_req(host_req),
    .host_we(host_we),
    .host_hist(host_hist),
    .host_row(host_row),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_rdata(host_rdata),
    .map_we(map_we),
    .map_bank(map_bank),
    .map_addr(map_addr),
    .map_wdata(map_wdata),
    .stage_load(stage_load),
    .stage_blocks(stage_blocks),
    .stage_total(stage_total),
    .stage_rates(stage_rates),
    .stage_share_err(stage_share_err),
    .bank_done(bank_done),
    .alloc_cycles(alloc_cycles),
    .share_err_event(share_err_event),
    .desc_err_event(desc_err_event),
    .desc_flags(desc_flags)
  );

  sram_256x64 u_hist (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .req(hist_req),
    .we(hist_we),
    .addr(hist_addr),
    .wdata(hist_wdata),
    .rdata(hist_rdata),
    .rvalid(hist_rvalid),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_fail(mem_fail[4])
  );

  sram_256x48 u_desc (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .req(desc_req),
    .we(desc_we),
    .addr(desc_addr),
    .wdata(desc_wdata),
    .rdata(desc_rdata),
    .rvalid(desc_rvalid),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_fail(mem_fail[5])
  );

  // Output formatter and frame maps
  logic        fmap0_req;
  logic        fmap0_we;
  logic [8:0]  fmap0_addr;
  logic [31:0] fmap0_wdata;
  logic [31:0] fmap0_rdata;
  logic        fmap0_rvalid;
  logic        fmap1_req;
  logic        fmap1_we;
  logic [8:0]  fmap1_addr;
  logic [31:0] fmap1_wdata;
  logic [31:0] fmap1_rdata;
  logic        fmap1_rvalid;
  logic [7:0]  func_out_data;
  logic        func_out_valid;
  logic        func_out_frame_start;
  logic [1:0]  func_out_pipe_id;
  logic [31:0] if_count;
  logic        empty_event;
  logic        map_drop_event;

  out_formatter u_format (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tick_sync(tick_sync),
    .ready_sync(ready_sync),
    .sched_en(sched_en),
    .tick(tick),
    .target_bank(target_bank),
    .map_we(map_we),
    .map_bank(map_bank),
    .map_addr(map_addr),
    .map_wdata(map_wdata),
    .stage_load(stage_load),
    .stage_blocks(stage_blocks),
    .stage_total(stage_total),
    .stage_rates(stage_rates),
    .stage_share_err(stage_share_err),
    .bank_done(bank_done),
    .fmap0_req(fmap0_req),
    .fmap0_we(fmap0_we),
    .fmap0_addr(fmap0_addr),
    .fmap0_wdata(fmap0_wdata),
    .fmap0_rdata(fmap0_rdata),
    .fmap0_rvalid(fmap0_rvalid),
    .fmap1_req(fmap1_req),
    .fmap1_we(fmap1_we),
    .fmap1_addr(fmap1_addr),
    .fmap1_wdata(fmap1_wdata),
    .fmap1_rdata(fmap1_rdata),
    .fmap1_rvalid(fmap1_rvalid),
    .entry_valid(entry_valid),
    .entry_pipe(entry_pipe),
    .entry_rate(entry_rate),
    .entry_due(entry_due),
    .entry_take(entry_take),
    .frame_started(frame_started),
    .frame_abort(frame_abort),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_first(word_first),
    .word_last(word_last),
    .word_bytes(word_bytes),
    .word_pipe(word_pipe),
    .word_ready(word_ready),
    .out_clk(out_clk),
    .out_data(func_out_data),
    .out_valid(func_out_valid),
    .out_frame_start(func_out_frame_start),
    .out_sig_strobe(out_sig_strobe),
    .out_pipe_id(func_out_pipe_id),
    .if_count(if_count),
    .empty_event(empty_event),
    .map_drop_event(map_drop_event)
  );

  sram_512x32 u_fmap0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .req(fmap0_req),
    .we(fmap0_we),
    .addr(fmap0_addr),
    .wdata(fmap0_wdata),
    .rdata(fmap0_rdata),
    .rvalid(fmap0_rvalid),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_fail(mem_fail[6])
  );

  sram_512x32 u_fmap1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .req(fmap1_req),
    .we(fmap1_we),
    .addr(fmap1_addr),
    .wdata(fmap1_wdata),
    .rdata(fmap1_rdata),
    .rvalid(fmap1_rvalid),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .bist_fail(mem_fail[7])
  );

  // Host interface
  logic        reg_req;
  logic        reg_we;
  logic [14:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;

  spi_slave u_spi (
    .spi_clk(spi_clk_int),
    .spi_clr_n(spi_clr_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .clk(clk_core),
    .rst_n(core_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack)
  );

  reg_file u_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .sched_en(sched_en),
    .pipe_reset(pipe_reset),
    .if_cells(if_cells),
    .if_length(if_length),
    .desc_set(desc_set),
    .host_req(host_req),
    .host_we(host_we),
    .host_hist(host_hist),
    .host_row(host_row),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_rdata(host_rdata),
    .alloc_cycles(alloc_cycles),
    .bank_done(bank_done),
    .desc_flags(desc_flags),
    .share_err_event(share_err_event),
    .desc_err_event(desc_err_event),
    .if_count(if_count),
    .empty_event(empty_event),
    .map_drop_event(map_drop_event),
    .words_event(words_event),
    .eligible_event(eligible_event),
    .pps_iscr(pps_iscr),
    .pps_count(pps_count),
    .pps_event(pps_event),
    .queue_level(queue_level),
    .pkt_event(pkt_event),
    .null_event(null_event),
    .drop_event(drop_event),
    .ovf_event(ovf_event),
    .irq(irq)
  );

  // Memory BIST
  logic bist_done_int;
  logic bist_any_fail;

  mbist_ctrl u_bist (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .bist_mode(bist_mode),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_cmp(bist_cmp),
    .bist_exp(bist_exp),
    .fail(mem_fail),
    .done(bist_done_int),
    .any_fail(bist_any_fail)
  );

  // Scan chain ends
  logic [3:0] scan_out;

  scan_port u_scan0 (
    .scan_out(scan_out[0])
  );

  scan_port u_scan1 (
    .scan_out(scan_out[1])
  );

  scan_port u_scan2 (
    .scan_out(scan_out[2])
  );

  scan_port u_scan3 (
    .scan_out(scan_out[3])
  );

  // Output pins
  test_pin_mux u_pins (
    .test_mode(test_mode),
    .scan_out(scan_out),
    .mem_fail(mem_fail),
    .bist_done_in(bist_done_int),
    .bist_fail_in(bist_any_fail),
    .func_out_data(func_out_data),
    .func_out_valid(func_out_valid),
    .func_out_frame_start(func_out_frame_start),
    .func_out_pipe_id(func_out_pipe_id),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_frame_start(out_frame_start),
    .out_pipe_id(out_pipe_id),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

endmodule
