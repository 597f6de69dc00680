# Top netlist with the clock pin of u_shard3 left open
s/^\( *fcl_shard u_shard3 (\.clk(\)[^)]*)/\1)/
