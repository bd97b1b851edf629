`timescale 1ns / 1ps

// Scan shift through the four chains of the yeppoon_chip netlist

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int CHAINS = 4;
  localparam int REPORT_LIMIT = 10;

  int cycles;
  int seed;
  real control_phase;

  // Pins
  logic       clk_core = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic       spi_cs_n = 1'b1;
  logic [3:0] scan_in = '0;

  wire       irq;
  wire       bist_done;
  wire       bist_fail;
  wire [7:0] out_data;
  wire       out_valid;
  wire       out_frame_start;
  wire [1:0] out_pipe_id;
  wire       out_sig_strobe;
  wire       out_clk;
  wire       spi_miso;

  // The stream and SPI clocks stay low, since test_mode puts their domains on clk_core.
  yeppoon_chip dut (
    .ts0_clk(1'b0),
    .ts0_data(scan_in[0]),
    .ts0_valid(1'b0),
    .ts0_sync(1'b0),
    .ts1_clk(1'b0),
    .ts1_data(scan_in[1]),
    .ts1_valid(1'b0),
    .ts1_sync(1'b0),
    .ts2_clk(1'b0),
    .ts2_data(scan_in[2]),
    .ts2_valid(1'b0),
    .ts2_sync(1'b0),
    .ts3_clk(1'b0),
    .ts3_data(scan_in[3]),
    .ts3_valid(1'b0),
    .ts3_sync(1'b0),
    .pps(1'b0),
    .frame_tick(1'b0),
    .irq(irq),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_frame_start(out_frame_start),
    .out_pipe_id(out_pipe_id),
    .out_sig_strobe(out_sig_strobe),
    .out_clk(out_clk),
    .out_ready(1'b1),
    .spi_sck(1'b0),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  always #(SHIFT_PERIOD / 2.0) clk_core = ~clk_core;

  // Shift protocol
  // scan_en, rst_n and spi_cs_n may change only while clk_core is low and
  // at least 10 ns before its next rising edge. spi_miso's falling-edge
  // register then first meets a change at the falling edge after that
  // rising edge, which the shift mode's multicycle paths from these pins
  // assume.
  localparam real CONTROL_EARLIEST = SHIFT_PERIOD / 2.0;
  localparam real CONTROL_LATEST = SHIFT_PERIOD - 10.0;
  realtime last_rise = 0.0;
  logic    protocol_armed = 1'b0;
  int      control_changes = 0;
  int      protocol_errors = 0;

  always @(posedge clk_core) begin
    last_rise = $realtime;
    protocol_armed = 1'b1;
  end

  always @(rst_n or scan_en or spi_cs_n) begin
    if (protocol_armed) begin
      control_changes++;
      if ($realtime - last_rise < CONTROL_EARLIEST || $realtime - last_rise > CONTROL_LATEST) begin
        protocol_errors++;
        $display("SCAN PROTOCOL VIOLATION at %0.3f ns, %0.3f ns after the rising edge: rst_n=%b scan_en=%b spi_cs_n=%b",
                 $realtime, $realtime - last_rise, rst_n, scan_en, spi_cs_n);
      end
    end
  end

  // Reset and capture
  // A reset pulse, then one capture cycle with the SPI select asserted,
  // with every change at control_phase after a rising edge.
  task automatic control_sequence();
    @(posedge clk_core);
    #(control_phase) rst_n = 1'b0;
    repeat (2) @(posedge clk_core);
    #(control_phase) rst_n = 1'b1;
    @(posedge clk_core);
    #(control_phase) begin
      scan_en = 1'b0;
      spi_cs_n = 1'b0;
    end
    @(posedge clk_core);
    #(control_phase) begin
      scan_en = 1'b1;
      spi_cs_n = 1'b1;
    end
  endtask

  // Shift sequence
  // Zeros first flush whatever the flip-flops powered up with, so that each
  // output settles to its chain's inversion parity. Then a single one marks
  // the start of a random stream, and the cycle at which the output first
  // leaves its parity gives the chain's shift length. Every later output bit
  // must equal the input bit that many cycles earlier. Inputs change 10 ns
  // before a rising edge and outputs are sampled 10 ns after it, so neither
  // meets an edge of the rising or the falling flip-flops.
  logic [3:0] sent [];
  logic [3:0] seen [];
  logic [3:0] parity;
  int flush;
  int length [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("control_phase=%f", control_phase)) control_phase = 25.0;
    if (cycles <= 0) begin
      $display("SCAN ERROR no cycle count given");
      $finish;
    end
    $display("SCAN START cycles=%0d seed=%0d", cycles, seed);
    void'($urandom(seed));
    flush = cycles;
    sent = new[flush + cycles];
    seen = new[flush + cycles];
    for (int bit_index = 0; bit_index < flush + cycles; bit_index++) begin
      if (bit_index < flush) begin
        sent[bit_index] = '0;
      end else if (bit_index == flush) begin
        sent[bit_index] = '1;
      end else begin
        sent[bit_index] = 4'($urandom);
      end
    end

    control_sequence();

    @(posedge clk_core);
    #(SHIFT_PERIOD * 0.75);
    scan_in = sent[0];
    for (int cycle = 0; cycle < flush + cycles; cycle++) begin
      @(posedge clk_core);
      #(SHIFT_PERIOD * 0.25);
      seen[cycle] = out_data[3:0];
      #(SHIFT_PERIOD * 0.5);
      if (cycle + 1 < flush + cycles) begin
        scan_in = sent[cycle + 1];
      end
    end
    parity = seen[flush - 1];

    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      for (int cycle = flush; cycle < flush + cycles; cycle++) begin
        if (seen[cycle][chain] !== parity[chain]) begin
          length[chain] = cycle - flush + 1;
          break;
        end
      end
      if (length[chain] > 0) begin
        for (int cycle = flush + length[chain] - 1; cycle < flush + cycles; cycle++) begin
          compared[chain]++;
          if ((seen[cycle][chain] ^ parity[chain]) !== sent[cycle - length[chain] + 1][chain]) begin
            if (mismatches[chain] < REPORT_LIMIT) begin
              $display("SCAN MISMATCH chain=%0d bit=%0d sent=%b unloaded=%b", chain, cycle - length[chain] + 1 - flush,
                       sent[cycle - length[chain] + 1][chain], seen[cycle][chain] ^ parity[chain]);
            end
            mismatches[chain]++;
          end
        end
      end
      $display("SCAN CHAIN %0d length=%0d inversions=%0d compared=%0d mismatches=%0d",
               chain, length[chain], parity[chain], compared[chain], mismatches[chain]);
    end
    $display("SCAN PROTOCOL changes=%0d violations=%0d", control_changes, protocol_errors);
    $display("SCAN END");
    $finish;
  end

endmodule
