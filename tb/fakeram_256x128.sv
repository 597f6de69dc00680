// Simulation model of fakeram_256x128 with plain write semantics
module fakeram_256x128
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 128;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;
   parameter corrupt_mem_on_X_p = 1;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];
   reg    [BITS-1:0]        stuck;

   integer j;
   integer k;
   string  raw_path;
   string  path;
   string  target;
   integer bit_index;

   // Stuck bit for fault runs
   // +stuck_macro=u_shard3.u_sram7 +stuck_bit=77 holds that data bit at 1 in
   // every word of one macro. The path is read outside any named block, which
   // would add the block's name. A netlist flattens the shard into escaped
   // names, which the simulators print with dots. The sign-off command's
   // gate-level runs also prefix each flattened level with u_ (u_u_shard0,
   // u_u_sram3), so a doubled prefix is read as a single one.
   initial begin
      stuck = {BITS{1'b0}};
      raw_path = $sformatf("%m");
      path = "";
      k = 0;
      while (k < raw_path.len()) begin
         if (k + 3 < raw_path.len() && raw_path.substr(k, k + 3) == "u_u_") begin
            k = k + 2;
         end else begin
            path = {path, raw_path.substr(k, k)};
            k = k + 1;
         end
      end
      if ($value$plusargs("stuck_macro=%s", target) && $value$plusargs("stuck_bit=%d", bit_index)) begin
         target = {".", target, ".u_macro"};
         if (path.len() >= target.len() && path.substr(path.len() - target.len(), path.len() - 1) == target) begin
            stuck[bit_index] = 1'b1;
            $display("bit %0d stuck at 1 in %s", bit_index, raw_path);
         end
      end
   end

   always @(posedge clk) begin
      if (ce_in) begin
         // An unknown write enable or address makes every word unknown
         if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
            for (j = 0; j < WORD_DEPTH; j = j + 1) begin
               mem[j] <= {BITS{1'bx}};
            end
         end else if (we_in) begin
            mem[addr_in] <= wd_in | stuck;
         end
         rd_out <= mem[addr_in];
      end else begin
         rd_out <= {BITS{1'bx}};
      end
   end

endmodule
