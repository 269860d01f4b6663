`timescale 1ns / 1ps

module mru_reset_sync_tb;

  localparam realtime HALF_PERIOD = 2.5ns;
  localparam int TRIALS = 40;

  logic clk = 1'b0;
  bit clock_running = 1'b1;
  logic async_rst_n = 1'b1;
  logic scan_mode = 1'b0;
  wire sync_rst_n;

  int errors = 0;
  int edges = 0;

  mru_reset_sync dut (
    .clk(clk),
    .async_rst_n(async_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(sync_rst_n)
  );

  always begin
    #HALF_PERIOD;
    if (clock_running) begin
      clk = !clk;
    end
  end

  always @(posedge clk) begin
    edges++;
  end

  function automatic void fail(input string message);
    errors++;
    $display("UNIT FAIL %0t: %s", $time, message);
  endfunction

  // assertion acts at once, without a clock edge
  task automatic assert_reset(input realtime offset);
    @(posedge clk);
    #offset;
    async_rst_n = 1'b0;
    #0.1ns;
    if (sync_rst_n !== 1'b0) begin
      fail($sformatf("output %b 0.1 ns after the input fell, %0.2f ns after a clock edge", sync_rst_n, offset));
    end
  endtask

  // release at the second clock edge after the input rises
  task automatic release_reset(input realtime offset);
    int first;
    @(posedge clk);
    #offset;
    async_rst_n = 1'b1;
    first = edges;
    while (edges < first + 2) begin
      @(edges);
      #0.1ns;
      if ((edges == first + 1) && (sync_rst_n !== 1'b0)) begin
        fail($sformatf("output %b after the first edge since the release", sync_rst_n));
      end
    end
    if (sync_rst_n !== 1'b1) begin
      fail($sformatf("output %b after the second edge since the release", sync_rst_n));
    end
  endtask

  initial begin
    realtime offset;

    // from an unknown start: low as soon as the input falls
    #1ns;
    async_rst_n = 1'b0;
    #0.1ns;
    if (sync_rst_n !== 1'b0) begin
      fail($sformatf("output %b with the input low at the start", sync_rst_n));
    end
    repeat (3) @(posedge clk);
    release_reset(1.0ns);

    // assertion and release at offsets across the clock period
    for (int trial = 0; trial < TRIALS; trial++) begin
      offset = (trial % 9) * 0.5ns + 0.25ns;
      repeat ($urandom_range(4)) @(posedge clk);
      assert_reset(offset);
      repeat (1 + $urandom_range(4)) @(posedge clk);
      release_reset(offset);
    end

    // assertion while the clock is stopped, as in a divider reset
    @(posedge clk);
    #1ns;
    clock_running = 1'b0;
    #10ns;
    async_rst_n = 1'b0;
    #0.1ns;
    if (sync_rst_n !== 1'b0) begin
      fail($sformatf("output %b with the clock stopped and the input low", sync_rst_n));
    end
    #10ns;
    clock_running = 1'b1;
    repeat (3) @(posedge clk);
    release_reset(0.5ns);

    // shift mode holds the output inactive
    scan_mode = 1'b1;
    @(posedge clk);
    #1ns;
    async_rst_n = 1'b0;
    #0.1ns;
    if (sync_rst_n !== 1'b1) begin
      fail($sformatf("output %b in shift mode with the input low", sync_rst_n));
    end
    scan_mode = 1'b0;
    #0.1ns;
    if (sync_rst_n !== 1'b0) begin
      fail($sformatf("output %b after shift mode with the input low", sync_rst_n));
    end

    $display("mru_reset_sync: %0d assertions and releases, %0d errors", TRIALS + 2, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
