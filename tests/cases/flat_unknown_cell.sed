# Shard netlist whose first standard cell names a master that no Liberty holds
0,/^\( *\)\([A-Za-z0-9]*_ASAP7_75t_[A-Z]*\) /s//\1\2_UNKNOWN /
