# Applied to the layout's netlist: the first INVx1 becomes a buffer, which the equivalence check must find
0,/ INVx1_ASAP7_75t_\(L\|R\|SL\) /s// BUFx2_ASAP7_75t_\1 /
