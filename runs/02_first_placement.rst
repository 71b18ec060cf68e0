First placement of the full design
==================================

RTL of 07:36, BANKS = 32, 117,719 synthesized cells, outline 256.0 x 332.4 um
(core 253.85 x 330.21 um at the plan's bands), 40 macros, slow corner with
OCV, uncertainty, scan flip-flops and clock gates in, ideal clocks.

==========================  ========  ==========  =======  ===========
Stage                       WNS (ps)  TNS (ns)    Hold     SLVT share
==========================  ========  ==========  =======  ===========
placed                      -538.2    -1,766      -17 ps   33.5%
after timing repair (34 s)  -232.5    -383        +0.5 ps  24.7%
==========================  ========  ==========  =======  ===========

Placement was legal, with 18,836 scan flip-flops in 32 chains of 588 or 589,
and utilization 60.7%. The aim of about -43 ps was missed by far. The paths
after repair show missing registers in the RTL, not a floorplan fault:

- ``l1_rsp_valid`` into 589 spill/fill registers (-233 ps): the input is used
  before it is registered.
- ``fill_job_wave`` to ``fill_wave_line`` in the spill/fill engine (-231 ps):
  a multiply-add of the L1 address in one stage.
- the stack update, ``entry_size`` to ``entry_top`` (-226 ps).
- port queue to address (-214 to -186 ps): lookup, add and bank select in
  one stage.
- hit writer queue to row (-194 ps).
- ``arena_write`` from the spill/fill engine to all 32 banks (-173 ps): no
  register at the far end of the scatter.
- the core reset register straight to ``s_axi_awready`` (-153 ps).

Before repair, SRAM read data also went straight into the staging macros'
write data (-487 ps) and into the port response registers (-369 ps).

The SLVT share rose from 7.8% in synthesis to 33.5% because the floorplan's
repair and timing-driven placement swap threshold freely. A swap back by
slack was added to the flow (``flow/limit_slvt.tcl``), and the global-route
repair was barred from SLVT.

The picture of this placement is ``placed.png`` (placement density over the
floorplan). The early sign-off run on this DEF gave SIGNOFF PARTIAL with lock,
placement (taps), sdc, constrained and exceptions passing.
