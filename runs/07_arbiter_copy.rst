Arbiter copy beside the ports, withdrawn
========================================

After the freeze, the routed paths of run 06 gave the reason for one more
RTL change (commit ``f65cc0f``):

- a copy of the 32 bank arbiters beside the ports, fed by the same
  registered offers, so that a grant no longer travels to the bank and back
  before the next offer is chosen,
- the request pins of each port and of the hit writer landing in a register
  before the generation select and the port clock gate enables,
- the generation count taking a request one edge after acceptance, and a
  copy of the spill base beside the engine.

The bench passed (12 of 12, banks 9 of 9, four-state check). A fourth change,
registering the fill pick in the request unit, was tried and taken out,
because ordering seed 9 then fails: a hit record's word is lost and a read
returns an older write. The same failure appears on the frozen RTL with only
that change, so a fill that starts one cycle later exposes a race in the
frozen RTL that no run shows today. It is listed as open.

The layout ran with the flow of commit ``243bd24`` unchanged (``make final
THREADS=8``, 436 s):

===============================  ==============  ==================
Figure                           frozen RTL      with the copy
===============================  ==============  ==================
synthesized cells                132,604         137,860
registers                        23,321          24,140
worst slack, ideal clocks        -274.2 ps       -248.5 ps
setup, func slow, routed         -64.3 ps        -103.4 ps
hold, func fast, routed          +12.2 ps        +12.3 ps
===============================  ==============  ==================

The worst path moved to the frame-copy lookup into the write ports'
``entry_place`` (-103.4 ps at ``g_write_port[6]``), whose 64-way selects
with fan-outs of 40 to 125 the layout repair did not recover, and the 5,256
added cells crowd the West band further. The change was reverted
(``f8d5344``), and the timing work went to the clock tree instead (run 08).
