RTL stages for the long paths
=============================

The baseline's paths after routing were RTL paths with missing registers,
and the bench had two failing runs. The RTL of commit ``67ddeef`` changes
them as follows.

- A push accepted after a pop of the same wave waits for the caller's
  restore. That was the failure of mixed seed 2 and ordering seed 9.
  Background spill is decided one cycle and launched the next, and waits
  while any request of its wave is accepted but not applied, because a
  queued pop let its caller's blocks be spilled.
- The L1 line address (base plus wave times stride) takes two stages. The L1
  response at the pins drives only the staging pointer, the ready and two
  event flags, and the counts follow a cycle later.
- Ports offer to the banks from registers loaded a cycle ahead, so the
  grant passes only a 2:1 select on its way back. The hit writer gets a
  lookup stage. A 512-bit gather register takes the spare read cycle, so the
  read latency is now 6 cycles, the specification's limit.
- ``pl_rd_rsp_error``, ``l1_req_write``, ``s_axi_bresp`` and
  ``s_axi_rresp`` are reset, and the RTL assertions stay off until reset has
  acted.

The layout run used the flow of run 05 unchanged (``make final
THREADS=8``, 365 s).

=============================  ====================  ====================
Figure                         RTL ``602527a``       RTL ``67ddeef``
=============================  ====================  ====================
synthesized cells, registers   132,252, 22,697       132,604, 23,321
setup, func slow, routed       -96.0 ps (run 05)     -64.3 ps
failing endpoints, func slow   not counted           1,048
hold, func fast                +7.4 ps               +12.2 ps
worst clock slew, slow         53.3 ps               48.0 ps
SLVT share                     15.6%                 14.9% of 174,834
utilization, placed            61.0%                 61.1%
bench runs                     9 of 11               11 of 11
=============================  ====================  ====================

The worst groups left at the slow corner::

    -64.3  g_read_port[].u_port.offer_valid -> g_write_port[].u_port.offer_bank[]
    -55.9  pl_rd_req_valid[] -> g_read_port[].u_port.u_clock_gate.u_icg/ENA
    -52.4  pl_rd_req_wave[] -> g_read_port[].u_port.entry_generation[]
    -49.6  pl_wr_wave[] -> g_write_port[].u_port.entry_generation[]
    -40.8  u_stack_table.fill_wait[] -> u_request.pick_wave[]

Each port's next offer still depends on every other port's offer in the
same cycle, input pins reach a clock gate enable and a 64-entry select
before any register, and the stack table's fill state reaches the request
picker. The aim of about -43 ps is missed by 21 ps.
