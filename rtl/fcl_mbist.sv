// One sequencer drives the same operation to all ten macros. It writes zero to
// every row after rst_n and after every test that ends or stops, and a rising
// edge of mbist_run starts March C- from any state. Each read is checked two
// cycles later in the shared read register, where a mismatch sets the sticky
// fail flag of its macro.
module fcl_mbist
  import fcl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 mbist_run,
  output logic                 mbist_done,
  output logic [MACROS-1:0]    mbist_fail,
  output logic                 ready,

  output logic                 bist_active,
  output logic                 bist_ce,
  output logic                 bist_we,
  output logic [BUCKET_W-1:0]  bist_addr,
  output logic                 bist_data,

  input  logic [2*ROW_W-1:0]   read_row
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    TEST
  } mode_t;

  mode_t               mode;
  logic [2:0]          element;
  logic [BUCKET_W-1:0] address;
  logic                phase;
  logic                run_seen;
  logic                idle_q;

  logic start;
  logic stop;
  logic paired;
  logic descending;
  logic write_op;
  logic pattern;
  logic last_op;

  assign start = mbist_run && !run_seen;
  assign stop = !mbist_run && run_seen && (mode == TEST);

  // Operation decode
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign paired = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign write_op = (element == 3'd0) || phase;
  assign pattern = ((element == 3'd1) || (element == 3'd3)) ? phase : ((element == 3'd2) || (element == 3'd4)) ? !phase : 1'b0;
  assign last_op = (mode == TEST) && (element == 3'd5) && (address == 8'd255);

  assign bist_active = (mode != IDLE);
  assign bist_ce = (mode != IDLE);
  assign bist_we = (mode == CLEAR) || write_op;
  assign bist_addr = address;
  assign bist_data = (mode == TEST) && pattern;

  // req_ready leaves from a register of its own, a copy of mode == IDLE that
  // the placer can keep beside the pin, because the top combines the eight
  // shards' copies across the whole die
  assign ready = idle_q;

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= CLEAR;
      idle_q <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      // A run level held across rst_n must fall and rise again to start a test
      run_seen <= 1'b1;
    end else begin
      run_seen <= mbist_run;
      if (start) begin
        mode <= TEST;
        idle_q <= 1'b0;
        element <= '0;
        address <= '0;
        phase <= 1'b0;
      end else if (stop) begin
        mode <= CLEAR;
        address <= '0;
        phase <= 1'b0;
      end else if (mode == CLEAR) begin
        address <= address + 8'd1;
        if (address == 8'd255) begin
          mode <= IDLE;
          idle_q <= 1'b1;
        end
      end else if (mode == TEST) begin
        if (paired && !phase) begin
          phase <= 1'b1;
        end else begin
          phase <= 1'b0;
          if (address == (descending ? 8'd0 : 8'd255)) begin
            if (element == 3'd5) begin
              mode <= CLEAR;
              address <= '0;
            end else begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
            end
          end else begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end
        end
      end
    end
  end

  // Read check
  logic check_read;
  logic check_compare;
  logic expect_read;
  logic expect_compare;
  logic last_read;
  logic last_compare;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      check_read <= 1'b0;
      check_compare <= 1'b0;
      last_read <= 1'b0;
      last_compare <= 1'b0;
    end else begin
      check_read <= (mode == TEST) && !write_op;
      check_compare <= check_read;
      last_read <= last_op;
      last_compare <= last_read;
    end
  end

  always_ff @(posedge clk) begin
    expect_read <= pattern;
    expect_compare <= expect_read;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      mbist_fail <= '0;
      mbist_done <= 1'b0;
    end else begin
      if (check_compare) begin
        for (int m = 0; m < MACROS; m++) begin
          if (expect_compare ? !(&read_row[128*m +: 128]) : (|read_row[128*m +: 128])) begin
            mbist_fail[m] <= 1'b1;
          end
        end
      end
      // Done rises with the last read check, so the flags are final by then
      if (last_compare) begin
        mbist_done <= 1'b1;
      end
    end
  end

  // Checks wait for a first reset, since every register may start at any value
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (idle_q == (mode == IDLE));
    end
  end

endmodule
