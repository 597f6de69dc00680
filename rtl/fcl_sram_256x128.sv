// One fakeram_256x128 shared by MBIST, lookup and the learn engine
module fcl_sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,

  input  logic         lookup_read,
  input  logic [7:0]   lookup_addr,

  input  logic         engine_ce,
  input  logic         engine_we,
  input  logic [7:0]   engine_addr,
  input  logic [127:0] engine_wd,

  output logic [127:0] read_data,
  output logic         read_valid
);

  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wd;

  // Port priority
  always_comb begin
    if (bist_active) begin
      ce = bist_ce;
      we = bist_we;
      addr = bist_addr;
    end else if (lookup_read) begin
      ce = 1'b1;
      we = 1'b0;
      addr = lookup_addr;
    end else begin
      ce = engine_ce;
      we = engine_we;
      addr = engine_addr;
    end
  end

  // The engine's write data is zero while MBIST owns the port, so the
  // pattern is ORed in and bist_active stays off the data pins
  assign wd = engine_wd | {128{bist_data}};

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (read_data)
  );

  // Checks wait for a first reset, since every register may start at any value
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Port sharing checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!bist_active || engine_wd == '0);
      assert (bist_active || !bist_data);
    end
  end

  // rd_out is only defined in the cycle after a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= ce && !we;
    end
  end

endmodule
