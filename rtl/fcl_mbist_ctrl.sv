// MBIST start control on the core clock. A rising edge of the TAP start bit,
// seen through a synchronizer, requests a test and raises mbist_close, which
// closes ingress and learn. The test runs once the block is idle and every
// shard is ready. When the start bit falls, the test ends, and a request that
// never started still clears the table once the block is idle, with a
// one-cycle run pulse that starts and at once stops every shard's test.
module fcl_mbist_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic tap_start,
  input  logic table_ready,
  input  logic idle,
  output logic mbist_close,
  output logic mbist_run,
  output logic mbist_stale
);

  logic start_level;
  logic start_last_q;
  logic request_q;
  logic run_q;
  logic clear_q;
  logic pulse_q;
  logic stale_q;
  logic [2:0] run_history_q;

  // The synchronizer and the edge register reset to 1, so that a start bit
  // already high when rst_n ends reads as a level and never as a rising edge.
  fcl_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_start_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (tap_start),
    .q    (start_level)
  );

  // Request, run and clear
  // A new request takes over a pending clear, since its test clears the
  // table when it ends. mbist_close holds through the pulse cycle, and the
  // top's table_ready closes the ports from the next cycle on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_last_q <= 1'b1;
      request_q <= 1'b0;
      run_q <= 1'b0;
      clear_q <= 1'b0;
      pulse_q <= 1'b0;
    end else begin
      start_last_q <= start_level;
      request_q <= start_level & (request_q | ~start_last_q);
      run_q <= start_level & (run_q | (request_q & idle & table_ready));
      clear_q <= (clear_q & ~pulse_q & ~run_q) | (request_q & ~start_level & ~run_q);
      pulse_q <= clear_q & ~pulse_q & ~request_q & idle & table_ready;
    end
  end

  // Status of an earlier test
  // A shard clears its done and fail flags when its test starts, two cycles
  // after mbist_run rises. Until then the flags belong to the last test, so
  // the top hides them from the request on, and three cycles after a rising
  // edge of mbist_run they are the new test's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_history_q <= '0;
      stale_q <= 1'b0;
    end else begin
      run_history_q <= {run_history_q[1:0], mbist_run};
      stale_q <= (start_level & ~start_last_q) | (stale_q & ~(run_history_q[1] & ~run_history_q[2]));
    end
  end

  assign mbist_close = request_q | clear_q;
  assign mbist_run = run_q | pulse_q;
  assign mbist_stale = stale_q;

endmodule
