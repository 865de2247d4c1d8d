# the first two-input AND of a netlist becomes an OR
0,/^\( *\)AND2x2_ASAP7_75t_\(R\|L\|SL\) /s//\1OR2x2_ASAP7_75t_\2 /
