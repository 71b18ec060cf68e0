# Applied to a netlist: every LVT cell becomes its SLVT twin, which puts SLVT far over a quarter of the cells
s/_ASAP7_75t_L /_ASAP7_75t_SL /
